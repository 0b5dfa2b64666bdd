#==============================================================================
# pdn.tcl  Power grid: rails, met4 and met5 straps, SRAM taps
#==============================================================================

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------
# The met5 straps become the block's supply pins and run out to the west and
# east die edges, where the chip grid feeds them.
define_pdn_grid -name core -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn_met4_width \
    -pitch $pdn_met4_pitch -offset $pdn_met4_offset -starts_with POWER
add_pdn_stripe -grid core -layer met5 -width $pdn_met5_width \
    -pitch $pdn_met5_pitch -offset $pdn_met5_offset -starts_with POWER \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

#------------------------------------------------------------------------------
# SRAMs
#------------------------------------------------------------------------------
# The core's met4 straps stop at each SRAM. The met5 straps cross it and drop
# onto the ring of vccd1 and vssd1 on its met4.
define_pdn_grid -name sram -macro -cells $sram_master \
    -halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
