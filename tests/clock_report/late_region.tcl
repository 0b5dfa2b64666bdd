#==============================================================================
# late_region.tcl  Bad input for the clock report: a late packer clock
#==============================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set database [flow_env CLOCK_DB [stage_file cts odb]]
set bad_file [flow_env BAD_DB [stage_file late_packer odb]]
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set delay_stages 8

read_db $database

# The packer's gated clock passes a chain of delay cells placed on the gate.
# The flow keeps its clock cells untouched, so the gate is released first.
set gate [[block] findInst u_gate_packer.u_cell]
if {$gate eq "NULL"} {
    error "test: no instance u_gate_packer.u_cell"
}
set master [[ord::get_db] findMaster $delay_cell]
set output [$gate findITerm GCLK]
set packer_net [$output getNet]
$gate setDoNotTouch 0
$packer_net setDoNotTouch 0
lassign [$gate getLocation] x y

set net [odb::dbNet_create [block] packer_delay_0]
$output disconnect
$output connect $net
for {set stage 1} {$stage <= $delay_stages} {incr stage} {
    set cell [odb::dbInst_create [block] $master packer_delay_cell_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    if {$stage == $delay_stages} {
        set net $packer_net
    } else {
        set net [odb::dbNet_create [block] packer_delay_$stage]
    }
    [$cell findITerm X] connect $net
}
global_connect
write_db $bad_file
puts "test: $delay_stages delay cells after u_gate_packer.u_cell in $bad_file"
