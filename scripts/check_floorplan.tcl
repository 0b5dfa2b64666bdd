#==============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
#==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_root flow scan.tcl]

set def_file [flow_env CHECK_DEF [stage_file place def]]
if {![file exists $def_file]} {
    puts "check: FAIL no design: $def_file is missing"
    exit 1
}
read_physical_views
read_def $def_file

set failures 0
proc verdict {ok topic text} {
    if {$ok} {
        puts "check: PASS $topic: $text"
    } else {
        puts "check: FAIL $topic: $text"
        incr ::failures
    }
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

#------------------------------------------------------------------------------
# Utilization
#------------------------------------------------------------------------------
# Before repair (CHECK_STAGE global_place) the cells are judged as they will
# be once placed, grown by the factor that sized the core.
set stage [flow_env CHECK_STAGE place]
set used 0.0
set cells 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && [$master getName] ne $tap_master} {
        set cells [expr {$cells + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set share [expr {$used / $core_area}]
set note ""
if {$stage eq "global_place"} {
    set note [format ", %.2f%% before repair" [expr {100 * $share}]]
    set share [expr {($used + $cells * ($placement_growth - 1.0)) / $core_area}]
}
verdict [expr {abs($share - $utilization) <= 0.01}] utilization \
    [format "%.2f%% of the core by cells, taps and macros%s (target %.0f%% +-1)" \
        [expr {100 * $share}] $note [expr {100 * $utilization}]]

#------------------------------------------------------------------------------
# Bank rows
#------------------------------------------------------------------------------
set rows {}
foreach {row pattern} [list inbank $inbank_pattern outbank $outbank_pattern] {
    set boxes {}
    for {set bank 0} {$bank < 4} {incr bank} {
        set found [find_instances [format $pattern $bank]]
        if {[llength $found] != 1} {
            verdict 0 macros "[llength $found] instances match [format $pattern $bank]"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        verdict [expr {[$inst getOrient] eq $bank_orientation}] macros \
            "$row bank $bank is [$inst getOrient] (want $bank_orientation)"
        set top [microns [$box yMax]]
        set above [expr {fmod($top - $sram_edge_offset + 1e-6, $sram_edge_grid)}]
        verdict [expr {$above < 0.01}] macros [format "%s bank %d top edge at %.2f um" $row $bank $top]
    }
    dict set rows $row $boxes
    set west_to_east 1
    for {set bank 1} {$bank < [llength $boxes]} {incr bank} {
        if {[lindex $boxes $bank 0] <= [lindex $boxes [expr {$bank - 1}] 2]} {
            set west_to_east 0
        }
    }
    verdict $west_to_east macros "$row banks 0 to 3 run west to east"
}
if {[llength [dict get $rows inbank]] && [llength [dict get $rows outbank]]} {
    verdict [expr {[lindex [dict get $rows outbank] 0 3] < [lindex [dict get $rows inbank] 0 1]}] macros \
        "input banks lie north of output banks"
}

#------------------------------------------------------------------------------
# Channel keep-outs
#------------------------------------------------------------------------------
# Each gap between neighbouring banks lies under a soft blockage.
set blockages {}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$blockage isSoft] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}
dict for {row boxes} $rows {
    for {set bank 1} {$bank < [llength $boxes]} {incr bank} {
        set x0 [lindex $boxes [expr {$bank - 1}] 2]
        set x1 [lindex $boxes $bank 0]
        set y0 [lindex $boxes $bank 1]
        set y1 [lindex $boxes $bank 3]
        set covered 0
        foreach entry $blockages {
            lassign $entry soft bx0 by0 bx1 by1
            if {$soft && $bx0 <= $x0 + 0.01 && $bx1 >= $x1 - 0.01 && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01} {
                set covered 1
            }
        }
        verdict $covered keep-outs [format "%s gap %d-%d (%.1f to %.1f um) under a soft blockage" \
            $row [expr {$bank - 1}] $bank $x0 $x1]
    }
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
proc port_edge {box} {
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$x0 <= 0.0} { return [list left [expr {($y0 + $y1) / 2}]] }
    if {$x1 >= $::die_width} { return [list right [expr {($y0 + $y1) / 2}]] }
    if {$y0 <= 0.0} { return [list bottom [expr {($x0 + $x1) / 2}]] }
    if {$y1 >= $::die_height} { return [list top [expr {($x0 + $x1) / 2}]] }
    return [list inside 0]
}

proc expected_side {name} {
    if {$name eq $::clock_pin_bottom} {
        return [list bottom 0.49 0.51]
    }
    foreach {patterns edge from to} $::pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $edge $from $to]
            }
        }
    }
    return ""
}

