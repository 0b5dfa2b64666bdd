#==============================================================================
# clock_report.tcl  Clock latency, skew, gate coverage and clock slew
#==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set database   [flow_env CLOCK_DB [stage_file cts odb]]
set corner     [flow_env CLOCK_CORNER slow]
set mode       [flow_env CLOCK_MODE func]
set sdc_folder [flow_env CLOCK_SDC_DIR [file join $flow_root constraints]]
set report     [flow_env CLOCK_REPORT [stage_file clock_latency.$corner.$mode rpt]]

set failures 0
proc verdict {ok topic text} {
    set word [expr {$ok ? "PASS" : "FAIL"}]
    puts "clock: $word $topic: $text"
    lappend ::verdicts "$word $topic: $text"
    if {!$ok} {
        incr ::failures
    }
}

proc give_up {text} {
    puts "clock: FAIL setup: $text"
    exit 1
}

if {![file exists $database]} {
    give_up "$database is missing"
}
if {$corner ni {slow typical fast}} {
    give_up "corner '$corner' is not slow, typical or fast"
}
if {$mode ni {func shift}} {
    give_up "mode '$mode' is neither func nor shift"
}
set sdc_file [file join $sdc_folder $mode.sdc]
if {![file exists $sdc_file]} {
    give_up "$sdc_file is missing"
}

#------------------------------------------------------------------------------
# Limits
#------------------------------------------------------------------------------
set window          {2.6 3.4}
set core_skew_limit 0.6
set port_insertion  3.5
set port_skew_limit 0.5
set coverage_limit  0.92

# Limits bind at the slow corner in functional mode. Other sessions report
# their figures, and only the clock slew limit holds in every one.
set judged [expr {$corner eq "slow" && $mode eq "func"}]

#------------------------------------------------------------------------------
# Design, one corner
#------------------------------------------------------------------------------
set corner_name [dict get [list slow $corner_slow typical tt_025C_1v80 fast $corner_fast] $corner]
set rc_side [dict get {slow max typical nom fast min} $corner]
set rc_rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rc_side.calibre]
set cell_liberty [file join $kit_ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_name.lib]
if {![file exists $cell_liberty]} {
    give_up "$cell_liberty is missing"
}

read_liberty $cell_liberty
read_liberty $sram_lib
read_db $database
set_layer_parasitics

set ::clock_tree_built 1
if {[read_constraints]} {
    give_up "$sdc_file names objects that the database lacks"
}

# A routed database is extracted with the corner's rules, a placed one is
# estimated from its placement.
set routed 0
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
}
if {$routed} {
    if {![file exists $rc_rules]} {
        give_up "$rc_rules is missing"
    }
    set spef [file rootname $report].spef
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted with [file tail $rc_rules]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------
set port_domains {core_clk core pix_clk pix mem_clk mem}
set gate_pattern {^(u_gate_(front|inbank|outbank|packer)|g_lane\[[0-9]+\]\.u_gate)\.u_cell$}

proc net_loads {net} {
    if {$net eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc instance_pin {inst port_name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_name [get_property $pin liberty_port]] eq $port_name} {
            return $pin
        }
    }
    return ""
}

# The domain of a clock mux is the port that drives its functional input,
# through buffers and inverters. The tree builder may have cloned the mux.
proc mux_domain {inst} {
    set pin [instance_pin $inst A0]
    for {set depth 0} {$pin ne "" && $depth < 32} {incr depth} {
        set net [get_property $pin net]
        if {$net eq ""} break
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] == 1} {
            set name [get_name $ports]
            return [expr {[dict exists $::port_domains $name] ? [dict get $::port_domains $name] : ""}]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} break
        set driver_inst [get_property $driver instance]
        if {![get_property $driver_inst is_buffer] && ![get_property $driver_inst is_inverter]} break
        set pin [get_pins -of_objects $driver_inst -filter "direction==input"]
    }
    return ""
}

# Walks from a clock port through buffers, inverters, muxes and clock gates
# to the register and macro clock pins. Each sink records its domain and
# the regional gate that it passes, and every pin passed joins the tree.
proc walk_clock {port domain} {
    dict set ::tree_pins $port [get_ports $port]
    set queue {}
    foreach load [net_loads [get_property [get_ports $port] net]] {
        lappend queue [list $load "" $domain]
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry pin gate domain
        set name [get_full_name $pin]
        if {[dict exists $::tree_pins $name]} continue
        dict set ::tree_pins $name $pin
        if {[get_property $pin direction] eq "output"} {
            foreach load [net_loads [get_property $pin net]] {
                lappend queue [list $load $gate $domain]
            }
            continue
        }
        set inst [get_property $pin instance]
        set inst_name [get_full_name $inst]
        set passes 0
        if {[get_property $inst is_clock_gate]} {
            if {[regexp $::gate_pattern $inst_name]} {
                set gate $inst_name
            }
            set passes [get_property [get_property $pin liberty_port] is_clock]
        } elseif {[get_property $pin is_register_clock] && $domain ne ""} {
            dict set ::sinks $name [list $pin $domain $gate $inst_name \
                [expr {[get_property $inst is_macro] || [get_property $inst is_memory]}]]
            continue
        } elseif {![get_property $inst is_sequential] && ![get_property $inst is_macro]} {
            if {$domain eq "" && [string match *mux2* [get_name [get_property $inst liberty_cell]]]} {
                set domain [mux_domain $inst]
            }
            set passes 1
        }
        if {!$passes} {
            lappend ::stray $name
            continue
        }
        foreach out [get_pins -of_objects $inst -filter "direction==output"] {
            lappend queue [list $out $gate $domain]
        }
    }
}

