#==============================================================================
# eco.tcl  Timing repair on the routed design
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow report.tcl]
set stage_start [clock seconds]

load_stage route
set_layer_parasitics
set ::clock_tree_built 1
set ::scan_en_free 1
set ::scan_mode_free 1
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------
# Each corner is extracted with the kit's own rules for its side, which read
# more capacitance at the slow corner than the flow's pattern rules. Cells
# added by the ECO are not yet routed, so their open nets are allowed until
# the detailed route.
proc read_parasitics {args} {
    foreach {corner side} {slow max fast min} {
        extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane \
            rules.openrcx.sky130A.$side.calibre] {*}$args
        write_spef [stage_file eco_$corner spef]
    }
    foreach {scene corner} $::parasitic_scenes {
        read_spef -corner $scene [stage_file eco_$corner spef]
    }
}
set parasitic_scenes {slow slow fast fast}

#------------------------------------------------------------------------------
# Shift mode figures
#------------------------------------------------------------------------------
# Registers on port paths, by the clock mux that their clock traces back to.
# The walk runs before any constraint is read, since case analysis would
# hide the functional data pins. Clocks, resets, scan_mode and scan_en reach
# every register and are left out.
proc source_mux {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$pin ne "NULL" && [$pin getNet] ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        foreach {domain mux} $::scan_domains {
            if {[string match $mux* [plain_name $driver]]} {
                return $domain
            }
        }
        set pin [$driver findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$driver findITerm A]
        }
    }
    return ""
}

proc port_registers {} {
    set sources [lmap port [all_inputs] {get_full_name $port}]
    set sources [lsearch -all -inline -not -regexp $sources {^(scan_mode|scan_en|.*_clk|.*_rst_n)$}]
    set pins [concat [get_fanout -from [get_ports $sources] -endpoints_only] \
                     [get_fanin -to [all_outputs] -startpoints_only]]
    set instances [dict create]
    foreach inst [[block] getInsts] {
        dict set instances [plain_name $inst] $inst
    }
    set registers {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [dict get $instances [string range $name 0 [expr {$slash - 1}]]]
        if {[$inst findITerm CLK] eq "NULL"} continue
        set domain [source_mux $inst]
        if {$domain eq ""} {
            error "eco: no clock mux behind [plain_name $inst]"
        }
        dict set registers [plain_name $inst]/CLK $domain
    }
    return $registers
}

