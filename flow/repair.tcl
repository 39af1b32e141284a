# Repair steps shared by the clock tree, routing and repair stages: hold repair in both modes, and useful skew (capture
# clocks of failing setup endpoints delayed by a buffer at the register's clock pin).

# Hold repair, in functional mode and with scan_en and test_mode held high as in scan shift, so that the chains get
# their hold buffers too. Releasing the two inputs instead would time them as data into every flop and crossing.
# Each mode is repaired twice. The first pass keeps setup: the resizer then puts each delay where the loads behind it
# have setup slack to spare. The second allows setup violations for what is left (the memory inputs need up to 1.4 ns
# at the slow corner); that pass puts its delay on the first net of the path that it can buffer. Run r06 had only the
# second pass, which put a 0.59 ns delay cell between the sample_strobe port and its input buffer for the hold of one
# register (strobe_previous_q) and cost the strobe's setup paths (-0.215 ns at sign-off).
proc repair_hold_both_modes {} {
    foreach held {0 1} {
        set_case_analysis $held [get_ports {scan_en test_mode}]
        repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
        repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Timer reports, read as text through a temporary file
proc report_text {args} {
    set file [file tempfile path .rpt]
    close $file
    {*}$args > $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    file delete $path
    return $text
}

proc failing_endpoints {margin count} {
    set report [report_text report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -slack_max $margin -format end]
    set endpoints {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
            lappend endpoints $pin
        }
    }
    return $endpoints
}

proc output_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc reached_from_port {pin} {
    set report [report_text report_checks -to $pin -path_delay max -format full]
    if {![regexp {Startpoint: (\S+)} $report -> start]} {
        return 1
    }
    return [expr {[llength [get_ports -quiet $start]] > 0}]
}

# Clock arrival at a register's clock pin at the slow corner, midway between early and late as
# scripts/check_clock_tree.tcl takes it. With both corners loaded the timer's early arrival is the fast corner's, so
# the slow corner's early arrival is taken from its late one: the functional constraints derate every clock-path
# delay by 0.95 early and 1.05 late.
proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e10} {
        return ""
    }
    return [expr {0.5 * $late * (1.0 + 0.95 / 1.05)}]
}

# Earliest and latest arrival of the servo clock at a register
proc clock_arrival_range {} {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock clk_servo -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return [list $earliest $latest]
}

# A buffer of the given cell beside a clock pin, named NAME on its new net NAME_net, placed for the detailed placer
proc clock_pin_buffer {pin buffer_cell name} {
    set block [ord::get_db_block]
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $pin connect $net
    return $buffer
}

# Capture clocks of failing setup endpoints
# The misses left after routing end at registers whose own outputs have time to spare: in r05 every one of A's 55
# failing endpoints had at least 0.83 ns of setup slack on the paths that it starts, and in r06 the lane paths that
# missed after routing were launched up to 0.26 ns after their capture (clock tree stage report). Each such register
# takes its
# clock through a buffer beside its clock pin, one a round, as long as its outputs keep twice the margin, the
# missing slack and 0.15 ns. Registers that a port reaches are left alone, since their budgets count from the clock
# tree's mean arrival. The delays stay inside the specification's clock limits with room to spare: no register is
# clocked more than max_skew after the earliest one, nor later than max_insertion. The buffers are named
# PREFIX_N; refresh, where given, is run at the global level before each timing query (parasitic estimates of the
# new nets ahead of routing).
proc delay_capture_clocks {prefix margin buffer_cell rounds step max_skew max_insertion {refresh {}}} {
    set inserted 0
    set skipped [dict create]
    lassign [clock_arrival_range] earliest latest
    puts [format "capture delay: clock arrivals %.3f to %.3f ns before" $earliest $latest]
    for {set round 0} {$round < $rounds} {incr round} {
        if {$refresh ne ""} {
            uplevel #0 $refresh
        }
        set delayed 0
        foreach pin_name [failing_endpoints $margin 500] {
            set pin [get_pins $pin_name]
            set slack [get_property $pin slack_max]
            set sta_inst [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $sta_inst]
            if {[dict exists $skipped [$inst getName]] || [[$inst getMaster] isBlock]} continue
            set clock_pin [$inst findITerm CLK]
            set out [output_slack $sta_inst]
            set arrival [clock_arrival [get_pins -of_objects $sta_inst -filter "is_clock"]]
            if {$clock_pin eq "NULL" || $out eq "" || $arrival eq "" || $out < 2 * $margin - $slack + 0.15
                || $arrival + $step > min($earliest + $max_skew, $max_insertion) || [reached_from_port $pin]} {
                dict set skipped [$inst getName] 1
                continue
            }
            clock_pin_buffer $clock_pin $buffer_cell "${prefix}_${inserted}"
            incr inserted
            incr delayed
        }
        puts [format "capture delay round %d: %d registers delayed, %d left alone" $round $delayed [dict size $skipped]]
        if {!$delayed} break
    }
    if {$refresh ne ""} {
        uplevel #0 $refresh
    }
    lassign [clock_arrival_range] earliest latest
    puts [format "capture delay: clock arrivals %.3f to %.3f ns after" $earliest $latest]
    return $inserted
}

# Detailed routing on a routed database
# Should the router stop with DRT-1231, the nets of the pins that it names lose their wires and it runs again. Its log
# goes to a file to be read. Callers set ::stage and ::route_log.
proc route_releasing_pins {route_args reports} {
    set block [ord::get_db_block]
    set released {}
    for {set round 0} {$round < 4} {incr round} {
        set log [file join $reports ${::stage}_route_$::route_log.log]
        incr ::route_log
        puts "$::stage: detailed routing from [clock format [clock seconds] -format %T]"
        if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
            return $released
        }
        if {$message ne "DRT-1231"} {
            error "detailed routing stopped: $message"
        }
        set handle [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        set nets {}
        foreach {match pin} $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, which is not in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend nets [$net getName]
            }
        }
        if {![llength $nets]} {
            error "DRT-1231 without a routed net to release, see $log"
        }
        puts "$::stage: no access point on [expr {[llength $pins] / 2}] pins, wires of [join $nets {, }] released"
        lappend released {*}$nets
        global_route -congestion_iterations 100 -verbose
    }
    error "detailed routing stopped with DRT-1231 in four rounds"
}

# Antenna rounds after detailed routing
# Up to three rounds of diodes, each followed by routing. Diodes need free sites, so the fill is taken out for each
# round. Returns the antenna nets left and the nets whose wires were released.
proc antenna_rounds {route_args reports fill_cells} {
    set rerouted 0
    set antennas [check_antennas -report_file [file join $reports ${::stage}_antennas.txt]]
    for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1
        filler_placement $fill_cells
        global_connect
        incr rerouted [llength [route_releasing_pins $route_args $reports]]
        set antennas [check_antennas -report_file [file join $reports ${::stage}_antennas.txt]]
    }
    return [list $antennas $rerouted]
}
