source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the north-south TopMetal1 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 30.0 -spacing 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# East-west mesh
# The Metal5 straps are a grid of their own, because pdngen takes rails under parallel Metal5 straps of the same
# grid for unconnected channels (PDN-0179). They cross the TopMetal1 straps and every memory. At a 30 um pitch each
# memory's VDD! pins (the 38.8 um next to its signal pins) and VDDARRAY! pins are crossed at least once.
# The core grid's via stacks leave Metal5 pads on every rail under a TopMetal1 strap, and pdngen does not check
# them against this grid. Each strap is therefore centred on a rail of its own net: the pitch is four rows and the
# two straps of a pair lie one row apart. The offset puts each strap's centre line exactly on its rail's, so that the
# single row of TopVia1 cuts that both grids place where the strap crosses a TopMetal1 strap falls on the same spot:
# at an offset of 15.0 the two rows lay 0.12 um apart and merged into 0.42 x 0.54 um cuts (TV1.a).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -pitch 30.24 -offset 15.12 -spacing 1.78 -extend_to_core_ring
add_pdn_stripe -grid mesh -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 30.0 -spacing 10.0 -extend_to_core_ring
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Memories
# Their supply pins (VDD!, VDDARRAY! and VSS!) run north to south on Metal4 and take vias up to the mesh.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid memory -layers {Metal4 Metal5}

pdngen

# Checks
# Metal5 shapes of the two nets must stay 0.3 um apart.
proc metal5_clearance_errors {} {
    set block [ord::get_db_block]
    set clearance [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $name]
            }
        }
    }
    set errors {}
    set open {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box y0 y1 x0 x1 net
        set still {}
        foreach other $open {
            lassign $other other_y0 other_y1 other_x0 other_x1 other_net
            if {$other_y1 + $clearance <= $y0} continue
            lappend still $other
            if {$other_net ne $net && $other_x0 < $x1 + $clearance && $other_x1 + $clearance > $x0} {
                lappend errors [format "(%.3f, %.3f)" [expr {max($x0, $other_x0) / double([$block getDbUnitsPerMicron])}] [expr {$y0 / double([$block getDbUnitsPerMicron])}]]
            }
        }
        lappend still $box
        set open $still
    }
    return $errors
}

# TopVia1 cuts must be 0.42 um squares at least 0.42 um apart (TV1.a, TV1.b). Cuts of the two grids that lie on
# the same spot are one cut. Where a strap is cut back at the core's edge, pdngen centres its vias on the shorter
# strap, next to the rail's own via stack (B's north edge, 0.03 um apart); there, and only within a strap's width of
# the edge, the via off the rail is removed, since the strap overlaps the rail's Metal5 pad and stays joined through
# it. Any other overlap or closer pair is an
# error.
proc topvia1_cuts {} {
    set block [ord::get_db_block]
    set cuts {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                set shapes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
                lassign [$box getViaXY] x y
                foreach shape $shapes {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "TopVia1"} continue
                    lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] $box]
                }
            }
        }
    }
    return $cuts
}

# Pairs of cuts that break the width or spacing rule, as {kind cut other}
proc topvia1_conflicts {cuts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {round(0.42 * $dbu)}]
    set spacing [expr {round(0.42 * $dbu)}]
    set tile [expr {4 * $width}]
    set tiles [dict create]
    set seen [dict create]
    set conflicts {}
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        if {[dict exists $seen [list $x0 $y0 $x1 $y1]]} continue
        dict set seen [list $x0 $y0 $x1 $y1] 1
        if {$x1 - $x0 != $width || $y1 - $y0 != $width} {
            lappend conflicts [list width $cut {}]
            continue
        }
        set tx [expr {$x0 / $tile}]
        set ty [expr {$y0 / $tile}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$tx + $dx}] [expr {$ty + $dy}]]
                if {![dict exists $tiles $key]} continue
                foreach other [dict get $tiles $key] {
                    lassign $other ox0 oy0 ox1 oy1
                    if {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1) < $spacing} {
                        lappend conflicts [list spacing $cut $other]
                    }
                }
            }
        }
        dict lappend tiles [list $tx $ty] $cut
    }
    return $conflicts
}

proc format_conflict {conflict} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $conflict kind cut
    return [format "%s (%.3f, %.3f)" $kind [expr {[lindex $cut 0] / double($dbu)}] [expr {[lindex $cut 1] / double($dbu)}]]
}

# Removes, from each close pair within a strap's width of the core's north or south edge, the via whose centre is
# off every rail
proc remove_off_rail_topvia1 {conflicts} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set rails [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rails [$box yMin] 1
        dict set rails [$box yMax] 1
    }
    set doomed [dict create]
    foreach conflict $conflicts {
        lassign $conflict kind cut other
        if {$kind ne "spacing"} continue
        set off {}
        foreach box [list [lindex $cut 4] [lindex $other 4]] {
            set y [lindex [$box getViaXY] 1]
            set at_edge [expr {abs($y - [$core yMin]) <= $reach || abs($y - [$core yMax]) <= $reach}]
            if {$at_edge && ![dict exists $rails $y]} {
                lappend off $box
            }
        }
        if {[llength $off] == 1} {
            dict set doomed [lindex $off 0] 1
        }
    }
    foreach box [dict keys $doomed] {
        odb::dbSBox_destroy $box
    }
    return [dict size $doomed]
}

set report [open [file join $::env(REPORTS_DIR) pdn.txt] w]
set clearance_errors [metal5_clearance_errors]
puts $report "metal5_clearance_errors [llength $clearance_errors] [lrange $clearance_errors 0 9]"
if {[llength $clearance_errors]} {
    close $report
    error "VDD and VSS Metal5 shapes closer than 0.3 um at [lrange $clearance_errors 0 4]"
}
set removed_vias [remove_off_rail_topvia1 [topvia1_conflicts [topvia1_cuts]]]
set cuts [topvia1_cuts]
set cut_errors [lmap conflict [topvia1_conflicts $cuts] {format_conflict $conflict}]
puts $report "topvia1_cuts [llength $cuts] removed_off_rail_vias $removed_vias topvia1_cut_errors [llength $cut_errors]\
    [lrange $cut_errors 0 9]"
if {[llength $cut_errors]} {
    close $report
    error "[llength $cut_errors] TopVia1 cuts break the width or spacing rule, first at [lrange $cut_errors 0 4]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [file join $::env(REPORTS_DIR) pdn_$net.rpt]
    puts $report "$net grid connected"
}
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
puts $report "unconnected_supply_pins $loose"
close $report
if {$loose} {
    error "$loose supply pins are not connected"
}

write_db $::env(OUTPUT)
