# Spare clusters of one final database: the created list, their connections and the reach of every cell
# Run from the project's root: SPARES_DB names the database, SPARES_CREATED the list that global placement wrote and
# SPARES_OTHER_DB, if set, the other revision's database; a failure exits with 1.

set failures 0
set limit_all 150.0
set limit_control 75.0
set kind_masters {
    inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_2 delay sg13g2_dlygate4sd3_1
    diode_a sg13g2_antennanp diode_b sg13g2_antennanp flop sg13g2_sdfrbpq_1
    flop_reg sg13g2_sdfrbpq_1
}
set flop_clocks {flop clk_servo flop_reg clk_reg}

proc check {name ok detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc stop {message} {
    puts "FAIL $message"
    puts "SPARES CHECK FAILED ([expr {$::failures + 1}])"
    exit 1
}

proc examples {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# Spare names: kind, or tie index, within a cluster
proc parse_spare {name} {
    if {![regexp {^spare_(c\d{3})_([a-z0-9_]+)$} $name -> cluster kind]} {
        return {}
    }
    if {[regexp {^tie_\d+$} $kind]} {
        return [list $cluster tie]
    }
    return [list $cluster $kind]
}

# Spares of a block by name, with the instance names that read as none
proc block_spares {block} {
    set spares {}
    set unread {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set parsed [parse_spare $name]
        if {$parsed eq ""} {
            lappend unread $name
        } elseif {[lindex $parsed 1] ne "tie"} {
            dict set spares $name $inst
        }
    }
    return [list $spares $unread]
}

foreach variable {SPARES_DB SPARES_CREATED} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
    if {![file exists $::env($variable)]} {
        stop "$::env($variable) is missing"
    }
}

# Slow corner and the functional constraints, as in the clock-tree check
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(SPARES_DB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "     %-28s %s" database $::env(SPARES_DB)]

# Created list
set created {}
set unparsed {}
set handle [open $::env(SPARES_CREATED)]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    set parsed {}
    if {[regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> name master]} {
        set parsed [parse_spare $name]
    }
    if {$parsed eq "" || [lindex $parsed 1] eq "tie" || [dict exists $created $name]} {
        lappend unparsed "line $number"
        continue
    }
    dict set created $name $master
}
close $handle
check "created list read" [expr {[llength $unparsed] == 0 && [dict size $created] > 0}] \
    "[dict size $created] spares in $::env(SPARES_CREATED)[expr {[llength $unparsed] ? \
    ", unread or repeated: [examples $unparsed]" : ""}]"

# Spares of the database against the list
lassign [block_spares $block] spares unread
check "spare names" [expr {[llength $unread] == 0}] \
    "[dict size $spares] spares[expr {[llength $unread] ? ", unread: [examples $unread]" : ""}]"
set missing {}
set changed {}
dict for {name master} $created {
    if {![dict exists $spares $name]} {
        lappend missing $name
    } elseif {[[[dict get $spares $name] getMaster] getName] ne $master} {
        lappend changed "$name ([[[dict get $spares $name] getMaster] getName], listed $master)"
    }
}
set extra [lmap name [dict keys $spares] {
    if {[dict exists $created $name]} continue
    set name
}]
check "created spares present" [expr {[llength $missing] == 0}] \
    "[expr {[dict size $created] - [llength $missing]}] of [dict size $created][expr {[llength $missing] ? \
    ", missing: [examples $missing]" : ""}]"
check "no spares beyond the list" [expr {[llength $extra] == 0}] [examples $extra]
check "masters as listed" [expr {[llength $changed] == 0}] [examples $changed]

# Kinds and their masters, and every cluster complete
set wrong_master {}
set cluster_kinds {}
dict for {name inst} $spares {
    lassign [parse_spare $name] cluster kind
    dict lappend cluster_kinds $cluster $kind
    set master [[$inst getMaster] getName]
    if {![dict exists $kind_masters $kind] || $master ni [dict get $kind_masters $kind]} {
        lappend wrong_master "$name ($master)"
    }
}
check "masters of the kinds" [expr {[llength $wrong_master] == 0}] [examples $wrong_master]
set incomplete {}
dict for {cluster kinds} $cluster_kinds {
    set absent [lmap kind [dict keys $kind_masters] {
        if {$kind eq "flop_reg" || $kind in $kinds} continue
        set kind
    }]
    if {[llength $absent]} {
        lappend incomplete "$cluster without [join $absent /]"
    }
}
check "clusters complete" [expr {[dict size $cluster_kinds] > 0 && [llength $incomplete] == 0}] \
    "[dict size $cluster_kinds] clusters[expr {[llength $incomplete] ? ", [examples $incomplete]" : ""}]"