set tree_pins {}
set sinks {}
set stray {}
if {$mode eq "func"} {
    foreach {port domain} $port_domains {
        walk_clock $port $domain
    }
} else {
    walk_clock scan_clk ""
}
set stray_count [llength [lsort -unique $stray]]

#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------
proc region_of {inst_name domain} {
    if {[regexp {^g_lane\[([0-9]+)\]\.(u_lane|u_gate)\.} $inst_name -> lane]} {
        return lane_$lane
    }
    foreach {pattern region} {
        {^u_inbank\.}            inbank
        {^u_rd_fifo\.}           inbank
        {^u_outbank\.}           outbank
        {^u_wr_fifo\.}           outbank
        {^u_packer\.}            packer
        {^u_front\.}             front
        {^u_comp\.}              front
        {^u_pix_fifo\.}          front
    } {
        if {[regexp $pattern $inst_name]} {
            if {[regexp {_fifo\.} $inst_name] && $domain ne "core"} {
                return root
            }
            return $region
        }
    }
    return root
}

#------------------------------------------------------------------------------
# Arrivals
#------------------------------------------------------------------------------
# Insertion and skew are clock tree targets, judged on nominal arrivals. The
# derates belong to the setup and hold checks, so the early and late
# arrivals under them are printed beside the nominal ones.
set clock_of {core core_clk pix pix_clk mem mem_clk}
set unclocked {}
set derated {}
dict for {name entry} $sinks {
    lassign $entry pin domain gate inst_name is_macro
    set clock [expr {$mode eq "func" ? [dict get $clock_of $domain] : "scan_clk"}]
    set clocks [lmap object [get_property $pin clocks] {get_name $object}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$clock ni $clocks || ![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        lappend unclocked $name
        continue
    }
    dict set derated $name [list $early $late]
}

unset_timing_derate
set arrivals {}
set sink_of_instance {}
dict for {name pair} $derated {
    lassign [dict get $sinks $name] pin domain gate inst_name is_macro
    set nominal [get_property $pin arrival_max_rise]
    if {![string is double -strict $nominal] || abs($nominal) > 1e6} {
        lappend unclocked $name
        continue
    }
    set group [expr {$domain eq "core" ? [region_of $inst_name $domain] : "all"}]
    set entry [list $nominal {*}$pair $name]
    dict lappend arrivals [list $domain $group] $entry
    dict lappend arrivals [list $domain all_sinks] $entry
    dict set sink_of_instance $inst_name $entry
}

#------------------------------------------------------------------------------
# Compensation port flops
#------------------------------------------------------------------------------
# The registers that launch comp_valid, comp_data and comp_sof, and those
# that capture comp_ready. The chip balances the flops on its side of the
# port to 3.0 ns from the same spine.
set comp_balance   3.0
set comp_tolerance 0.4
set comp_flops {}
if {$mode eq "func"} {
    set comp_outputs [get_ports {comp_valid comp_data[*] comp_sof}]
    foreach pin [concat [get_fanin -to $comp_outputs -startpoints_only] \
                        [get_fanout -from [get_ports comp_ready] -endpoints_only]] {
        if {[catch {get_full_name [get_property $pin instance]} inst_name]} continue
        if {[dict exists $sink_of_instance $inst_name]} {
            dict set comp_flops $inst_name [dict get $sink_of_instance $inst_name]
        }
    }
    if {[dict size $comp_flops]} {
        dict set arrivals {core comp_port} [dict values $comp_flops]
    }
}

# Count, nominal minimum, mean, maximum and skew, earliest early and latest
# late arrival, and the pins of those two.
proc spread {entries} {
    set nominal [lsort -real -index 0 $entries]
    set sum 0.0
    foreach entry $nominal {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set low [lindex $nominal 0 0]
    set high [lindex $nominal end 0]
    set early [lindex [lsort -real -index 1 $entries] 0]
    set late [lindex [lsort -real -index 2 $entries] end]
    return [list [llength $entries] $low [expr {$sum / [llength $entries]}] $high [expr {$high - $low}] \
        [lindex $early 1] [lindex $late 2] [lindex $early 3] [lindex $late 3]]
}

set regions {front inbank outbank packer}
set lanes {}
dict for {key entries} $arrivals {
    lassign $key domain group
    if {[regexp {^lane_([0-9]+)$} $group -> lane]} {
        lappend lanes $lane
    }
}
foreach lane [lsort -integer -unique $lanes] {
    lappend regions lane_$lane
}
lappend regions root

set lines {}
lappend lines [format "%-14s %-10s %6s %8s %8s %8s %8s  %8s %8s" \
    clock region sinks "min" "mean" "max" "skew" "early" "late"]
set figures {}
foreach domain {core pix mem} {
    set clock [expr {$mode eq "func" ? [dict get $clock_of $domain] : "scan_clk/$domain"}]
    set groups {all_sinks}
    if {$domain eq "core"} {
        set groups [concat $regions [expr {$mode eq "func" ? "comp_port" : ""}] all_sinks]
    }
    foreach group $groups {
        if {![dict exists $arrivals [list $domain $group]]} {
            if {$group ne "root"} {
                lappend lines [format "%-14s %-10s %6d" $clock $group 0]
                lappend unclocked "no sink of $domain in $group"
            }
            continue
        }
        set figure [spread [dict get $arrivals [list $domain $group]]]
        dict set figures $domain $group $figure
        lassign $figure count low mean high skew early late
        set label [expr {$group eq "all_sinks" ? "all" : $group}]
        lappend lines [format "%-14s %-10s %6d %8.3f %8.3f %8.3f %8.3f  %8.3f %8.3f" \
            $clock $label $count $low $mean $high $skew $early $late]
    }
}

#------------------------------------------------------------------------------
# Gate coverage
#------------------------------------------------------------------------------
set core_flops 0
set gated_flops 0
set behind {}
dict for {name entry} $sinks {
    lassign $entry pin domain gate inst_name is_macro
    if {$domain ne "core" || $is_macro} continue
    incr core_flops
    if {$gate ne ""} {
        incr gated_flops
        dict incr behind $gate
    }
}
set coverage [expr {$core_flops ? double($gated_flops) / $core_flops : 0.0}]

#------------------------------------------------------------------------------
# Clock slew
#------------------------------------------------------------------------------
# A limit set with set_max_transition -clock_path, in any mode's SDC, binds
# the clocks that it names, or every clock where it names none.
proc clock_slew_limits {folder} {
    set limits {}
    foreach file [lsort [glob -nocomplain -directory $folder *.sdc]] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set text [string map [list "\\\n" " "] $text]
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {[string index $line 0] eq "#" || ![regexp {^set_max_transition\M} $line]} continue
            if {[string first "-clock_path" $line] < 0} continue
            if {![regexp {^set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} "$line " -> value]} {
                error "[file tail $file]: unparsed slew limit: $line"
            }
            if {[regexp {get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
                set names [string trim $names]
            } elseif {[regexp {all_clocks} $line]} {
                set names *
            } else {
                error "[file tail $file]: no clocks found in: $line"
            }
            foreach name $names {
                if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                    dict set limits $name $value
                }
            }
        }
    }
    return $limits
}

if {[catch {clock_slew_limits $sdc_folder} slew_limits]} {
    give_up $slew_limits
}

proc pin_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}

