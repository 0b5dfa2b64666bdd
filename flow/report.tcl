#==============================================================================
# report.tcl  Stage figures: slack, clock insertion, area
#==============================================================================

#------------------------------------------------------------------------------
# Slack by clock and corner
#------------------------------------------------------------------------------
# Setup at the slow corner, hold at both. Each row gives the worst slack, the
# sum of the failing endpoints' slacks and their count.
proc report_stage_slack {stage} {
    puts [format "%-6s %-6s %-5s %-9s %9s %12s %8s" $stage check scene clock "WNS (ns)" "TNS (ns)" failing]
    foreach {check delay scenes} {setup max slow hold min {slow fast}} {
        foreach scene $scenes {
            foreach clock [all_clocks] {
                set worst [find_timing_paths -path_delay $delay -scenes $scene -to $clock \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                if {[llength $worst] == 0} continue
                set wns [get_property [lindex $worst 0] slack]
                set failing [find_timing_paths -path_delay $delay -scenes $scene -to $clock \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
                set tns 0.0
                foreach path $failing {
                    set tns [expr {$tns + [get_property $path slack]}]
                }
                puts [format "%-6s %-6s %-5s %-9s %9.3f %12.3f %8d" $stage $check $scene \
                    [get_name $clock] $wns $tns [llength $failing]]
            }
        }
    }
}

#------------------------------------------------------------------------------
# Clock insertion by region
#------------------------------------------------------------------------------
# The late arrival at the slow corner carries the late derate. The early one
# is taken as the same path under the early derate, since every cell and
# wire of a clock path is derated alike.
set late_derate  1.05
set early_derate 0.95

# Late arrivals at the slow corner of a list of clock pins.
proc clock_arrivals {pins} {
    set arrivals {}
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "report: no pin $name"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            error "report: $name has no clock arrival"
        }
        lappend arrivals $arrival
    }
    return $arrivals
}

# Returns a dict of region, {count early late mean minimum maximum} and
# prints one row each. The minimum, maximum and mean are without derate, the
# early and late figures are the extremes under derate.
proc report_region_latency {stage groups} {
    puts [format "%-6s %-13s %6s %8s %8s %8s %8s %8s" $stage region sinks \
        "min (ns)" "max (ns)" "mean" "early" "late"]
    set result {}
    dict for {region pins} $groups {
        set arrivals [lmap arrival [clock_arrivals $pins] {expr {$arrival / $::late_derate}}]
        set minimum [tcl::mathfunc::min {*}$arrivals]
        set maximum [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {$minimum * $::early_derate}]
        set late [expr {$maximum * $::late_derate}]
        dict set result $region [list [llength $pins] $early $late $mean $minimum $maximum]
        puts [format "%-6s %-13s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $stage $region [llength $pins] \
            $minimum $maximum $mean $early $late]
    }
    return $result
}

#------------------------------------------------------------------------------
# Cells and area
#------------------------------------------------------------------------------
# Placed cells leave out taps, fill and decap. Utilization counts cells, taps
# and macros over the core.
proc report_stage_area {stage} {
    set cells 0
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set name [$master getName]
        if {[string match *__fill_* $name] || [string match *__decap_* $name]} continue
        if {[$master isBlock] || $name eq $::tap_master} {
            set fixed_area [expr {$fixed_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    puts [format "%-6s cells %d, cell area %.0f um2, utilization %.2f%%" $stage $cells $cell_area \
        [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
}

proc report_stage_time {stage start} {
    puts [format "%-6s run time %d s" $stage [expr {[clock seconds] - $start}]]
}

#------------------------------------------------------------------------------
# Clock taps
#------------------------------------------------------------------------------
# The walks below a tap and above it, shared by the balance on global routes
# and the clock trim of the ECO stage.
proc clock_cell {inst} {
    return [regexp {__(clkbuf|clkinv|sdlclkp)_} [[$inst getMaster] getName]]
}

proc tap_sinks {tap} {
    set sinks {}
    set work [list $tap]
    while {[llength $work]} {
        set next {}
        foreach inst $work {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach iterm [[$output getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[clock_cell [$iterm getInst]]} {
                        lappend next [$iterm getInst]
                    } else {
                        lappend sinks "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
        set work $next
    }
    return $sinks
}

# A trunk's clock is that of the cell above its head, a clock mux of the
# side clocks or the core_clk root and gates.
proc trunk_clock {tap} {
    set cell $tap
    while {[regexp {^clock_(trunk|pad|balance|trim|tap)_} [plain_name $cell]]} {
        foreach iterm [[[$cell findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set cell $driver
    }
    foreach {clock mux} $::clock_side_muxes {
        if {[plain_name $cell] eq $mux} {
            return $clock
        }
    }
    return core_clk
}

# Taps below the aim of their clock: an earliest sink more than the skew aim
# before the clock's latest sink, or on core_clk below the floor. Returns
# the taps that take a trim stage and prints those too late for one.
proc trim_taps {stage latency tap_clocks} {
    set latest {}
    dict for {name clock} $tap_clocks {
        set high [lindex [dict get $latency $name] 5]
        if {![dict exists $latest $clock] || [dict get $latest $clock] < $high} {
            dict set latest $clock $high
        }
    }
    set trimmed {}
    dict for {name clock} $tap_clocks {
        lassign [dict get $latency $name] count early late mean low high
        set last [dict get $latest $clock]
        set floor [expr {$last - $::clock_skew_aim}]
        if {$clock eq "core_clk"} {
            set floor [expr {max($floor, $::clock_latency_floor)}]
        }
        if {$low >= $floor} continue
        if {$high + $::clock_trim_delay > $last} {
            puts [format "%-6s %s reaches %.3f to %.3f ns, %s's latest %.3f ns, too late for a stage" \
                $stage $name $low $high $clock $last]
            continue
        }
        lappend trimmed $name
        puts [format "%-6s %s reaches %.3f to %.3f ns, %s's latest %.3f ns; a stage goes ahead" \
            $stage $name $low $high $clock $last]
    }
    return $trimmed
}

# A trim stage beside a tap, ahead of its input, named after the stage
# that adds it.
proc add_trim_stage {name stage} {
    set tap [lindex [find_instances $name] 0]
    set box [$tap getBBox]
    set cell_name clock_trim_${stage}_[string range $name 10 end]
    $tap setDoNotTouch 0
    insert_buffer -buffer_cell $::clock_trim_cell -load_pins [list $name/A] \
        -location [list [microns [$box xMin]] [microns [expr {[$box yMax] + [dbu $::row_height]}]]] \
        -buffer_name $cell_name -net_name $cell_name
    $tap setDoNotTouch 1
    # The name given gets a number appended.
    set added [lsearch -all -inline -not [find_instances ${cell_name}*] $tap]
    if {[llength $added] != 1} {
        error "trim: [llength $added] cells named $cell_name*"
    }
    [lindex $added 0] setDoNotTouch 1
    return [lindex $added 0]
}