# The other revision carries the same spares
if {[info exists ::env(SPARES_OTHER_DB)] && $::env(SPARES_OTHER_DB) ne ""} {
    if {![file exists $::env(SPARES_OTHER_DB)]} {
        check "other revision's spares" 0 "$::env(SPARES_OTHER_DB) is missing"
    } else {
        set other_db [odb::dbDatabase_create]
        odb::read_db $other_db $::env(SPARES_OTHER_DB)
        lassign [block_spares [[$other_db getChip] getBlock]] other_spares other_unread
        set differences {}
        dict for {name inst} $spares {
            if {![dict exists $other_spares $name]} {
                lappend differences "$name only here"
            } elseif {[[[dict get $other_spares $name] getMaster] getName] ne [[$inst getMaster] getName]} {
                lappend differences "$name [[$inst getMaster] getName] here,\
                    [[[dict get $other_spares $name] getMaster] getName] there"
            }
        }
        dict for {name inst} $other_spares {
            if {![dict exists $spares $name]} {
                lappend differences "$name only there"
            }
        }
        foreach name $other_unread {
            lappend differences "$name unread there"
        }
        check "other revision's spares" [expr {[llength $differences] == 0}] \
            "[dict size $other_spares] in $::env(SPARES_OTHER_DB)[expr {[llength $differences] ? \
            ", [examples $differences]" : ""}]"
        odb::dbDatabase_destroy $other_db
    }
}

# Connections
# A net is a tie net when a tie cell drives it. The scan-enable net may sit behind buffers of the scan_en port. A
# flop's scan input is either tied or on a chain, which the floorplan check traces.
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}

proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Pins that the metal-only change joins to its logic, from its mapping file (SPARES_TAKEN): they must have left their
# tie nets or be connected, and are held to that instead of the unused spare's rules
set taken {}
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
    set handle [open $::env(SPARES_TAKEN)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+(spare_\S+)\s+(\S+)\s+(\S+)$} $line -> gate instance pin net]} {
            dict set taken $instance/$pin 1
        }
    }
    close $handle
    check "taken spares read" [expr {[dict size $taken] > 0}] "[dict size $taken] pins in $::env(SPARES_TAKEN)"
}
set still_tied {}

set touchable {}
set driving {}
set untied {}
set clock_faults {}
set reset_faults {}
set enable_faults {}
set open_scan {}
set flops 0
dict for {name inst} $spares {
    set kind [lindex [parse_spare $name] 1]
    if {[dict exists $flop_clocks $kind]} {
        incr flops
        set wanted [dict get $flop_clocks $kind]
        set pin [get_pins -quiet "$name/CLK"]
        set clocks [expr {[llength $pin] == 1 ? [lsort [lmap seen [get_property $pin clocks] {get_name $seen}]] : {}}]
        if {$clocks ne $wanted} {
            lappend clock_faults "$name ([expr {[llength $clocks] ? $clocks : "no clock"}])"
        }
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset eq "NULL" || [tie_net $reset]} {
            lappend reset_faults $name
        }
        if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            lappend enable_faults $name
        }
        set tied [tie_net [[$inst findITerm D] getNet]]
        if {[dict exists $taken $name/D]} {
            if {$tied || [[$inst findITerm D] getNet] eq "NULL"} {
                lappend still_tied $name/D
            }
        } elseif {!$tied} {
            lappend untied $name/D
        }
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            lappend open_scan $name
        }
        continue
    }
    if {![$inst isDoNotTouch]} {
        lappend touchable $name
    }
    foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $taken $pin]} {
            if {[$iterm getNet] eq "NULL" || [tie_net [$iterm getNet]]} {
                lappend still_tied $pin
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend driving $pin
        } elseif {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
            lappend untied $pin
        }
    }
}
if {[dict size $taken]} {
    check "taken pins joined" [expr {[llength $still_tied] == 0}] [examples $still_tied]
}
check "gates dont_touch" [expr {[llength $touchable] == 0}] [examples $touchable]
check "gate outputs unconnected" [expr {[llength $driving] == 0}] [examples $driving]
check "inputs on tie nets" [expr {[llength $untied] == 0}] [examples $untied]
check "flop clocks" [expr {$flops > 0 && [llength $clock_faults] == 0}] \
    "$flops flops[expr {[llength $clock_faults] ? ", [examples $clock_faults]" : ""}]"
