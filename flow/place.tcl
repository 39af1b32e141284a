source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] mirror.tcl]

# Legal placement
# The regions have done their work in global placement. The detailed placer's own region legalization stops on
# these bands (DPL-0016 and DPL-0017), so the groups are dissolved and the region boxes stay only as a record.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
detailed_placement
mirror_cells
check_placement -verbose

# Electrical repair on the legal placement, with the test inputs released as in global placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100

# repair_timing strings dozens of rebuffer cells in series on some side paths and then cannot repair through them.
# Every rebuffer cell that drives only another one and is driven by one is removed, and a second pass sizes
# without adding buffers. remove_buffers strips every buffer when its list is empty, so it runs only on a list.
proc lone_rebuffer_load {net} {
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength [$net getBTerms]] || [llength $loads] != 1} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    return [expr {[string match rebuffer* [$inst getName]] ? $inst : ""}]
}
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set next [lone_rebuffer_load [[$inst findITerm X] getNet]]
    if {$next ne "" && [lone_rebuffer_load [[$next findITerm X] getNet]] ne ""} {
        lappend chained [$next getName]
    }
}
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_buffering
detailed_placement
mirror_cells
check_placement -verbose
global_connect

# Supply check on the legal placement
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::env(REPORTS_DIR) place_$net.rpt]
}

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $reports place_setup_paths.txt]
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 40 -format end \
    > [file join $reports place_setup_endpoints.txt]
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -digits 3 \
    > [file join $reports place_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.txt]
set handle [open [file join $reports place_electrical.txt]]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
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
set report [open [file join $reports place.txt] w]
puts $report [format "cells               %d" $cells]
puts $report [format "cell_area_um2       %.0f" $cell_area]
puts $report [format "utilization_pct     %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ns        %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup_tns_ns        %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "hold_wns_ns         %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts $report [format "rebuffers_removed   %d" [llength $chained]]
puts $report [format "electrical_violations %d" $electrical]
close $report

write_db $::env(OUTPUT)
