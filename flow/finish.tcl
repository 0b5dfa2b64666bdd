#==============================================================================
# finish.tcl  Fill, supplies, final DEF and netlist
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow report.tcl]
set stage_start [clock seconds]

# The final views come from the ECO stage where it ran, else from routing.
load_stage [flow_env FLOW_FINAL_FROM route]

#------------------------------------------------------------------------------
# Fill and supplies
#------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Routing holes
#------------------------------------------------------------------------------
# Where a net's wires close a loop, the router can leave a hole under the
# layer's minimum enclosed area (rule m3.7 on release 1.1's release run),
# which its own checker does not read. Each such hole is filled with metal of
# the net round it, whose wires are all that touch it.
proc find_holes {def_file listing} {
    exec [flow_env PYTHON_EXE python3] [file join $::flow_root flow find_holes.py] \
        --def $def_file --lyt [file join $::platform_dir sky130hd.lyt] --lef $::tech_lef \
        --lef $::cell_lef --lef $::sram_lef --top [[block] getName] --out $listing
    set file [open $listing]
    set holes [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $holes ""]
}

write_def [stage_file holes def]
set holes [find_holes [stage_file holes def] [stage_file holes txt]]
file delete [stage_file holes def]
foreach hole $holes {
    lassign $hole layer_name net_name x0 y0 x1 y1
    set net [[block] findNet $net_name]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} {
        error "finish: no net $net_name or layer $layer_name for the hole at $x0 $y0"
    }
    # A special wire is written by its centre line, so each side is made even
    # by a step of the manufacturing grid into the net's own metal.
    if {($x1 - $x0) % 2} {
        incr x1 5
    }
    if {($y1 - $y0) % 2} {
        incr y1 5
    }
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $layer $x0 $y0 $x1 $y1 NONE
    puts [format "finish: %s hole of %s at (%.3f %.3f) filled" $layer_name $net_name \
        [microns $x0] [microns $y0]]
}
puts "finish: [llength $holes] routing holes filled"

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
save_stage final
write_def [stage_file final def]
set left [find_holes [stage_file final def] [stage_file final_holes txt]]
if {[llength $left]} {
    error "finish: [llength $left] routing holes left in [stage_file final def]"
}

# The netlist leaves out fill and taps, which have no logic.
write_verilog -remove_cells [concat $fill_cells $tap_master] [stage_file final v]

report_stage_area final
report_stage_time final $stage_start