check "flop resets, no tie" [expr {[llength $reset_faults] == 0}] [examples $reset_faults]
check "flop scan enables" [expr {[llength $enable_faults] == 0}] [examples $enable_faults]
check "flop scan inputs connected" [expr {[llength $open_scan] == 0}] [examples $open_scan]

# Cluster centers, the mean of each cluster's spares
set sums {}
dict for {name inst} $spares {
    set box [$inst getBBox]
    set cluster [lindex [parse_spare $name] 0]
    if {![dict exists $sums $cluster]} {
        dict set sums $cluster {0.0 0.0 0}
    }
    lassign [dict get $sums $cluster] x y count
    dict set sums $cluster [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}] [incr count]]
}
set centers {}
dict for {cluster sum} $sums {
    lassign $sum x y count
    dict set centers $cluster [list [expr {$x / $count}] [expr {$y / $count}]]
}

# SPARES_DROP_REGION leaves out every center in one region, so that the self-test can show the reach failing
if {[info exists ::env(SPARES_DROP_REGION)] && $::env(SPARES_DROP_REGION) ne ""} {
    set region [$block findRegion $::env(SPARES_DROP_REGION)]
    if {$region eq "NULL"} {
        stop "no region $::env(SPARES_DROP_REGION) to leave out"
    }
    set box [lindex [$region getBoundaries] 0]
    set dropped 0
    dict for {cluster center} $centers {
        lassign $center x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            dict unset centers $cluster
            incr dropped
        }
    }
    puts [format "     %-28s %d cluster centers in %s left out" "self-test" $dropped $::env(SPARES_DROP_REGION)]
}

# Centers binned on the wider limit
# Within a 3 x 3 neighbourhood of bins the nearest center is exact whenever it lies within one bin width; a cell
# farther from every center than that is measured against all of them.
set bin [expr {$limit_all * $dbu}]
set bins {}
dict for {cluster center} $centers {
    lassign $center x y
    dict lappend bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $center
}

proc nearest {x y} {
    global bin bins centers
    set column [expr {int(floor($x / $bin))}]
    set row [expr {int(floor($y / $bin))}]
    set best Inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $bins $key]} continue
            foreach center [dict get $bins $key] {
                lassign $center cx cy
                set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
            }
        }
    }
    if {$best > $bin} {
        dict for {cluster center} $centers {
            lassign $center cx cy
            set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
        }
    }
    return $best
}

# Control cells: the units of flow/spare_units.txt, and the front end's framing registers with the front-end gates of
# their fan-in cones, traced through any gate or buffer back to registers, macros and ports
set control_units {}
set framing_registers {}
if {[catch {open flow/spare_units.txt} handle]} {
    stop "control units: $handle"
}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(unit|framing) (\S+)$} $line -> kind name]} {
        stop "control units: cannot read '$line' in flow/spare_units.txt"
    }
    lappend [expr {$kind eq "unit" ? "control_units" : "framing_registers"}] $name
}
close $handle

set framing_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach register $framing_registers {
        if {[string first $register $name] == 0 && [regexp {^(\[|\$|$)} [string range $name [string length $register] end]]} {
            dict set framing_cells $inst 1
            lappend pending $inst
        }
    }
}
if {[llength $pending] == 0} {
    stop "control units: no framing register of flow/spare_units.txt in the database"
}
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            if {[dict exists $seen $gate] || [[$gate getMaster] isBlock] || [$gate findITerm CLK] ne "NULL"} continue
            dict set seen $gate 1
            lappend pending $gate
            if {[string first u_frontend. [string map {\\ {}} [$gate getName]]] == 0} {
                dict set framing_cells $gate 1
            }
        }
    }
}

# Reach of every standard cell, spares included
# Macros, fill, decap, tap and tie cells are left out. A tie cell holds no logic to fix, and its loads are counted.
set cell_area 0.0
set left_out 0
set units {}
set worst_all {-1 ""}
set worst_control {-1 ""}
set far_all {}
set far_control {}

