#==============================================================================
# setup.tcl  Paths, views, corners and shared steps of the flow
#==============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow settings.tcl]

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------
proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build_dir    [flow_env FLOW_BUILD   build/flow]
set netlist_file [flow_env FLOW_NETLIST build/synth/lifou_smc.v]
set sdc_file     [flow_env FLOW_SDC     constraints/func.sdc]
set views_dir    [flow_env FLOW_VIEWS   build/views]
file mkdir $build_dir

# An experiment may override settings from a file of its own.
set overrides [flow_env FLOW_OVERRIDES ""]
if {$overrides ne ""} {
    puts "setup: settings overridden by $overrides"
    source $overrides
}

# Options that only the layout tool in use takes, such as those of its
# setup repair, come from a hook file of the tool settings.
set repair_setup_options {}
set hooks [flow_env FLOW_HOOKS ""]
if {$hooks ne ""} {
    source $hooks
}

set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set kit_ref      [file join $::env(PDK_ROOT) sky130A libs.ref]

# The SRAM views are run-time copies: the LEF with antenna gate areas on its
# inputs, the Liberty with the 0.04 ns slew limit that no cell can meet
# raised to the view's default of 0.5 ns.
set tech_lef     [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef     [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
set sram_lef     [file join $views_dir $sram_master.lef]
set sram_lib     [file join $views_dir ${sram_master}_TT_1p8V_25C.lib]
set cell_lib(slow) [file join $kit_ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_slow.lib]
set cell_lib(fast) [file join $kit_ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_fast.lib]

foreach file [list $tech_lef $cell_lef $sram_lef $sram_lib $cell_lib(slow) $cell_lib(fast)] {
    if {![file exists $file]} {
        error "setup: $file is missing"
    }
}

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
}

# The slow corner comes first, so reports without -corner are at ss.
proc read_timing_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $::cell_lib($corner)
        read_liberty -corner $corner $::sram_lib
    }
}

proc set_layer_parasitics {} {
    source [file join $::platform_dir setRC.tcl]
    set_wire_rc -clock -layer $::clock_wire_layer
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# Reads the SDC and lists each query by name that matched nothing. A query
# with -quiet, or one that derives objects from others (-of_objects), may
# come back empty on purpose and is not counted.
proc read_constraints {} {
    set ::constraint_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args} {
                lappend ::constraint_misses "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} {
        error "constraints: $::sdc_file failed: $message"
    }
    foreach miss $::constraint_misses {
        puts "constraints: matches nothing: $miss"
    }
    return [llength $::constraint_misses]
}

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
proc stage_file {stage extension} {
    return [file join $::build_dir $stage.$extension]
}

proc load_stage {stage} {
    set file [stage_file $stage odb]
    if {![file exists $file]} {
        error "setup: $file is missing; run the stage $stage first"
    }
    read_timing_views
    read_db $file
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    puts "saved [stage_file $stage odb]"
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Instances whose name matches a glob. The database keeps the escapes of the
# netlist's names (g_bank\[0\]), which are dropped before matching.
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_instances {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

#------------------------------------------------------------------------------
# Cells placed by the flow
#------------------------------------------------------------------------------
# Macro outlines grown by a halo, and the core, in microns.
proc find_macro_boxes {halo} {
    set ::macro_boxes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::macro_boxes [list [expr {[microns [$box xMin]] - $halo}] \
                [expr {[microns [$box yMin]] - $halo}] \
                [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
        }
    }
    set core [[block] getCoreArea]
    set ::core_x0 [microns [$core xMin]]
    set ::core_y0 [microns [$core yMin]]
    set ::core_x1 [microns [$core xMax]]
    set ::core_y1 [microns [$core yMax]]
}

# The nearest point of the core outside every macro box.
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

# Items are {name x y}. They are halved across the longer side of their
# spread until each group holds at most count_limit within span_limit.
proc split_items {items count_limit span_limit} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set size [llength $items]
    set parts [expr {int(ceil(double($size) / $count_limit))}]
    if {$parts < 2 && max($width, $height) > $span_limit && $size > 1} {
        set parts 2
    }
    if {$parts < 2} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {int(round(double($size) * ($parts / 2) / $parts))}]
    set cut [expr {max(1, min($size - 1, $cut))}]
    return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $count_limit $span_limit] \
                   [split_items [lrange $sorted $cut end] $count_limit $span_limit]]
}

proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
