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
# Views
#------------------------------------------------------------------------------
save_stage final
write_def [stage_file final def]

# The netlist leaves out fill and taps, which have no logic.
write_verilog -remove_cells [concat $fill_cells $tap_master] [stage_file final v]

report_stage_area final
report_stage_time final $stage_start
