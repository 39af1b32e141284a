# Holds both revisions' placed databases and the flow settings to the floorplan and scan targets
# Run from the project's root: LEVEL_A_DIR, LEVEL_B_DIR and STAGE_DB name the databases; a failure exits with 1.

set failures 0
set limits {
    channel {75.0 1000.0}
    side_band {200.0 800.0}
    halo 5.9
    north_strip 0.12
}
set released_core {
    a {10.080 7.560 2691.360 1341.900}
    b {10.080 7.560 2691.360 1179.360}
}
set units {
    frontend {u_frontend.}
    middle {u_sequencer. u_gain_scheduler. u_state_ctrl. u_regfile.}
    output {u_decouple. u_output_queue.}
}

proc check {name ok detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc within {value range} {
    lassign $range low high
    return [expr {$value >= $low && $value <= $high}]
}

# Databases
# Revision A is the session's design, so that its timing graph can name the flops of each clock; B is read beside it.
foreach variable {LEVEL_A_DIR LEVEL_B_DIR STAGE_DB} {
    if {![info exists ::env($variable)]} {
        puts "FAIL environment: $variable is not set"
        exit 1
    }
}
set path_a [file join $::env(LEVEL_A_DIR) $::env(STAGE_DB)]
set path_b [file join $::env(LEVEL_B_DIR) $::env(STAGE_DB)]
foreach path [list $path_a $path_b] {
    if {![file exists $path]} {
        puts "FAIL database: $path is missing"
        exit 1
    }
}
read_db $path_a
set block_a [ord::get_db_block]
set db_b [odb::dbDatabase_create]
odb::read_db $db_b $path_b
set block_b [[$db_b getChip] getBlock]

# Macros by role
proc macro_roles {block} {
    set roles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]} $name -> lane bank]} {
            dict set roles [expr {$lane * (6 / $::env(LANES)) + $bank}] $inst
        } elseif {[regexp {^(u_s[12]_ram)\.} $name -> state]} {
            dict set roles $state $inst
        }
    }
    return $roles
}

