# ============================================================================
# func.sdc   functional mode constraints for lifou_smc
# ============================================================================

# ============================================================================
# Mode
# ============================================================================

# The clock muxes pass the functional clocks.
# The layout flow may set ::scan_mode_free during repair. Held constant,
# scan_mode gets no slew, so repair would never buffer its net to the clock
# muxes and the scan port gates across the die.
if {![info exists ::scan_mode_free] || !$::scan_mode_free} {
    set_case_analysis 0 [get_ports scan_mode]
}

# Scan shift is off and the clock gates follow their enables.
# The layout flow may set ::scan_en_free to keep the shift paths in its hold
# repair, since chains are stitched within each functional clock domain.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

create_clock -name pix_clk  -period 21.367 [get_ports pix_clk]
set_clock_uncertainty -setup 0.641 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.050 [get_clocks pix_clk]

create_clock -name mem_clk  -period 14.992 [get_ports mem_clk]
set_clock_uncertainty -setup 0.450 [get_clocks mem_clk]
set_clock_uncertainty -hold  0.050 [get_clocks mem_clk]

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
# instead. Sign-off holds a pin's uncertainty to that of every clock, so their
# setup takes the 0.641 ns of pix_clk, although only core_clk reaches them.
set sram_clock_pins [get_pins -hierarchical *.u_macro/clk*]
set_clock_uncertainty -setup 0.641 $sram_clock_pins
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
foreach clock {core_clk pix_clk mem_clk} {
    set outside($clock) [at_mean_arrival $clock]
}

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_sof pix_cfg pix_data[*]}]
set_input_delay {*}$outside(pix_clk) -max 11.5 $pixel_inputs
set_input_delay {*}$outside(pix_clk) -min 0.0  $pixel_inputs

# Memory read and write streams
set memory_inputs [get_ports {mrd_valid mrd_data[*] mrd_last mrd_first mwr_ready}]
set memory_outputs [get_ports {mrd_ready mwr_valid mwr_data[*] mwr_last mwr_abort mwr_first}]
set_input_delay  {*}$outside(mem_clk) -max 6.0 $memory_inputs
set_input_delay  {*}$outside(mem_clk) -min 0.0 $memory_inputs
set_output_delay {*}$outside(mem_clk) -max 6.0 $memory_outputs
set_output_delay {*}$outside(mem_clk) -min 0.0 $memory_outputs

# Compensation stream and status
set core_inputs [get_ports comp_ready]
set core_outputs [get_ports {comp_valid comp_data[*] comp_sof stat_irq stat_flags[*]}]
set_input_delay  {*}$outside(core_clk) -max 6.0 $core_inputs
set_input_delay  {*}$outside(core_clk) -min 0.0 $core_inputs
set_output_delay {*}$outside(core_clk) -max 6.0 $core_outputs
set_output_delay {*}$outside(core_clk) -min 0.0 $core_outputs

# Scan ports
# The layout gates scan_in and scan_out with scan_mode, so in this mode they
# are constant and carry no delay.

# ============================================================================
# Asynchronous inputs
# ============================================================================

# The reset inputs are asserted at any time and reach only the reset
# synchronizers, whose release is timed inside each domain. Bound the wire to
# those synchronizers and drop the hold check, which has no clock to refer to.
set reset_inputs [get_ports {core_rst_n pix_rst_n mem_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ============================================================================
# Clock domain crossings
# ============================================================================

# Each synchronizer's first stage samples a signal of another clock: a Gray
# pointer, a far reset request or its acknowledge. Bound these paths below
# the shortest period, so that the bits of a pointer land within one cycle of
# each other, and drop the hold check, which has no common edge to refer to.
set first_stages [get_pins -hierarchical *first_stage*/D]
set_max_delay 10.0 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# A FIFO word is read in the other domain only after its Gray write pointer
# has passed the reader's synchronizer, two read cycles after the write.
# Bound the word to the same 10 ns, well inside those cycles, and drop the
# hold check. The bound names the reading clock, so that the scan path from
# a word to the next flop of its chain keeps its own checks.
foreach {fifo reader} {u_pix_fifo core_clk u_rd_fifo core_clk u_wr_fifo mem_clk} {
    set fifo_words [get_cells $fifo.store*]
    set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to [get_clocks $reader]
    set_false_path -hold -from $fifo_words -to [get_clocks $reader]
}
