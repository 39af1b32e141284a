source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] mirror.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] repair.tcl]

# Transition limit of the flow
# The kit's limit of 2.5 ns let single small buffers drive 285 fF at a 1.8 ns slew in the first routed run, which
# cost most of its setup and recovery misses. Repair from the clock tree on works to a tighter limit, while
# placement keeps the kit's limit as in the earlier runs.
set_max_transition 0.75 [current_design]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Buffer chains
# Setup repair can string dozens of single-fanout rebuffer cells along one side path and then give up on it, which
# cost one lane more than a nanosecond. Every rebuffer cell that is fed by another and drives one load is removed,
# here for the chains from placement and again after setup repair below.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] != 2} continue
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

set removed_chains [remove_buffer_chains]
estimate_parasitics -placement
repair_design

# Memory clock pins off the tree
# The tree builder gives macros a tree of their own, balanced only coarsely against the registers. The memory clock
# pins are taken off the clock net here and joined to the register tree next to their read registers afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        lappend memory_pins [list $inst [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
if {[llength $memory_pins] != 10} {
    error "expected 10 memory clock pins, found [llength $memory_pins]"
}

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most eight sinks.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -repair_clock_nets -apply_ndr none

# Clock nets over the fanout limit
# The tree builder gave revision B's clk_reg root buffer 16 loads in run r08 (sign-off's fanout limit is 8), where A's
# root drove 4. Each clock net driven by a cell with more loads than the limit gets a level of buffers: the loads,
# taken in order of their angle around the driver, are split into the fewest groups under the limit, and each group
# is driven by a buffer at its centre. The buffers are named clock_split_N. On r08's clock tree database of B this
# left the root 2 loads and each new buffer 8 (trial, not yet in a layout).
proc split_wide_clock_nets {limit buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set inserted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
        set count [llength $loads]
        if {$count <= $limit} continue
        lassign [$driver getAvgXY] found x0 y0
        set ordered {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend ordered [list [expr {atan2($y - $y0, $x - $x0)}] $load $x $y]
        }
        set ordered [lsort -real -index 0 $ordered]
        set groups [expr {($count + $limit - 1) / $limit}]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set first 0} {$first < $count} {incr first $size} {
            set group [lrange $ordered $first [expr {$first + $size - 1}]]
            set sx 0.0
            set sy 0.0
            foreach entry $group {
                set sx [expr {$sx + [lindex $entry 2]}]
                set sy [expr {$sy + [lindex $entry 3]}]
            }
            set name "clock_split_${inserted}"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
            $buffer setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block ${name}_net]
            $group_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            foreach entry $group {
                set load [lindex $entry 1]
                $load disconnect
                $load connect $group_net
            }
            [$buffer findITerm X] connect $group_net
            incr inserted
        }
        puts [format "clock net %s: %d loads split under %d buffers" [$net getName] $count $groups]
    }
    return $inserted
}

set split_buffers [split_wide_clock_nets 8 sg13g2_buf_16]
set_propagated_clock [all_clocks]

# Clock input buffer
# The port's driver is the weak buffer of the constraints, and it drives the long wire from the pin to the roots of
# the register and clock-gate trees, which cost about 0.2 ns of insertion delay. A strong buffer just inside the pin
# drives that wire instead.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk_servo]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set buffer_y [expr {min(max([$pin_box yMin] / double($dbu), [$core yMin] / double($dbu) + 10.0), \
    [$core yMax] / double($dbu) - 10.0)}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell sg13g2_buf_16 -buffer_name clk_servo_input_buffer \
    -location [list $buffer_x $buffer_y]
estimate_parasitics -placement

# Memory clock pins back on the tree
# Each memory joins the net that drives the leaf buffers of its read registers, so that it is clocked one buffer
# ahead of them. That helps the read path and the large hold requirement of the memory inputs. Where that net has
# no room under the fanout limit, the leaf net itself is taken.
proc read_register_clock_nets {inst} {
    set leaves {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} continue
            set clock [[[$load getInst] findITerm CLK] getNet]
            if {$clock ne "NULL"} {
                dict incr leaves [$clock getName]
            }
        }
    }
    return $leaves
}

proc sink_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

