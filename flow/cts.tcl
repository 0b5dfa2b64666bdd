#==============================================================================
# cts.tcl  Clock root, trunks, region trees, padding and repair
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow report.tcl]
set stage_start [clock seconds]

load_stage place
set_layer_parasitics

# Scan chains run within each functional clock domain, so the shift paths
# are timed in this mode once scan_en is left free, and hold repair covers
# them.
set ::scan_en_free 1
read_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers
set_dont_use $dont_use_cells

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

#------------------------------------------------------------------------------
# Objects
#------------------------------------------------------------------------------
proc find_instance {name} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "cts: no instance $name"
    }
    return $inst
}

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "cts: [$inst getName] drives no net"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location [$iterm getInst]] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

#------------------------------------------------------------------------------
# Placing clock cells
#------------------------------------------------------------------------------
# A clock cell goes to a point in the core, clear of the macros and their
# halo, and is legalized later with the rest.
set macro_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[microns [$box xMin]] - $tap_halo}] \
            [expr {[microns [$box yMin]] - $tap_halo}] \
            [expr {[microns [$box xMax]] + $tap_halo}] [expr {[microns [$box yMax]] + $tap_halo}]]
    }
}
set core_box [[block] getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_y0 [microns [$core_box yMin]]
set core_x1 [microns [$core_box xMax]]
set core_y1 [microns [$core_box yMax]]

proc clear_point {x y} {
    set x [expr {min(max($x, $::core_x0 + 10.0), $::core_x1 - 10.0)}]
    set y [expr {min(max($y, $::core_y0 + 3.0), $::core_y1 - 3.0)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - 5.0}] $y] [list [expr {$x1 + 5.0}] $y] \
                        [list $x [expr {$y0 - 3.0}]] [list $x [expr {$y1 + 3.0}]]]
        set best ""
        foreach move $moves {
            lassign $move mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set point $move
            }
        }
        return $point
    }
    return [list $x $y]
}

