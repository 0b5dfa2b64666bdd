#==============================================================================
# liberty_check.tcl  Liberty model port timing against the full block
#==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set top        lifou_smc
set corner     [flow_env CHECK_CORNER slow]
set side       [flow_env CHECK_SIDE full]
set database   [flow_env VIEWS_DB [stage_file final odb]]
set out_dir    [flow_env VIEWS_OUT $views_dir]
set check_dir  [flow_env CHECK_DIR $build_dir]

proc give_up {text} {
    puts "liberty: FAIL $text"
    exit 1
}

set corners {
    slow    ss_100C_1v60
    fast    ff_n40C_1v95
    typical tt_025C_1v80
}
if {![dict exists $corners $corner]} {
    give_up "unknown corner '$corner'"
}
set corner_name [dict get $corners $corner]
set model       [flow_env CHECK_MODEL [file join $out_dir $top.$corner_name.lib]]
set table       [file join $check_dir liberty.$corner.$side.tsv]
set full_table  [file join $check_dir liberty.$corner.full.tsv]
set wrapper     [file join $check_dir liberty.$corner.wrapper.v]
file mkdir $check_dir

#------------------------------------------------------------------------------
# Tolerance
#------------------------------------------------------------------------------
# The model's output arcs interpolate the 15 fF load between table points,
# which cost up to 7 ps on the development layout. The fast model timed
# against the slow block misses by up to 6.7 ns.
set tolerance_ps 20.0

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# Both sides read the functional SDC without its input drivers, as the model
# was written. Port budgets count from the clock port edge, because the
# model has no register clock pin for them to refer to.
proc write_check_sdc {file} {
    set channel [open [file join $::flow_root constraints func.sdc]]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line] || [regexp {^\s*source\M.*sdc\.tcl} $line]} {
            continue
        }
        lappend kept $line
    }
    set channel [open $file w]
    puts $channel [join $kept "\n"]
    close $channel
}

proc at_mean_arrival {clock} {
    return [list -clock $clock]
}

#------------------------------------------------------------------------------
# Port figures
#------------------------------------------------------------------------------
# For each input the worst setup and hold slack of the paths from it, for
# each output the worst slack of the paths to it and their arrival there
# (clock to output). A port without a timed path reports none.
proc path_figures {direction port delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return {}
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
    return [list $slack $arrival $clock]
}

proc write_figures {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set channel [open $file w]
    set count 0
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} {
            continue
        }
        foreach delay {max min} {
            set figures [path_figures $direction $port $delay]
            if {[llength $figures] == 0} {
                set figures {none - -}
            } else {
                incr count
            }
            puts $channel [join [list $name $direction $delay {*}$figures] "\t"]
        }
    }
    close $channel
    return $count
}

#------------------------------------------------------------------------------
# Full block
#------------------------------------------------------------------------------
set check_sdc [file join $check_dir liberty.$corner.sdc]
write_check_sdc $check_sdc

if {$side eq "full"} {
    set cell_liberty [file join $kit_ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner_name.lib]
    set spef [file join $out_dir $top.$corner_name.spef]
    foreach file [list $database $cell_liberty $spef] {
        if {![file exists $file]} {
            give_up "$file is missing"
        }
    }
    read_liberty $cell_liberty
    read_liberty $sram_lib
    read_db $database
    read_spef $spef

    set sdc_file $check_sdc
    set ::clock_tree_built 1
    if {[read_constraints]} {
        give_up "$check_sdc names objects that the database lacks"
    }

    # The model side instantiates the model in a top with the same ports.
    set widths {}
    set directions {}
    foreach bterm [[block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set index -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
            dict set widths $name $index
        }
        dict set directions $name [string tolower [$bterm getIoType]]
    }
    set channel [open $wrapper w]
    puts $channel "module ${top}_model_top ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    puts $channel "  $top u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel

    set count [write_figures $table]
    puts "liberty: $count port figures of the full block at $corner_name in [file tail $table]"
    exit 0
}

