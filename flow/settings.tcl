#==============================================================================
# settings.tcl  Layout settings by stage of the flow
#==============================================================================

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------
set site_name              unithd
set site_width             0.46
set row_height             2.72
set tap_master             sky130_fd_sc_hd__tapvpwrvgnd_1
set sram_master            sky130_sram_2kbyte_1rw1r_32x512_8
set corner_slow            ss_100C_1v60
set corner_fast            ff_n40C_1v95
set power_net              VPWR
set ground_net             VGND

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Core size: cells, taps and macros fill this share of a 3:2 core once the
# design is routed. Repair, the clock trees, routing and the ECO grow the
# cell area of the floorplan's netlist (scan twins counted) by
# placement_growth, which make placement-growth measures on a routed build:
# the final views' cell area over the floorplan's, without taps, fill and
# decap. Release 1.0 gave 1.41 (1,391,429 over 987,319 um2). A new netlist
# is sized with the last measured figure, and its own first routed build
# gives the figure that its outline is then sized with. The netlist of
# release 1.1 gave 1.156 (1,113,732 over 963,678 um2) on its first routed
# build, sized at 1.41 (runs/area_recovery.rst).
set utilization            0.46
set aspect_ratio           1.5
set core_margin            10.0
set placement_growth       1.16

# An outline given here holds the core while a netlist change leaves the
# final utilization inside 46% +-1. The netlist with the 32-entry pixel FIFO
# would reach about 47.2% in release 1.1's outline, so the core is sized by
# the formula above (specification, section 8.4).
set core_outline           {}

# Taps: one every 2 x tap_distance of row, on alternate rows.
set tap_distance           14.0
set tap_halo               2.0

# Bands from north to south: channel, input banks, middle, output banks,
# channel. Each bank row holds banks 0 to 3 from west to east, mirrored (MX).
set channel_height         60.0
set bank_gap               60.0

# The clock root, the regional gates, their enable registers and the core
# reset sit in the south channel under the output row's centre gap, so that
# gap carries every trunk into the middle band, the gate enables, the reset
# copies, the scan chains and the write-back path. At 60 um the router led
# about 80 of its nets up to 1.5 mm round a bank, and their slews failed.
set centre_gap             150.0
set bank_orientation       MX
set inbank_pattern         {u_inbank.g_bank\[%d\].u_sram.u_macro}
set outbank_pattern        {u_outbank.g_bank\[%d\].u_sram.u_macro}

# A bank's top edge sits this far above a multiple of the grid (die
# coordinates), where SRAM columns were seen to route without overflow.
set sram_edge_grid         6.9
set sram_edge_offset       0.8

# Soft blockages cover each gap between banks and reach this far beyond the
# bank row into the neighbouring bands.
set mouth_depth            20.0

# Placement regions hold each unit's flops, which the flat netlist names
# after their module instance, and the logic that feeds only them. They
# bound global placement. A FIFO's core half is told apart by the clock
# domain of its flops (@core), and a pattern after ! is taken out. The write
# FIFO's words stay free, so that they sit by their reader at the north edge
# and only the 64-bit write crosses the die.
set region_members {
    front    {u_front.* u_pix_fifo.*@core front_reset_n*}
    comp     {u_comp.* comp_reset_n*}
    packer   {u_packer.* packer_reset_n*}
    inbank   {u_inbank.* u_rd_fifo.*@core inbank_reset_n*}
    outbank  {u_outbank.* u_wr_fifo.*@core !u_wr_fifo.store* outbank_reset_n*}
}
set lane_members           {g_lane\[%1$d\].u_lane.* g_lane\[%1$d\].reset_n*}
set read_bus_height        60.0
set packer_aspect          2.0

# Density of the placed logic. Release 1.0 was placed at 0.46 and routed
# clean, with nearly every 55 um window of logic holding at most 65% of its
# free area once repair had grown the cells. A lower target spreads the
# logic and lengthens its wires: at 0.32 the router foresaw a fifth fewer
# violations at placement, but placement repair added 20,000 more cells.
# The placer and the packer's box therefore aim at that share over
# placement_growth, so a netlist that grows less is placed denser.
set route_density          0.65
set region_density         [expr {$route_density / $placement_growth}]
set region_channel         30.0
set pixel_margin           60.0
set root_zone              300.0

# Pins: met2 on the north and south edges, met3 on the west and east edges.
set pin_layer_vertical     met2
set pin_layer_horizontal   met3
set pin_size               {0.28 1.0}

