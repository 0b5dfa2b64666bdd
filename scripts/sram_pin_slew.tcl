#==============================================================================
# sram_pin_slew.tcl  Slew at the SRAM address and mask pins
#==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set database   [flow_env SLEW_DB [stage_file final odb]]
set corner     [flow_env SLEW_CORNER slow]
set mode       [flow_env SLEW_MODE func]
set sdc_folder [flow_env SLEW_SDC_DIR [file join $flow_root constraints]]
set report     [flow_env SLEW_REPORT [stage_file sram_pin_slew.$corner.$mode rpt]]

proc give_up {text} {
    puts "sram_slew: FAIL setup: $text"
    exit 1
}

if {![file exists $database]} {
    give_up "$database is missing"
}
if {$corner ni {slow typical fast}} {
    give_up "corner '$corner' is not slow, typical or fast"
}
if {$mode ni {func shift}} {
    give_up "mode '$mode' is neither func nor shift"
}
set sdc_file [file join $sdc_folder $mode.sdc]
if {![file exists $sdc_file]} {
    give_up "$sdc_file is missing"
}

#------------------------------------------------------------------------------
# Limit and pins
#------------------------------------------------------------------------------
set slew_limit  0.5
set bus_widths  {addr0 9 addr1 9 wmask0 4}
set sram_names  {}
foreach bank_set {inbank outbank} {
    foreach bank {0 1 2 3} {
        lappend sram_names u_$bank_set.g_bank\[$bank\].u_sram.u_macro
    }
}
set pins_per_sram [tcl::mathop::+ {*}[dict values $bus_widths]]
set expected [expr {[llength $sram_names] * $pins_per_sram}]

#------------------------------------------------------------------------------
# Design, one corner
#------------------------------------------------------------------------------
set corner_name [dict get [list slow $corner_slow typical tt_025C_1v80 fast $corner_fast] $corner]
set rc_side [dict get {slow max typical nom fast min} $corner]
set rc_rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rc_side.calibre]
set cell_liberty [file join $kit_ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_name.lib]
foreach file [list $cell_liberty $rc_rules] {
    if {![file exists $file]} {
        give_up "$file is missing"
    }
}

read_liberty $cell_liberty
read_liberty $sram_lib
read_db $database
set_layer_parasitics

set ::clock_tree_built 1
if {[read_constraints]} {
    give_up "$sdc_file names objects that the database lacks"
}

# Every net at these pins must be routed, since an unrouted one would be
# timed with its pin loads alone and read too fast.
set unrouted {}
foreach inst [find_instances {u_*bank.g_bank*.u_sram.u_macro}] {
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend unrouted "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}

set spef [file rootname $report].spef
if {[catch {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    read_spef $spef
} message]} {
    file delete -force $spef
    give_up "extraction failed: $message"
}
file delete $spef
set parasitics "extracted with [file tail $rc_rules]"

#------------------------------------------------------------------------------
# Slews
#------------------------------------------------------------------------------
proc pin_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]
        || $rise < 0.0 || $fall < 0.0 || $rise > 1e6 || $fall > 1e6} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}

proc pin_driver {pin} {
    set net [get_property $pin net]
    if {$net eq ""} {
        return "no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        return "[llength $drivers] drivers"
    }
    set inst [get_property $drivers instance]
    return "[get_full_name $drivers] ([get_name [get_property $inst liberty_cell]])"
}

set found {}
set read_count 0
set unread {}
set over {}
set worst 0.0
set worst_pin ""
set rows {}
foreach cell [get_cells -quiet -filter "ref_name == $sram_master" *] {
    set sram [get_full_name $cell]
    if {$sram ni $sram_names} continue
    lappend found $sram
    set bus_worst {}
    foreach pin [get_pins -of_objects $cell] {
        set port [get_name [get_property $pin liberty_port]]
        if {![regexp {^(addr0|addr1|wmask0)\[([0-9]+)\]$} $port -> bus bit]} continue
        set name "$sram/$port"
        set slew [pin_slew $pin]
        if {$slew eq ""} {
            lappend unread $name
            continue
        }
        incr read_count
        if {$slew > $slew_limit} {
            lappend over [list $name $slew [pin_driver $pin]]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {![dict exists $bus_worst $bus] || $slew > [lindex [dict get $bus_worst $bus] 0]} {
            dict set bus_worst $bus [list $slew $port]
        }
    }
    foreach bus [dict keys $bus_widths] {
        if {[dict exists $bus_worst $bus]} {
            lassign [dict get $bus_worst $bus] slew port
            lappend rows [format "%-40s %-7s %8.3f  %s" $sram $bus $slew $port]
        } else {
            lappend rows [format "%-40s %-7s %8s" $sram $bus unread]
        }
    }
}
set missing {}
foreach name $sram_names {
    if {$name ni $found} {
        lappend missing $name
    }
}

#------------------------------------------------------------------------------
# Verdicts
#------------------------------------------------------------------------------
set failures {}
if {[llength $missing]} {
    lappend failures "sram: [llength $missing] of [llength $sram_names] SRAMs missing: $missing"
}
if {$read_count != $expected} {
    lappend failures "pins: $read_count read of $expected ([llength $sram_names] SRAMs x $pins_per_sram)"
}
if {[llength $unread]} {
    lappend failures "unread: [llength $unread] pins without a slew: [lrange $unread 0 4]"
}
if {[llength $unrouted]} {
    lappend failures "unrouted: [llength $unrouted] pins on unrouted nets: [lrange $unrouted 0 4]"
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lassign $entry name slew driver
    lappend failures [format "slew: %s %.3f ns (limit %.1f), driven by %s" $name $slew $slew_limit $driver]
}
if {[llength $over] > 10} {
    lappend failures "slew: [llength $over] pins over the limit in all"
}
set summary [format "%d of %d pins read, %d over %.1f ns, worst %.3f ns at %s" \
    $read_count $expected [llength $over] $slew_limit $worst $worst_pin]

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
set channel [open $report w]
puts $channel "SRAM address and mask slew of [[block] getName], mode $mode, corner $corner_name"
puts $channel "Database $database, parasitics $parasitics."
puts $channel "Worst of the rising and falling slew at each bus of each SRAM, in ns."
puts $channel ""
puts $channel [format "%-40s %-7s %8s  %s" sram bus slew pin]
puts $channel [join $rows "\n"]
puts $channel ""
puts $channel $summary
foreach text $failures {
    puts $channel "FAIL $text"
}
close $channel

foreach text $failures {
    puts "sram_slew: FAIL $text"
}
puts "sram_slew: report in $report"
if {[llength $failures]} {
    puts "sram_slew: [llength $failures] failures at $corner_name in mode $mode: $summary"
    exit 1
}
puts "sram_slew: PASS at $corner_name in mode $mode: $summary"