proc move_cell {inst x y} {
    lassign [clear_point $x $y] x y
    set master [$inst getMaster]
    set x0 [expr {$x - [microns [$master getWidth]] / 2}]
    set y0 [expr {$y - [microns [$master getHeight]] / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu $x0] [dbu $y0]
}

# Inserts a clock buffer that drives the given pins, at a point.
proc add_buffer {cell pins name x y} {
    lassign [clear_point $x $y] x y
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
    return [find_instance [get_full_name $inst]]
}

# insert_buffer takes no inverter, so a trunk inverter is wired by hand
# ahead of the given pins, which must share one net. Its net needs a name
# of its own, since a netlist can't hold a wire and a cell of one name.
proc add_inverter {cell pins name x y} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [block] $master $name]
    move_cell $inst $x $y
    set net [odb::dbNet_create [block] ${name}_out]
    $net setSigType CLOCK
    set source ""
    foreach pin $pins {
        set slash [string last / $pin]
        set iterm [[find_instance [string range $pin 0 [expr {$slash - 1}]]] \
            findITerm [string range $pin [expr {$slash + 1}] end]]
        set source [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    return $inst
}

#------------------------------------------------------------------------------
# Root
#------------------------------------------------------------------------------
set port [[block] findBTerm core_clk]
set pin_x [microns [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
set root_y [expr {$core_y0 + $clock_root_rise}]

set mux [find_instance $clock_mux]
move_cell $mux $pin_x [expr {$core_y0 + $row_height}]
set root [add_buffer $clock_root_cell [lmap iterm [net_loads [driven_net $mux]] {pin_name $iterm}] \
    clock_root $pin_x [expr {$core_y0 + 3 * $row_height}]]
set root_net [driven_net $root]
set structure [list $mux $root]

# The trunks climb through the gap between two neighbouring macros of the
# lowest row that lies nearest the pin.
set lowest [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set row [lsort -real -index 0 [lsearch -all -inline -real -index 1 $macro_boxes $lowest]]
set trunk_x $pin_x
set best ""
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap_x [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
    if {$best eq "" || abs($gap_x - $pin_x) < $best} {
        set best [expr {abs($gap_x - $pin_x)}]
        set trunk_x $gap_x
    }
}
puts [format "cts: core_clk pin at x %.2f, trunks climb at x %.2f" $pin_x $trunk_x]

#------------------------------------------------------------------------------
# pix_clk and mem_clk roots
#------------------------------------------------------------------------------
# Each mux sits by its clock pin. A clock with taps of its own gets trunks
# like core_clk's, the others one tree from the mux.
set side_nets {}
set side_clocks {}
set side_muxes {}
foreach {clock mux_name} $clock_side_muxes {
    set port [[block] findBTerm $clock]
    set box [$port getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set mux [find_instance $mux_name]
    move_cell $mux $x $y
    lappend structure $mux
    dict set side_clocks $clock [driven_net $mux]
    dict set side_muxes $mux $clock
    if {[lsearch -exact [lmap {tap name patterns} $clock_side_taps {set name}] $mux_name] < 0} {
        lappend side_nets [driven_net $mux]
    }
}

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------
# Each tap takes the sinks of one gate that match its patterns. The
# remaining sinks of the root (FIFO halves, reset and enable registers) form
# the free tap.
set taps $clock_taps
set lane 0
while {[[block] findInst [string map {[ \\[ ] \\]} [format $clock_lane_gate $lane]]] ne "NULL"} {
    lappend taps lane$lane [format $clock_lane_gate $lane] {*}
    incr lane
}

proc matches {name patterns} {
    set found 0
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
            if {[string match [string range $pattern 1 end] $name]} {
                return 0
            }
        } elseif {[string match $pattern $name]} {
            set found 1
        }
    }
    return $found
}

set gates {}
foreach {tap gate_name patterns} $taps {
    set gate [find_instance $gate_name]
    if {$gate ni $gates} {
        lappend gates $gate
    }
    set loads {}
    foreach iterm [net_loads [driven_net $gate]] {
        if {[matches [plain_name [$iterm getInst]] $patterns]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "cts: tap $tap of $gate_name has no sinks"
    }
    dict set tap_gate $tap $gate
    dict set tap_loads $tap $loads
}
set free_loads {}
foreach iterm [net_loads $root_net] {
    if {[$iterm getInst] ni $gates} {
        lappend free_loads $iterm
    }
}
dict set tap_gate free $root
dict set tap_loads free $free_loads

foreach {tap mux_name patterns} $clock_side_taps {
    set mux [find_instance $mux_name]
    set loads {}
    foreach iterm [net_loads [driven_net $mux]] {
        if {[matches [plain_name [$iterm getInst]] $patterns]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "cts: tap $tap of $mux_name has no sinks"
    }
    dict set tap_gate $tap $mux
    dict set tap_loads $tap $loads
}
# Every sink of a gate, or of a mux with taps, must fall to exactly one tap.
set side_tap_muxes [lsort -unique [lmap {tap mux_name patterns} $clock_side_taps {find_instance $mux_name}]]
foreach gate [concat $gates $side_tap_muxes] {
    set counted 0
    dict for {tap loads} $tap_loads {
        if {[dict get $tap_gate $tap] eq $gate} {
            incr counted [llength $loads]
        }
    }
    if {$counted != [llength [net_loads [driven_net $gate]]]} {
        error "cts: [$gate getName] has [llength [net_loads [driven_net $gate]]] sinks, its taps $counted"
    }
}

# A tap whose sinks span more than clock_tap_span in either direction is
# halved across its longer side, until every tap is within the span, so that
# no tree has to reach across a large part of the die.
set work [dict keys $tap_loads]
while {[llength $work]} {
    set tap [lindex $work 0]
    set work [lrange $work 1 end]
    set loads [dict get $tap_loads $tap]
    set points [lmap iterm $loads {location [$iterm getInst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $clock_tap_span || [llength $loads] < 2} continue
    if {$width >= $height} {
        set axis 0
        set sides {west east}
        set middle [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    } else {
        set axis 1
        set sides {south north}
        set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    }
    foreach side $sides {
        dict set tap_gate ${tap}_$side [dict get $tap_gate $tap]
        dict set tap_loads ${tap}_$side {}
        lappend work ${tap}_$side
    }
    foreach iterm $loads point $points {
        set side [lindex $sides [expr {[lindex $point $axis] >= $middle}]]
        dict lappend tap_loads ${tap}_$side $iterm
    }
    dict unset tap_gate $tap
    dict unset tap_loads $tap
}

#------------------------------------------------------------------------------
# Gates and enable registers
#------------------------------------------------------------------------------
# The gates stand in a row above the pin, ordered by the side of their
# region, each with its enable register just above it.
proc tap_centre {tap} {
    return [centre [dict get $::tap_loads $tap]]
}
set order [lsort -real -index 1 [lmap gate $gates {
    set xs {}
    dict for {tap found} $tap_gate {
        if {$found eq $gate} {
            lappend xs [lindex [tap_centre $tap] 0]
        }
    }
    list $gate [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}]]

# The enable register behind a gate's enable: a few levels of logic back
# (the buffers of repair, the reset term), never through another register.
proc enable_register {net enables} {
    set seen {}
    set work [list $net]
    for {set depth 0} {$depth < 8 && [llength $work]} {incr depth} {
        set next {}
        foreach item $work {
            set driver [net_driver $item]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[dict exists $enables $inst]} {
                return $inst
            }
            if {[dict exists $seen $inst] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
            dict set seen $inst 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set work $next
    }
    return ""
}

set enables {}
foreach pattern $clock_enable_registers {
    foreach inst [find_instances $pattern] {
        dict set enables $inst 1
    }
}
set index 0
foreach item $order {
    set gate [lindex $item 0]
    set x [expr {$pin_x + ($index - ([llength $order] - 1) / 2.0) * $clock_gate_pitch}]
    move_cell $gate $x $root_y
    lappend structure $gate
    set enable_net [[$gate findITerm GATE] getNet]
    set register [enable_register $enable_net $enables]
    if {$register eq ""} {
        error "cts: the enable of [$gate getName] comes from no enable register"
    }
    move_cell $register $x [expr {$root_y + $clock_enable_offset}]
    lappend structure $register

    # The cell that drives the enable joins the gate, unless it is the
    # register itself.
    set driver [[net_driver $enable_net] getInst]
    if {$driver ne $register} {
        move_cell $driver [expr {$x + $clock_enable_offset}] [expr {$root_y + $clock_enable_offset}]
        lappend structure $driver
    }
    incr index
}
if {$index != [dict size $enables]} {
    error "cts: [dict size $enables] enable registers for $index gates"
}
foreach item $order {
    set gate [lindex $item 0]
    lassign [location $gate] x y
    set distance [expr {abs($x - $pin_x) + $y}]
    if {$distance > $clock_root_radius} {
        error [format "cts: %s is %.0f um from the pin" [$gate getName] $distance]
    }
}

#------------------------------------------------------------------------------
# Trunks
#------------------------------------------------------------------------------
# A trunk buffer stands next to the gate and others follow at most
# clock_trunk_step apart on the way to the centre of the tap's sinks (across
# to the climbing gap, up, then across). The last of them is the tap: it
# drives the wire to the tree builder's root buffer, which goes to the
# centre, so no buffer of the trunk is placed there.
proc trunk_points {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set corners [list $from [list $::trunk_x $y0] [list $::trunk_x $y1] $to]
    set length 0.0
    for {set i 0} {$i < 3} {incr i} {
        lassign [lindex $corners $i] ax ay
        lassign [lindex $corners [expr {$i + 1}]] bx by
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    if {$length <= $::clock_gate_reach} {
        return {}
    }
    set distances {}
    for {set distance $::clock_gate_reach} {$distance < $length - $::clock_gate_reach} \
            {set distance [expr {$distance + $::clock_trunk_step}]} {
        lappend distances $distance
    }

    # With inverters, a buffer by the gate drives a pair or more of them,
    # spread evenly over the way to the centre.
    if {$::clock_trunk_inverter ne ""} {
        set span [expr {$length - $::clock_gate_reach}]
        set count [expr {max(2, int(ceil($span / $::clock_trunk_step)) - 1)}]
        incr count [expr {$count % 2}]
        set spacing [expr {$span / ($count + 1)}]
        set distances {}
        for {set index 0} {$index <= $count} {incr index} {
            lappend distances [expr {$::clock_gate_reach + $index * $spacing}]
        }
    }
    set points {}
    foreach distance $distances {
        set walked 0.0
        for {set i 0} {$i < 3} {incr i} {
            lassign [lindex $corners $i] ax ay
            lassign [lindex $corners [expr {$i + 1}]] bx by
            set part [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$walked + $part >= $distance && $part > 0} {
                set share [expr {($distance - $walked) / $part}]
                lappend points [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
                break
            }
            set walked [expr {$walked + $part}]
        }
    }
    return [lreverse $points]
}

set tap_buffers {}
dict for {tap loads} $tap_loads {
    set driver [dict get $tap_gate $tap]
    lassign [tap_centre $tap] x y
    set points [trunk_points [location $driver] [list $x $y]]
    if {[llength $points] == 0} {
        lassign [location $driver] dx dy
        set points [list [list [expr {$dx + $clock_gate_reach}] $dy]]
    }
    set inverters [expr {$clock_trunk_inverter eq "" ? 0 : [llength $points] - 1}]
    if {$inverters % 2} {
        error "cts: tap $tap has an odd number of trunk inverters"
    }
    set cell [expr {$inverters ? $clock_trunk_inverter : $clock_trunk_cell}]
    if {$inverters} {
        set tap_buffer [add_inverter $cell [lmap iterm $loads {pin_name $iterm}] clock_tap_$tap \
            {*}[lindex $points 0]]
    } else {
        set tap_buffer [add_buffer $cell [lmap iterm $loads {pin_name $iterm}] clock_tap_$tap \
            {*}[lindex $points 0]]
    }
    dict set tap_buffers $tap $tap_buffer
    dict set tap_pins $tap [lmap iterm $loads {pin_name $iterm}]
    lappend structure $tap_buffer
    set next $tap_buffer
    set count 0
    foreach point [lrange $points 1 end] {
        incr count
        set pins [list [pin_name [$next findITerm A]]]
        if {$count < $inverters} {
            set next [add_inverter $clock_trunk_inverter $pins clock_trunk_${tap}_$count {*}$point]
        } else {
            set next [add_buffer $clock_trunk_cell $pins clock_trunk_${tap}_$count {*}$point]
        }
        lappend structure $next
    }
    dict set pad_cells $tap $next
    lassign [location $driver] dx dy
    puts [format "cts: tap %-18s %5d sinks at (%4.0f %4.0f), %4.0f um from its gate, %d trunk buffers" \
        $tap [llength $loads] $x $y [expr {abs($x - $dx) + abs($y - $dy)}] [expr {$count + 1}]]
}

detailed_placement
foreach inst $structure {
    $inst setPlacementStatus FIRM
}

#------------------------------------------------------------------------------
# Region trees
#------------------------------------------------------------------------------
set tree_nets [concat [lmap {tap buffer} $tap_buffers {driven_net $buffer}] $side_nets]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list $clock_tree_cells -root_buf [lindex $clock_tree_cells end] \
    -sink_clustering_size $clock_leaf_fanout -max_skew $clock_tree_skew -apply_ndr none

estimate_parasitics -placement
set latency [report_region_latency trees $tap_pins]

#------------------------------------------------------------------------------
# Padding
#------------------------------------------------------------------------------
# Padding buffers go ahead of the trunk cell next to each gate, whose input
# is light, until the region's mean insertion meets the latest region's, or
# the target if that is later. The delay of one padding stage is measured
# after each round.
# Each clock is padded on its own, and core_clk at least to its target.
proc tap_clock {tap} {
    set driver [dict get $::tap_gate $tap]
    return [expr {[dict exists $::side_muxes $driver] ? [dict get $::side_muxes $driver] : "core_clk"}]
}
set targets [dict create core_clk $clock_latency_target]
dict for {tap figures} $latency {
    set clock [tap_clock $tap]
    set target [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : 0.0}]
    dict set targets $clock [expr {max($target, [lindex $figures 3])}]
}
dict for {clock target} $targets {
    puts [format "cts: padding the regions of %s to a mean insertion of %.3f ns" $clock $target]
}

set stage_delay 0.15
set padding {}
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    set added {}
    dict for {tap figures} $latency {
        set short [expr {[dict get $targets [tap_clock $tap]] - [lindex $figures 3]}]
        set count [expr {int($short / $stage_delay)}]
        if {$count < 1} continue
        set pad_cell [dict get $pad_cells $tap]
        lassign [location $pad_cell] x y
        for {set i 0} {$i < $count} {incr i} {
            set name clock_pad_${tap}_[expr {[dict exists $padding $tap] ? [dict get $padding $tap] : 0}]
            lappend structure [add_buffer $clock_pad_cell [list [pin_name [$pad_cell findITerm A]]] \
                $name $x $y]
            dict incr padding $tap
        }
        dict set added $tap $count
    }
    if {[dict size $added] == 0} break
    estimate_parasitics -placement
    set before $latency
    set latency [report_region_latency pad$round $tap_pins]
    set gain 0.0
    set stages 0
    dict for {tap count} $added {
        set gain [expr {$gain + [lindex [dict get $latency $tap] 3] - [lindex [dict get $before $tap] 3]}]
        incr stages $count
    }
    set stage_delay [expr {max(0.03, $gain / $stages)}]
    puts [format "cts: round %d added %d padding stages of %.3f ns" $round $stages $stage_delay]
}

detailed_placement
foreach inst $structure {
    $inst setPlacementStatus FIRM
}

# The trees stay as built: repair must not resize or remove clock cells,
# whose delays set the insertion window.
set clock_cells {}
foreach net [concat $tree_nets [list $root_net]] {
    set work [list $net]
    while {[llength $work]} {
        set next {}
        foreach item $work {
            foreach iterm [net_loads $item] {
                set inst [$iterm getInst]
                if {[regexp {__(clkbuf|clkinv|sdlclkp)_} [[$inst getMaster] getName]]} {
                    dict set clock_cells $inst 1
                    lappend next [driven_net $inst]
                }
            }
        }
        set work $next
    }
}
foreach inst [concat $structure [dict keys $clock_cells]] {
    $inst setDoNotTouch 1
}
puts "cts: [dict size $clock_cells] clock cells kept as built"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the port registers,
# which the constraints take from the tree once it is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_slack built

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

save_stage cts

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
estimate_parasitics -placement
set side_pins {}
dict for {clock net} $side_clocks {
    if {$net ni $side_nets} continue
    set clock_pins {}
    set work [list $net]
    while {[llength $work]} {
        set next {}
        foreach item $work {
            foreach iterm [net_loads $item] {
                set inst [$iterm getInst]
                if {[dict exists $clock_cells $inst]} {
                    lappend next [driven_net $inst]
                } else {
                    lappend clock_pins [pin_name $iterm]
                }
            }
        }
        set work $next
    }
    dict set side_pins $clock $clock_pins
}
set latency [report_region_latency cts $tap_pins]
report_region_latency cts $side_pins

lassign $clock_latency_window window_min window_max
foreach clock [dict keys $targets] {
    set figures [dict values [dict filter $latency script {tap figures} {expr {[tap_clock $tap] eq $clock}}]]
    set minimum [tcl::mathfunc::min {*}[lmap entry $figures {lindex $entry 4}]]
    set maximum [tcl::mathfunc::max {*}[lmap entry $figures {lindex $entry 5}]]
    set early [tcl::mathfunc::min {*}[lmap entry $figures {lindex $entry 1}]]
    set late [tcl::mathfunc::max {*}[lmap entry $figures {lindex $entry 2}]]
    puts [format "cts: %s insertion %.3f to %.3f ns, skew %.3f ns, under derate %.3f to %.3f ns" \
        $clock $minimum $maximum [expr {$maximum - $minimum}] $early $late]
}
puts [format "cts: core_clk window %.1f to %.1f ns, skew %.1f ns" $window_min $window_max $clock_skew_limit]
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_stage_slack cts
report_stage_area cts
report_stage_time cts $stage_start