# Each row: ports, edge, and the stretch of the edge as fractions of its
# length from the south-west corner. core_clk sits alone at the middle of the
# south edge.
set pin_sides {
    {pix_clk pix_rst_n}                                            left   0.45 0.55
    {pix_valid pix_sof pix_cfg pix_data*}                          left   0.30 0.70
    {mem_clk mem_rst_n}                                            top    0.48 0.52
    {mrd_valid mrd_ready mrd_data* mrd_last mrd_first}             top    0.03 0.47
    {mwr_valid mwr_ready mwr_data* mwr_last mwr_abort mwr_first}   top    0.53 0.97
    {comp_valid comp_ready comp_data* comp_sof}                    right  0.30 0.70
    {stat_irq stat_flags*}                                         right  0.72 0.78
    {core_rst_n scan_clk scan_mode scan_en}                        bottom 0.44 0.48
    {scan_in*}                                                     bottom 0.20 0.42
    {scan_out*}                                                    bottom 0.58 0.80
}
set clock_pin_bottom       core_clk

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
# Straps of both nets share one pitch: the power strap sits at the offset
# from the core's lower-left corner, the ground strap half a pitch later.
# The met5 straps run from the west to the east edge of the die, where the
# chip grid feeds both of their ends.
set pdn_rail_width         0.48
set pdn_met4_width         1.6
set pdn_met4_pitch         55.2
set pdn_met4_offset        13.8
set pdn_met5_width         1.6
set pdn_met5_pitch         27.6
set pdn_met5_offset        13.8
set pdn_macro_halo         2.0

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
set scan_chains            16
set scan_enable_port       scan_en
set scan_mode_port         scan_mode
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_first_stage       first_stage
set scan_port_buffer       sky130_fd_sc_hd__buf_2
set scan_gate_cell         sky130_fd_sc_hd__and2_1

# Clock domain of a flop: the clock mux that its clock pin traces back to.
set scan_domains {
    core u_core_clkmux
    pix  u_pix_clkmux
    mem  u_mem_clkmux
}

# Chains are cut from a serpentine walk over bins of this size.
set scan_bin_size          100.0

# Scan enable tree. At ss_100C_1v60 a buf_16 drives 0.29 pF with a 0.45 ns
# edge. Its nets are sized for their global routes, which on met1 and met2
# carry more than the placement's estimate: leaves of 40 enable pins within
# 200 um on buf_12, and branches of 12 buffers within 600 um, reached 0.4 to
# 0.65 ns there although the estimate gave 0.29 ns at most. A leaf takes 30
# enable pins of 4 fF within 160 um, a branch 8 buffers within 400 um, and a
# link runs at most 400 um between repeaters.
set scan_enable_leaf_cell     sky130_fd_sc_hd__buf_16
set scan_enable_leaf_fanout   30
set scan_enable_leaf_span     160.0
set scan_enable_branch_cell   sky130_fd_sc_hd__buf_16
set scan_enable_branch_fanout 8
set scan_enable_branch_span   400.0
set scan_enable_step          400.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set signal_layer_min       met1
set signal_layer_max       met4
set supply_layers          {met1 met4 met5}
# Clock wires are estimated with met3's values, the larger capacitance of
# the two clock layers.
set clock_wire_layer       met3

set place_density          $region_density
set place_seed             1

# Cells that repair must not add: probes, the low-power kit and delay cells.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
# core_clk: the pin feeds the clock mux, which drives the regional gates
# directly and a root buffer for the free taps' trunks. The gates and their
# enable registers sit in a row within root_radius of the pin, with the
# core reset controller beside them, and each trunk of inverters carries a
# gated clock to the centre of its tap's sinks. The mux of the RTL is sized
# up in place to mux2_8: the root buffer that it drove cost 0.34 ns on the
# way to the latest sink, and a mux2_4 driving the gates alone cost nearly
# as much (runs/clock_tree_4.rst).
set clock_mux              u_core_clkmux.u_cell
set clock_mux_cell         sky130_fd_sc_hd__mux2_8
set clock_root_cell        sky130_fd_sc_hd__clkbuf_16
set clock_gate_root_cell   {}
set clock_trunk_inverter   sky130_fd_sc_hd__clkinv_16
set clock_trunk_step       1100.0
set clock_trunk_head_inverter sky130_fd_sc_hd__clkinv_4
set clock_gate_reach       20.0
set clock_root_registers   {u_core_reset.*}

# A tap whose sinks spread wider or taller than this, or that has more of
# them, is halved. With its gated registers in taps of their own, lane 1
# kept 1,666 sinks in one tap, whose sinks spread over 0.53 ns at placement,
# so a tap takes at most 1,600.
set clock_tap_span         700.0
set clock_tap_sinks        1600

