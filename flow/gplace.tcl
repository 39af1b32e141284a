source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read registers and tie cells at the memory pins
# Every data output of a memory feeds one register, which must sit at the pin because the read takes most of the
# cycle. Every tied input has its own tie cell, which is too weak to drive far within the pins' 0.38 ns slew limit.
# The registers are held in front of their pins, just outside the keep-out, while the rest is placed around them.
# The tie cells join them after global placement, because hundreds of fixed, overlapping tie cells in the strip
# stop the global placer from converging.
set anchored {}
set ties {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset [expr {round(8.0 * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_box [$inst getBBox]
    set facing_down [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set other [lindex [lmap pin [$net getITerms] {
            if {$pin eq $iterm} continue
            set pin
        }] 0]
        set cell [$other getInst]
        set register [expr {[$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D"}]
        set tie [expr {[$iterm isInputSignal] && [string match sg13g2_tie* [[$cell getMaster] getName]]}]
        if {!$register && !$tie} continue
        lassign [$iterm getAvgXY] found x y
        if {$facing_down} {
            set y [expr {[$macro_box yMin] - $offset - $row_height}]
        } else {
            set y [expr {[$macro_box yMax] + $offset}]
        }
        set x [expr {$x - [[$cell getMaster] getWidth] / 2}]
        if {$register} {
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            lappend anchored $cell
        } else {
            lappend ties [list $cell $x $y]
        }
    }
}

# Global placement
set placement_args [list -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args
foreach cell $anchored {
    $cell setPlacementStatus PLACED
}
foreach tie $ties {
    lassign $tie cell x y
    $cell setLocation $x $y
}

# Scan chains
# Eight chains in the clk_servo domain and one in the clk_reg domain, so that no chain crosses a clock. The flops of a
# domain are ordered up and down columns of 40 um across the die and cut into equal chains.
proc net_of_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set scan_enable [net_of_port scan_en]
set column [expr {40.0 * $dbu}]
set chain_lines {}
foreach clock {clk_servo clk_reg} first {0 8} count {8 1} {
    set ordered {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set index [expr {int($x / $column)}]
        lappend ordered [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $entry 2}]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $ordered $from $to]

        # A chain never ends on a synchronizer's first stage, whose output would then feed the scan-out port
        if {[string match *.stage1_q* [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set index [expr {$first + $chain}]
        set previous [net_of_port "scan_in\[$index\]"]
        foreach inst $members {
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }

        # scan_out is tied low in the RTL: the tie cell is dropped and the port joins the last flop
        set port [$block findBTerm "scan_out\[$index\]"]
        set tie [$port getNet]
        $port disconnect
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
        }
        $port connect $previous
        lappend chain_lines [format "chain %d %-9s %5d flops  first %s  last %s" $index $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
set unchained 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$iterm getNet] ne $scan_enable} {
        incr unchained
    }
}
if {$unchained} {
    error "$unchained scan flops are on no chain"
}

# Port buffers and electrical repair
# buffer_ports skips inputs under case analysis, so the two test inputs get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en test_mode} {
    insert_buffer -net [[net_of_port $port] getName] -buffer_cell sg13g2_buf_2 -buffer_name "${port}_input_buffer"
}
estimate_parasitics -placement

# The functional constraints hold scan_en and test_mode by case analysis, which hides their nets from repair. They
# are released here so that the scan-enable and reset-bypass trees get their buffers.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
global_connect

# Checks
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
set report [open [file join $::env(REPORTS_DIR) gplace.txt] w]
foreach line $chain_lines {
    puts $report $line
}
puts $report "unconnected_supply_pins $loose"
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks}
puts $report $setup_check
close $report
if {$loose} {
    error "$loose supply pins are not connected"
}
if {[regexp {unconstrained endpoints|no clock|Warning} $setup_check]} {
    error "check_setup found problems, see gplace.txt"
}

write_db $::env(OUTPUT)