# Mean scan_clk arrival of each domain's port registers, and their largest
# distance from the mean of all, at the slow corner.
proc port_spread {registers} {
    set arrivals [dict create]
    set all {}
    dict for {pin domain} $registers {
        set arrival [lindex [clock_arrivals [list $pin]] 0]
        dict lappend arrivals $domain $arrival
        lappend all $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set spread [expr {max([tcl::mathfunc::max {*}$all] - $mean, $mean - [tcl::mathfunc::min {*}$all])}]
    set means [dict create]
    dict for {domain list} $arrivals {
        dict set means $domain [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    }
    return [list $means $mean $spread]
}

proc report_port_spread {stage registers} {
    lassign [port_spread $registers] means mean spread
    set row [format "%-6s shift  ports %d, mean %.3f ns, spread %.3f ns," $stage [dict size $registers] $mean $spread]
    dict for {domain value} $means {
        append row [format " %s %.3f" $domain $value]
    }
    puts $row
}

# Slack of the shift scenes, laid out as the stage slack rows.
proc report_shift_slack {stage} {
    foreach {check delay scenes} {setup max shift_slow hold min {shift_slow shift_fast}} {
        foreach scene $scenes {
            set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            if {[llength $worst] == 0} continue
            set failing [find_timing_paths -path_delay $delay -scenes $scene \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
            puts [format "%-6s %-6s %-10s %9.3f %8d" $stage $check $scene \
                [get_property [lindex $worst 0] slack] [llength $failing]]
        }
    }
}

set port_pins [port_registers]
read_sdc $shift_sdc_file
read_parasitics
report_port_spread before $port_pins

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# Placed cells are locked, so that legalization moves only the cells that
# repair adds or resizes.
proc start_changes {} {
    set ::masters {}
    set ::locked {}
    foreach inst [[block] getInsts] {
        dict set ::masters $inst [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
    global_route -start_incremental
}

# The wires of every net on a new or resized cell are routed again. Rerouted
# long nets can break antenna rules again, so repair follows and the router
# runs once more where it added diodes.
proc route_changes {round} {
    detailed_placement
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach net $::changed_nets {
        dict set touched $net 1
    }
    set ::changed_nets {}
    foreach inst [[block] getInsts] {
        if {[dict exists $::masters $inst] && [dict get $::masters $inst] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, [dict size $touched] nets routed again"
    global_route -end_incremental
    global_connect

    detailed_route -output_drc [stage_file eco_drc rpt] -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas $::antenna_diode -iterations 5 -ratio_margin $::antenna_margin
        global_connect
        detailed_route -output_drc [stage_file eco_drc rpt] -verbose 1
    }
    # Short nets that the router took far round a crowded place lose their
    # wires and are routed again ahead of every other net.
    for {set pass 1} {$pass <= $::eco_detour_passes} {incr pass} {
        set detoured [detoured_nets [dict keys $touched]]
        if {[llength $detoured] == 0} break
        puts "eco: round $round, [llength $detoured] detoured nets routed again first"
        foreach net $detoured {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route -output_drc [stage_file eco_drc rpt] -verbose 1 \
            -first_nets [lmap net $detoured {$net getName}]
    }

    # A call whose count of violations falls too slowly stops with some left,
    # and a further call goes on from its wires. Shorts left behind would
    # stop the extraction, so the stage stops here instead.
    for {set call 1} {[detailed_route_num_drvs] > 0 && $call < $::eco_route_calls} {incr call} {
        puts "eco: round $round, [detailed_route_num_drvs] router violations left, routing again"
        detailed_route -output_drc [stage_file eco_drc rpt] -verbose 1
    }
    if {[detailed_route_num_drvs] > 0} {
        save_stage eco_failed
        error "eco: round $round leaves [detailed_route_num_drvs] router violations, listed in [stage_file eco_drc rpt]"
    }
}

# A net is detoured where its wire is over three times the half perimeter of
# its pins and over 300 um longer.
proc detoured_nets {nets} {
    set found {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] valid x y
            if {!$valid} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set length [microns [[$net getWire] getLength]]
        if {$length > 3 * $span && $length > $span + 300.0} {
            lappend found $net
        }
    }
    return $found
}

# A hold check under eco_hold_floor counts as a miss, since the routes of a
# round's new cells can take most of the hold margin that repair left.
proc timing_misses {} {
    set misses 0
    foreach {delay floor scenes} [list max 0.0 {slow shift_slow} min $::eco_hold_floor {slow fast shift_slow shift_fast}] {
        foreach scene $scenes {
            incr misses [llength [find_timing_paths -path_delay $delay -scenes $scene \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max $floor]]
        }
    }
    return $misses
}

remove_fillers
start_changes

# Under scan_clk every port register shares one clock, and the feed to the
# memory clock mux at the north edge is long. Buffers ahead of the scan_clk
# input of the other muxes delay their domains to the latest one. They act
# in shift mode only, so the functional trees stay as built.
lassign [port_spread $port_pins] means
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach {domain mux} $scan_domains {
    set mux [lindex [find_instances $mux*] 0]
    set scan_input ""
    foreach input {A0 A1} {
        set arrival [get_property [get_pins [plain_name $mux]/$input] arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            set scan_input [plain_name $mux]/$input
        }
    }
    if {$scan_input eq ""} {
        error "eco: scan_clk reaches no input of [plain_name $mux]"
    }
    set box [$mux getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    # The clock muxes are untouchable for repair, and only for this edit.
    unset_dont_touch [get_cells [plain_name $mux]]
    for {set count 0} {$count < $scan_pad_limit} {incr count} {
        if {$latest - [dict get [lindex [port_spread $port_pins] 0] $domain] <= $scan_pad_tolerance} break
        insert_buffer -buffer_cell $clock_pad_cell -load_pins [list $scan_input] \
            -location [list $x [expr {$y + ($count + 1) * $row_height}]] \
            -buffer_name scan_pad_${domain}_$count -net_name scan_pad_${domain}_$count
    }
    set_dont_touch [get_cells [plain_name $mux]]
    puts [format "eco: %d padding buffers ahead of %s" $count $scan_input]
}
report_port_spread padded $port_pins

# Both modes are timed from here, each at both corners, so that hold is
# repaired in shift mode without breaking the functional paths. The shift
# scenes exist before their constraints are read, because the port delays
# refer to the mean scan_clk arrival that those scenes time.
set_mode func
read_constraints
set_mode shift
define_scene shift_slow -mode shift -liberty [list $cell_lib(slow) $sram_lib]
define_scene shift_fast -mode shift -liberty [list $cell_lib(fast) $sram_lib]
lappend parasitic_scenes shift_slow slow shift_fast fast
read_sdc $shift_sdc_file
set_mode func
read_parasitics -allow_connection_faults
report_stage_slack before
report_shift_slack before

#------------------------------------------------------------------------------
# Clock trim on the routed extraction
#------------------------------------------------------------------------------
# A session of its own (flow/clock_trim.tcl) times the functional mode
# alone on the routed extraction and lists the taps that get one stage;
# here the shift mode's scan_clk arrivals would mix into the arrivals.
set trim_list [stage_file eco_trim txt]
file delete -force $trim_list
exec [info nameofexecutable] -no_init -no_splash -exit -threads 4 \
    -log [stage_file eco_trim log] [file join $flow_root flow clock_trim.tcl] > /dev/null
if {![file exists $trim_list]} {
    error "eco: the clock trim wrote no list; see [stage_file eco_trim log]"
}
set file [open $trim_list]
set trim_taps [split [string trim [read $file]] "\n"]
close $file
foreach name $trim_taps {
    if {$name eq ""} continue
    set added [add_trim_stage $name eco]
    puts "eco: trim: [plain_name $added] added ahead of $name"
}

#------------------------------------------------------------------------------
# Gate copies near the clock edge limit
#------------------------------------------------------------------------------
# A local gate copy whose flops see a slow clock edge at ss_100C_1v60 on this
# extraction gets a second copy beside it, which takes the half of its flops
# that lies farther from it. On the layout of the inverter fan-out the
# copy g_lane[1].u_lane.u_dec.u_gate_slot_0.u_cell_3 read 0.260 ns here and
# 153 ps at tt_025C_1v80 in sign-off, over its clock edge limit of 150 ps.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

find_macro_boxes $tap_halo
set_scene slow
set changed_nets {}
set split_copies 0
foreach inst [[block] getInsts] {
    if {![regexp $local_gate_pattern [$inst getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set items {}
    set worst 0.0
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lappend items [concat [list $iterm] [cell_centre [$iterm getInst]]]
    }
    if {$worst <= $copy_slew_split || [llength $items] < 2} continue
    regexp {^(.*\.u_cell)(_[0-9]+)?$} [$inst getName] -> gate_name
    set index 1
    while {[[block] findInst ${gate_name}_$index] ne "NULL"} {
        incr index
    }
    lassign [cell_centre $inst] x y
    set far [lsort -real -index 0 [lmap item $items {
        list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] $item
    }]]
    set moved [lmap entry [lrange $far [expr {[llength $far] / 2}] end] {lindex $entry 1}]
    set copy [odb::dbInst_create [block] [$inst getMaster] ${gate_name}_$index]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] "[$gated_net getName]_split$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $moved {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [clear_point {*}[group_centre $moved]] copy_x copy_y
    set master [$copy getMaster]
    $copy setLocation [dbu [expr {$copy_x - [microns [$master getWidth]] / 2}]] \
        [dbu [expr {$copy_y - [microns [$master getHeight]] / 2}]]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    lappend changed_nets $gated_net
    incr split_copies
    puts [format "eco: %s at %.3f ns gives %d of its flops to %s" [$inst getName] $worst \
        [llength $moved] [$copy getName]]
}
puts "eco: $split_copies gate copies split"

# Buffers that repair puts into the gaps between banks share the gaps with
# the clock trunks, and the router then took their nets up to 2.5 mm round a
# bank. Hard blockages over the gaps keep the ECO's new cells out of them.
set gap_blockages {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend gap_blockages [odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set eco_detour_passes 2

# Repair leaves the scan_clk feed to the clock muxes alone, since shift
# mode makes it a clock. On routes, a feed net whose loads are over the aim
# in shift mode gets a clock buffer halfway from its driver to its loads.
proc repair_scan_feeds {round} {
    set work [list [[[block] findBTerm $::scan_clock_port] getNet]]
    set added 0
    while {[llength $work]} {
        set next {}
        foreach net $work {
            set driver ""
            set loads {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match *__diode_* $master]} continue
                set pin [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]
                set_scene shift_slow
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                set_scene slow
                lappend loads $pin
                if {[regexp {__(buf|clkbuf|clkinv|inv)_} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            if {$driver eq "" || $worst <= $::scan_feed_aim} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set x 0.0
            set y 0.0
            foreach pin $loads {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            set middle [list [microns [expr {($driver_x + $x / [llength $loads]) / 2}]] \
                [microns [expr {($driver_y + $y / [llength $loads]) / 2}]]]
            # Kept cells among the loads, such as the clock muxes, are freed
            # for this edit only.
            set kept {}
            foreach pin $loads {
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    lappend kept $inst
                }
            }
            set name scan_feed_eco${round}_$added
            set buffer [insert_buffer -buffer_cell $::clock_root_cell -load_pins [lmap pin $loads {get_full_name $pin}] \
                -location $middle -buffer_name $name -net_name $name]
            foreach inst $kept {
                $inst setDoNotTouch 1
            }
            set_dont_touch $buffer
            puts [format "eco: round %d, %s at %.3f ns in shift mode gets %s" $round [$net getName] $worst \
                [get_full_name $buffer]]
            incr added
        }
        set work $next
    }
    return $added
}

# Slews are counted against the data limit less the repair margin, since
# sign-off's extraction reads more than this one: a net that a round's
# antenna repair changed after repair_design ended at 1.514 ns there
# against the limit of 1.5 ns.
proc electrical_misses {} {
    set_max_transition [expr {$::data_slew_limit * (1.0 - $::eco_slew_margin / 100.0)}] [current_design]
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_max_transition $::data_slew_limit [current_design]
    return $misses
}

# With scan_mode free, repair_design buffers its net as well, and scan_en
# is constant for timing repair, as in the tree step. The margin
# covers the difference between this extraction and sign-off's. Rerouted
# nets and the new buffers' own wires move slews and slacks, so each further
# round repairs what the detailed route left, on a fresh extraction, until
# nothing is left, a round lessens nothing or the rounds run out.
puts "eco: before the rounds, [timing_misses] timing misses and [electrical_misses] slew or capacitance misses"
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        read_parasitics
        set timing [timing_misses]
        set electrical [electrical_misses]
        puts "eco: round [expr {$round - 1}] leaves $timing timing misses and $electrical slew or capacitance misses"
        if {$timing == 0 && $electrical == 0} break
        # Misses that a round cannot lessen, such as slews on the clock
        # cells kept as built, end the rounds instead of using them all up.
        if {$round > 2 && $timing >= $last_timing && $electrical >= $last_electrical} {
            puts "eco: round [expr {$round - 1}] lessened no miss, so the rounds end"
            break
        }
        set last_timing $timing
        set last_electrical $electrical
        start_changes
    }
    repair_scan_feeds $round
    repair_design -slew_margin $eco_slew_margin
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    unset_case_analysis [get_ports $scan_enable_port]
    route_changes $round
}
foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}
set router_violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [stage_file eco_antenna rpt]]

save_stage eco
write_def [stage_file eco def]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
read_parasitics
report_stage_slack eco
report_shift_slack eco
report_check_types -max_slew -max_capacitance -violators
puts "eco    router violations $router_violations, antenna violations $antennas"
report_stage_area eco
report_stage_time eco $stage_start
