# Mirroring of placed cells about their vertical axis, where it shortens their nets
# This stands in for optimize_mirroring, whose choice between equal candidates follows memory addresses: the same
# database gave 30,201 or 30,202 mirrored cells as the environment's size or the working folder's path length changed
# by a few bytes, and revision B's routing parted from there. Here every cell is taken in database order and mirrored
# when that shortens the half-perimeter of its nets strictly, so equal cases keep their orientation.
proc mirror_net_span {net} {
    set xs {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        return 0
    }
    set xs [lsort -integer $xs]
    return [expr {[lindex $xs end] - [lindex $xs 0]}]
}

# Mirroring moves pins in x only, so only the x span of a net can change. Nets above max_pins are left out, since
# one cell moves their span by little and they cost the most to measure.
proc mirror_cells {{max_pins 40}} {
    array set flipped {R0 MY MY R0 MX R180 R180 MX}
    set block [ord::get_db_block]
    set mirrored 0
    set before 0
    set after 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set orient [$inst getOrient]
        if {![info exists flipped($orient)]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getITermCount] + [$net getBTermCount] > $max_pins} continue
            if {$net ni $nets} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} continue
        set span 0
        foreach net $nets {
            incr span [mirror_net_span $net]
        }
        set location [$inst getLocation]
        $inst setOrient $flipped($orient)
        $inst setLocation [lindex $location 0] [lindex $location 1]
        set new_span 0
        foreach net $nets {
            incr new_span [mirror_net_span $net]
        }
        if {$new_span < $span} {
            incr mirrored
            incr before $span
            incr after $new_span
        } else {
            $inst setOrient $orient
            $inst setLocation [lindex $location 0] [lindex $location 1]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "mirror_cells: %d cells mirrored, their nets' x span %.1f um shorter" $mirrored \
        [expr {double($before - $after) / $dbu}]]
    return $mirrored
}
