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
read_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers
set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------
# Sign-off's own extraction of each corner is read where a run has left it,
# else the routed design is extracted here.
set spef_slow [file join $eco_spef_dir $corner_slow.spef]
set spef_fast [file join $eco_spef_dir $corner_fast.spef]
if {[file exists $spef_slow] && [file exists $spef_fast]} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    puts "eco: parasitics from $eco_spef_dir"
} else {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
    puts "eco: parasitics extracted from the routed design"
}
report_stage_slack before

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# Placed cells are locked, so that legalization moves only the cells that
# repair adds or resizes.
set masters {}
foreach inst [[block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new or resized cell are routed again.
set touched {}
foreach inst [[block] getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} continue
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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------
# Rerouted long nets can break antenna rules again, so repair follows and
# the router runs once more where it added diodes.
detailed_route -output_drc [stage_file eco_drc rpt] -verbose 1
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc [stage_file eco_drc rpt] -verbose 1
}
set router_violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [stage_file eco_antenna rpt]]

save_stage eco
write_def [stage_file eco def]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
report_stage_slack eco
puts "eco    router violations $router_violations, antenna violations $antennas"
report_stage_area eco
report_stage_time eco $stage_start
