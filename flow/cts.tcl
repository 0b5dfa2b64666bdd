#==============================================================================
# cts.tcl  Clock root, trunks, distribution, padding and repair
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow report.tcl]
set stage_start [clock seconds]

load_stage place
set_layer_parasitics

# scan_en is left free, so that repair_design checks the slews of its
# planned tree. Timing repair holds it constant again: the hold checks of the
# shift paths at the scan data pins stand either way, and with scan_en free
# setup repair rebuffered 739 of the tree's leaf nets.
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
find_macro_boxes $tap_halo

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
# The clock mux stands by the pin. It drives the regional gates, which stand
# in a row beside it, through clock_gate_root_cell, or directly where that is
# empty, and a root buffer for the trunks of the free taps.
set port [[block] findBTerm core_clk]
set pin_x [microns [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
set root_y [expr {$core_y0 + $clock_root_rise}]

set mux [find_instance $clock_mux]
move_cell $mux $pin_x [expr {$core_y0 + $row_height}]
if {$clock_mux_cell ne ""} {
    replace_cell [get_cells [plain_name $mux]] $clock_mux_cell
}
set free_pins {}
set gate_pins {}
foreach iterm [net_loads [driven_net $mux]] {
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins [pin_name $iterm]
    } else {
        lappend free_pins [pin_name $iterm]
    }
}
set structure [list $mux]
if {$clock_gate_root_cell ne ""} {
    lappend structure [add_buffer $clock_gate_root_cell $gate_pins clock_root_gates $pin_x \
        [expr {$core_y0 + 5 * $row_height}]]
}
set root [add_buffer $clock_root_cell $free_pins clock_root_free [expr {$pin_x + 20.0}] [expr {$core_y0 + $row_height}]]
lappend structure $root
set root_net [driven_net $root]

# The trunks climb through the gaps between neighbouring macros of the
# lowest row, each through the gap nearest its tap.
set lowest [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set row [lsort -real -index 0 [lsearch -all -inline -real -index 1 $macro_boxes $lowest]]
set climb_gaps {}
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend climb_gaps [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
}
puts [format "cts: core_clk pin at x %.2f, trunks climb at x %s" $pin_x \
    [join [lmap gap $climb_gaps {format %.0f $gap}] ", "]]

#------------------------------------------------------------------------------
# pix_clk and mem_clk roots
#------------------------------------------------------------------------------
# Each mux sits by its clock pin and drives the trunks of its own taps.
set side_clocks {}
set side_muxes {}
foreach {clock mux_name} $clock_side_muxes {
    set port [[block] findBTerm $clock]
    set box [$port getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side_mux [find_instance $mux_name]
    move_cell $side_mux $x $y
    lappend structure $side_mux
    dict set side_clocks $clock [driven_net $side_mux]
    dict set side_muxes $side_mux $clock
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
    set local_gates {}
    foreach iterm [net_loads [driven_net $gate]] {
        if {![matches [plain_name [$iterm getInst]] $patterns]} continue
        if {[regexp $local_gate_pattern [[$iterm getInst] getName]]} {
            lappend local_gates $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "cts: tap $tap of $gate_name has no sinks"
    }
    dict set tap_gate $tap $gate
    dict set tap_loads $tap $loads
    if {[llength $local_gates]} {
        dict set tap_gate ${tap}_gates $gate
        dict set tap_loads ${tap}_gates $local_gates
    }
}
set free_loads [net_loads $root_net]
dict set tap_gate free $root
dict set tap_loads free $free_loads

foreach {tap mux_name patterns} $clock_side_taps {
    set side_mux [find_instance $mux_name]
    set loads {}
    foreach iterm [net_loads [driven_net $side_mux]] {
        if {[matches [plain_name [$iterm getInst]] $patterns]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "cts: tap $tap of $mux_name has no sinks"
    }
    dict set tap_gate $tap $side_mux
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

# A tap whose sinks span more than clock_tap_span in either direction, or
# that has more than clock_tap_sinks of them, is halved across its longer
# side, again until each part fits. The free tap is split only once the
# enable registers and the reset controller stand at the root, since they
# are among its sinks.
proc split_taps {work} {
    while {[llength $work]} {
        set tap [lindex $work 0]
        set work [lrange $work 1 end]
        set loads [dict get $::tap_loads $tap]
        set points [lmap iterm $loads {location [$iterm getInst]}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sink_limit [expr {[string match *_gates* $tap] ? $::clock_gate_tap_copies : $::clock_tap_sinks}]
        if {(max($width, $height) <= $::clock_tap_span && [llength $loads] <= $sink_limit) || [llength $loads] < 2} continue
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
            dict set ::tap_gate ${tap}_$side [dict get $::tap_gate $tap]
            dict set ::tap_loads ${tap}_$side {}
            lappend work ${tap}_$side
        }
        # Sinks that stand on one point, such as gate copies moved to the
        # same clear point by a macro, are halved by count instead.
        set count 0
        foreach iterm $loads point $points {
            if {$width == 0 && $height == 0} {
                set east [expr {2 * $count >= [llength $loads]}]
            } else {
                set east [expr {[lindex $point $axis] >= $middle}]
            }
            dict lappend ::tap_loads ${tap}_[lindex $sides $east] $iterm
            incr count
        }
        dict unset ::tap_gate $tap
        dict unset ::tap_loads $tap
    }
}
split_taps [lsearch -all -inline -not -exact [dict keys $tap_loads] free]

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

# The core reset controller stands in the row above the enable registers,
# since its reset term reaches every enable register within a cycle.
set index 0
foreach pattern $clock_root_registers {
    foreach inst [find_instances $pattern] {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
        set x [expr {$pin_x + ($index - 4) * $clock_enable_offset}]
        move_cell $inst $x [expr {$root_y + 2 * $clock_enable_offset}]
        lappend structure $inst
        incr index
    }
}
if {$index == 0} {
    error "cts: no register matches $clock_root_registers"
}
split_taps free
foreach item $order {
    set gate [lindex $item 0]
    lassign [location $gate] x y
    set distance [expr {abs($x - $pin_x) + $y}]
    if {$distance > $clock_root_radius} {
        error [format "cts: %s is %.0f um from the pin" [$gate getName] $distance]
    }
}

#------------------------------------------------------------------------------
# Tap cells
#------------------------------------------------------------------------------
# Each tap is an inverter at the centre of its sinks, at the end of its
# trunk.
set tap_buffers {}
dict for {tap loads} $tap_loads {
    lassign [tap_centre $tap] x y
    set tap_buffer [add_inverter $clock_trunk_inverter [lmap iterm $loads {pin_name $iterm}] clock_tap_$tap $x $y]
    dict set tap_buffers $tap $tap_buffer
    dict set tap_pins $tap [tap_sinks $tap_buffer]
    lappend structure $tap_buffer
}

#------------------------------------------------------------------------------
# Distribution below the taps
#------------------------------------------------------------------------------
# A macro's clock pins lie far apart on its edges, so each pin counts at
# its own place.
proc pin_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [concat [list [pin_name $iterm]] [location [$iterm getInst]]]
    }
    return [list [pin_name $iterm] [microns $x] [microns $y]]
}

# Below each tap the sinks are split by location into leaf clusters of at
# most clock_leaf_fanout pins within clock_leaf_span, each with a leaf buffer
# at its centre. The leaf buffers are split the same way into groups of
# clock_branch_fanout under branch buffers, level by level, until the tap
# drives at most clock_tap_fanout of them. Leaf or branch cells may be
# inverters, and the trunks then make up the count of inversions.
set distribution_cells 0
set tap_inversions {}
dict for {tap tap_buffer} $tap_buffers {
    set items [lmap iterm [net_loads [driven_net $tap_buffer]] {pin_item $iterm}]
    set level 0
    set inversions 0
    set cell $clock_leaf_cell
    set count_limit $clock_leaf_fanout
    set span_limit $clock_leaf_span

    # The local gate copies of a tap are its leaves already.
    if {[string match *_gates* $tap]} {
        set level 1
        set cell $clock_branch_cell
        set count_limit $clock_branch_fanout
        set span_limit $clock_branch_span
    }
    while {[llength $items] > ($level == 0 ? 1 : $clock_tap_fanout)} {
        set next {}
        set index 0

        # Branches too far apart to share a buffer within the span are
        # grouped by count alone, so that every level takes fewer cells.
        set groups [split_items $items $count_limit $span_limit]
        if {$level > 0 && [llength $groups] >= [llength $items]} {
            set groups [split_items $items $count_limit 1e9]
        }
        foreach group $groups {
            set name [expr {$level == 0 ? "clock_leaf_${tap}_$index" : "clock_branch${level}_${tap}_$index"}]
            if {[string match *clkinv* $cell]} {
                set buffer [add_inverter $cell [lmap item $group {lindex $item 0}] $name {*}[group_centre $group]]
                lappend structure $buffer
            } else {
                set buffer [add_buffer $cell [lmap item $group {lindex $item 0}] $name {*}[group_centre $group]]
            }
            lappend next [concat [list "[plain_name $buffer]/A"] [location $buffer]]
            incr index
        }
        incr distribution_cells $index
        incr inversions [string match *clkinv* $cell]
        set items $next
        incr level
        set cell $clock_branch_cell
        set count_limit $clock_branch_fanout
        set span_limit $clock_branch_span
    }
    dict set tap_inversions $tap $inversions
}
puts "cts: $distribution_cells leaf and branch buffers below [dict size $tap_buffers] taps"

#------------------------------------------------------------------------------
# Trunks
#------------------------------------------------------------------------------
# A trunk is a chain of inverters from its gate or mux to the centre
# of its tap's sinks (across to a climbing gap, up, then across). The first
# stands by the gate, the last, the tap, at the centre, and the rest are
# spread evenly between, at most clock_trunk_step apart.
proc trunk_points {from to climb_x inversions} {
    lassign $from x0 y0
    lassign $to x1 y1
    set corners [list $from [list $climb_x $y0] [list $climb_x $y1] $to]
    set length 0.0
    for {set i 0} {$i < 3} {incr i} {
        lassign [lindex $corners $i] ax ay
        lassign [lindex $corners [expr {$i + 1}]] bx by
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    # A clock must reach its sinks with an even count of inversions: the
    # trunk's head inverter, its other inverters (the tap among them) and
    # those below the tap. Where the trunk's count would make the sum odd, a
    # stage is left out if the others then stay within a third over the
    # step, and one is added otherwise, since a buffer head (clkbuf_4,
    # about 0.41 ns at ss_100C_1v60) takes about twice the inverter's delay
    # and more than the added stage.
    set span [expr {max(0.0, $length - $::clock_gate_reach)}]
    set count [expr {max(2, int(ceil($span / $::clock_trunk_step)) + 1)}]
    if {($count + $inversions) % 2 == 0} {
        if {$count > 2 && $span / ($count - 2) <= 1.33 * $::clock_trunk_step} {
            incr count -1
        } else {
            incr count
        }
    }
    set spacing [expr {$span / ($count - 1)}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {min($length, $::clock_gate_reach + $index * $spacing)}]
        set walked 0.0
        set point $to
        for {set i 0} {$i < 3} {incr i} {
            lassign [lindex $corners $i] ax ay
            lassign [lindex $corners [expr {$i + 1}]] bx by
            set part [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$walked + $part >= $distance && $part > 0} {
                set share [expr {($distance - $walked) / $part}]
                set point [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
                break
            }
            set walked [expr {$walked + $part}]
        }
        lappend points $point
    }
    return [list $length [lreverse $points]]
}

# Whether the upright line at x from y0 to y1 crosses a macro (with halo).
proc crosses_macro {x y0 y1} {
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            return 1
        }
    }
    return 0
}

# A gate that feeds more trunks than clock_gate_heads drives the trunks of
# its gate-copy taps through one inverter beside it, which counts among
# their inversions. Without it, repair puts a buffer on the whole net, which
# makes every tap of the gate the latest. It is an inverter, since a
# clkbuf_16 takes about 0.40 ns there at ss_100C_1v60, twice a stage of
# inverters.
set trunk_count {}
dict for {tap driver} $tap_gate {
    dict incr trunk_count $driver
}
set behind_heads {}
dict for {driver count} $trunk_count {
    if {$count <= $clock_gate_heads} continue
    set copy_taps {}
    dict for {tap found} $tap_gate {
        if {$found eq $driver && [string match *_gates* $tap]} {
            lappend copy_taps $tap
        }
    }
    if {[llength $copy_taps] < 2} continue
    foreach tap $copy_taps {
        dict set behind_heads $tap 1
    }
}

set gate_heads {}
dict for {tap loads} $tap_loads {
    set driver [dict get $tap_gate $tap]
    set behind [dict exists $behind_heads $tap]
    lassign [tap_centre $tap] x y
    # The side clocks' trunks run straight from their muxes on the die's
    # edges, the core_clk trunks through the nearest climbing gap.
    set climb_x [lindex $climb_gaps 0]
    foreach gap $climb_gaps {
        if {abs($gap - $x) < abs($climb_x - $x)} {
            set climb_x $gap
        }
    }
    # A side clock's straight run that would cross a macro climbs through
    # the gap as well: the router took one such trunk, to the mem_write
    # tap below the output banks, 570 um aside to another gap (2.47 mm of
    # wire for a 1.1 mm step), and its end missed the slew limit.
    if {[dict exists $side_muxes $driver]} {
        lassign [location $driver] mux_x mux_y
        if {![crosses_macro $mux_x $mux_y $y]} {
            set climb_x $mux_x
        }
    }
    set inversions [expr {[dict get $tap_inversions $tap] + $behind}]
    lassign [trunk_points [location $driver] [list $x $y] $climb_x $inversions] length points
    set next [dict get $tap_buffers $tap]
    set count 0
    foreach point [lrange $points 1 end] {
        incr count
        set next [add_inverter $clock_trunk_inverter [list [pin_name [$next findITerm A]]] \
            clock_trunk_${tap}_$count {*}$point]
        lappend structure $next
    }

    # A small head inverter keeps the gate's or mux's load light where it
    # feeds several trunks.
    if {($count + 1 + $inversions) % 2 == 0} {
        error "cts: trunk $tap has an odd count of inversions"
    }
    set next [add_inverter $clock_trunk_head_inverter [list [pin_name [$next findITerm A]]] \
        clock_trunk_${tap}_head {*}[location $next]]
    lappend structure $next
    puts [format "cts: tap %-24s %5d sinks at (%4.0f %4.0f), %4.0f um from %s, %d trunk inverters, %d below" \
        $tap [llength $loads] $x $y $length [plain_name $driver] [expr {$count + 1}] $inversions]
    dict lappend gate_heads $driver [list $tap [pin_name [$next findITerm A]]]
}

# The inverter of the copy taps' trunks stands beside their gate.
dict for {driver heads} $gate_heads {
    set copy_pins {}
    foreach head $heads {
        lassign $head tap pin
        if {[dict exists $behind_heads $tap]} {
            lappend copy_pins $pin
        }
    }
    if {[llength $copy_pins] == 0} continue
    lassign [location $driver] x y
    lappend structure [add_inverter $clock_gate_heads_cell $copy_pins clock_heads_[regsub -all {[^A-Za-z0-9]+} [plain_name $driver] _] $x $y]
    puts [format "cts: %s feeds %d trunks, %d of them through an inverter" \
        [plain_name $driver] [llength $heads] [llength $copy_pins]]
}

detailed_placement
foreach inst $structure {
    $inst setPlacementStatus FIRM
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latency [report_region_latency trees $tap_pins]

#------------------------------------------------------------------------------
# Padding
#------------------------------------------------------------------------------
# Padding buffers go ahead of each tap, at the end of its trunk, which keeps
# the gates' loads as they are and spreads the buffers over the die. The
# delay of one padding stage is measured after each round. pix_clk and
# mem_clk taps are padded to their clock's latest tap. core_clk taps are
# padded only up to a target below the window, because routing delays the
# far taps more than the near ones, and the route stage balances them on
# global routes.
proc tap_clock {tap} {
    set driver [dict get $::tap_gate $tap]
    return [expr {[dict exists $::side_muxes $driver] ? [dict get $::side_muxes $driver] : "core_clk"}]
}
set targets [dict create core_clk $clock_latency_target]
dict for {tap figures} $latency {
    set clock [tap_clock $tap]
    if {$clock eq "core_clk"} continue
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
        set pad_cell [dict get $tap_buffers $tap]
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
    set stage_delay [expr {max(0.1, $gain / $stages)}]
    puts [format "cts: round %d added %d padding stages of %.3f ns" $round $stages $stage_delay]
}

detailed_placement
foreach inst $structure {
    $inst setPlacementStatus FIRM
}

# The trees stay as built: repair must not resize or remove clock cells,
# whose delays set the insertion window.
set clock_cells {}
foreach net [concat [list [driven_net $mux]] [dict values $side_clocks]] {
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

# Trunk, tap and branch nets take a rule of their own on the clock layers.
if {$clock_ndr_width ne "" || $clock_ndr_spacing ne ""} {
    set rule [list -name $clock_ndr]
    if {$clock_ndr_width ne ""} {
        lappend rule -width $clock_ndr_width
    }
    if {$clock_ndr_spacing ne ""} {
        lappend rule -spacing $clock_ndr_spacing
    }
    create_ndr {*}$rule
    set ruled 0
    foreach inst [dict keys $clock_cells] {
        if {![regexp {^clock_(root|trunk|tap|branch)} [plain_name $inst]]} continue
        assign_ndr -ndr $clock_ndr -net [[driven_net $inst] getName]
        incr ruled
    }
    puts "cts: $ruled trunk, tap and branch nets routed by the rule $clock_ndr"
}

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
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $scan_enable_port]
global_connect
detailed_placement
check_placement -verbose

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
estimate_parasitics -placement
set latency [report_region_latency cts $tap_pins]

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

#------------------------------------------------------------------------------
# Shift mode clock feed
#------------------------------------------------------------------------------
# In functional mode the scan_clk feed to the clock muxes carries no clock
# and is held to the data slew limit. Shift mode holds it to the clock limit,
# so a repair in a shift scene follows the reports, whose clock arrivals
# would otherwise mix the two modes. The first named mode replaces the
# default one and its constraints, which are therefore read again.
set_mode func
read_constraints
set_mode shift
define_scene shift_slow -mode shift -liberty [list $cell_lib(slow) $sram_lib]
read_sdc $shift_sdc_file
set_mode func
estimate_parasitics -placement
repair_design

# Repair leaves clock nets alone, and in shift mode the feed is one. A feed
# whose mux input is still over the aim gets a clock buffer halfway along
# it, kept as built like the mux.
proc feed_slew {pin} {
    set_scene shift_slow
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set_scene slow
    return $slew
}
foreach mux [concat $clock_mux [dict values $clock_side_muxes]] {
    set pin [get_pins $mux/A1]
    set slew [feed_slew $pin]
    if {$slew > $scan_feed_aim} {
        set load [sta::sta_to_db_pin $pin]
        set driver [net_driver [$load getNet]]
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        set middle [list [microns [expr {($driver_x + $load_x) / 2}]] [microns [expr {($driver_y + $load_y) / 2}]]]
        unset_dont_touch [get_cells $mux]
        set buffer [insert_buffer -buffer_cell $clock_root_cell -load_pins [list [get_full_name $pin]] \
            -location $middle -buffer_name scan_feed -net_name scan_feed]
        set_dont_touch [get_cells $mux]
        set_dont_touch $buffer
        estimate_parasitics -placement
        puts [format "cts: %s/A1 at %.3f ns in shift mode, a buffer halfway to its driver gives %.3f ns" \
            $mux $slew [feed_slew $pin]]
    }
}
global_connect
detailed_placement
check_placement -verbose
save_stage cts