# A cell that global placement left over a macro is judged at the macro's nearest edge, where legalization puts it.
# Final databases have none.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set over_macro 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        incr left_out
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict size $centers] == 0 || [string match sg13g2_tie* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach macro $macro_boxes {
        lassign $macro left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            lassign [lindex [lsort -real -index 0 [list [list [expr {$x - $left}] $left $y] \
                [list [expr {$right - $x}] $right $y] [list [expr {$y - $bottom}] $x $bottom] \
                [list [expr {$top - $y}] $x $top]]] 0] -> x y
            incr over_macro
        }
    }
    set distance [expr {[nearest $x $y] / $dbu}]

    set name [string map {\\ {}} [$inst getName]]
    set unit "top level"
    regexp {^(g_lane\[\d+\]|u_[a-z0-9_]+)\.} $name -> unit
    set control [dict exists $framing_cells $inst]
    if {$control} {
        set unit "u_frontend framing"
    }
    foreach prefix $control_units {
        if {[string first $prefix $name] == 0} {
            set control 1
        }
    }
    lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 -1 ""}}] count worst where
    if {$distance > $worst} {
        set worst $distance
        set where $name
    }
    dict set units $unit [list [incr count] $worst $where $control]
    if {$distance > [lindex $worst_all 0]} {
        set worst_all [list $distance $name]
    }
    if {$distance > $limit_all} {
        lappend far_all $name
    }
    if {$control} {
        if {$distance > [lindex $worst_control 0]} {
            set worst_control [list $distance $name]
        }
        if {$distance > $limit_control} {
            lappend far_control $name
        }
    }
}

# Figures
set spare_area 0.0
set tie_area 0.0
set ties 0
set kind_count {}
set kind_area {}
foreach inst [$block getInsts] {
    set parsed [parse_spare [$inst getName]]
    if {$parsed eq ""} continue
    set kind [lindex $parsed 1]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$kind eq "tie"} {
        incr ties
        set tie_area [expr {$tie_area + $area}]
        continue
    }
    dict incr kind_count $kind
    dict set kind_area $kind [expr {([dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0) + $area}]
    set spare_area [expr {$spare_area + $area}]
}
puts [format "     %-28s %d" clusters [dict size $sums]]
puts [format "     %-10s %7s %11s" kind spares "area (um2)"]
set unknown [lmap kind [dict keys $kind_count] {
    if {[dict exists $kind_masters $kind]} continue
    set kind
}]
foreach kind [concat [dict keys $kind_masters] $unknown] {
    if {[dict exists $kind_count $kind]} {
        puts [format "     %-10s %7d %11.1f" $kind [dict get $kind_count $kind] [dict get $kind_area $kind]]
    }
}
puts [format "     %-10s %7d %11.1f" "spare ties" $ties $tie_area]
puts [format "     %-28s %.1f um2, %.2f%% of %.1f um2 of standard cells (%d fill, decap and tap cells left out)" \
    "spare area" $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area $left_out]
puts "     reach of the cells to the nearest cluster center, spares included, tie cells left out"
puts [format "     %-20s %6s %10s %6s  %s" unit cells "worst (um)" limit "at"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst where control
    puts [format "     %-20s %6d %10.1f %6.0f  %s" $unit $count $worst \
        [expr {$control ? $limit_control : $limit_all}] $where]
}

puts [format "     %-28s %d" "cells over a macro" $over_macro]
if {[dict size $centers] == 0} {
    check "reach of every cell" 0 "no cluster centers"
} else {
    check "reach of every cell" [expr {[llength $far_all] == 0}] \
        [format "worst %.1f um at %s, limit %.0f um, %d cells beyond%s" {*}$worst_all $limit_all [llength $far_all] \
        [expr {[llength $far_all] ? ": [examples $far_all]" : ""}]]
    if {[lindex $worst_control 0] < 0} {
        check "reach of control cells" 0 "no cell of [join $control_units {, }] or the framing found"
    } else {
        check "reach of control cells" [expr {[llength $far_control] == 0}] \
            [format "worst %.1f um at %s, limit %.0f um, %d cells beyond%s" {*}$worst_control $limit_control \
            [llength $far_control] [expr {[llength $far_control] ? ": [examples $far_control]" : ""}]]
    }
}

puts [expr {$failures ? "SPARES CHECK FAILED ($failures)" : "SPARES CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
