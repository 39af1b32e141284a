source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# Electrical limits are sign-off's (Liberty and SDC), not the flow's tighter transition limit of 0.75 ns
# Cells and nets that the repair adds have no extracted wires until the database is routed again, and the timer
# takes them as ideal (EST-0027). In run r09's first repair stage, repair_design split 47 long and 249 slow nets to
# the flow's limit with 163 buffers, among them a single sg13g2_buf_1 that then drove 94 fF on the state bus into
# lane 0, and revision B went from -0.190 ns before the repair to -0.683 ns after routing again. The repair here
# therefore adds no net that carries a long wire: it delays capture clocks at the register, sizes cells on their
# own nets, adds hold cells next to their loads, and buffers only for sign-off's own electrical misses and, with a
# strong buffer beside the driver, for logic cells that no size can speed up (buffer_weak_drivers).
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set level [file dirname $::env(OUTPUT)]
set output [file rootname $::env(OUTPUT)]
# Name of this round of the stage, which prefixes its reports and the cells that it adds
set stage $::env(ECO_STAGE)
set routed [file rootname $::env(INPUT)]

# Extracted wires of the routed database, with sign-off's units for each corner
foreach corner {slow fast} {
    read_spef -corner $corner ${routed}_$corner.spef
}
stage_report [file join $reports ${stage}_before.txt]

# Placement before the repair
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [cell_place $inst]
    }
    return $places
}

# Nets over the fanout limit only through their antenna diodes
# Sign-off counts no antenna diode as a load (fanout_violations), and the timer counts each one. In run r13 the route
# stage's diodes took six nets of revision B from 8 loads to 9 to 11 pins, repair_design split them as fanout
# violations, and one of its buffers, a sg13g2_buf_1 on the state bus into lane 4, then drove 0.30 pF with a 1.89 ns
# slew, which took setup from -0.222 to -0.718 ns after routing. Such nets are held while repair_design runs.
proc diode_fanout_nets {{limit 8}} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set loads 0
        set diodes 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"} {
                if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    incr diodes
                } else {
                    incr loads
                }
            }
        }
        if {$loads <= $limit && $loads + $diodes > $limit} {
            lappend nets $net
        }
    }
    return $nets
}

# Logic cells at the top of their drive range that drive a slow, heavy net on a failing path
# The kit's logic cells end at drive 2 (NAND2, NOR2, XOR2 at 1, NAND4 and AOI22 at 1), so sizing cannot speed such a
# stage up. In run r13 after both repair rounds, revision B's worst paths ran through 21 of them, among them lane 5's
# sg13g2_nand2_2 driving 0.130 pF of product bus in 0.547 ns and a sg13g2_a22oi_1 driving 53 fF in 0.843 ns. Each gets
# a buffer beside it that takes over the net's loads. The timer sees the gain only once the stage has routed again:
# until then the driver keeps the old net's extracted wire and the buffer's net has none.
proc buffer_weak_drivers {prefix margin min_delay min_cap paths} {
    set report [report_text report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
        -slack_max $margin -fields {cap slew fanout} -format full -digits 3]
    set drivers [dict create]
    foreach line [split $report \n] {
        if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} \
                $line -> fanout cap slew delay time inst_name pin_name cell]} continue
        if {$delay < $min_delay || $cap < $min_cap || [dict exists $drivers "$inst_name/$pin_name"]} continue
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family size]} continue
        if {$family in {sg13g2_buf sg13g2_inv} || [string match sg13g2_*df* $family]
            || [string match sg13g2_dl* $family]} continue
        set larger 0
        foreach lib_cell [get_lib_cells -quiet ${family}_*] {
            if {[regexp {_([0-9]+)$} [get_name $lib_cell] -> other] && $other > $size} {
                set larger 1
            }
        }
        if {!$larger} {
            dict set drivers "$inst_name/$pin_name" [list $cap $delay $cell]
        }
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    dict for {pin_path figures} $drivers {
        lassign $figures cap delay cell
        set pin [get_pins $pin_path]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] isDoNotTouch] || [$inst isDoNotTouch]} continue
        lassign [$inst getLocation] x y
        set buffer [expr {$cap > 0.06 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        insert_buffer -buffer_cell $buffer -net $net -location [list [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]] -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net
        puts [format "  %s (%s): %.3f pF, %.3f ns, %s" $pin_path $cell $cap $delay $buffer]
        incr inserted
    }
    return $inserted
}

# Violations left on the routed database
# Each repair here costs a full pass of the detailed router, so the stage only copies the database when nothing is
# left to repair, or when the repair is switched off (ECO_REPAIR = 0).
# The timer's own violation counters crash on this database (signal 11 in CheckFanouts), so the electrical report
# is read instead. Fanout is also counted as sign-off counts it, and antennas by the checker.
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set antennas_before [check_antennas -report_file [file join $reports ${stage}_antennas_before.txt]]
set fanout_before [fanout_violations]
set violations [expr {([worst_slack -max] < 0) + ([worst_slack -min] < 0) \
    + [regexp -all {VIOLATED} $electrical] + [llength $fanout_before] + $antennas_before}]
