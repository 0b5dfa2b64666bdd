#==============================================================================
# floorplan.tcl  Core, bank rows, keep-outs, taps, grid, pins, scan swap
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow scan.tcl]

read_physical_views
read_timing_views
read_verilog $netlist_file
link_design lifou_smc

#------------------------------------------------------------------------------
# Core size
#------------------------------------------------------------------------------
# Rows get one tap per 2 x tap_distance, so taps take a fixed share of the
# row area. The core is then sized so that the placed cells (the netlist
# after the scan swap, grown by placement repair), taps and SRAMs fill the
# target share of it.
set cell_area 0.0
set macro_area 0.0
set sram_width 0.0
set sram_height 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set sram_width [microns [$master getWidth]]
        set sram_height [microns [$master getHeight]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set cell_area [expr {$cell_area + [scan_swap_growth]}]
set placed_cells [expr {$cell_area * $placement_growth}]
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($placed_cells + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
if {[llength $core_outline]} {
    lassign $core_outline core_width core_height
}

# The bank rows set the smallest core that can hold the bands.
proc site_round {length} {
    return [expr {ceil($length / $::site_width) * $::site_width}]
}
set gaps(inbank)  [lrepeat 3 [site_round $bank_gap]]
set gaps(outbank) [list [site_round $bank_gap] [site_round $centre_gap] [site_round $bank_gap]]
proc row_width {row} {
    return [expr {4 * $::sram_width + [tcl::mathop::+ {*}$::gaps($row)]}]
}

# Each row is centred on the core.
proc bank_x {row bank} {
    set x [expr {$::core_x0 + round(($::core_width - [row_width $row]) / 2 / $::site_width) * $::site_width}]
    for {set index 0} {$index < $bank} {incr index} {
        set x [expr {$x + $::sram_width + [lindex $::gaps($row) $index]}]
    }
    return $x
}
set row_width [tcl::mathfunc::max [row_width inbank] [row_width outbank]]
set middle_height [expr {$core_height - 2 * ($channel_height + $sram_height)}]
if {$row_width + 4 * $tap_distance > $core_width || $middle_height < $sram_height} {
    error [format "floorplan: a %.1f x %.1f um core cannot hold the bank rows" $core_width $core_height]
}

# The core's corner sits on the site and row grid.
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width  [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir make_tracks.tcl]

#------------------------------------------------------------------------------
# Bank rows
#------------------------------------------------------------------------------
# Input banks sit under the north channel with their read ports facing the
# middle band. Output banks sit over the south channel with their write
# ports facing it. Both rows run banks 0 to 3 from west to east.
set row_x0 [expr {$core_x0 + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]

set top [expr {$core_y1 - $channel_height}]
set top [expr {floor(($top - $sram_edge_offset) / $sram_edge_grid) * $sram_edge_grid + $sram_edge_offset}]
set inbank_y [expr {$top - $sram_height}]

set top [expr {$core_y0 + $channel_height + $sram_height}]
set top [expr {ceil(($top - $sram_edge_offset) / $sram_edge_grid) * $sram_edge_grid + $sram_edge_offset}]
set outbank_y [expr {$top - $sram_height}]

set banks {}
foreach {row pattern y} [list inbank $inbank_pattern $inbank_y outbank $outbank_pattern $outbank_y] {
    for {set bank 0} {$bank < 4} {incr bank} {
        set found [find_instances [format $pattern $bank]]
        if {[llength $found] != 1} {
            error "floorplan: [llength $found] instances match [format $pattern $bank]"
        }
        set inst [lindex $found 0]
        set x [bank_x $row $bank]
        $inst setOrient $bank_orientation
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend banks $row $bank $inst
        set box [$inst getBBox]
        puts [format "floorplan: %-7s bank %d  %-40s at %8.2f %8.2f  %s" $row $bank \
            [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    }
}
set sram_count 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
if {$sram_count != [llength $banks] / 3} {
    error "floorplan: $sram_count macros, of which [expr {[llength $banks] / 3}] are banks"
}

#------------------------------------------------------------------------------
# Channel keep-outs
#------------------------------------------------------------------------------
# The gaps between banks carry the read-port address nets and the write-back
# path, and global routing overflows where they open into the bands. Soft
# blockages keep the placer's logic out of them, but let buffers in.
foreach {row y} [list inbank $inbank_y outbank $outbank_y] {
    for {set bank 0} {$bank < 3} {incr bank} {
        set x0 [expr {[bank_x $row $bank] + $sram_width}]
        set x1 [expr {[bank_x $row [expr {$bank + 1}]]}]
        set y0 [expr {$y - $mouth_depth}]
        set y1 [expr {$y + $sram_height + $mouth_depth}]
        set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        $blockage setSoft
    }
}

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $tap_halo -halo_width_y $tap_halo

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
source [file join $flow_root flow pdn.tcl]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
proc edge_length {edge} {
    if {$edge in {left right}} {
        return $::die_height
    }
    return $::die_width
}

set assigned {}
foreach {patterns edge from to} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [[block] getBTerms] {
            if {[string match $pattern [$port getName]]} {
                lappend names [$port getName]
            }
        }
    }
    if {[llength $names] == 0} {
        error "floorplan: no port matches $patterns"
    }
    set length [edge_length $edge]
    set_io_pin_constraint -pin_names $names \
        -region [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
    lappend assigned {*}$names
}

# core_clk enters at the middle of the south edge, on a met2 track.
set pitch [[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getPitchX]
set x [expr {round($die_width / 2 / [microns $pitch]) * [microns $pitch] + [microns $pitch] / 2}]
place_pin -pin_name $clock_pin_bottom -layer $pin_layer_vertical -location [list $x 0] \
    -pin_size $pin_size -force_to_die_boundary
lappend assigned $clock_pin_bottom

foreach port [[block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getName] ni $assigned} {
        error "floorplan: port [$port getName] has no side"
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

#------------------------------------------------------------------------------
# Scan swap
#------------------------------------------------------------------------------
scan_replace_flops

#------------------------------------------------------------------------------
# Placement regions
#------------------------------------------------------------------------------
# Only flops and kept cells carry their unit's name in the flat netlist. A
# combinational cell joins the unit whose flops it feeds, and one that feeds
# several units stays out of every region. The placer keeps all other cells
# out of a region's boxes, so channels are left between the boxes for them
# and for the buffers that repair and the clock tree add.
proc is_combinational {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_scan_flop $inst]} {
        return 0
    }
    foreach pin {CLK CLK_N GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 0
        }
    }
    return [expr {[$inst getPlacementStatus] ni {FIRM LOCKED}}]
}

proc region_cells {patterns} {
    set found {}
    set excluded {}
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
            foreach inst [find_instances [string range $pattern 1 end]] {
                dict set excluded $inst 1
            }
        }
    }
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} continue
        set domain ""
        regexp {^(.*)@(\w+)$} $pattern -> pattern domain
        foreach inst [find_instances $pattern] {
            if {[[$inst getMaster] isBlock] || [dict exists $excluded $inst]} continue
            if {$domain eq "" || [clock_domain $inst] eq $domain} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Walks back from each unit's flops through combinational cells. The owner
# of a cell is its unit, or "shared".
proc assign_cones {seeds} {
    set owner {}
    set work {}
    dict for {unit cells} $seeds {
        foreach inst $cells {
            dict set owner $inst $unit
            lappend work $inst
        }
    }
    while {[llength $work]} {
        set next {}
        foreach inst $work {
            set unit [dict get $owner $inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] in {CLK CLK_N}} continue
                set driver [net_driver [$iterm getNet]]
                if {$driver eq ""} continue
                set source [$driver getInst]
                if {![is_combinational $source]} continue
                if {![dict exists $owner $source]} {
                    dict set owner $source $unit
                    lappend next $source
                } elseif {[dict get $owner $source] ni [list $unit shared]} {
                    dict set owner $source shared
                    lappend next $source
                }
            }
        }
        set work $next
    }
    set groups {}
    dict for {inst unit} $owner {
        dict lappend groups $unit $inst
    }
    return $groups
}

