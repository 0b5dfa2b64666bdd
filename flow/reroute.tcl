#==============================================================================
# reroute.tcl  Slow clock nets routed again on wide tracks
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow report.tcl]
set stage_start [clock seconds]

load_stage eco
set_layer_parasitics
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers

proc read_parasitics {} {
    foreach {corner side} {slow max fast min} {
        extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane \
            rules.openrcx.sky130A.$side.calibre]
        write_spef [stage_file reroute_$corner spef]
        read_spef -corner $corner [stage_file reroute_$corner spef]
    }
}

# Worst slew at the loads of a net, slow corner
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

proc lower_length {net} {
    set length 0.0
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in {met1 met2}} {
            set length [expr {$length + [microns [expr {max([$shape getDX], [$shape getDY])}]]}]
        }
    }
    return $length
}

#------------------------------------------------------------------------------
# Clock nets near the slew limit
#------------------------------------------------------------------------------
# The router can leave a clock net with a long run on met2, whose resistance
# is about six times that of met4. In the sixth sign-off run a 1.2 mm trunk
# net with 647 um on met2 gave its inverter 0.524 ns of slew at sign-off
# against 0.492 ns on this extraction, while its twin on met4 stayed within
# the limit. Routing it again first kept the met2 run. Clock nets above the
# target get tracks of twice the width and spacing on met2 to met4 instead,
# which took that net to 0.412 ns. A tap net at 0.477 ns passed sign-off,
# and on wide tracks it led a data net in lane 1 round it from 0.350 to
# 0.504 ns, so the target lies between the two.
set clock_slew_target 0.48
set wide_rule clock_wide
read_parasitics
set nets {}
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set slew [load_slew $net]
    if {$slew > $clock_slew_target} {
        lappend nets $net
        puts [format "reroute: %s, %.3f ns at its loads, %.0f um on met1 and met2" \
            [$net getName] $slew [lower_length $net]]
    }
}

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------
if {[llength $nets] > 0} {
    create_ndr -name $wide_rule -width {met2:met4 *2} -spacing {met2:met4 *2}
    global_route -start_incremental
    foreach net $nets {
        assign_ndr -ndr $wide_rule -net [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [stage_file reroute_drc rpt] -verbose 1 \
        -first_nets [lmap net $nets {$net getName}]
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
        global_connect
        detailed_route -output_drc [stage_file reroute_drc rpt] -verbose 1
    }
}
set router_violations [detailed_route_num_drvs]
if {$router_violations > 0} {
    save_stage reroute_failed
    error "reroute: $router_violations router violations, listed in [stage_file reroute_drc rpt]"
}
set antennas [check_antennas -report_file [stage_file reroute_antenna rpt]]

save_stage reroute

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
read_parasitics
foreach net $nets {
    puts [format "reroute: %s now %.3f ns at its loads" [$net getName] [load_slew $net]]
}
report_stage_slack reroute
report_check_types -max_slew -max_capacitance -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0} {
    error "reroute: $electrical pins over the slew or capacitance limit after the reroute"
}
puts "reroute  [llength $nets] clock nets over $clock_slew_target ns routed again on $wide_rule"
puts "reroute  router violations $router_violations, antenna violations $antennas"
report_stage_area reroute
report_stage_time reroute $stage_start
