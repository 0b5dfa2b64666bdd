#==============================================================================
# place.tcl  Global placement, scan stitching, repair, legal placement
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow scan.tcl]

load_stage floorplan
set_layer_parasitics
read_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

# The stage may stop after global placement, as in CI.
set last_step [flow_env FLOW_LAST_STEP place]

#------------------------------------------------------------------------------
# Checks after global placement
#------------------------------------------------------------------------------
# An endpoint is an output port or a data pin of a register, clock gate or
# macro. One held constant by case analysis is not timed and not counted.
proc unconstrained_endpoints {} {
    set found {}
    foreach pin [sta::endpoints] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        if {![get_property $pin is_port]} {
            if {[get_property $pin direction] ne "input"} continue
            set inst [get_property $pin instance]
            if {![get_property $inst is_sequential] && ![get_property $inst is_macro]
                && ![get_property $inst is_clock_gate]} continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || abs($slack) > 1e20} {
            lappend found [get_full_name $pin]
        }
    }
    return $found
}

# A macro must lie inside the core, on the manufacturing grid, fixed in
# place and clear of every other macro.
proc macro_faults {} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} break
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
                && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

# Every supply pin is on the supply net of its kind, and each supply net
# passes the grid check: before legal placement only as far as the grid
# itself and the macros go.
proc supply_faults {args} {
    set faults {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$kind eq "POWER" ? $::power_net : $::ground_net}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            lappend faults "$net fails the grid check: $message"
        }
    }
    return $faults
}

proc report_faults {title faults} {
    foreach fault [lrange $faults 0 19] {
        puts "place: $title: $fault"
    }
    if {[llength $faults] > 20} {
        puts "place: $title: [expr {[llength $faults] - 20}] more"
    }
    return [llength $faults]
}

#------------------------------------------------------------------------------
# Timing by clock
#------------------------------------------------------------------------------
proc report_clock_slack {title} {
    puts [format "%-8s %-10s %10s %12s %10s" $title clock "WNS (ns)" "TNS (ns)" failing]
    foreach clock [all_clocks] {
        set worst [find_timing_paths -path_delay max -scenes slow -to $clock \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set wns [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
        set failing [find_timing_paths -path_delay max -scenes slow -to $clock \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts [format "%-8s %-10s %10.3f %12.3f %10d" $title [get_name $clock] $wns $tns [llength $failing]]
    }
}

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------
# A first placement by wire length only gives the flops the places that the
# chains are cut from. The timed placement then starts from the stitched
# netlist.
global_placement -density $place_density -random_seed $place_seed
scan_stitch_chains
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0

#------------------------------------------------------------------------------
# Local clock gate copies
#------------------------------------------------------------------------------
# A local gate gets a copy for each leaf cluster of its flops, at the
# cluster's centre and in the gate's region. The copy drives its cluster in
# place of a leaf buffer, so the clock tree step starts its taps one level up.
find_macro_boxes $tap_halo
set gate_copies 0
foreach inst [[block] getInsts] {
    if {![regexp $local_gate_pattern [$inst getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [concat [list $iterm] [location_of [$iterm getInst]]]
        }
    }
    set index 0
    foreach group [split_items $items $local_gate_fanout $local_gate_span] {
        lassign [clear_point {*}[group_centre $group]] x y
        if {$index == 0} {
            set copy $inst
            set net $gated_net
        } else {
            set copy [odb::dbInst_create [block] [$inst getMaster] "[$inst getName]_$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create [block] "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] addInst $copy
            }
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        set master [$copy getMaster]
        $copy setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
            [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "place: $gate_copies local gate copies"

scan_enable_tree
global_connect
save_stage global_place

set faults 0
incr faults [report_faults "matches nothing" $::constraint_misses]
incr faults [report_faults "unconstrained" [unconstrained_endpoints]]
incr faults [report_faults "macro" [macro_faults]]
incr faults [report_faults "supply" [supply_faults -floorplanning]]
if {$faults} {
    error "place: $faults faults after global placement"
}
puts "place: constraints, endpoints, macros and supplies are clean"

estimate_parasitics -placement
report_clock_slack global
if {$last_step eq "global_place"} {
    write_def [stage_file global_place def]
    write_verilog [stage_file global_place v]
    exit
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# The regions have set out the units. Repair and the clock tree add cells
# on nets that cross them, and legalization would push those out of the
# boxes, far from their nets, so the regions end here.
foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}

buffer_ports

# scan_en stays under its case analysis here, so repair leaves its planned
# tree alone. The clock gates on its port buffer reach the root only at the
# clock tree step, whose repair times the tree with scan_en free.
repair_design

# Long nets of high fanout (resets, lane status) miss by far before the tree
# is built. A first round of timing repair buffers them, which the clock
# tree step then continues with propagated clocks.
estimate_parasitics -placement
repair_timing -setup
global_connect

#------------------------------------------------------------------------------
# Legal placement
#------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
if {[report_faults "supply" [supply_faults]]} {
    error "place: the placed cells are not all on the grid"
}
save_stage place
write_def [stage_file place def]
write_verilog [stage_file place v]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slack placed
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > [stage_file place_paths rpt]
report_design_area

# The scan enable tree below its root, timed with scan_en free
proc scan_enable_slews {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set worst 0.0
    set over 0
    set cells 0
    set work [list [[[[block] findInst scan_enable_root] findITerm X] getNet]]
    while {[llength $work]} {
        set next {}
        foreach net $work {
            foreach iterm [$net getITerms] {
                set slew [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
                incr over [expr {$slew > 0.5}]
                if {[$iterm isInputSignal] && [string match scan_enable_* [plain_name [$iterm getInst]]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                    incr cells
                }
            }
        }
        set work $next
    }
    set_case_analysis 0 [get_ports $::scan_enable_port]
    puts [format "place: scan enable tree of %d buffers, worst slew %.3f ns, %d pins over 0.5 ns" \
        [expr {$cells + 1}] $worst $over]
}
scan_enable_slews

# Congestion from a trial global route, which is not saved.
global_route -allow_congestion -verbose -congestion_report_file [stage_file place_congestion rpt]
