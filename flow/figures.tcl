# Tree figures
# Arrivals are midway between early and late, as the port budgets count them. The memory pins are compared with
# the read registers that they feed.
proc tree_report {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk_servo clk_reg} {
        foreach corner {slow fast} {
            set times [lmap corners [dict values [dict get $latencies $clock]] {dict get $corners $corner}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-10s %-5s sinks %5d  insertion %.3f  min %.3f  mean %.3f  skew %.3f ns" $clock \
                $corner [llength $times] [expr {$high * 1e9}] [expr {$low * 1e9}] [expr {$mean * 1e9}] \
                [expr {($high - $low) * 1e9}]]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set registers {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    lappend registers "[[$load getInst] getName]/CLK"
                }
            }
        }
        foreach pin_name {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/$pin_name"]
            set memory [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_servo slow]
            set offsets [lmap name $registers {
                set clock_pin [get_pins $name]
                expr {[dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] clk_servo slow] \
                    - $memory}
            }]
            puts $report [format "%-45s %s slow %.3f ns, read registers %+.3f to %+.3f ns" [$inst getName] $pin_name \
                [expr {$memory * 1e9}] [expr {[tcl::mathfunc::min {*}$offsets] * 1e9}] \
                [expr {[tcl::mathfunc::max {*}$offsets] * 1e9}]]
        }
    }
    close $report
}

# Nets over the fanout limit, counted as sign-off counts them
# Sign-off holds every net to the kit's fanout limit of 8, clock nets too, and leaves antenna diodes out of the count.
# The timer's own report counts the diodes and treats each clock net as it was built, so the figure is counted here
# from the database: loads are the input pins of cells other than diodes, and the block's output ports.
proc fanout_violations {{limit 8}} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set loads [llength [$net getBTerms]]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} {
                incr loads -1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" \
                && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr loads
            }
        }
        if {$loads > $limit} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Slack at both corners, utilization and any further figures, one per line
proc stage_report {file {extra {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set report [open $file w]
    set fanout_nets [fanout_violations]
    foreach corner {slow fast} {
        puts $report [format "%-24s %.3f" setup_wns_${corner}_ns [sta::worst_slack -scene $corner -max]]
        puts $report [format "%-24s %.3f" setup_tns_${corner}_ns [sta::total_negative_slack -scene $corner -max]]
        puts $report [format "%-24s %.3f" hold_wns_${corner}_ns [sta::worst_slack -scene $corner -min]]
        puts $report [format "%-24s %.3f" hold_tns_${corner}_ns [sta::total_negative_slack -scene $corner -min]]
    }
    puts $report [format "%-24s %d" cells $cells]
    puts $report [format "%-24s %.0f" cell_area_um2 $cell_area]
    puts $report [format "%-24s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $report [format "%-24s %d" fanout_violations [llength $fanout_nets]]
    foreach {name value} $extra {
        puts $report [format "%-24s %s" $name $value]
    }
    close $report
}

# Corner parasitics
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one. Each corner
# reads a copy of the SPEF with that unit, written beside it as NAME_slow.spef and NAME_fast.spef.
proc corner_spefs {spef} {
    set handle [open $spef]
    set extracted [read $handle]
    close $handle
    foreach corner {slow fast} unit {1.12 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $extracted "*C_UNIT $unit PF" scaled]} {
            error "no capacitance unit of 1 PF in $spef"
        }
        set corner_spef "[file rootname $spef]_$corner.spef"
        set handle [open $corner_spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $corner_spef
    }
}

# Lines of a report that match a pattern, none when the report is missing
proc count_lines {file pattern} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [llength [regexp -all -inline -line $pattern [read $handle]]]
    close $handle
    return $count
}

# Extraction and reports of a routed stage
# The database must be written first, because extraction drops the router's patches.
proc extracted_reports {spef stage extra} {
    set reports $::env(REPORTS_DIR)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    corner_spefs $spef
    report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > [file join $reports ${stage}_setup_paths.txt]
    report_checks -path_delay min -scenes {slow fast} -sort_by_slack -group_path_count 5 -digits 3 \
        > [file join $reports ${stage}_hold_paths.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $reports ${stage}_electrical.txt]
    stage_report [file join $reports $stage.txt] $extra
    tree_report [file join $reports ${stage}_tree.txt]
}
