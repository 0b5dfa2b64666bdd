#==============================================================================
# views.tcl  Hand-off views of the final layout
#==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set database  [flow_env VIEWS_DB [stage_file final odb]]
set kind      [flow_env VIEWS_KIND abstract]
set out_dir   [flow_env VIEWS_OUT $views_dir]
set top       lifou_smc

proc give_up {text} {
    puts "views: FAIL $text"
    exit 1
}

if {![file exists $database]} {
    give_up "$database is missing"
}
file mkdir $out_dir

# Corners: cell Liberty and the extraction rules of its RC side. The SRAM
# has only its typical view, which every corner reads.
set corners {
    slow    {ss_100C_1v60 max}
    fast    {ff_n40C_1v95 min}
    typical {tt_025C_1v80 nom}
}

proc routed {} {
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

#------------------------------------------------------------------------------
# Abstract and netlist
#------------------------------------------------------------------------------
# Fill, decap and tap cells carry no function, so the netlist leaves them
# out.
if {$kind eq "abstract"} {
    read_db $database
    set lef_file [file join $out_dir $top.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file.full

    # The abstract blocks met5 and the wells over the whole die too, which
    # would cover the met5 supply pins. Only li1 to met4 stay blocked, so
    # the chip grid can reach the strap ends.
    set channel [open $lef_file.full]
    set lines [split [read $channel] "\n"]
    close $channel
    set blocked {li1 met1 met2 met3 met4}
    set kept {}
    set obstructions {}
    set supply_shapes {}
    set pins {}
    set section ""
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            OBS {
                set section OBS
            }
            PIN {
                set section [lindex $words 1]
                lappend pins $section
            }
            END {
                if {$section eq "OBS" && [llength $words] == 1} {
                    set section ""
                }
            }
            LAYER {
                set layer [lindex $words 1]
                if {$section eq "OBS" && $layer ni $blocked} {
                    continue
                }
                if {$section eq "OBS"} {
                    lappend obstructions $layer
                }
            }
            RECT {
                if {$section eq "OBS" && $layer ni $blocked} {
                    continue
                }
                if {$section in [list $power_net $ground_net] && $layer eq "met5"} {
                    dict set supply_shapes $section "[lindex $words 2] [lindex $words 4]" 1
                }
            }
        }
        lappend kept $line
    }
    set signal_pins [expr {[llength $pins] - 2}]
    set ports 0
    foreach bterm [[block] getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    if {[lsort $obstructions] ne [lsort $blocked]} {
        give_up "the abstract blocks [lsort $obstructions], not [lsort $blocked]"
    }
    if {$signal_pins != $ports} {
        give_up "the abstract has $signal_pins signal pins for $ports ports"
    }
    foreach net [list $power_net $ground_net] {
        if {![dict exists $supply_shapes $net]} {
            give_up "the abstract has no met5 shape on $net"
        }
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    file delete $lef_file.full
    puts "views: $top.lef has $signal_pins signal pins, obstructions on [join $blocked {, }],\
        [dict size [dict get $supply_shapes $power_net]] $power_net and\
        [dict size [dict get $supply_shapes $ground_net]] $ground_net straps on met5"

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $out_dir $top.v]
    puts "views: wrote $top.lef and $top.v in $out_dir"
    exit 0
}

#------------------------------------------------------------------------------
# Constraints of a mode
#------------------------------------------------------------------------------
# The mode's SDC is read on the built tree and written out with every
# helper resolved, so the chip needs nothing but the file.
if {[regexp {^sdc\.(func|shift)$} $kind -> mode]} {
    read_liberty $cell_lib(slow)
    read_liberty $sram_lib
    read_db $database
    set sdc_file [file join $flow_root constraints $mode.sdc]
    set ::clock_tree_built 1
    if {[read_constraints]} {
        give_up "$sdc_file names objects that the database lacks"
    }
    write_sdc [file join $out_dir $top.$mode.sdc]
    puts "views: wrote $top.$mode.sdc in $out_dir"
    exit 0
}

#------------------------------------------------------------------------------
# Parasitics and timing model of a corner
#------------------------------------------------------------------------------
if {![regexp {^timing\.(slow|fast|typical)$} $kind -> corner]} {
    give_up "unknown kind of view '$kind'"
}
lassign [dict get $corners $corner] corner_name rc_side
set cell_liberty [file join $kit_ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_name.lib]
set rc_rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rc_side.calibre]
foreach file [list $cell_liberty $rc_rules] {
    if {![file exists $file]} {
        give_up "$file is missing"
    }
}

# One corner a session: with several loaded, the model takes the slow
# clock-to-output at every corner.
read_liberty $cell_liberty
read_liberty $sram_lib
read_db $database
if {![routed]} {
    give_up "$database is not routed, so it has no parasitics to extract"
}

# The model is written from the functional constraints without their input
# drivers, since the chip drives the pins with its own cells, and a driving
# cell would be counted into every arc.
set model_sdc [file join $out_dir $top.$corner_name.model.sdc]
set channel [open [file join $flow_root constraints func.sdc]]
set lines [split [read $channel] "\n"]
close $channel
set dropped 0
set channel [open $model_sdc w]
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $channel $line
}
close $channel
if {$dropped == 0} {
    give_up "no set_driving_cell line found in func.sdc"
}
set sdc_file $model_sdc
set ::clock_tree_built 1
if {[read_constraints]} {
    give_up "$model_sdc names objects that the database lacks"
}

set spef [file join $out_dir $top.$corner_name.spef]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${top}_$corner_name -cell_name $top [file join $out_dir $top.$corner_name.lib]
file delete $model_sdc
puts "views: wrote $top.$corner_name.spef and $top.$corner_name.lib in $out_dir"
