#==============================================================================
# clock_trim.tcl  Taps that get one more stage on the routed extraction
#==============================================================================
# Run by the ECO stage in a session of its own, so that the functional mode
# is timed alone. It reads the route stage's database, extracts it with the
# kit's rules for the slow corner, and lists in eco_trim.txt each tap below
# the aim of its clock that a trim stage can lift (settings, clock tree).
# The balance on global routes leaves each tap up to a stage below the
# latest of its clock, and detailed routing moves taps by -0.2 to +0.15 ns
# more. In the trial build of 6b619be the mem_clk sinks of a read tap beside
# the mux came 0.524 ns before the latest after the ECO, against the 0.5 ns
# limit. The walks from a tap are those of report.tcl.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow report.tcl]

load_stage route
set_layer_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane \
    rules.openrcx.sky130A.max.calibre]
write_spef [stage_file eco_trim spef]
read_spef -corner slow [stage_file eco_trim spef]
file delete [stage_file eco_trim spef]

set taps {}
set tap_pins {}
set tap_clocks {}
foreach tap [find_instances clock_tap_*] {
    set sinks [tap_sinks $tap]
    if {[llength $sinks] == 0} continue
    dict set tap_pins [plain_name $tap] $sinks
    dict set tap_clocks [plain_name $tap] [trunk_clock $tap]
}
set latency [report_region_latency trim $tap_pins]
set trimmed [trim_taps trim $latency $tap_clocks]
set file [open [stage_file eco_trim txt] w]
puts $file [join $trimmed "\n"]
close $file
puts "trim: [llength $trimmed] taps listed in [stage_file eco_trim txt]"
