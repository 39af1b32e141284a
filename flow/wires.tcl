# Wires that the extractor splits, shared by the repair round and the metal-only change

# Nets with loads whose extracted network misses a pin, or that have no parasitics at all
# The timer lists them as drivers that are partially annotated, or not at all, with the unreached loads below each
# partial one. Drivers without loads (spare cells' outputs, the clock tree's dummy loads) have nothing to repair.
proc open_nets {} {
    set report [report_text report_parasitic_annotation -report_unannotated]
    set nets {}
    set section ""
    set seen 0
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set section $kind
            incr seen
            continue
        }
        if {![regexp {^ (\S+)$} $line -> driver] || $section eq ""} continue
        set pin [get_pins -quiet $driver]
        if {[llength $pin] == 1} {
            set sta_net [get_nets -quiet -of_objects $pin]
            if {[llength $sta_net] == 0} continue
            set net [sta::sta_to_db_net $sta_net]
        } elseif {[set bterm [[ord::get_db_block] findBTerm $driver]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "report_parasitic_annotation names $driver, which is neither a pin nor a port"
        }
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$section eq "unannotated" && $loads == 0} continue
        lappend nets [$net getName]
    }
    if {$seen != 2} {
        error "report_parasitic_annotation gave $seen of its two counts"
    }
    return [lsort -unique $nets]
}

# A net's wire written again with each run of collinear segments on one layer as one segment
# The extractor (OpenRCX, in the flow and in sign-off alike) rebuilds each wire's tree from its shapes. In run r14's
# revision B it left out a Metal2 segment that continued another one, collinear, at a point where three more paths and
# two vias met, and with it the XOR's pin B at its end (spare_c059_tie_0_net). Routing the net again gave the same
# shapes. One segment in place of the two gives exactly the same metal and an extracted tree that reaches every pin.
# The detailed router writes each segment, via and patch as a path of its own, which is all that this reads: any
# other element stops the stage. Patches are read from the wire's raw encoding (rectangle, then three operands),
# since the decoder does not return them in Tcl.
proc merge_collinear_segments {net} {
    set wire [$net getWire]
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
                [$wire getData [expr {$i + 3}]]]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set rect_count 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            lappend paths [dict create layer [$decoder getLayer] type [$decoder getWireType] points {} via "" rect ""]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set path [lindex $paths end]
            dict lappend path points [$decoder getPoint]
            lset paths end $path
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set path [lindex $paths end]
            dict set path via [$decoder getTechVia]
            lset paths end $path
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set path [lindex $paths end]
            dict set path rect [lindex $rects $rect_count]
            lset paths end $path
            incr rect_count
        } else {
            error "[$net getName]: wire element $op is not read by merge_collinear_segments"
        }
    }
    if {$rect_count != [llength $rects]} {
        error "[$net getName]: $rect_count patches decoded, [llength $rects] in the raw encoding"
    }
    # Segments: two points, no via, no patch
    set segments {}
    set others {}
    foreach path $paths {
        if {[llength [dict get $path points]] == 2 && [dict get $path via] eq "" && [dict get $path rect] eq ""} {
            lappend segments $path
        } else {
            lappend others $path
        }
    }
    set merged 0
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < [llength $segments] && !$changed} {incr i} {
            for {set j 0} {$j < [llength $segments] && !$changed} {incr j} {
                if {$i == $j} continue
                set a [lindex $segments $i]
                set b [lindex $segments $j]
                if {[[dict get $a layer] getName] ne [[dict get $b layer] getName]
                    || [dict get $a type] ne [dict get $b type]} continue
                lassign [lsort -integer -index 0 [lsort -integer -index 1 [dict get $a points]]] a0 a1
                lassign [lsort -integer -index 0 [lsort -integer -index 1 [dict get $b points]]] b0 b1
                set vertical_a [expr {[lindex $a0 0] == [lindex $a1 0]}]
                set vertical_b [expr {[lindex $b0 0] == [lindex $b1 0]}]
                if {$vertical_a != $vertical_b} continue
                set axis [expr {$vertical_a ? 0 : 1}]
                if {[lindex $a0 $axis] != [lindex $b0 $axis]} continue
                if {$a1 eq $b0} {
                    dict set a points [list $a0 $b1]
                } elseif {$b1 eq $a0} {
                    dict set a points [list $b0 $a1]
                } else {
                    continue
                }
                lset segments $i $a
                set segments [lreplace $segments $j $j]
                set changed 1
                incr merged
            }
        }
    }
    if {!$merged} {
        return 0
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path [concat $segments $others] {
        $encoder newPath [dict get $path layer] [dict get $path type]
        foreach point [dict get $path points] {
            $encoder addPoint {*}$point
        }
        if {[dict get $path via] ne ""} {
            $encoder addTechVia [dict get $path via]
        }
        if {[dict get $path rect] ne ""} {
            $encoder addRect {*}[dict get $path rect]
        }
    }
    $encoder end
    return $merged
}

# Routed length of a net's wire in microns, vias left out
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        }
    }
    return [expr {$length / double([[$net getBlock] getDbUnitsPerMicron])}]
}

# Net names of a file, one a line, read without list parsing since they hold backslashes; none when it is missing
proc read_names {path} {
    set names {}
    if {![file exists $path]} {
        return $names
    }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    return $names
}
