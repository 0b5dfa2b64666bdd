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

