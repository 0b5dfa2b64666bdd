#==============================================================================
# model.tcl  AIGER model of the mutant 109 property
#==============================================================================

# yosys -c model.tcl, with MUTANT_RTL and MUTANT_AIGER set
set rtl   $::env(MUTANT_RTL)
set aiger $::env(MUTANT_AIGER)

# Front at the top's lane count
yosys read_verilog -sv $rtl
yosys hierarchy -check -top smc_front -chparam LANES 4
yosys proc
yosys flatten

# The property is the only output, so the model keeps just its cone.
yosys delete -output smc_front/o:* smc_front/o:stray_read %d
yosys select -assert-count 1 smc_front/o:*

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
