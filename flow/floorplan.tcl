source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(REVISION)

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Macros
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend macros $inst
    }
}

# Die size
# The chip has placed the block, so the outline is release 1.0's, whose 2:1 die was sized for 55% utilization of
# revision B's core. Revision B keeps the south 88% of A's height.
set site_width 0.48
set row_height 3.78
set inset_x [expr {21 * $site_width}]
set inset_y [expr {2 * $row_height}]
set width $::env(DIE_WIDTH)
set height_a $::env(DIE_HEIGHT_A)
set height_b [expr {round((1.0 - $::env(NORTH_STRIP)) * $height_a / 0.005) * 0.005}]
set height [expr {$revision eq "B" ? $height_b : $height_a}]

set core_right [expr {floor(($width - $inset_x) / $site_width) * $site_width}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $inset_x $inset_y $core_right [expr {$height - $inset_y}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
source [file join [file dirname [info script]] layers.tcl]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# Macros by master and hierarchy
# Banks are numbered by axis: lane i holds banks 6/LANES * i and up.
set banks_per_lane [expr {6 / $::env(LANES)}]
# The database keeps escaped brackets in flattened names (g_lane\[0\].u_lane), so they are dropped before matching.
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        if {![regexp {g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]\.u_bank} $name -> lane bank]} {
            error "bank $name is not inside a lane"
        }
        set slot([expr {$lane * $banks_per_lane + $bank}]) $inst
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        if {![regexp {^(u_s[12]_ram)\.} $name -> state]} {
            error "state memory $name is not u_s1_ram or u_s2_ram"
        }
        set slot($state) $inst
    } else {
        error "unexpected macro $name ($master)"
    }
}
foreach key {0 1 2 3 4 5 u_s1_ram u_s2_ram} {
    if {![info exists slot($key)]} {
        error "no macro found for $key"
    }
}

# Two rows along the north and south core edges, pins facing the core. The three channels share what the core
# width leaves over the four macros of a row.
set north_row [list $slot(0) $slot(1) $slot(u_s1_ram) $slot(2)]
set south_row [list $slot(3) $slot(4) $slot(u_s2_ram) $slot(5)]
set row_width 0.0
foreach inst $north_row {
    set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]]}]
}
set channel [expr {($core_width - $row_width) / 3.0}]
if {$channel < 40.0} {
    error "channels of [format %.1f $channel] um are too narrow for the macro rows"
}