# A tap of local gate copies takes at most this many copies. With about 110
# copies under two branch levels, such a tap's flops spread over 0.18 to
# 0.32 ns on global routes, which the balance of whole taps can't remove.
set clock_gate_tap_copies  40
set clock_root_radius      150.0
set clock_root_rise        30.0
set clock_gate_pitch       14.0
set clock_enable_offset    8.0

# Distribution below each tap: leaf clusters, then branch levels until the
# tap drives at most clock_tap_fanout cells. The branches are inverters, and
# the trunks make up the count of inversions. Leaves of clkinv_8 with 30 pins
# left 1,345 flops with clock edges of up to 206 ps at tt_025C_1v80, over
# sign-off's 150 ps. The leaves are clkbuf_16 of at most 20 pins, which is
# stronger and loads the branches less, so a branch takes 20 leaves. A
# branch of 20 leaves over 495 by 337 um (1.64 mm of wire) missed the
# 0.5 ns slew limit at ss_100C_1v60 on the 0d98cd3 build, so a branch
# spans at most 400 um.
set clock_leaf_cell        sky130_fd_sc_hd__clkbuf_16
set clock_leaf_fanout      20
set clock_leaf_span        120.0
set clock_branch_cell      sky130_fd_sc_hd__clkinv_16
set clock_branch_fanout    20
set clock_branch_span      400.0
set clock_tap_fanout       5

# Local gates below the lane gates and the front gate. Each gets a copy for
# every cluster of its flops, which it drives as a leaf buffer would.
# sdlclkp_4, the largest gate of the kit, keeps sign-off's 150 ps clock edge
# at tt_025C_1v80 up to about 0.046 pF, which is 8 flops within 60 um. A copy
# whose 8 flops spread over 40 x 52 um gave 156 ps at sign-off on the first
# build of the 32-entry pixel FIFO, so clusters span at most 50 um. The
# copies of a region form taps of their own, because a copy is slower than a
# clkbuf_16 leaf.
set local_gate_pattern     {^(g_lane\\?\[[0-9]+\\?\]\.u_lane\.(u_dec\.|u_enc\.)?|u_front\.)u_gate_[a-z0-9_]+\.u_cell}
set local_gate_fanout      8
set local_gate_span        50.0

# A gate with more trunks than this drives the trunks of its copies'
# taps through an inverter. The front gate feeds 18 trunks and each lane
# gate 7 or 8, so all five have it. The front's inverter drives 15 heads,
# for which a clkinv_16 is faster than a clkinv_8 despite its larger input
# on the gate (runs/clock_window.rst).
set clock_gate_heads       6
set clock_gate_heads_cell  sky130_fd_sc_hd__clkinv_16

# Each tap: name, gate, and the sinks of that gate that it takes (a
# pattern after ! is taken out). The front gate clocks both ends of the
# middle band, so it has a tap at each end. %d stands for the lane.
set clock_taps {
    front    u_gate_front.u_cell         {* !u_comp.*}
    comp     u_gate_front.u_cell         {u_comp.*}
    inbank   u_gate_inbank.u_cell        {* !u_inbank.g_bank*.u_macro}
    inram    u_gate_inbank.u_cell        {u_inbank.g_bank*.u_macro}
    outbank  u_gate_outbank.u_cell       {* !u_outbank.g_bank*.u_macro}
    outram   u_gate_outbank.u_cell       {u_outbank.g_bank*.u_macro}
    packer   u_gate_packer.u_cell        {*}
}
set clock_lane_gate        {g_lane[%d].u_gate.u_cell}
set clock_enable_registers {front_gate_enable$* inbank_gate_enable$* outbank_gate_enable$* packer_gate_enable$* g_lane\\[*\\].gate_enable$*}

# Padding: buffers ahead of each tap. pix_clk and mem_clk taps are padded
# to their clock's latest tap. core_clk taps are padded here only up to the
# target, at placement, and balanced to the latest tap on global routes. The
# window and the skew are judged on nominal arrivals.
set clock_pad_cell         sky130_fd_sc_hd__clkbuf_4
# A clkbuf_4 stage measured 0.25 to 0.27 ns at placement, and 0.30 to
# 0.40 ns on the global routes of the 0d98cd3 build (route stage log). The
# balance's first round counts each stage at the longest of these, so that
# no tap passes the latest; later rounds count each tap's own.
set clock_pad_delay        0.40
set clock_balance_rounds   4
set clock_latency_target   2.5
set clock_latency_window   {2.6 3.4}
set clock_skew_limit       0.6
set clock_pad_rounds       4

