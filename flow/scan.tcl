#==============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
#==============================================================================

#------------------------------------------------------------------------------
# Flops and their scan twins
#------------------------------------------------------------------------------
# A plain flop (dfrtp, dfxtp, edfxtp and the like) has the twin of the same
# drive with an s in front (sdfrtp, sdfxtp, sedfxtp).
proc scan_twin_name {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> kit cell]} {
        return ${kit}s$cell
    }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Extra area of the swap, for sizing the core before it is made.
proc scan_swap_growth {} {
    set db [ord::get_db]
    set growth 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set twin_name [scan_twin_name [$master getName]]
        if {$twin_name eq ""} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan: $twin_name is missing from the library"
        }
        set growth [expr {$growth + [microns [$twin getWidth]] * [microns [$twin getHeight]]
                          - [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $growth
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------
# Every flop becomes its twin, with its test enable on the scan enable port.
# The scan inputs stay open until the chains are stitched after placement.
# Both test ports get a buffer here, since they are held constant in
# functional mode and the repair step does not buffer such ports.
proc scan_replace_flops {} {
    set db [ord::get_db]
    foreach port_name [list $::scan_enable_port $::scan_mode_port] {
        set port [[block] findBTerm $port_name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan: no port $port_name, or it drives nothing"
        }
        buffer_input_port $port_name
    }
    set enable_net [port_load_net $::scan_enable_port]

    # The twin has two pins more, which the database cannot swap in place:
    # the flop is rebuilt under its own name with the same connections.
    set swapped 0
    foreach inst [[block] getInsts] {
        set twin_name [scan_twin_name [[$inst getMaster] getName]]
        if {$twin_name eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create [block] [$db findMaster $twin_name] $name]
        foreach {pin net} $nets {
            set iterm [$twin findITerm $pin]
            if {$iterm eq "NULL"} {
                error "scan: $twin_name has no pin $pin for $name"
            }
            $iterm connect $net
        }
        [$twin findITerm SCE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
    return $swapped
}

#------------------------------------------------------------------------------
# Netlist edits
#------------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc add_cell {master_name name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan: no cell $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# The port's loads move behind a buffer of their own.
proc buffer_input_port {port_name} {
    set port [[block] findBTerm $port_name]
    set net [$port getNet]
    set buffered [odb::dbNet_create [block] ${port_name}_buffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    add_cell $::scan_port_buffer ${port_name}_buffer [list A $net X $buffered]
    return $buffered
}

# The net behind a port's buffer, where new loads go.
proc port_load_net {port_name} {
    set net [[[block] findBTerm $port_name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# Follows the clock pin back through gates and buffers to a clock mux.
proc clock_domain {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$flop findITerm CLK_N]
    }
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        foreach {domain mux} $::scan_domains {
            if {[string match $mux* [$inst getName]]} {
                return $domain
            }
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return ""
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------
proc flop_center {flop} {
    set box [$flop getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: rows of bins from south to north, or north to south,
# alternately walked east and west, so that neighbours in a chain stay close.
proc serpentine_order {flops {direction -increasing}} {
    set bin [dbu $::scan_bin_size]
    set keyed {}
    foreach flop $flops {
        lassign [flop_center $flop] x y
        set row [expr {$y / $bin}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach entry [lsort $direction -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# The regional clock gate above a flop, or its clock mux where no gate is.
proc clock_gate {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$flop findITerm CLK_N]
    }
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]
            && ![regexp $::local_gate_pattern [$inst getName]]} {
            return [$inst getName]
        }
        foreach {domain mux} $::scan_domains {
            if {[string match $mux* [$inst getName]]} {
                return [$inst getName]
            }
        }
        if {$clock_input eq "NULL"} {
            set clock_input [$inst findITerm A]
        }
        if {$clock_input eq "NULL"} break
        set net [$clock_input getNet]
    }
    return ""
}

# A domain's walk visits the flops of one clock gate after another, from
# west to east, each by a serpentine of its own that starts where the last
# one ended. A chain then links flops of two gates' trees only where the
# walk passes from one gate to the next, and every other link joins flops
# whose clocks share a gate and a region.
proc domain_order {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [clock_gate $flop] $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set x 0.0
        foreach flop $members {
            set x [expr {$x + [lindex [flop_center $flop] 0]}]
        }
        lappend keyed [list [expr {$x / [llength $members]}] $gate]
    }
    set ordered {}
    set direction -increasing
    foreach entry [lsort -real -index 0 $keyed] {
        lappend ordered {*}[serpentine_order [dict get $groups [lindex $entry 1]] $direction]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $ordered
}

# Chains go to the domain whose chains are longest, one at a time, so every
# domain gets at least one and the longest chain is as short as it can be.
proc share_chains {counts total} {
    set shares {}
    dict for {domain count} $counts {
        dict set shares $domain 1
    }
    if {[dict size $shares] > $total} {
        error "scan: [dict size $shares] clock domains need more than $total chains"
    }
    for {set given [dict size $shares]} {$given < $total} {incr given} {
        set longest ""
        set length -1.0
        dict for {domain count} $counts {
            set each [expr {double($count) / [dict get $shares $domain]}]
            if {$each > $length} {
                set longest $domain
                set length $each
            }
        }
        dict incr shares $longest
    }
    return $shares
}

# A chain must not end on a synchronizer's first stage: the nearest other
# flop moves to the end.
proc fix_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *$::scan_first_stage* [[lindex $chain $index] getName]]} {
            set flop [lindex $chain $index]
            return [linsert [lreplace $chain $index $index] end $flop]
        }
    }
    error "scan: a chain holds only synchronizer first stages"
}

proc output_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_[$inst getName]_$pin_name"]
        $iterm connect $net
    }
    return $net
}

proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [string match *buf* [[$inst getMaster] getName]]}]
}

# The scan output port keeps its buffer: its input moves from the tie-off
# to the chain's last flop. A port without a buffer gets one.
proc drive_scan_out {port source_net} {
    set port_net [$port getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        set driver [net_driver $port_net]
    }
    set buffer ""
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        set buffer [$driver getInst]
    }
    if {$buffer eq ""} {
        if {$port_net ne "NULL"} {
            $port disconnect
        }
        set name [string map {[ _ ] {}} [$port getName]]_buffer
        set port_net [odb::dbNet_create [block] ${name}_out]
        $port connect $port_net
        set buffer [add_cell $::scan_port_buffer $name [list X $port_net]]
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $source_net
    if {$old_net ne "NULL"} {
        remove_if_dead $old_net
    }
}

# A tie-off net left without loads goes, with its tie cell once both of
# its outputs are free.
proc remove_if_dead {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $inst
}

proc scan_stitch_chains {} {
    set counts {}
    set members {}
    foreach flop [scan_flops] {
        set domain [clock_domain $flop]
        if {$domain eq ""} {
            error "scan: the clock of [$flop getName] comes from no clock mux"
        }
        dict incr counts $domain
        dict lappend members $domain $flop
    }
    set shares [share_chains $counts $::scan_chains]

    # Cut each domain's walk into chains of equal length.
    set chains {}
    dict for {domain flops} $members {
        set ordered [domain_order $flops]
        set count [llength $ordered]
        set parts [dict get $shares $domain]
        set start 0
        for {set part 0} {$part < $parts} {incr part} {
            set end [expr {($part + 1) * $count / $parts}]
            set chain [fix_chain_end [lrange $ordered $start [expr {$end - 1}]]]
            lappend chains [list $domain $chain]
            set start $end
        }
        puts [format "scan: %-4s %6d flops in %2d chains" $domain $count $parts]
    }

    # Ports and chains both go west to east.
    set keyed {}
    foreach entry $chains {
        lassign [flop_center [lindex $entry 1 0]] x y
        lappend keyed [list $x $entry]
    }
    set chains [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set ports {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set port [[block] findBTerm "$::scan_in_port\[$index\]"]
        if {$port eq "NULL"} {
            error "scan: no port $::scan_in_port\[$index\]"
        }
        lappend ports [list [[$port getBBox] xMin] $index]
    }
    set indexes [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]

    # Scan inputs and outputs pass an AND with scan_mode, so that in
    # functional mode they are constant and need no timing there.
    set mode_net [port_load_net $::scan_mode_port]
    foreach index $indexes entry $chains {
        lassign $entry domain chain
        set scan_in [[block] findBTerm "$::scan_in_port\[$index\]"]
        set scan_out [[block] findBTerm "$::scan_out_port\[$index\]"]
        set port_net [$scan_in getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create [block] "scan_in_$index"]
            $scan_in connect $port_net
        }
        set net [odb::dbNet_create [block] scan_in_gated_$index]
        add_cell $::scan_gate_cell scan_in_gate_$index [list A $port_net B $mode_net X $net]
        foreach flop $chain {
            set input [$flop findITerm SCD]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
            set net [output_net $flop Q]
        }
        set gated [odb::dbNet_create [block] scan_out_gated_$index]
        add_cell $::scan_gate_cell scan_out_gate_$index [list A $net B $mode_net X $gated]
        drive_scan_out $scan_out $gated
        puts [format "scan: chain %2d  %-4s %6d flops" $index $domain [llength $chain]]
    }
}

#------------------------------------------------------------------------------
# Scan enable tree
#------------------------------------------------------------------------------
# The tree is planned with the placement regions. The scan flops of each
# region, and those outside every region by clock domain, get leaves and
# branches of their own at the centres of what they drive, up to one buffer
# at the region. The regions' buffers are joined in pairs up to a root
# beside the port buffer. The port buffer keeps the clock gates, which stand
# beside it from the clock tree step on. A link longer than scan_enable_step
# gets repeaters spread evenly along it. Timing repair would take the
# buffers of a net held constant for its own, so they are kept untouchable.
proc scan_enable_cell {name x y loads {cell ""}} {
    if {$cell eq ""} {
        set cell $::scan_enable_branch_cell
    }
    lassign [clear_point $x $y] x y
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
        [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${name}_out]
    [$inst findITerm X] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    lappend ::scan_enable_cells $inst
    return [list [$inst findITerm A] $x $y]
}

proc scan_enable_link {item x y} {
    lassign $item load load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set stages [expr {int(ceil($distance / $::scan_enable_step)) - 1}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / ($stages + 1)}]
        set load [lindex [scan_enable_cell scan_enable_repeater_[llength $::scan_enable_cells] [expr {$x + ($load_x - $x) * $share}] \
            [expr {$y + ($load_y - $y) * $share}] [list $load]] 0]
    }
    return $load
}