proc slew_limit_of {clocks} {
    set limit ""
    foreach clock $clocks {
        foreach name [list $clock *] {
            if {[dict exists $::slew_limits $name]} {
                set value [dict get $::slew_limits $name]
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
        }
    }
    return $limit
}

set slew_worst 0.0
set slew_worst_pin ""
set slew_over {}
set slew_unread {}
set slew_judged 0
dict for {name pin} $tree_pins {
    set slew [pin_slew $pin]
    if {$slew eq ""} {
        lappend slew_unread $name
        continue
    }
    if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_worst_pin $name
    }
    set limit [slew_limit_of [lmap object [get_property $pin clocks] {get_name $object}]]
    if {$limit ne ""} {
        incr slew_judged
        if {$slew > $limit + 1e-6} {
            lappend slew_over [format "%s %.3f ns (limit %.3f)" $name $slew $limit]
        }
    }
}

#------------------------------------------------------------------------------
# Verdicts
#------------------------------------------------------------------------------
set verdicts {}
verdict [expr {[dict size $sinks] > 0 && [llength $unclocked] == 0}] sinks \
    "[dict size $sinks] register and SRAM clock pins, [llength $unclocked] without their clock[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]"
verdict [expr {$stray_count == 0}] tree "$stray_count clock pins reach logic other than a clock pin"

