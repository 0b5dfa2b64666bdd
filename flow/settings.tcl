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
# cells are placed. Placement repair grows the cell area of the netlist (scan
# twins counted) by the given factor, as measured on the full netlist.
set utilization            0.46
set aspect_ratio           1.5
set core_margin            10.0
set placement_growth       1.29

# Taps: one every 2 x tap_distance of row, on alternate rows.
set tap_distance           14.0
set tap_halo               2.0

# Bands from north to south: channel, input banks, middle, output banks,
# channel. Each bank row holds banks 0 to 3 from west to east, mirrored (MX).
set channel_height         60.0
set bank_gap               60.0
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
    front    {u_front.* u_pix_fifo.*@core}
    comp     {u_comp.*}
    packer   {u_packer.*}
    inbank   {u_inbank.* u_rd_fifo.*@core}
    outbank  {u_outbank.* u_wr_fifo.*@core !u_wr_fifo.store*}
}
set lane_members           {g_lane\[%d\].u_lane.*}
set read_bus_height        60.0
set packer_aspect          2.0
set region_density         0.45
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

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set signal_layer_min       met1
set signal_layer_max       met4
set supply_layers          {met1 met4 met5}
set clock_wire_layer       met4
set place_density          0.50
set place_seed             1

# Cells that repair must not add: probes, the low-power kit and delay cells.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}
