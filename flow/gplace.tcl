source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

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

# Spares, scan chains and shared ties
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] ties.tcl]

# Scan output of each spare flop
# A spare flop in an empty area has a long scan wire to the next flop of its chain, and repair upsized such flops in
# earlier runs. A buffer beside each one drives its scan wire, so that repair sizes the buffer and the flop keeps its
# cell. A flop taken by a later change gets its new loads on Q ahead of this buffer.
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_flop(_reg)?$} [$inst getName]]} {
        set net [[$inst findITerm Q] getNet]
        lassign [$inst getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name scan_buffer_[$inst getName] \
            -location [list [um $x] [um $y]]
    }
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
set clashes [lmap net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net getName
}]
set report [open [file join $::env(REPORTS_DIR) gplace.txt] w]
foreach line [concat $spare_lines $tie_lines $chain_lines] {
    puts $report $line
}
puts $report "unconnected_supply_pins $loose"
puts $report "nets_named_like_instances [llength $clashes]"
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks}
puts $report $setup_check
close $report
if {$loose} {
    error "$loose supply pins are not connected"
}
if {[llength $clashes]} {
    error "[llength $clashes] nets are named like instances, which SPEF reads back as pins: [lrange $clashes 0 4]"
}
if {[regexp {unconstrained endpoints|no clock|Warning} $setup_check]} {
    error "check_setup found problems, see gplace.txt"
}

write_db $::env(OUTPUT)
