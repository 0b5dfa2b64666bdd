#==============================================================================
# reroute.tcl  Slow clock trunk nets shortened and routed again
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
# the limit. Routing it again first kept the met2 run, and tracks of twice
# the width and spacing read 0.457 ns here but 0.583 ns at sign-off. The
# load inverter of such a trunk net is moved towards its driver instead,
# which shortens the slow net and lengthens the next one, on met4.
set clock_slew_target 0.45
set clock_move_distance 150.0
read_parasitics
set moved {}
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set slew [load_slew $net]
    if {$slew <= $clock_slew_target || ![string match clock_trunk_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    lappend moved [list [lindex $loads 0] $driver]
    puts [format "reroute: %s, %.3f ns at its load, %.0f um on met1 and met2" \
        [$net getName] $slew [lower_length $net]]
}

#------------------------------------------------------------------------------
# Antenna nets routed again
#------------------------------------------------------------------------------
# OpenROAD's release build, which sign-off runs, counts an SRAM input pin's
# own met4 shape in the pin's met4 area, and the router's check leaves it
# out. On the first build of the 32-entry pixel FIFO it found one net over
# the met4 side-area ratio of 400 (642 for _010188_ into din0[22] of input
# bank 3, reached through a met4 jog) where the router's check found none.
# That check reads the routed DEF here, and the nets that it finds lose
# their wires and are routed again with the moved trunks; _010188_ then
# reached its pin with 2.5 um of met4 and passed.
proc antenna_breaks {round} {
    set def [stage_file reroute_antenna_$round def]
    set script [stage_file reroute_antenna_$round tcl]
    set report [stage_file reroute_antenna_$round rpt]
    write_def $def
    set file [open $script w]
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
        puts $file "read_lef $lef"
    }
    puts $file "read_def $def"
    puts $file "check_antennas -report_file $report"
    close $file
    exec $::antenna_check_tool -no_init -no_splash -exit $script >& [stage_file reroute_antenna_$round log]
    if {![file exists $report]} {
        error "reroute: the antenna check wrote no report, see [stage_file reroute_antenna_$round log]"
    }
    set names {}
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\[ [ \\] ]} $name]
        } elseif {[string match *VIOLATED* $line] && $net ne ""} {
            if {$pin eq ""} {
                error "reroute: a violation of net $net in $report names no pin"
            }
            dict set names $net 1
            dict set ::antenna_pins $net $pin 1
        }
    }
    close $file
    file delete $def
    set nets {}
    foreach name [dict keys $names] {
        lappend nets [[block] findNet $name]
    }
    puts "reroute: [llength $nets] nets over an antenna ratio in round $round: [dict keys $names]"
    return $nets
}
set antenna_nets [antenna_breaks 1]

#------------------------------------------------------------------------------
# Move and route
#------------------------------------------------------------------------------
set nets $antenna_nets
if {[llength $moved] > 0 || [llength $antenna_nets] > 0} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach pair $moved {
        lassign $pair load driver
        lassign [$load getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
        set step [expr {min([dbu $clock_move_distance], $distance / 2.0) / $distance}]
        $load setDoNotTouch 0
        $load setPlacementStatus PLACED
        $load setLocation [expr {round($x + $step * ($driver_x - $x))}] [expr {round($y + $step * ($driver_y - $y))}]
        foreach iterm [$load getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    detailed_placement
    foreach pair $moved {
        set load [lindex $pair 0]
        $load setPlacementStatus FIRM
        $load setDoNotTouch 1
        lassign [$load getLocation] x y
        puts [format "reroute: %s moved to %.1f %.1f" [$load getName] [microns $x] [microns $y]]
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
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

# With no net moved the router does not run here, and the ECO stage's
# database is taken as it routed it.
set router_violations 0
if {[llength $nets] > 0} {
    set router_violations [detailed_route_num_drvs]
}
if {$router_violations > 0} {
    save_stage reroute_failed
    error "reroute: $router_violations router violations, listed in [stage_file reroute_drc rpt]"
}
#------------------------------------------------------------------------------
# Diodes
#------------------------------------------------------------------------------
# A net that still breaks a rule after it was routed again gets a diode
# beside each pin where it breaks it, outside the macro halo, and is routed
# once more. On the layout of the inverter fan-out _010188_ reached din0[22]
# of input bank 3 through met4 again (a side-area ratio of 660.80 against
# 400), and a diode's area raises the ratio that the rule allows.
proc add_diodes {nets} {
    find_macro_boxes $::tap_halo
    set master [[ord::get_db] findMaster $::antenna_diode]
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set diodes {}
    foreach net $nets {
        foreach pin [dict keys [dict get $::antenna_pins [$net getName]]] {
            set slash [string last / $pin]
            set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "reroute: no instance for the antenna pin $pin"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "reroute: the antenna pin $pin has no shape"
            }
            lassign [clear_point [microns $x] [microns $y]] x y
            set diode [odb::dbInst_create [block] $master reroute_diode_[llength $diodes]]
            $diode setLocation [dbu $x] [dbu $y]
            $diode setPlacementStatus PLACED
            foreach diode_iterm [$diode getITerms] {
                if {[$diode_iterm isInputSignal]} {
                    $diode_iterm connect $net
                }
            }
            lappend diodes $diode
            puts [format "reroute: diode %s on %s beside %s at %.1f %.1f" \
                [$diode getName] [$net getName] $pin $x $y]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc [stage_file reroute_drc rpt] -verbose 1 \
        -first_nets [lmap net $nets {$net getName}]
    return $diodes
}

set diodes {}
if {[llength $antenna_nets] > 0} {
    set still [antenna_breaks 2]
    if {[llength $still] > 0} {
        set diodes [add_diodes $still]
        set router_violations [detailed_route_num_drvs]
        if {$router_violations > 0} {
            save_stage reroute_failed
            error "reroute: $router_violations router violations after the diodes, listed in [stage_file reroute_drc rpt]"
        }
        if {[llength [antenna_breaks 3]] > 0} {
            save_stage reroute_failed
            error "reroute: nets routed again with diodes still break an antenna rule"
        }
    }
}
set antennas [check_antennas -report_file [stage_file reroute_antenna rpt]]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
# The database is saved under the stage's name only once these pass, so that
# a failed stage leaves no result for the final views to start from.
read_parasitics
foreach net $nets {
    puts [format "reroute: %s now %.3f ns at its loads" [$net getName] [load_slew $net]]
}
report_stage_slack reroute
report_check_types -max_slew -max_capacitance -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0} {
    save_stage reroute_failed
    error "reroute: $electrical pins over the slew or capacitance limit after the reroute"
}

save_stage reroute
puts "reroute  [llength $moved] trunk inverters over $clock_slew_target ns moved, [llength $antenna_nets] nets over an antenna ratio and [llength $nets] nets in all routed again"
puts "reroute  [llength $diodes] diodes added at antenna pins"
puts "reroute  router violations $router_violations, antenna violations $antennas"
report_stage_area reroute
report_stage_time reroute $stage_start