set memory_buffers {}
foreach inst [lsort -unique [lmap entry $memory_pins {lindex $entry 0}]] {
    set pins [lmap entry $memory_pins {
        if {[lindex $entry 0] ne $inst} continue
        $inst findITerm [lindex $entry 1]
    }]
    set leaves [read_register_clock_nets $inst]
    if {![dict size $leaves]} {
        error "[$inst getName] has no read registers on a clock net"
    }
    set target NULL
    set first_parent NULL
    foreach {leaf_name count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
        set leaf [$block findNet $leaf_name]
        set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
        if {$first_parent eq "NULL"} {
            set first_parent $parent
        }
        foreach net [list $parent $leaf] {
            if {$net ne "NULL" && [sink_count $net] + [llength $pins] <= 8} {
                set target $net
                break
            }
        }
        if {$target ne "NULL"} break
    }

    # With every nearby net full, the memory gets a leaf buffer of its own beside the others
    if {$target eq "NULL"} {
        if {$first_parent eq "NULL" || [sink_count $first_parent] >= 8} {
            error "no clock net near [$inst getName] has room for its clock pins"
        }
        set name "[$inst getName]_clock_buffer"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        lassign [[lindex $pins 0] getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $first_parent
        set target [odb::dbNet_create $block "${name}_net"]
        $target setSigType CLOCK
        [$buffer findITerm X] connect $target
        lappend memory_buffers $buffer
    }
    foreach iterm $pins {
        $iterm connect $target
    }
}
global_connect
estimate_parasitics -placement

# Port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock-gate branches
# The tree builder takes the clock gates for macros: it gives them a tree of their own and balances each gate's
# branch against the register tree only coarsely. In r05 some history branches reached their registers 0.3 ns
# before the earliest ungated register after routing, and A's skew came to 0.701 ns. Each branch whose earliest
# register is clocked before the earliest ungated register is delayed here by a buffer at its gate's clock input,
# one a round, until none is early. Late branches are left as they are.
proc clock_gate_of {iterm} {
    # The gate whose output reaches this clock pin through buffers, or NULL
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

proc clock_gate_branches {clock} {
    # Earliest late arrival of the ungated registers, and of each gate's registers
    set free ""
    set branches [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set gate [clock_gate_of [$inst findITerm [get_property $pin lib_pin_name]]]
        if {$gate eq "NULL"} {
            if {$free eq "" || $arrival < $free} {
                set free $arrival
            }
        } elseif {![dict exists $branches $gate] || $arrival < [dict get $branches $gate]} {
            dict set branches $gate $arrival
        }
    }
    return [list $free $branches]
}

proc balance_clock_gates {clock buffer_cell rounds} {
    set inserted 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [clock_gate_branches $clock] free branches
        set early 0
        dict for {gate arrival} $branches {
            if {$arrival >= $free} continue
            incr early
            clock_pin_buffer [$gate findITerm CLK] $buffer_cell "clock_gate_balance_${inserted}"
            incr inserted
        }
        puts [format "clock gate balance round %d: %d of %d branches before the earliest ungated register (%.3f ns)" \
            $round $early [dict size $branches] $free]
        if {!$early} break
    }
    global_connect
    estimate_parasitics -placement
    return $inserted
}

set balance_buffers [balance_clock_gates clk_servo sg13g2_buf_2 4]
stage_report [file join $reports cts_before_repair.txt]

# Setup and hold repair at both corners
# What the resizer leaves of setup is then met by useful skew: in r06 the lane paths that still missed here (-0.173
# ns in A, -0.132 in B) were launched up to 0.26 ns after their capture, and the same paths missed at sign-off. The
# capture clocks of endpoints within 0.1 ns of missing are delayed in up to three steps of one buffer, with every
# register kept within 0.45 ns of the earliest and under 2.6 ns (the specification allows 0.6 and 2.7 at the slow
# corner; the margin covers the difference between these placement estimates and the routed tree). Hold is repaired
# after that, in both modes.
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
incr removed_chains [remove_buffer_chains]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_buffering
set capture_buffers [delay_capture_clocks cts_capture_delay 0.1 sg13g2_buf_2 3 0.15 0.45 2.6 \
    {estimate_parasitics -placement}]
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_buffering
repair_hold_both_modes
detailed_placement
mirror_cells
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $reports cts_setup_paths.txt]
report_checks -path_delay min -scenes {slow fast} -sort_by_slack -group_path_count 5 -digits 3 \
    > [file join $reports cts_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_electrical.txt]
stage_report [file join $reports cts.txt] [list removed_chain_buffers $removed_chains \
    memory_clock_buffers [llength $memory_buffers] clock_gate_balance_buffers $balance_buffers \
    capture_delay_buffers $capture_buffers clock_split_buffers $split_buffers]
tree_report [file join $reports cts_tree.txt]

write_db $::env(OUTPUT)