puts "$stage: $violations kinds of violation before: setup [worst_slack -max], hold [worst_slack -min],\
    [regexp -all {VIOLATED} $electrical] electrical, fanout over the limit on [llength $fanout_before] nets\
    ([join $fanout_before {, }]), $antennas_before antenna nets"
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set changed_cells {}
set rerouted 0
set capture_buffers 0
set weak_driver_buffers 0
if {$violations == 0 || !$::env(ECO_REPAIR)} {
    puts "$stage: no repair, $violations kinds of violation left"
    set antennas [check_antennas -report_file [file join $reports ${stage}_antennas.txt]]
} else {
    remove_fillers
    # The global router takes its routes from the guides stored with the routed database, and from here on follows
    # the nets that the repair changes.
    global_route -start_incremental
    set places_before [cell_places]

    # Capture clocks first, then repair on the extracted wires
    # Pin swapping, gate cloning and buffer removal are left out, so that every change of a net comes with a new,
    # resized or moved cell on it. Hold is repaired once more with scan_en and test_mode held high, as in the clock
    # tree stage.
    puts "$stage: capture clocks from [clock format [clock seconds] -format %T]"
    set capture_buffers [delay_capture_clocks ${stage}_capture_delay 0.05 sg13g2_buf_2 2 0.15 0.5 2.6]
    puts "$stage: repair from [clock format [clock seconds] -format %T]"
    set held_nets [diode_fanout_nets]
    puts "$stage: [llength $held_nets] nets over the fanout limit only through diodes held in repair_design"
    foreach net $held_nets {
        puts "  [$net getName]"
        $net setDoNotTouch 1
    }
    repair_design
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
    puts "$stage: buffers for weak drivers"
    set weak_driver_buffers [buffer_weak_drivers ${stage}_weak_driver 0.08 0.35 0.02 500]
    puts "$stage: $weak_driver_buffers weak drivers buffered"
    repair_hold_both_modes
    set sram_diodes [sram_pin_diodes ${stage}_sram_diode]
    puts "$stage: [llength $sram_diodes] diodes at SRAM pins that the repair put on new nets"

    # Legalize only the new and resized cells
    # Cells that the repair left alone are locked while the detailed placer runs, so that their wires stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places_before $name] && [dict get $places_before $name] eq [cell_place $inst]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of every net whose pins changed or moved
    set places_after [cell_places]
    dict for {name place} $places_after {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            lappend changed_cells $name
        }
    }
    set touched {}
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set touched_nets [dict size $touched]

    # New global routes for the changed nets only
    # In run r10 the stage made every global route again, and the detailed routes that followed moved setup slack by
    # up to 0.09 ns against the repair's own timing, more than its margin. Every other net now keeps its guide.
    puts "$stage: global routing from [clock format [clock seconds] -format %T], $touched_nets nets touched"
    global_route -end_incremental -congestion_report_file [file join $reports ${stage}_congestion.rpt]

    # Detailed routing again from the guides
    # Releasing only the touched nets failed on this block: in a trial on r08's routed B (14 delayed capture clocks,
    # 97 buffers, 128 resized cells, 8 hold buffers; 693 nets released), the detailed router stopped with DRT-1231
    # twice on pins of untouched neighbours (a clock leaf buffer's output, a scan input), 11 and 15 minutes into each
    # attempt on three threads, and its first pass over the kept wires left 50,821 violations, twice the 22,781 of a
    # first pass from nothing in the route stage. Every signal and clock wire is therefore released, and the detailed
    # router starts from the guides as in the route stage, whose runs have never met DRT-1231.
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "$stage: $rerouted wires released"

    # Antennas are left to the rounds after detailed routing
    # The global router's routes here come from the stored guides, which are wider than the routes that they
    # guide: in a trial on r10's routed databases, diode insertion on them found 278 antenna nets in A and 192 in B
    # (against 107 in B after global routing from nothing), added 660 and 574 diodes, and its own incremental
    # routing stopped with GRT-0232 (congestion too high) in B.

    # Fill goes in before detailed routing, as in the route stage, so that the router sees its rails
    filler_placement $fill_cells
    global_connect

    # Detailed routing, and antennas left after it: up to three rounds of diodes, as in the route stage
    set route_args [list -output_drc [file join $reports ${stage}_drc.rpt] \
        -output_maze [file join $level ${stage}_maze.log] -droute_end_iter 64 -verbose 1]
    set ::route_log 0
    incr rerouted [llength [route_releasing_pins $route_args $reports]]
    lassign [antenna_rounds $route_args $reports $fill_cells] antennas antenna_rerouted
    incr rerouted $antenna_rerouted
    global_connect
}

# Final database, DEF and netlist
write_db $::env(OUTPUT)
write_def $output.def
write_verilog -remove_cells $fill_cells $output.v

# Extracted timing at both corners
set spef $output.spef
extracted_reports $spef $stage [list \
    changed_cells [llength $changed_cells] \
    capture_delay_buffers $capture_buffers \
    weak_driver_buffers $weak_driver_buffers \
    rerouted_nets $rerouted \
    overflow [count_lines [file join $reports ${stage}_congestion.rpt] {violation type}] \
    drc_violations [count_lines [file join $reports ${stage}_drc.rpt] {violation type}] \
    antenna_violations $antennas]
