source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Third repair round on the routed database, with only the nets that it touches routed again
# The two repair rounds release every wire and route the whole block again, and each such pass moves some nets. In
# run r14, revision B's second round left one setup endpoint at -0.019 ns: the last gate of the path, lane 5's
# sg13g2_o21ai_1 _8333_ (single size), came to drive a 229 um wire of 58 fF with a 0.90 ns slew. The same round left
# one net, spare_c059_tie_0_net, whose routed wire reaches every pin but whose extracted resistor network does not:
# one pin of the spare XOR's (B) forms a separate piece, so the timer and sign-off see it without parasitics. This
# stage repairs what the rounds leave:
# - each failing setup path gets a strong buffer beside its slowest logic driver that no size can speed up;
# - each net whose extracted network misses a pin has its wire written again (merge_collinear_segments).
# Every other wire is kept. When there is nothing to repair, the stage copies its input to its output unchanged.
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set level [file dirname $::env(OUTPUT)]
set output [file rootname $::env(OUTPUT)]
set input [file rootname $::env(INPUT)]
set stage eco3

foreach corner {slow fast} {
    read_spef -corner $corner ${input}_$corner.spef
}
stage_report [file join $reports ${stage}_before.txt]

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

# Slowest weak logic driver of each failing setup path
# A driver qualifies when its cell is a logic cell at the largest size of its family and its stage (input pin to
# output pin) takes at least min_delay. The buffer is sg13g2_buf_4, or sg13g2_buf_8 above a 1.5 ns output slew.
proc weak_drivers_on_failing_paths {min_delay} {
    set drivers [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set best ""
        set best_delay $min_delay
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - $previous}]
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {$delay >= $best_delay && [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family size]
                    && $family ni {sg13g2_buf sg13g2_inv} && ![string match sg13g2_*df* $family]
                    && ![string match sg13g2_dl* $family]} {
                    set larger 0
                    foreach lib_cell [get_lib_cells -quiet ${family}_*] {
                        if {[regexp {_([0-9]+)$} [get_name $lib_cell] -> other] && $other > $size} {
                            set larger 1
                        }
                    }
                    if {!$larger} {
                        set best [get_full_name $pin]
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        set end [get_full_name [get_property $path endpoint]]
        if {$best eq ""} {
            puts [format "  %s: %.3f ns, no weak driver slower than %.2f ns" $end [get_property $path slack] \
                $min_delay]
        } elseif {![dict exists $drivers $best]} {
            dict set drivers $best [list $best_delay [get_property [get_pins $best] slew_max] $end]
        }
    }
    return $drivers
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

proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set failing [expr {[worst_slack -max] < 0}]
set drivers [expr {$failing ? [weak_drivers_on_failing_paths 0.35] : [dict create]}]
set nets [open_nets]
puts "$stage: setup [worst_slack -max], hold [worst_slack -min]; [dict size $drivers] weak drivers on failing\
    paths, [llength $nets] nets with open or missing parasitics ([join $nets {, }])"
if {[worst_slack -min] < 0} {
    puts "$stage: hold misses are left to sign-off's report; this stage repairs none"
}

set buffers 0
set touched_nets 0
set rerouted 0
set merged 0
set antennas 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[dict size $drivers] == 0 && [llength $nets] == 0} {
    puts "$stage: nothing to repair, $::env(INPUT) copied"
    foreach suffix {.odb .def .v .spef _slow.spef _fast.spef} {
        file copy -force $input$suffix $output$suffix
    }
    file copy -force [file join $reports eco2.txt] [file join $reports $stage.txt]
    exit 0
}

if {[dict size $drivers]} {
    remove_fillers
    global_route -start_incremental
    set places_before [dict create]
    foreach inst [$block getInsts] {
        dict set places_before [$inst getName] [cell_place $inst]
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {pin_name figures} $drivers {
        lassign $figures delay slew end
        set pin [get_pins $pin_name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [get_nets -of_objects $pin]
        lassign [$inst getLocation] x y
        set buffer [expr {$slew > 1.5 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        insert_buffer -buffer_cell $buffer -net $net -location [list [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]] -buffer_name ${stage}_weak_driver_$buffers \
            -net_name ${stage}_weak_driver_${buffers}_net
        puts [format "  %s: stage %.3f ns, slew %.3f ns, %s beside it, for %s" $pin_name $delay $slew $buffer $end]
        incr buffers
    }

    # Legalize only the new cells: the others are locked while the detailed placer runs
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved lose their wires; every other net keeps its own
    set release [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places_before $name] && [dict get $places_before $name] eq [cell_place $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set release [$net getName] 1
            }
        }
    }
    foreach name [dict keys $release] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    set touched_nets [dict size $release]
    puts "$stage: global routing of $touched_nets nets ([join [dict keys $release] {, }]) from\
        [clock format [clock seconds] -format %T]"
    global_route -end_incremental -congestion_report_file [file join $reports ${stage}_congestion.rpt]

    filler_placement $fill_cells
    global_connect

    set route_args [list -output_drc [file join $reports ${stage}_drc.rpt] \
        -output_maze [file join $level ${stage}_maze.log] -droute_end_iter 64 -verbose 1]
    set ::route_log 0
    incr rerouted [llength [route_releasing_pins $route_args $reports]]
    lassign [antenna_rounds $route_args $reports $fill_cells] antennas antenna_rerouted
    incr rerouted $antenna_rerouted
    global_connect
} else {
    set antennas [check_antennas -report_file [file join $reports ${stage}_antennas.txt]]
}

# Wires of the open nets written again, after the router is done with the block
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "net $name has no wire to write again"
    }
    set count [merge_collinear_segments $net]
    puts "$stage: $name: $count collinear segments merged"
    incr merged $count
}

write_db $::env(OUTPUT)
write_def $output.def
write_verilog -remove_cells $fill_cells $output.v

extracted_reports $output.spef $stage [list \
    weak_driver_buffers $buffers \
    touched_nets $touched_nets \
    rerouted_nets $rerouted \
    merged_segments $merged \
    overflow [count_lines [file join $reports ${stage}_congestion.rpt] {violation type}] \
    drc_violations [count_lines [file join $reports ${stage}_drc.rpt] {violation type}] \
    antenna_violations $antennas]
set left [open_nets]
puts "$stage: after: setup [worst_slack -max], hold [worst_slack -min], [llength $left] nets with open or missing\
    parasitics ([join $left {, }])"
if {[llength $left]} {
    error "$stage: [llength $left] nets still have open or missing parasitics: [join $left {, }]"
}