#------------------------------------------------------------------------------
# Model
#------------------------------------------------------------------------------
foreach file [list $model $wrapper $full_table] {
    if {![file exists $file]} {
        give_up "$file is missing"
    }
}
read_liberty $model
read_verilog $wrapper
link_design ${top}_model_top

# The SDC names cells inside the block, which the model hides. Those lines
# match nothing here and are listed, not counted as failures. The derates
# stay, because the model's output arcs are nominal while its setup and hold
# values already carry the block's derates.
set sdc_file $check_sdc
set ::clock_tree_built 1
read_constraints
write_figures $table

#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------
proc read_figures {file} {
    set figures {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign [split $line "\t"] name direction delay slack arrival clock
        dict set figures [list $name $delay] [list $direction $slack $arrival $clock]
    }
    close $channel
    return $figures
}

# The reset inputs are bounded by a maximum delay to their synchronizers
# that ignores clock latency, while the model gives them a check against
# the clock pin. Their figures are printed, never compared.
set asynchronous_inputs {core_rst_n pix_rst_n mem_rst_n}

set full [read_figures $full_table]
set own [read_figures $table]
set compared 0
set misses {}
set worst 0.0
set worst_key ""
set lines {}
dict for {key entry} $full {
    lassign $key name delay
    lassign $entry direction full_slack full_arrival
    if {![dict exists $own $key]} {
        lappend misses "$name $delay: the model has no such port"
        continue
    }
    lassign [dict get $own $key] -> model_slack model_arrival
    set kind [expr {$direction eq "input" ? ($delay eq "max" ? "setup" : "hold") : \
        ($delay eq "max" ? "clock to output, late" : "clock to output, early")}]
    if {$full_slack eq "none" && $model_slack eq "none"} continue
    if {$name in $asynchronous_inputs} {
        lappend lines [format "%-16s %-24s %9s %9s  not compared" $name $kind $full_slack $model_slack]
        continue
    }
    if {$full_slack eq "none" || $model_slack eq "none"} {
        lappend misses "$name $kind: full slack $full_slack, model slack $model_slack"
        continue
    }
    incr compared
    set difference [expr {$model_slack - $full_slack}]
    if {abs($difference) > abs($worst) || $worst_key eq ""} {
        set worst $difference
        set worst_key "$name $kind"
    }
    if {abs($difference) * 1000.0 > $tolerance_ps} {
        lappend misses [format "%s %s: model slack %.3f ns, full %.3f ns" $name $kind $model_slack $full_slack]
    }
    lappend lines [format "%-16s %-24s %9.3f %9.3f %9.3f  %9.3f %9.3f" $name $kind $full_slack $model_slack \
        $difference $full_arrival $model_arrival]
}
foreach key [dict keys $own] {
    if {![dict exists $full $key]} {
        lappend misses "[lindex $key 0]: the block has no such port"
    }
}

set report [file join $check_dir liberty.$corner.rpt]
set channel [open $report w]
puts $channel "Liberty model [file tail $model] against the full block at $corner_name"
puts $channel "Slack in ns on the functional constraints, port budgets from the clock port edge."
puts $channel "Arrival at the port or at the capturing pin, from the clock port edge."
puts $channel ""
puts $channel [format "%-16s %-24s %9s %9s %9s  %9s %9s" port check "full" "model" difference \
    "full at" "model at"]
puts $channel [join $lines "\n"]
puts $channel ""
foreach text $misses {
    puts $channel "FAIL $text"
}
close $channel

set summary [format "%s worst difference %.3f ns at %s, %d arcs compared, tolerance %.3f ns" \
    $corner_name $worst $worst_key $compared [expr {$tolerance_ps / 1000.0}]]
foreach text [lrange $misses 0 9] {
    puts "liberty: FAIL $text"
}
if {$compared == 0 || [llength $misses]} {
    puts "liberty: FAIL $summary, [llength $misses] misses"
    exit 1
}
puts "liberty: PASS $summary"