# Aim of the core_clk trees inside the window. The chip's owner balances the
# compensation block's port flops to 3.0 ns, so the regions are balanced on
# global routes to a mean of at least 3.0 ns, with the earliest sink at
# 2.70 ns or later and the skew at 0.50 ns or less. That leaves 0.1 ns of
# the window below the earliest sink and 0.1 ns of the skew limit for the
# owner's balance. The floor and the skew aim keep 0.05 ns more for the move
# from global routes to the extracted layout, where the earliest sink of
# release 1.0 came 0.06 ns sooner.
set clock_latency_aim      3.0
set clock_latency_floor    2.75
set clock_skew_aim         0.45

# A tap whose earliest sink lies below the aim gets one trim stage ahead of
# it, where its latest sink, with the stage counted at clock_trim_delay,
# stays at or below its clock's latest. The stage is a clkbuf_16 beside the
# tap, which adds less delay than a padding stage, since its input loads the
# trunk far less than the tap inverter did.
set clock_trim_cell        sky130_fd_sc_hd__clkbuf_16
set clock_trim_delay       0.25

set clock_tree_layers      met3-met4
set clock_ndr              clock_spaced
set clock_ndr_width        {}
set clock_ndr_spacing      {met3:met4 *2}

# pix_clk and mem_clk: each mux sits by its clock pin and drives trunks to
# taps of its own, as core_clk's gates do. mem_clk reaches the write-back
# path in the centre column as well as the north channel.
set clock_side_muxes {
    pix_clk  u_pix_clkmux.u_cell
    mem_clk  u_mem_clkmux.u_cell
}
set clock_side_taps {
    pixel      u_pix_clkmux.u_cell   {*}
    mem_read   u_mem_clkmux.u_cell   {u_rd_fifo.*}
    mem_write  u_mem_clkmux.u_cell   {* !u_rd_fifo.*}
}

# Timing repair after the tree: hold is kept this far clear at both corners.
set hold_margin            0.10
set setup_margin           0.0

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to detailed
# routing. None is held back: the lane crossbars fill met1 and met2, and
# every reduction tried, down to 0.10 and 0.05 on met1 and met2, left the
# global route overflowing in lane 1.
set route_layer_adjustment {
    met1 0.0
    met2 0.0
    met3 0.0
    met4 0.0
}
set route_slack_floor      0.5
# Rounds of repair on global routes; each stops early once setup is met.
set route_repair_rounds    3
set tie_cell               sky130_fd_sc_hd__conb_1
set antenna_diode          sky130_fd_sc_hd__diode_2
set antenna_margin         30
# OpenROAD's release build, whose antenna check the reroute stage reads
set antenna_check_tool     openroad

#------------------------------------------------------------------------------
# Finish
#------------------------------------------------------------------------------
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

#------------------------------------------------------------------------------
# ECO
#------------------------------------------------------------------------------
set eco_slew_margin        15
set data_slew_limit        1.5

# A gate copy whose flops' clock edge is over this at ss_100C_1v60 on the
# ECO's extraction is split. Sign-off's clock edge limit of 150 ps at
# tt_025C_1v80 came to 0.25 to 0.26 ns there on the layout of the inverter
# fan-out, and no copy under 0.257 ns was over it.
set copy_slew_split        0.25

# Calls of the detailed router on the ECO's changes before the stage gives up,
# and rounds of repair and routing.
set eco_route_calls        4
set eco_rounds             4

# Setup is repaired on missing paths only, and hold to a smaller margin than
# before routing. With a setup margin of 0.15 ns and a hold margin of
# 0.10 ns, the first round of e1859f9 rebuffered 3,854 paths that met
# setup and added 943 hold buffers, and the routed changes left 271 misses
# where there had been none. Its extraction read the worst path 0.4 ns
# later than sign-off did.
set eco_setup_margin       0.0
set eco_hold_margin        0.05
# A scan_clk feed buffer that round 1 added left 0.003 ns of hold in shift
# mode at ff once routed, so a round that leaves less than this repairs again.
set eco_hold_floor         0.02

# Shift mode is timed beside the functional one. Its port registers share
# scan_clk, so padding on the scan_clk input of a clock mux brings a domain
# within this much of the latest one.
set shift_sdc_file         constraints/shift.sdc
set scan_clock_port        scan_clk
set scan_feed_aim          0.45
set scan_pad_tolerance     0.2
set scan_pad_limit         16
