#==============================================================================
# cell_growth.tcl  Cells of a stage's database by cause
#==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(GROWTH_DB)
if {![file exists $database]} {
    error "growth: $database is missing"
}
read_db $database

# Cause of each inserted cell, from the prefix that its stage gives it
set causes {
    load_slew  slew
    wire       slew
    max_cap    capacitance
    fanout     fanout
    split      fanout
    rebuffer   setup
    remap      setup
    clone      setup
    hold       hold
    clock_     clock
    scan_      scan
    input      ports
    output     ports
    antbuf     antenna
    antload    antenna
}

set counts [dict create]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} continue
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    set name [$inst getName]
    set cause synthesis
    foreach {prefix label} $causes {
        if {[string match $prefix* $name]} {
            set cause $label
            break
        }
    }
    if {[string match *__conb_* $master]} {
        set cause ties
    } elseif {[string match *__diode_* $master]} {
        set cause antenna
    }
    dict incr counts $cause
}

set total 0
foreach cause {synthesis slew capacitance fanout setup hold clock scan ports antenna ties} {
    set count [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}]
    incr total $count
    puts [format "growth %-12s %7d" $cause $count]
}
puts [format "growth %-12s %7d" total $total]
puts [format "growth %-12s %7.0f um2" area $area]
