#==============================================================================
# route.tcl  Global route, repair, antennas, detailed route
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow report.tcl]
set stage_start [clock seconds]

load_stage cts
set_layer_parasitics
set ::clock_tree_built 1

# scan_en is free for repair_design and constant for timing repair, as in
# the tree step.
set ::scan_en_free 1
read_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers
set_dont_use $dont_use_cells

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------
# The congestion report lists each overflowing gcell edge and is written
# only when there is one. The route stops here if any edge overflows.
foreach {layer share} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set congestion_file [stage_file route_congestion rpt]
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -verbose
if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$overflow > 0} {
        error "route: global route overflows on $overflow gcell edges, listed in $congestion_file"
    }
}
puts "route  global route without overflow"
estimate_parasitics -global_routing
report_stage_slack global

#------------------------------------------------------------------------------
# Clock balance on global routes
#------------------------------------------------------------------------------
# Routed clock nets carry more wire than the placement estimate, and the
# crowded lanes more than the rest, so each tap is padded again to its
# clock's latest tap, ahead of the tap at the end of its trunk. core_clk
# taps are padded at least to the aim of the window.
set taps [find_instances clock_tap_*]
set tap_pins {}
foreach tap $taps {
    dict set tap_pins [plain_name $tap] [tap_sinks $tap]
}
set latency [report_region_latency balance $tap_pins]
set targets {}
set tap_clocks {}
foreach tap $taps {
    set clock [trunk_clock $tap]
    dict set tap_clocks $tap $clock
    set mean [lindex [dict get $latency [plain_name $tap]] 3]
    if {![dict exists $targets $clock] || [dict get $targets $clock] < $mean} {
        dict set targets $clock $mean
    }
}
dict set targets core_clk [expr {max([dict get $targets core_clk], $clock_latency_aim)}]

# A padding stage delays its tap by 0.24 to 0.56 ns on global routes,
# more where the trunk's end is slow, so a count taken from one mean
# delay overshot the latest tap by up to 0.16 ns (design review 8.2).
# The stages are counted down from the longest delay seen: in the first
# round from clock_pad_delay, later from what each tap's own stages
# measured, or the longest measured where a tap has none yet. No tap then
# passes its target, and each ends less than one of its stages below it.
set stage_delays {}
set longest $clock_pad_delay
set added 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    global_route -start_incremental
    set padded {}
    foreach tap $taps {
        set name [plain_name $tap]
        set target [dict get $targets [dict get $tap_clocks $tap]]
        set short [expr {$target - [lindex [dict get $latency $name] 3]}]
        set delay [expr {[dict exists $stage_delays $name] ? [dict get $stage_delays $name] : $longest}]
        set count [expr {int($short / $delay)}]
        if {$count < 1} continue
        set box [$tap getBBox]
        set x [microns [$box xMin]]
        set y [microns [expr {[$box yMax] + [dbu $row_height]}]]
        $tap setDoNotTouch 0
        for {set index 0} {$index < $count} {incr index} {
            set cell_name clock_balance_[string range $name 10 end]_${round}_$index
            insert_buffer -buffer_cell $clock_pad_cell -load_pins [list $name/A] \
                -location [list $x $y] -buffer_name $cell_name -net_name $cell_name
        }
        $tap setDoNotTouch 1
        dict set padded $name $count
        incr added $count
    }
    if {[dict size $padded] == 0} {
        global_route -end_incremental
        break
    }
    detailed_placement
    foreach inst [find_instances clock_balance_*] {
        $inst setDoNotTouch 1
    }
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
    set before $latency
    set latency [report_region_latency balance$round $tap_pins]
    set stages 0
    dict for {name count} $padded {
        set gain [expr {[lindex [dict get $latency $name] 3] - [lindex [dict get $before $name] 3]}]
        set delay [expr {max(0.6 * $clock_pad_delay, $gain / $count)}]
        dict set stage_delays $name $delay
        incr stages $count
    }
    set longest [tcl::mathfunc::max {*}[dict values $stage_delays]]
    puts [format "route  balance round %d added %d stages, %.3f to %.3f ns a stage" $round $stages \
        [tcl::mathfunc::min {*}[dict values $stage_delays]] $longest]
}
dict for {clock target} $targets {
    puts [format "route  %s regions padded to a mean insertion of %.3f ns" $clock $target]
}
puts "route  $added padding stages added"

# Taps left below the aim by the stages' coarse delay
set trim_clocks {}
foreach tap $taps {
    dict set trim_clocks [plain_name $tap] [dict get $tap_clocks $tap]
}
set trimmed [trim_taps trim $latency $trim_clocks]
if {[llength $trimmed]} {
    global_route -start_incremental
    foreach name $trimmed {
        add_trim_stage $name route
    }
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
    set latency [report_region_latency trimmed $tap_pins]
}
foreach clock [lsort -unique [dict values $trim_clocks]] {
    set figures [dict values [dict filter $latency script {name figures} {
        expr {[dict get $trim_clocks $name] eq $clock}}]]
    set low [tcl::mathfunc::min {*}[lmap entry $figures {lindex $entry 4}]]
    set high [tcl::mathfunc::max {*}[lmap entry $figures {lindex $entry 5}]]
    puts [format "route  %s insertion %.3f to %.3f ns, skew %.3f ns" $clock $low $high [expr {$high - $low}]]
}

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------
# Legalizing the repaired cells moves their neighbours and reroutes them,
# which can open a new miss, so further rounds follow while one is left.
proc worst_setup_slack {} {
    set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    return [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
}

for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
    repair_timing -hold -hold_margin $hold_margin
    unset_case_analysis [get_ports $scan_enable_port]
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
    report_stage_slack repaired
    if {[worst_setup_slack] >= 0.0} break
}

# Detailed routing starts only with timing nearly met.
set wns [worst_setup_slack]
if {$wns < -$route_slack_floor} {
    save_stage global_route
    error [format "route: setup misses by %.3f ns on global routes, more than %.3f" [expr {-$wns}] $route_slack_floor]
}

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# The margin keeps repaired nets clear of the limit when detailed routing
# makes them longer than their global routes.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------
detailed_route -output_drc [stage_file route_drc rpt] -verbose 1
set router_violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [stage_file route_antenna rpt]]

save_stage route
write_def [stage_file route def]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
report_stage_slack route

# Endpoints that miss setup or hold at either corner, for the ECO stage.
set misses 0
foreach {delay scene} {max slow min slow min fast} {
    incr misses [llength [find_timing_paths -path_delay $delay -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]]
}
set file [open [stage_file route misses] w]
puts $file $misses
close $file

puts "route  router violations $router_violations, antenna violations $antennas, timing misses $misses"
report_stage_area route
report_stage_time route $stage_start
