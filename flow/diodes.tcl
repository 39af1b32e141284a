# Diodes at the SRAM pins
# The SRAMs' abstracts leave out the metal and gates inside the macros, so check_antennas passes nets into and out
# of them that break the kit's rule in the GDS. Each SRAM input that logic drives gets a diode beside its pin, and
# each gate that an SRAM output drives gets one beside that gate. The tie cells stand in front of their pins, and
# their drains protect those short nets. A pin whose net already has a diode within 25 um is left alone, so the
# procs run again after each hold repair, whose buffers take SRAM pins onto new nets.

proc sram_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
                if {!$tied} {
                    lappend pins $iterm
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    set master [[$other getInst] getMaster]
                    if {[$other isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
                        lappend pins $other
                    }
                }
            }
        }
    }
    return $pins
}

proc inst_distance {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Site beside a pin
# The free site nearest to the pin, in rows within 16 um of it that lie outside the macros and within 12 um to
# either side, at steps of one diode. Sites held by earlier diodes and by locked cells are not free. Returns
# {x y orientation}, or {} when none is free.
proc diode_site {iterm width taken macros} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set bottom [$row_box yMin]
        set top [$row_box yMax]
        set gap [expr {$pin_y < $bottom ? $bottom - $pin_y : ($pin_y > $top ? $pin_y - $top : 0)}]
        if {$gap > 16 * $dbu} continue
        set inside 0
        foreach box $macros {
            if {$bottom < [$box yMax] && $top > [$box yMin] && [$row_box xMin] < [$box xMax] \
                && [$row_box xMax] > [$box xMin]} {
                set inside 1
            }
        }
        if {$inside} continue
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set center [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
        for {set step -8} {$step <= 8} {incr step} {
            set left [expr {$center + $step * $width}]
            if {$left < $origin || $left + $width > [$row_box xMax]} continue
            set distance [expr {abs($left + $width / 2 - $pin_x) + abs(($bottom + $top) / 2 - $pin_y)}]
            lappend candidates [list $distance $left $bottom [$row getOrient]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance left bottom orient
        set free 1
        foreach span [dict get $taken $bottom] {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $left $bottom $orient]
        }
    }
    return {}
}

# Adds the missing diodes and returns them, each with the pin location that it serves and the cell of a gate pin.
# With lock set, each diode that finds a site in front of its pin is locked there for the next detailed_placement,
# together with the gate's cell, so that the legalizer moves the other cells; release_diodes frees them after it.
# Otherwise, or without a site, the legalizer places the diode.
proc sram_pin_diodes {prefix {lock 0} {reach_um 25}} {
    set block [ord::get_db_block]
    set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]

    # Pins without a diode near them
    set pins {}
    foreach iterm [sram_diode_pins] {
        lassign [$iterm getAvgXY] found x y
        set served 0
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [inst_distance $inst $x $y] <= $reach} {
                set served 1
                break
            }
        }
        if {!$served} {
            lappend pins $iterm
        }
    }

    # Sites held by the gates' cells
    set taken [dict create]
    foreach row [$block getRows] {
        dict set taken [[$row getBBox] yMin] {}
    }
    set anchors [dict create]
    if {$lock} {
        foreach iterm $pins {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $anchors $inst]} continue
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
            dict set anchors $inst 1
        }
    }

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set added {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $master "${prefix}_[llength $added]"]
        set site [expr {$lock ? [diode_site $iterm $width $taken $macros] : {}}]
        set anchor ""
        if {[llength $site]} {
            lassign $site left bottom orient
            dict lappend taken $bottom [list $left [expr {$left + $width}]]
            $diode setOrient $orient
            $diode setLocation $left $bottom
            $diode setPlacementStatus LOCKED
            if {[dict exists $anchors [$iterm getInst]]} {
                set anchor [$iterm getInst]
                $anchor setPlacementStatus LOCKED
            }
        } else {
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
        [$diode findITerm A] connect [$iterm getNet]
        lappend added [list $diode $x $y $anchor]
    }
    return $added
}

proc release_diodes {added} {
    set locked 0
    foreach entry $added {
        lassign $entry diode x y anchor
        if {[$diode getPlacementStatus] eq "LOCKED"} {
            $diode setPlacementStatus PLACED
            incr locked
        }
        if {$anchor ne "" && [$anchor getPlacementStatus] eq "LOCKED"} {
            $anchor setPlacementStatus PLACED
        }
    }
    return $locked
}

# Largest distance in um from a legalized diode to its pin
proc sram_diode_distance {added} {
    set farthest 0
    foreach entry $added {
        lassign $entry diode x y anchor
        set farthest [expr {max($farthest, [inst_distance $diode $x $y])}]
    }
    return [expr {$farthest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
