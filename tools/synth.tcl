# ============================================================================
# synth.tcl   gatesyn script for the flat lifou_smc netlist
# ============================================================================

# ============================================================================
# Settings from tools.mk
# ============================================================================
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_LIBS SYNTH_LEF SYNTH_DONT_USE
              SYNTH_OUT SYNTH_THREADS SIGNOFF_SDC_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================
# The standard cells come first because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $threads

# ============================================================================
# Layout estimate
# ============================================================================
# The layout swaps every flop for its scan twin, whose setup is up to 0.38 ns
# longer at the slow corner (edfxtp_1 against sedfxtp_1), so each path aims
# 3% short of its period. Port budgets count from the registers' own clock
# arrival, as placement times them, so no clock tree is added at the ports.
set_layout_estimate -figures {aim 0.97 latency 0}

# ============================================================================
# Design rules
# ============================================================================
# Registers keep their names and polarity so that the sign-off RTL check and
# the equivalence run can pair every flop with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The regional clock gates are instantiated in the RTL, so synthesis adds none.
set_clock_gating -off

# ============================================================================
# Sources and constraints
# ============================================================================
set includes {}
if {[info exists ::env(SYNTH_INCLUDES)]} {
    foreach dir $::env(SYNTH_INCLUDES) {
        lappend includes -include $dir
    }
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$includes {*}$defines {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ============================================================================
# Kept cells
# ============================================================================
# The clock muxes and regional clock gates are placed and balanced by the
# clock tree scripts, and the synchronizer flops must stay single.
set kit_cells [get_cells -quiet -hierarchical *u_cell]
set sync_flops [get_cells -quiet -hierarchical {*first_stage* *second_stage*}]
puts "synth.tcl: [llength $kit_cells] clock cells and [llength $sync_flops] synchronizer flops kept"
if {[llength $kit_cells] > 0} {
    set_dont_touch $kit_cells
}
if {[llength $sync_flops] > 0} {
    set_dont_touch $sync_flops
}

# ============================================================================
# Build
# ============================================================================
file delete -force $out/stages
synthesize -stages $out/stages -removed $out/removed.tsv

# ============================================================================
# Results
# ============================================================================
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_cell_usage > $out/cells.txt
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
