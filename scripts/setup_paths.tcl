#==============================================================================
# setup_paths.tcl  Worst setup paths of a stage, by kind
#==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage [flow_env PATHS_STAGE global_place]
set path_count [flow_env PATHS_COUNT 20]
load_stage $stage
set_layer_parasitics
read_constraints
estimate_parasitics -placement

# A path is of high fanout where one of its nets has more loads than a
# repaired net would, of long wire where its nets span more than a
# millimetre from driver to load, and of deep logic otherwise.
set fanout_limit 32
set wire_limit   1000.0

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [microns $x] [microns $y]]
        }
        set box [[$iterm getInst] getBBox]
        return [list [microns [$box xCenter]] [microns [$box yCenter]]]
    }
    set bterm [[block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc net_loads {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return 1
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Paths that share a net of high fanout, or a start point, count once: the
# worst of them stands for the rest.
set paths [find_timing_paths -path_delay max -group_path_count [expr {$path_count * 200}] \
    -endpoint_path_count 1 -sort_by_slack]

puts [format "paths %-4s %9s %6s %7s %8s %9s %-11s %s" rank "slack" cells fanout "wire um" "wire ns" kind "source -> endpoint"]
set rank 0
set kinds [dict create]
set seen [dict create]
foreach path $paths {
    if {$rank >= $path_count} break
    set points [get_property $path points]
    set cells 0
    set fanout 0
    set wire 0.0
    set wire_delay 0.0
    set previous {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set is_driver [expr {[get_property $pin direction] eq "output"
            || ([get_property $pin is_port] && [get_property $pin direction] eq "input")}]
        if {$is_driver} {
            incr cells
            set loads [net_loads $pin]
            if {$loads > $fanout} {
                set fanout $loads
                set widest [get_full_name $pin]
            }
        } elseif {$previous ne ""} {
            lassign [pin_location [lindex $previous 0]] x0 y0
            lassign [pin_location $pin] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            set wire_delay [expr {$wire_delay + $arrival - [lindex $previous 1]}]
        }
        set previous [list $pin $arrival]
    }
    set start [get_full_name [get_property $path startpoint]]
    if {$fanout > $fanout_limit} {
        set kind "high fanout"
        set key $widest
    } elseif {$wire > $wire_limit} {
        set kind "long wire"
        set key $start
    } else {
        set kind "deep logic"
        set key $start
    }
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    incr rank
    dict incr kinds $kind
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "paths %-4d %9.3f %6d %7d %8.0f %9.3f %-11s %s -> %s" $rank [get_property $path slack] \
        $cells $fanout $wire $wire_delay $kind $key $endpoint]
}

foreach kind {"high fanout" "long wire" "deep logic"} {
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    puts [format "paths kind %-11s %3d" $kind $count]
}