foreach revision {a b} {
    set block [set block_$revision]
    set roles [macro_roles $block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set rows {north {0 1 u_s1_ram 2} south {3 4 u_s2_ram 5}}
    check "$revision macros found" [expr {[dict size $roles] == 8}] "[dict size $roles] of 8"
    if {[dict size $roles] != 8} continue

    # Rows on the core edges, pins facing the core, channels between
    dict for {side order} $rows {
        set expected [expr {$side eq "north" ? "R0" : "MX"}]
        set previous ""
        set channels {}
        foreach role $order {
            set inst [dict get $roles $role]
            set box [$inst getBBox]
            set orient [$inst getOrient]
            check "$revision macro $role orientation" [expr {$orient eq $expected}] "$orient, wanted $expected"
            check "$revision macro $role status" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
                [$inst getPlacementStatus]
            if {$side eq "north"} {
                set gap [um $block [expr {[$core yMax] - [$box yMax]}]]
            } else {
                set gap [um $block [expr {[$box yMin] - [$core yMin]}]]
            }
            check "$revision macro $role on core edge" [expr {abs($gap) < 0.01}] \
                [format "%.3f um from the %s edge" $gap $side]
            if {$previous ne ""} {
                set channel [um $block [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
                check "$revision channel before $role" [within $channel [dict get $limits channel]] \
                    [format "%.1f um" $channel]
                lappend channels $channel
            }
            set previous $inst
        }
        check "$revision $side channels equal" \
            [expr {[tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels] < 1.0}] ""
        set first [[dict get $roles [lindex $order 0]] getBBox]
        set last [[dict get $roles [lindex $order end]] getBBox]
        check "$revision $side row flush west" [expr {[$first xMin] == [$core xMin]}] ""
        check "$revision $side row flush east" [expr {[$last xMax] == [$core xMax]}] ""
    }

    # Keep-out around the macros: no row reaches into it, and after legalization no cell either
    set halo [expr {round([dict get $limits halo] * [$block getDbUnitsPerMicron])}]
    set boxes [lmap inst [dict values $roles] {$inst getBBox}]
    set row_intruders 0
    set cell_intruders 0
    foreach row [$block getRows] {
        set rect [$row getBBox]
        foreach box $boxes {
            if {[$rect xMax] > [$box xMin] - $halo && [$rect xMin] < [$box xMax] + $halo &&
                [$rect yMax] > [$box yMin] - $halo && [$rect yMin] < [$box yMax] + $halo} {
                incr row_intruders
                break
            }
        }
    }
    check "$revision macro keep-out rows" [expr {$row_intruders == 0}] \
        "$row_intruders rows closer than [dict get $limits halo] um"
    if {$::env(STAGE_DB) ne "4_gplace.odb"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            foreach box $boxes {
                if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
                    [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                    incr cell_intruders
                    break
                }
            }
        }
        check "$revision macro keep-out cells" [expr {$cell_intruders == 0}] \
            "$cell_intruders cells closer than [dict get $limits halo] um"
    }

    # Regions hold their units: at least 99% of a unit's cells have their centre in its region, or within 5 um of it
    # once the detailed placer has legalized them
    set slack [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
    foreach region [$block getRegions] {
        set name [$region getName]
        if {[regexp {^lane_(\d+)$} $name -> lane]} {
            set prefixes [list "g_lane\[$lane\].u_lane."]
        } else {
            set prefixes [dict get $units $name]
        }
        set boundary [lindex [$region getBoundaries] 0]
        set members 0
        set outside 0
        foreach inst [$block getInsts] {
            set inst_name [string map {\\ {}} [$inst getName]]
            set member 0
            foreach prefix $prefixes {
                if {[string first $prefix $inst_name] == 0} {
                    set member 1
                }
            }
            # The bank wrapper's read registers and tie cells sit at the bank's pins, outside the lane's band
            if {!$member || [[$inst getMaster] isBlock] || [string match *.u_bank.* $inst_name]} continue
            incr members
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < [$boundary xMin] - $slack || $x > [$boundary xMax] + $slack ||
                $y < [$boundary yMin] - $slack || $y > [$boundary yMax] + $slack} {
                incr outside
            }
        }
        check "$revision region $name" [expr {$members > 0 && $outside <= 0.01 * $members}] \
            "$outside of $members cells outside"
    }

    # Outline of release 1.1, which the chip has placed: the die from its abstract, the core from its floorplan
    set dbu [$block getDbUnitsPerMicron]
    set released views/release-1.1/cabimas_$revision.lef
    set size {}
    if {[file exists $released]} {
        set handle [open $released]
        if {[regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $handle] -> width height]} {
            set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
        }
        close $handle
    }
    set detail [format "%.3f x %.3f um" [um $block [$die dx]] [um $block [$die dy]]]
    if {$size eq ""} {
        append detail ", no SIZE read from $released"
    } else {
        append detail [format ", released %.3f x %.3f um" [um $block [lindex $size 0]] [um $block [lindex $size 1]]]
    }
    check "$revision die as released" \
        [expr {$size ne "" && [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq [list 0 0 {*}$size]}] $detail
    set core_box [lmap value [dict get $released_core $revision] {expr {round($value * $dbu)}}]
    check "$revision core as released" \
        [expr {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $core_box}] \
        [format "%.3f %.3f to %.3f %.3f um, released %s to %s" [um $block [$core xMin]] [um $block [$core yMin]] \
        [um $block [$core xMax]] [um $block [$core yMax]] {*}[lmap {x y} [dict get $released_core $revision] {
        format "%s %s" $x $y}]]

    # Utilization
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "     %-28s %.2f%%" "$revision utilization placed" $placed]

    # Routing layers: signal pins on Metal2 to Metal5, supply shapes on Metal1, Metal4 (macro pins), Metal5 and
    # TopMetal1, nothing on TopMetal2
    set high_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                    lappend high_pins "[$bterm getName]:$layer"
                }
            }
        }
    }
    check "$revision signal pin layers" [expr {[llength $high_pins] == 0}] [lrange $high_pins 0 4]
    set supply_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    set stray [lmap layer [dict keys $supply_layers] {
        if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} continue
        set layer
    }]
    check "$revision grid layers" [expr {[llength $stray] == 0 && [dict exists $supply_layers Metal5] &&
        [dict exists $supply_layers TopMetal1]}] "[lsort [dict keys $supply_layers]]"
}

# Outline and pins of both revisions
set die_a [$block_a getDieArea]
set die_b [$block_b getDieArea]
check "a die is 2:1" [expr {[$die_a dx] == 2 * [$die_a dy]}] \
    [format "%.3f x %.3f um" [um $block_a [$die_a dx]] [um $block_a [$die_a dy]]]
set expected_b [expr {(1.0 - [dict get $limits north_strip]) * [$die_a dy]}]
check "b loses the north strip" [expr {[$die_b dx] == [$die_a dx] && [$die_b xMin] == [$die_a xMin] &&
    [$die_b yMin] == [$die_a yMin] && abs([$die_b dy] - $expected_b) <= 5}] \
    [format "%.3f x %.3f um" [um $block_b [$die_b dx]] [um $block_b [$die_b dy]]]