if {[dict exists $figures core all_sinks]} {
    lassign [dict get $figures core all_sinks] count low mean high skew early late early_pin late_pin
    set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk/core"}]
    set text [format "%s %.3f to %.3f ns (window %.1f to %.1f), %.3f to %.3f ns with derates, earliest %s, latest %s" \
        $clock $low $high {*}$window $early $late $early_pin $late_pin]
    set skew_text [format "%s %.3f ns (limit %.1f)" $clock $skew $core_skew_limit]
    if {$judged} {
        verdict [expr {$low >= [lindex $window 0] && $high <= [lindex $window 1]}] insertion $text
        verdict [expr {$skew <= $core_skew_limit}] skew $skew_text
        foreach region $regions {
            if {![dict exists $figures core $region] || $region eq "root"} continue
            lassign [dict get $figures core $region] count low mean high skew early late
            if {$low < [lindex $window 0] || $high > [lindex $window 1]} {
                verdict 0 region [format "%s %.3f to %.3f ns (%.3f to %.3f ns with derates) leaves the window" \
                    $region $low $high $early $late]
            }
        }
    } else {
        puts "clock: INFO insertion: $text"
        puts "clock: INFO skew: $skew_text"
    }
}
if {[dict exists $figures core comp_port]} {
    lassign [dict get $figures core comp_port] count low mean high skew early late
    set text [format "%d port flops at %.3f to %.3f ns (mean %.3f), %.3f to %.3f ns from the chip's %.1f ns balance (limit %.1f), %.3f to %.3f ns with derates" \
        $count $low $high $mean [expr {$low - $comp_balance}] [expr {$high - $comp_balance}] $comp_balance \
        $comp_tolerance $early $late]
    if {$judged} {
        verdict [expr {abs($low - $comp_balance) <= $comp_tolerance && abs($high - $comp_balance) <= $comp_tolerance}] \
            compensation $text
    } else {
        puts "clock: INFO compensation: $text"
    }
}
foreach {domain clock} {pix pix_clk mem mem_clk} {
    if {![dict exists $figures $domain all_sinks]} continue
    lassign [dict get $figures $domain all_sinks] count low mean high skew early late
    if {$mode ne "func"} {
        set clock scan_clk/$domain
    }
    set text [format "%s at most %.3f ns (limit %.1f), %.3f ns with derates, skew %.3f ns (limit %.1f)" \
        $clock $high $port_insertion $late $skew $port_skew_limit]
    if {$judged} {
        verdict [expr {$high <= $port_insertion && $skew <= $port_skew_limit}] $domain $text
    } else {
        puts "clock: INFO $domain: $text"
    }
}

set coverage_text [format "%.2f%% of %d core flops behind a regional gate (limit %.0f%%)" \
    [expr {100 * $coverage}] $core_flops [expr {100 * $coverage_limit}]]
if {$mode eq "func"} {
    verdict [expr {$core_flops > 0 && $coverage >= $coverage_limit}] coverage $coverage_text
}

if {[dict size $slew_limits] == 0} {
    puts [format "clock: INFO slew: no clock slew limit in the constraints, worst %.3f ns at %s" \
        $slew_worst $slew_worst_pin]
} else {
    verdict [expr {$slew_judged > 0 && [llength $slew_over] == 0 && [llength $slew_unread] == 0}] slew \
        [format "%d of %d clock tree pins over their limit, %d unread, worst %.3f ns at %s" \
            [llength $slew_over] $slew_judged [llength $slew_unread] $slew_worst $slew_worst_pin]
    foreach text [lrange $slew_over 0 9] {
        puts "clock: FAIL slew: $text"
    }
}

#------------------------------------------------------------------------------
# Latency report
#------------------------------------------------------------------------------
set channel [open $report w]
puts $channel "Clock latency of [[block] getName], mode $mode, corner $corner_name"
puts $channel "Database $database, parasitics $parasitics."
puts $channel "Arrival of the rising edge at every flop and SRAM clock pin, from the clock port, in ns."
puts $channel "Minimum, mean, maximum and skew are nominal. Early and late carry the early and late derates."
puts $channel ""
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel "Flops behind each regional gate"
dict for {gate count} [lsort -stride 2 $behind] {
    puts $channel [format "  %-28s %7d" $gate $count]
}
puts $channel "  $coverage_text"
puts $channel ""
puts $channel [format "Worst clock slew %.3f ns at %s" $slew_worst $slew_worst_pin]
puts $channel ""
foreach text $verdicts {
    puts $channel $text
}
close $channel
puts [join $lines "\n"]
puts "clock: report in $report"

if {$failures} {
    puts "clock: $failures failures at $corner_name in mode $mode"
    exit 1
}
if {$judged} {
    puts "clock: all clock targets met at $corner_name in mode $mode"
} else {
    puts "clock: all clock targets met at $corner_name in mode $mode, where only a clock slew limit binds"
}