# One level of the tree: each group of items gets a buffer at its centre.
# Where the span keeps every item apart, the items are joined in pairs.
proc scan_enable_level {items fanout span prefix {cell ""}} {
    set groups [split_items $items $fanout $span]
    if {[llength $groups] == [llength $items]} {
        set groups [split_items $items 2 1e9]
    }
    set next {}
    foreach group $groups {
        set name ${prefix}_[llength $next]
        lassign [clear_point {*}[group_centre $group]] x y
        set loads [lmap item $group {scan_enable_link $item $x $y}]
        lappend next [scan_enable_cell $name $x $y $loads $cell]
    }
    return $next
}

proc scan_enable_tree {} {
    find_macro_boxes $::tap_halo
    set ::scan_enable_cells {}
    set port_net [port_load_net $::scan_enable_port]
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![is_scan_flop [$iterm getInst]] && ![regexp $::local_gate_pattern [[$iterm getInst] getName]]} continue
        set group [[$iterm getInst] getGroup]
        set region [expr {$group eq "NULL" ? [clock_domain [$iterm getInst]] : [$group getName]}]
        dict lappend sinks $region [concat [list $iterm] [location_of [$iterm getInst]]]
    }

    set tops {}
    dict for {region items} $sinks {
        set items [scan_enable_level $items $::scan_enable_leaf_fanout $::scan_enable_leaf_span \
            scan_enable_${region}_leaf $::scan_enable_leaf_cell]
        for {set level 1} {[llength $items] > 1} {incr level} {
            set items [scan_enable_level $items $::scan_enable_branch_fanout $::scan_enable_branch_span \
                scan_enable_${region}_$level]
        }
        lappend tops {*}$items
        puts [format "scan: enable tree  %-8s %6d flops, %d levels" $region [llength [dict get $sinks $region]] $level]
    }
    for {set level 1} {[llength $tops] > 1} {incr level} {
        set tops [scan_enable_level $tops 2 1e9 scan_enable_feed$level]
    }

    set port [[block] findBTerm $::scan_enable_port]
    set box [$port getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [clear_point $x $y] x y
    set load [scan_enable_link [lindex $tops 0] $x $y]
    lassign [scan_enable_cell scan_enable_root $x $y [list $load]] input
    $input connect $port_net
    foreach inst $::scan_enable_cells {
        $inst setDoNotTouch 1
    }
    puts "scan: enable tree of [llength $::scan_enable_cells] buffers"
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