set misplaced {}
set pin_count 0
foreach port [[block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$port getName]
    set want [expected_side $name]
    set pins [$port getBPins]
    if {$want eq "" || [llength $pins] != 1} {
        lappend misplaced "$name has no side or [llength $pins] pins"
        continue
    }
    lassign $want edge from to
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    lassign [port_edge $box] found along
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    set layer_want [expr {$edge in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$found ne $edge || $along < $from * $length || $along > $to * $length || $layer ne $layer_want} {
        lappend misplaced [format "%s on %s at %.1f um on %s (want %s %.0f to %.0f um on %s)" \
            $name $found $along $layer $edge [expr {$from * $length}] [expr {$to * $length}] $layer_want]
    }
}
foreach text [lrange $misplaced 0 9] {
    verdict 0 pin $text
}
verdict [expr {[llength $misplaced] == 0}] pins "[expr {$pin_count - [llength $misplaced]}] of $pin_count ports on their edges"

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# From a chain net, the next element lies behind buffers, inverters and the
# scan gates: a flop's scan input or a scan output port. Functional loads of
# the same net are passed over.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$port getName]]} {
                lappend found [list port $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst]} {
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst]
                }
            } elseif {[is_buffer $inst] || [string match *inv* [[$inst getMaster] getName]]
                      || ([string match scan_*_gate_* [$inst getName]] && $pin eq "A")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set flops [scan_flops]
set plain 0
foreach inst [[block] getInsts] {
    if {[scan_twin_name [[$inst getMaster] getName]] ne ""} {
        incr plain
    }
}
verdict [expr {$plain == 0}] scan "$plain flops without a scan input"

set chained {}
set lengths {}
set chain_faults {}
set stitched 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [[block] findBTerm "$scan_in_port\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "$scan_in_port\[$index\] is missing or open"
        continue
    }
    set net [$port getNet]
    set chain {}
    set end ""
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            if {[llength $chain] || [llength $next]} {
                lappend chain_faults "chain $index splits or breaks after [llength $chain] flops"
            }
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $chained $object]} {
            lappend chain_faults "chain $index meets [$object getName] twice"
            break
        }
        dict set chained $object $index
        lappend chain $object
        set net [[$object findITerm Q] getNet]
    }
    if {[llength $chain] == 0} continue
    incr stitched
    set domains [lsort -unique [lmap flop $chain {clock_domain $flop}]]
    if {$end ne "$scan_out_port\[$index\]"} {
        lappend chain_faults "chain $index ends at '$end'"
    }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        lappend chain_faults "chain $index mixes clock domains {$domains}"
    }
    if {[string match *$scan_first_stage* [[lindex $chain end] getName]]} {
        lappend chain_faults "chain $index ends on [[lindex $chain end] getName]"
    }
    dict lappend lengths [lindex $domains 0] [llength $chain]
}

if {$stitched == 0} {
    verdict 0 scan "the chains are not stitched"
} else {
    foreach text $chain_faults {
        verdict 0 scan $text
    }
    verdict [expr {$stitched == $scan_chains}] scan "$stitched of $scan_chains chains stitched"
    verdict [expr {[dict size $chained] == [llength $flops]}] scan \
        "[dict size $chained] of [llength $flops] scan flops on a chain"
    dict for {domain counts} $lengths {
        set shortest [tcl::mathfunc::min {*}$counts]
        set longest [tcl::mathfunc::max {*}$counts]
        verdict [expr {$longest - $shortest <= 1}] scan \
            "$domain: [llength $counts] chains of $shortest to $longest flops"
    }
}

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $signal_layer_max] getRoutingLevel]
verdict [expr {$signal_layer_min eq "met1" && $signal_layer_max eq "met4"}] layers \
    "signals on $signal_layer_min to $signal_layer_max"

# Short supply shapes on the middle layers are the landing pads of the via
# stacks from the rails to met4, not straps.
set stray {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [microns [expr {max([$box getDX], [$box getDY])}]] < 10.0} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} {
                    dict set stray "[$net getName] on $layer" 1
                }
            }
        }
    }
}
foreach port [[block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_signal} {
                dict set stray "[$port getName] pin on [$layer getName]" 1
            }
        }
    }
}
verdict [expr {[dict size $stray] == 0}] layers \
    "supplies on {$supply_layers}, signal pins up to $signal_layer_max[expr {[dict size $stray] ? ": [lrange [dict keys $stray] 0 4]" : ""}]"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failures} {
    puts "check: $failures failures in $def_file"
    exit 1
}
puts "check: all floorplan and scan targets met in $def_file"