proc pin_side {block bterm} {
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

proc wanted_side {name} {
    switch -glob $name {
        met_* - trj_* { return west }
        act_* { return east }
        reg_* - clk_reg - rst_reg_n { return south }
        default { return north }
    }
}

set roles_a [macro_roles $block_a]
set south_channel [list [[[dict get $roles_a 4] getBBox] xMax] [[[dict get $roles_a u_s2_ram] getBBox] xMin]]
set north_channels {}
foreach {left right} {0 1 1 u_s1_ram u_s1_ram 2} {
    lappend north_channels [list [[[dict get $roles_a $left] getBBox] xMax] [[[dict get $roles_a $right] getBBox] xMin]]
}
lassign [dict get $limits side_band] band_low band_high
set misplaced {}
set moved {}
set north_a {}
set north_b {}
foreach bterm [$block_a getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $block_a $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set ok [expr {$side eq [wanted_side $name]}]
    switch $side {
        west - east {
            set ok [expr {$ok && [um $block_a $y] >= $band_low && [um $block_a $y] <= $band_high}]
        }
        south {
            set ok [expr {$ok && $x > [lindex $south_channel 0] && $x < [lindex $south_channel 1]}]
        }
        north {
            set inside 0
            foreach channel $north_channels {
                if {$x > [lindex $channel 0] && $x < [lindex $channel 1]} {
                    set inside 1
                }
            }
            set ok [expr {$ok && $inside}]
            lappend north_a [list $x $name]
        }
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }

    set other [$block_b findBTerm $name]
    if {$other eq "NULL"} {
        lappend moved "$name (missing in b)"
        continue
    }
    set box_b [[lindex [$other getBPins] 0] getBBox]
    if {$side eq "north"} {
        if {[pin_side $block_b $other] ne "north" || [$box_b xCenter] != $x} {
            lappend moved $name
        }
        lappend north_b [list [$box_b xCenter] $name]
    } elseif {[$box_b xMin] != [$box xMin] || [$box_b yMin] != [$box yMin] || [$box_b xMax] != [$box xMax] ||
              [$box_b yMax] != [$box yMax]} {
        lappend moved $name
    }
}
check "pin sides and bands" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"
check "b keeps a's pins" [expr {[llength $moved] == 0}] "[llength $moved] moved [lrange $moved 0 5]"
set order_a [lmap entry [lsort -integer -index 0 $north_a] {lindex $entry 1}]
set order_b [lmap entry [lsort -integer -index 0 $north_b] {lindex $entry 1}]
check "b keeps the north order" [expr {$order_a eq $order_b}] ""

# North macros of B keep their x and move down with the edge
set roles_b [macro_roles $block_b]
set shifted {}
foreach role {0 1 u_s1_ram 2 3 4 u_s2_ram 5} {
    set box_a [[dict get $roles_a $role] getBBox]
    set box_b [[dict get $roles_b $role] getBBox]
    if {[$box_a xMin] != [$box_b xMin]} {
        lappend shifted $role
    }
}
check "b macros keep their x" [expr {[llength $shifted] == 0}] $shifted

# Flow settings: signals no higher than Metal5
set handle [open flow/layers.tcl]
set text [read $handle]
close $handle
set signal_top ""
regexp {set_routing_layers\s+-signal\s+\S+-(\S+)} $text -> signal_top
check "flow signal layers" [expr {$signal_top in {Metal2 Metal3 Metal4 Metal5}}] "top signal layer $signal_top"

# Scan: every flop is a scan flop, and each chain runs from scan_in[i] to scan_out[i] within one clock, through the
# scan_out gate and any lockup latches
source flow/setup.tcl
read_sdc constraints/func.sdc
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none}
        }
        set inst [$driver getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list inst $inst]
    }
    return {none}
}

set flops 0
set plain 0
foreach inst [$block_a getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
check "scan flops" [expr {$plain == 0 && $flops > 0}] "$flops scan flops, $plain plain"

foreach clock {clk_servo clk_reg} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set domain([sta::sta_to_db_inst $cell]) $clock
    }
}
set loose_enables 0
foreach inst [$block_a getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [driver_through_buffers [$enable getNet]] ne {port scan_en}} {
        incr loose_enables
    }
}
check "scan and gate enables" [expr {$loose_enables == 0}] "$loose_enables SCE pins not driven by scan_en"
set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < 8 ? "clk_servo" : "clk_reg"}]
    set net [[$block_a findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set foreign 0
    set last ""
    set result ""
    while 1 {
        set source [driver_through_buffers $net]
        if {[lindex $source 0] eq "port"} {
            set result [lindex $source 1]
            break
        }
        if {[lindex $source 0] ne "inst"} {
            set result "an undriven net"
            break
        }
        set inst [lindex $source 1]
        # The AND gate ahead of the port and the lockup latches between clock-gate branches are passed through
        if {[string match scan_out_gate_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            set net [[$inst findITerm D] getNet]
            continue
        }
        if {[$inst findITerm SCD] eq "NULL"} {
            set result "[$inst getName], not a scan flop"
            break
        }
        if {$last eq ""} {
            set last [$inst getName]
        }
        if {![info exists domain($inst)] || $domain($inst) ne $clock} {
            incr foreign
        }
        incr length
        set net [[$inst findITerm SCD] getNet]
        if {$length > 100000} {
            set result "a loop"
            break
        }
    }
    incr chained $length
    check "scan chain $chain" [expr {$result eq "scan_in\[$chain\]" && $foreign == 0 && $length > 0 &&
        ![string match *.stage1_q* $last]}] "$length flops from $result, $foreign of another clock, ends on $last"
}
check "every scan flop chained" [expr {$chained == $flops}] "$chained of $flops"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