proc cells_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc make_region {name cells boxes} {
    if {[llength $cells] == 0} {
        puts "floorplan: region $name has no cells and is left out"
        return
    }
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    set capacity 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        set capacity [expr {$capacity + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "floorplan: region %-8s %6d cells, %5.1f%% of %s" $name [llength $cells] \
        [expr {100.0 * [cells_area $cells] / $capacity}] \
        [join [lmap box $boxes {format "(%.0f %.0f %.0f %.0f)" {*}$box}] " "]]
}

set seeds {}
foreach {name patterns} $region_members {
    dict set seeds $name [region_cells $patterns]
}
set lanes 0
while {[llength [find_instances [lindex [split [format $lane_members $lanes]] 0]]]} {
    dict set seeds lane$lanes [region_cells [split [format $lane_members $lanes]]]
    incr lanes
}
set units [assign_cones $seeds]
foreach name [dict keys $seeds] {
    set members($name) [expr {[dict exists $units $name] ? [dict get $units $name] : {}}]
}
set shared [expr {[dict exists $units shared] ? [cells_area [dict get $units shared]] : 0.0}]
puts [format "floorplan: %.0f um2 of logic feeds several units and stays outside the regions" $shared]

# Channels: the input banks own the half of the north channel next to their
# fill ports, beside a read-bus strip along the north edge of the middle
# band. The memory port logic takes the upper half. The output banks own the
# south channel but for the clock root zone at its centre.
set row_x1 [expr {$row_x0 + $row_width}]
set inbank_top [expr {$inbank_y + $sram_height}]
set band_y0 [expr {$outbank_y + $sram_height + $mouth_depth}]
set band_y1 [expr {$inbank_y - $mouth_depth}]
set bus_y0  [expr {$band_y1 - $read_bus_height}]
set half [expr {$region_channel / 2}]
set centre_x [expr {$die_width / 2}]

make_region inbank $members(inbank) [list \
    [list $row_x0 [expr {$bus_y0 + $half}] $row_x1 $band_y1] \
    [list $row_x0 [expr {$inbank_top + $tap_halo}] $row_x1 [expr {($inbank_top + $core_y1) / 2}]]]
make_region outbank $members(outbank) [list \
    [list $row_x0 [expr {$core_y0 + $half}] [expr {$centre_x - $root_zone / 2}] [expr {$outbank_y - $tap_halo}]] \
    [list [expr {$centre_x + $root_zone / 2}] [expr {$core_y0 + $half}] $row_x1 [expr {$outbank_y - $tap_halo}]]]

# The middle band: front, lanes 0 to LANES-1 and comp as columns from west to
# east, and the packer under the lanes at the south centre. The pixel port
# logic keeps a strip at the west edge. A column over the packer starts above
# it, so the widths are found in a few rounds that give every column the
# same density of its logic. The packer's box leaves room for its taps, so
# that it holds its logic at the placement density and no higher.
set packer_area [expr {[cells_area $members(packer)] / ($region_density - $tap_share)}]
set packer_width [expr {sqrt($packer_area * $packer_aspect) + $region_channel}]
set packer_x0 [expr {$centre_x - $packer_width / 2}]
set packer_x1 [expr {$centre_x + $packer_width / 2}]
set packer_y1 [expr {$band_y0 + $packer_area / ($packer_width - $region_channel) + $region_channel}]
make_region packer $members(packer) [list [list [expr {$packer_x0 + $half}] [expr {$band_y0 + $half}] \
    [expr {$packer_x1 - $half}] [expr {$packer_y1 - $half}]]]

set columns [list front]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend columns lane$lane
}
lappend columns comp
set band_x0 [expr {$core_x0 + $pixel_margin}]
set band_width [expr {$core_x1 - $band_x0}]
foreach column $columns {
    set share($column) [cells_area $members($column)]
    set bottom($column) $band_y0
}
for {set round 0} {$round < 10} {incr round} {
    set total 0.0
    foreach column $columns {
        set total [expr {$total + $share($column) / ($bus_y0 - $bottom($column))}]
    }
    set x $band_x0
    foreach column $columns {
        set width($column) [expr {$band_width * $share($column) / ($bus_y0 - $bottom($column)) / $total}]
        set bottom($column) [expr {$x < $packer_x1 && $x + $width($column) > $packer_x0 ? $packer_y1 : $band_y0}]
        set x [expr {$x + $width($column)}]
    }
}
set x $band_x0
foreach column $columns {
    make_region $column $members($column) [list [list [expr {$x + $half}] [expr {$bottom($column) + $half}] \
        [expr {$x + $width($column) - $half}] [expr {$bus_y0 - $half}]]]
    set x [expr {$x + $width($column)}]
}

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------
set placed_area 0.0
set tap_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $tap_master} {
        incr tap_count
    }
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.0f um2 (%.0f um2 once placed), macros %.0f um2, %d taps" \
    $cell_area $placed_cells $macro_area $tap_count]
puts [format "floorplan: utilization %.2f%% now, %.2f%% expected once placed" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
    [expr {100.0 * ($placed_area + $placed_cells - $cell_area) / ($core_width * $core_height)}]]

save_stage floorplan
write_def [stage_file floorplan def]
