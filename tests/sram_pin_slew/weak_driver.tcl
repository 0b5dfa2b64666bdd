#==============================================================================
# weak_driver.tcl  Bad input for the SRAM pin slew: a weak address driver
#==============================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set database [flow_env SLEW_DB [stage_file final odb]]
set bad_file [flow_env BAD_DB [stage_file weak_driver odb]]
set weak_cell sky130_fd_sc_hd__buf_1

read_db $database

# The address net with the widest spread among those driven by a buffer
set chosen ""
set widest 0
foreach inst [find_instances {u_*bank.g_bank*.u_sram.u_macro}] {
    foreach iterm [$inst getITerms] {
        if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
            set box [$pin getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {$driver eq "" || ![string match sky130_fd_sc_hd__*buf_* [[[$driver getInst] getMaster] getName]]} continue
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$spread > $widest} {
            set widest $spread
            set chosen [list $inst $iterm [$driver getInst]]
        }
    }
}
if {$chosen eq ""} {
    error "test: no SRAM address pin driven by a buffer"
}

# The flow keeps some buffers untouched, so the driver is released first.
# The smaller cell's pins miss the old wires, which the extraction would
# refuse as opens, so both nets of the driver are routed again.
lassign $chosen inst iterm driver
set was [[$driver getMaster] getName]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers
global_route -start_incremental
$driver setDoNotTouch 0
if {![$driver swapMaster [[ord::get_db] findMaster $weak_cell]]} {
    error "test: [plain_name $driver] did not take $weak_cell"
}
set nets {}
foreach pin [$driver getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $bad_file]_drc.rpt -verbose 1 -first_nets [lmap net $nets {$net getName}]
if {[detailed_route_num_drvs] > 0} {
    error "test: [detailed_route_num_drvs] router violations after the swap"
}

write_db $bad_file
puts [format "test: %s/%s driven by %s, %s swapped for %s, net spread %.0f um, in %s" \
    [plain_name $inst] [[$iterm getMTerm] getName] [plain_name $driver] $was $weak_cell [microns $widest] $bad_file]
