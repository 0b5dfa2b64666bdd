#==============================================================================
# model.tcl  AIGER model of a mutant property
#==============================================================================

# yosys -c model.tcl, with MUTANT_RTL, MUTANT_TOP, MUTANT_PROPERTY and
# MUTANT_AIGER set
set rtl      $::env(MUTANT_RTL)
set top      $::env(MUTANT_TOP)
set property $::env(MUTANT_PROPERTY)
set aiger    $::env(MUTANT_AIGER)

# Copy at the top's lane count
yosys read_slang --top $top -G LANES=4 $rtl
yosys hierarchy -check -top $top
yosys proc
yosys flatten

# The property is the only output, so the model keeps just its cone.
yosys delete -output $top/o:* $top/o:$property %d
yosys select -assert-count 1 $top/o:*

# Flops and gates
yosys memory
yosys opt_clean
yosys async2sync
yosys opt -fast
yosys delete t:\$scopeinfo
yosys setundef -undriven -zero
yosys setundef -init -zero
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat

# Every flop starts at zero, rst_n is a free input.
yosys write_aiger -zinit $aiger
