source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] wires.tcl]

# Third repair round on the routed database, with only the nets that it touches routed again
# The two repair rounds release every wire and route the whole block again, and each such pass moves some nets. In
# run r14, revision B's second round left one setup endpoint at -0.019 ns: the last gate of the path, lane 5's
# sg13g2_o21ai_1 _8333_ (single size), came to drive a 229 um wire of 58 fF with a 0.90 ns slew. The same round left
# one net, spare_c059_tie_0_net, whose routed wire reaches every pin but whose extracted resistor network does not:
# one pin of the spare XOR's (B) forms a separate piece, so the timer and sign-off see it without parasitics. This
# stage repairs what the rounds leave:
# - each failing setup path gets a strong buffer beside its slowest logic driver that no size can speed up, or,
#   where it has none, its slowest stage that a larger size of the same cell can speed up is resized one step;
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

# Slowest weak logic driver of each failing setup path
# A driver qualifies when its cell is a logic cell at the largest size of its family and its stage (input pin to
# output pin) takes at least min_delay. The buffer is sg13g2_buf_4, or sg13g2_buf_8 above a 1.5 ns output slew.
# Where a path has none, its slowest stage of at least resize_delay whose cell has a larger size that the flow may use
# is noted in ::resizes with that size.
proc next_size {family size} {
    set next ""
    foreach lib_cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp {_([0-9]+)$} $name -> other] || $other <= $size} continue
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable && ($next eq "" || $other < [lindex $next 1])} {
            set next [list $name $other]
        }
    }
    return [lindex $next 0]
}

proc weak_drivers_on_failing_paths {min_delay resize_delay} {
    set drivers [dict create]
    set ::resizes [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set best ""
        set best_delay $min_delay
        set resize ""
        set resize_best $resize_delay
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - $previous}]
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {$delay >= $resize_best && [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family size]
                    && ![string match sg13g2_*df* $family] && ![string match sg13g2_dl* $family]
                    && ![string match sg13g2_*cg* $family] && [next_size $family $size] ne ""} {
                    set resize [list [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] \
                        [next_size $family $size] $delay]
                    set resize_best $delay
                }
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
        if {$best eq "" && $resize ne ""} {
            lassign $resize cell_name larger delay
            puts [format "  %s: %.3f ns, no weak driver slower than %.2f ns; %s (%.3f ns) to %s" $end \
                [get_property $path slack] $min_delay $cell_name $delay $larger]
            dict set ::resizes $cell_name [list $larger $delay $end]
        } elseif {$best eq ""} {
            puts [format "  %s: %.3f ns, no weak driver slower than %.2f ns" $end [get_property $path slack] \
                $min_delay]
        } elseif {![dict exists $drivers $best]} {
            dict set drivers $best [list $best_delay [get_property [get_pins $best] slew_max] $end]
        }
    }
    return $drivers
}

proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set failing [expr {[worst_slack -max] < 0}]
set ::resizes [dict create]
set drivers [expr {$failing ? [weak_drivers_on_failing_paths 0.35 0.25] : [dict create]}]
set resizes $::resizes
set nets [open_nets]
puts "$stage: setup [worst_slack -max], hold [worst_slack -min]; [dict size $drivers] weak drivers on failing\
    paths, [dict size $resizes] cells to resize, [llength $nets] nets with open or missing parasitics ([join $nets {, }])"
if {[worst_slack -min] < 0} {
    puts "$stage: hold misses are left to sign-off's report; this stage repairs none"
}

set buffers 0
set touched_nets 0
set rerouted 0
set merged 0
set antennas 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[dict size $drivers] == 0 && [dict size $resizes] == 0 && [llength $nets] == 0} {
    puts "$stage: nothing to repair, $::env(INPUT) copied"
    foreach suffix {.odb .def .v .spef _slow.spef _fast.spef} {
        file copy -force $input$suffix $output$suffix
    }
    file copy -force [file join $reports eco2.txt] [file join $reports $stage.txt]
    exit 0
}

set resized 0
if {[dict size $drivers] || [dict size $resizes]} {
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
    dict for {cell_name figures} $resizes {
        lassign $figures larger delay end
        [$block findInst $cell_name] swapMaster [[ord::get_db] findMaster $larger]
        puts [format "  %s: stage %.3f ns, resized to %s, for %s" $cell_name $delay $larger $end]
        incr resized
    }
    set sram_diodes [sram_pin_diodes ${stage}_sram_diode]
    puts "$stage: [llength $sram_diodes] diodes at SRAM pins that the buffers put on new nets"

    # Legalize only the new and resized cells: the others are locked while the detailed placer runs
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $resizes [$inst getName]]} continue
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
    resized_cells $resized \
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
