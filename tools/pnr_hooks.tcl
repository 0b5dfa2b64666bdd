# ============================================================================
# pnr_hooks.tcl   laypnr options for the layout scripts
# ============================================================================

# Setup repair before detailed routing
# laypnr otherwise sizes every cell together for slack and area once any end
# fails, which on the clock tree stage of the area recovery added 3,300
# cells to paths that met. -few_cells changes the cells of failing paths
# alone.
set repair_setup_options {-few_cells}
