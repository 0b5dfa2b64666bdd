#==============================================================================
# clock_trim.tcl  Taps that get one more stage on the routed extraction
#==============================================================================
# Run by the ECO stage in a session of its own, so that the functional mode
# is timed alone. It reads the route stage's database, extracts it with the
# kit's rules for the slow corner, and lists in eco_trim.txt each tap whose
# earliest sink lies further before its clock's latest sink than the
# clock's skew limit (specification 7.1) less trim_margin, where a stage
# counted at trim_delay keeps the tap's latest sink at or below the clock's
# latest. The balance on global routes leaves each tap up to a stage below
# the latest of its clock, and detailed routing moves taps by -0.2 to +0.15
# ns more. In the trial build of 6b619be the mem_clk sinks of a read tap
# beside the mux came 0.524 ns before the latest after the ECO, against the
# 0.5 ns limit. The stage is a clkbuf_16 beside the tap, which adds less
# delay than a padding stage, since its input loads the trunk far less than
# the tap inverter did. The walks from a tap are those of report.tcl.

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

set trim_delay  0.25
set trim_margin 0.05
set skew_limits [dict create core_clk $clock_skew_limit pix_clk 0.5 mem_clk 0.5]

set taps {}
set tap_pins {}
set tap_clocks {}
foreach tap [find_instances clock_tap_*] {
    set sinks [tap_sinks $tap]
    if {[llength $sinks] == 0} continue
    lappend taps $tap
    dict set tap_pins [plain_name $tap] $sinks
    dict set tap_clocks [plain_name $tap] [trunk_clock $tap]
}
set latency [report_region_latency trim $tap_pins]
set latest {}
foreach tap $taps {
    set clock [dict get $tap_clocks [plain_name $tap]]
    set high [lindex [dict get $latency [plain_name $tap]] 5]
    if {![dict exists $latest $clock] || [dict get $latest $clock] < $high} {
        dict set latest $clock $high
    }
}
set trimmed {}
foreach tap $taps {
    set name [plain_name $tap]
    set clock [dict get $tap_clocks $name]
    lassign [dict get $latency $name] count early late mean low high
    set last [dict get $latest $clock]
    if {$low >= $last - [dict get $skew_limits $clock] + $trim_margin} continue
    if {$high + $trim_delay > $last} {
        puts [format "trim: %s reaches %.3f to %.3f ns, %s's latest %.3f ns, too late for a stage" \
            $name $low $high $clock $last]
        continue
    }
    lappend trimmed $name
    puts [format "trim: %s reaches %.3f to %.3f ns, %s's latest %.3f ns; a stage goes ahead" \
        $name $low $high $clock $last]
}
set file [open [stage_file eco_trim txt] w]
puts $file [join $trimmed "\n"]
close $file
puts "trim: [llength $trimmed] taps listed in [stage_file eco_trim txt]"