foreach row [list $north_row $south_row] orient {R0 MX} {
    set x $core_left
    set index 0
    foreach inst $row {
        set master [$inst getMaster]
        set macro_width [um [$master getWidth]]
        set macro_height [um [$master getHeight]]
        if {$index == 3} {
            set x [expr {$core_right - $macro_width}]
        }
        set y [expr {$orient eq "R0" ? $core_top - $macro_height : $core_bottom}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [snap [expr {$x + $macro_width + $channel}] $site_width]
        incr index
    }
}

# Keep-out around every macro
# The channels get no placement blockage, because the global placer counts every blockage against each region's
# room. The regions keep the units' logic out of them.
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbDoubleProperty_create $block macro_halo_um $halo
proc row_box {row} {
    set boxes {}
    foreach inst $row {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    return $boxes
}
set north_boxes [row_box $north_row]
set south_boxes [row_box $south_row]

# Pins
# West and east pins lie between 200 and 800 um above the south edge, clear of both macro rows in both revisions.
proc spread {names layer side low high} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {($high - $low) / double($count)}]
    set pitch [expr {$side in {west east} ? 0.42 : 0.48}]
    set index 0
    foreach name $names {
        set along [snap [expr {$low + ($index + 0.5) * $step}] $pitch]
        switch $side {
            west {set location [list 0 $along]}
            east {set location [list [um [$die xMax]] $along]}
            south {set location [list $along 0]}
            north {set location [list $along [um [$die yMax]]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

set west [concat met_valid met_last [bits met_data 32] met_ready trj_valid trj_last [bits trj_data 32] trj_ready]
spread $west Metal3 west 200.0 800.0
set east [concat act_ready act_valid [bits act_index 4] [bits act_data 20]]
spread $east Metal3 east 200.0 800.0

# The register port enters through the south channel between bank 4 and the s2 memory
set south [concat [bits reg_addr 16] reg_write reg_req [bits reg_wdata 32] clk_reg rst_reg_n reg_ack \
    [bits reg_rdata 32]]
spread $south Metal2 south [expr {[lindex $south_boxes 1 2] + 4.0}] [expr {[lindex $south_boxes 2 0] - 4.0}]

# North pins use the three north channels, with the clock in the middle one next to the s1 memory
set north_channels {}
for {set i 0} {$i < 3} {incr i} {
    lappend north_channels [list [expr {[lindex $north_boxes $i 2] + 4.0}] \
        [expr {[lindex $north_boxes [expr {$i + 1}] 0] - 4.0}]]
}
set scan_west {}
set scan_east {}
for {set i 0} {$i < 9} {incr i} {
    if {$i < 4} {
        lappend scan_west "scan_in\[$i\]" "scan_out\[$i\]"
    } else {
        lappend scan_east "scan_in\[$i\]" "scan_out\[$i\]"
    }
}
spread $scan_west Metal2 north {*}[lindex $north_channels 0]
spread [list sample_strobe status_enabled status_busy rst_servo_n clk_servo scan_en test_mode status_overrun \
    status_framing status_saturation] Metal2 north {*}[lindex $north_channels 1]
spread $scan_east Metal2 north {*}[lindex $north_channels 2]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

# Tie cells
# One for each load, named after it, so that it joins the load's region below.
set tie_low [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
set tie_high [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 2 $tie_low
repair_tie_fanout -separation 2 $tie_high

# Regions
# Each lane is guided into a band under (or over) its own bank, the north lanes below the north row and the south
# lanes above the south row. Between the bands lie the front end on the west, the middle units under the s1 memory
# and the output side on the east. Every region is sized for the density below. The west lane's band covers its bank
# and half of the next channel, and the other two lanes share the state memory's column. Where the west or east
# band would have to be deeper than the height allows, it is widened toward the middle of the row and may reach
# under the next bank.
set density 0.65
proc group_cells {prefixes} {
    set members {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend members $inst
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    return [list $members $area]
}

proc make_region {name box members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    return [format "%-10s %8.1f %8.1f %8.1f %8.1f %6d cells" $name $x1 $y1 $x2 $y2 [llength $members]]
}

# A strip along each macro row stays outside every region for the state memories' read registers and tie cells,
# which belong to no unit. It is sized for their cells at half density along the state memory.
lassign [group_cells {u_s1_ram. u_s2_ram.}] state_members state_area
set state_width [um [[$slot(u_s1_ram) getMaster] getWidth]]
set strip [expr {ceil($state_area / 2.0 / (0.5 * $state_width) / $row_height) * $row_height}]
odb::dbDoubleProperty_create $block memory_strip_um $strip
set north_band_top [expr {[tcl::mathfunc::min {*}[lmap box $north_boxes {lindex $box 1}]] - $halo - $strip}]
set south_band_bottom [expr {[tcl::mathfunc::max {*}[lmap box $south_boxes {lindex $box 3}]] + $halo + $strip}]
set free_height [expr {$north_band_top - $south_band_bottom}]

lassign [group_cells {u_frontend.}] frontend_members frontend_area
lassign [group_cells {u_decouple. u_output_queue.}] output_members output_area
lassign [group_cells {u_sequencer. u_gain_scheduler. u_state_ctrl. u_regfile.}] middle_members middle_area
set zone_height [expr {($frontend_area + $output_area + $middle_area) / ($density * $core_width)}]
set band_limit [expr {0.98 * ($free_height - $zone_height) / 2.0}]

# Lane spans along each row
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    lassign [group_cells [list "g_lane\[$lane\].u_lane."]] lane_members($lane) lane_area($lane)
}
set spans {}
foreach row [list $north_boxes $south_boxes] first_axis {0 3} {
    # The west lane ends in the middle of the first channel, and the state memory's column is shared by the other two
    set west_cut [expr {([lindex $row 0 2] + [lindex $row 1 0]) / 2.0}]
    set east_cut [expr {([lindex $row 2 0] + [lindex $row 2 2]) / 2.0}]
    set lane_west [expr {$first_axis / $banks_per_lane}]
    set lane_east [expr {($first_axis + 2) / $banks_per_lane}]
    set needed_west [expr {$lane_area($lane_west) / ($density * $band_limit)}]
    set needed_east [expr {$lane_area($lane_east) / ($density * $band_limit)}]
    set west_cut [expr {max($west_cut, $core_left + $needed_west)}]
    set east_cut [expr {min($east_cut, $core_right - $needed_east)}]
    dict set spans $first_axis [list $core_left $west_cut]
    dict set spans [expr {$first_axis + 1}] [list $west_cut $east_cut]
    dict set spans [expr {$first_axis + 2}] [list $east_cut $core_right]
}

set north_depth 0.0
set south_depth 0.0
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set axis [expr {$lane * $banks_per_lane}]
    lassign [dict get $spans $axis] left right
    set lane_side($lane) [expr {$axis < 3 ? "north" : "south"}]
    set depth [expr {$lane_area($lane) / ($density * ($right - $left))}]
    if {$lane_side($lane) eq "north"} {
        set north_depth [expr {max($north_depth, $depth)}]
    } else {
        set south_depth [expr {max($south_depth, $depth)}]
    }
}
if {$north_depth + $south_depth + $zone_height > $free_height} {
    error [format "lane bands of %.1f and %.1f um and a zone of %.1f um do not fit in %.1f um at density %.2f" \
        $north_depth $south_depth $zone_height $free_height $density]
}

set region_lines {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    lassign [dict get $spans [expr {$lane * $banks_per_lane}]] left right
    if {$lane_side($lane) eq "north"} {
        set box [list $left [expr {$north_band_top - $north_depth}] $right $north_band_top]
    } else {
        set box [list $left $south_band_bottom $right [expr {$south_band_bottom + $south_depth}]]
    }
    lappend region_lines [make_region "lane_$lane" $box $lane_members($lane)]
}

# Zone between the bands
set zone_low [expr {$south_band_bottom + $south_depth}]
set zone_high [expr {$north_band_top - $north_depth}]
set zone_height [expr {$zone_high - $zone_low}]
set frontend_right [expr {$core_left + $frontend_area / ($density * $zone_height)}]
set output_left [expr {$core_right - $output_area / ($density * $zone_height)}]
set s1_box [$slot(u_s1_ram) getBBox]
set middle_width [expr {$middle_area / ($density * $zone_height)}]
set middle_left [expr {max($frontend_right, ([um [$s1_box xMin]] + [um [$s1_box xMax]] - $middle_width) / 2.0)}]
set middle_right [expr {min($output_left, $middle_left + $middle_width)}]
set middle_left [expr {$middle_right - $middle_width}]
if {$middle_left < $frontend_right} {
    error "the zone between the lane bands is too short for the front end, middle and output units"
}
lappend region_lines [make_region frontend [list $core_left $zone_low $frontend_right $zone_high] $frontend_members]
lappend region_lines [make_region middle [list $middle_left $zone_low $middle_right $zone_high] $middle_members]
lappend region_lines [make_region output [list $output_left $zone_low $core_right $zone_high] $output_members]

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set die [$block getDieArea]
set core_area [expr {$core_width * ($core_top - $core_bottom)}]
set synth_area [[odb::dbDoubleProperty_find $block synth_cell_area_um2] getValue]
set report [open [file join $::env(REPORTS_DIR) floorplan.txt] w]
puts $report [format "revision            %s" $revision]
puts $report [format "die_um              %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $report [format "core_um             %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "core_area_um2       %.0f" $core_area]
puts $report [format "synth_area_um2      %.0f" $synth_area]
puts $report [format "cell_area_um2       %.0f" $cell_area]
puts $report [format "macro_area_um2      %.0f" $macro_area]
puts $report [format "utilization_pct     %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "channel_um          %.2f" $channel]
puts $report [format "region_density      %.3f" $density]
puts $report [format "memory_strip_um     %.2f" $strip]
puts $report "regions (x1 y1 x2 y2)"
foreach line $region_lines {
    puts $report "  $line"
}
close $report

write_db $::env(OUTPUT)
