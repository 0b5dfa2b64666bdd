# ============================================================================
# shift.sdc   scan shift mode constraints for lifou_smc
# ============================================================================

# ============================================================================
# Mode
# ============================================================================

# Every clock root selects scan_clk through its clock mux.
set_case_analysis 1 [get_ports scan_mode]

# The flops take scan data and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its arcs are scaled to the corners by
# the kit flops' worst ratios to tt_025C_1v80 (scripts/corner_ratios.py):
# clock to Q 2.245 at ss_100C_1v60 and 0.584 at ff_n40C_1v95, with the 5%
# above on top, and setup 2.518 at ss. The timer holds one derate for every
# corner of a session, so each bound stands at all corners.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.55 -cell_delay $sram_cells
set_timing_derate -late  2.36 -cell_delay $sram_cells
set_timing_derate -late  2.52 -cell_check $sram_cells

# The view's hold is -0.056 ns at every pin, and the flops' hold ratio at ff
# (0.539) makes it -0.030 ns. Sign-off reads an early check derate under 1 as
# relief, so the 0.026 ns goes on the hold uncertainty of the SRAM clock pins
# instead, and their setup keeps the uncertainty of scan_clk.
set sram_clock_pins [get_pins -hierarchical *.u_macro/clk*]
set_clock_uncertainty -setup 1.200 $sram_clock_pins
set_clock_uncertainty -hold  0.076 $sram_clock_pins

# ============================================================================
# Drivers, loads and slew limits
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Data nets take 1.5 ns, the slow corner library's default output limit,
# which its delay tables cover. The limit stands on the design because the
# reset and scan nets carry no clock.
set_max_transition 1.5 [current_design]

# Clock networks take 0.5 ns, the edge that the trees are built for.
set_max_transition -clock_path 0.5 [all_clocks]

# The SRAM's address and mask pins keep 0.5 ns through the layout's copy of
# its view, because a slew limit can't name a pin.

# ============================================================================
# Interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_clock -max 10.0 $scan_inputs
set_input_delay  {*}$scan_clock -min 0.0  $scan_inputs
set_output_delay {*}$scan_clock -max 10.0 $scan_outputs
set_output_delay {*}$scan_clock -min 0.0  $scan_outputs

# Functional ports, which the tester holds or samples on scan_clk
set data_inputs [get_ports {pix_valid pix_sof pix_cfg pix_data[*] mrd_valid mrd_data[*] mrd_last
                            mrd_first mwr_ready comp_ready}]
set data_outputs [get_ports {mrd_ready mwr_valid mwr_data[*] mwr_last mwr_abort mwr_first
                             comp_valid comp_data[*] comp_sof stat_irq stat_flags[*]}]
set_input_delay  {*}$scan_clock -max 6.0 $data_inputs
set_input_delay  {*}$scan_clock -min 0.0 $data_inputs
set_output_delay {*}$scan_clock -max 6.0 $data_outputs
set_output_delay {*}$scan_clock -min 0.0 $data_outputs

# Reset inputs
# scan_mode holds every reset synchronizer and internal reset inactive, so
# the reset inputs reach no timed pin in this mode and need no bound.
