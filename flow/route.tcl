source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] figures.tcl]

set reports $::env(REPORTS_DIR)
set level [file dirname $::env(OUTPUT)]

proc count_lines {file pattern} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [llength [regexp -all -inline -line $pattern [read $handle]]]
    close $handle
    return $count
}

# Global routing
# The router stops with an error if any overflow is left after its congestion iterations.
global_route -congestion_iterations 100 -congestion_report_file [file join $reports route_congestion.rpt] -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_report [file join $reports route_global.txt]

# Electrical and hold repair on the global routes
# Setup is left alone here: the global-route estimate reads slower than the extracted wires, so setup repair would
# chase paths that pass once routed.
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports route_congestion_repair.rpt]

# Antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
stage_report [file join $reports route_global_repaired.txt] \
    [list overflow [count_lines [file join $reports route_congestion_repair.rpt] {violation type}]]

# Fill
# Fill cells go in before detailed routing, so that the router sees their rails. The kit's decap cells are left
# out because they break Metal1 spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
write_db [file join $level 5_grt.odb]

# Detailed routing
set route_args [list -output_drc [file join $reports route_drc.rpt] -output_maze [file join $level route_maze.log] \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db [file join $level 5_route.odb]

# Antennas left after detailed routing
# Diodes need free sites, so the fill is taken out for each round.
set antennas [check_antennas -report_file [file join $reports route_antennas.txt]]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file [file join $reports route_antennas.txt]]
}

# Final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
global_connect
write_db $::env(OUTPUT)
write_def [file join $level 6_final.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file join $level 6_final.v]

# Extracted timing at both corners
set spef [file join $level 6_final.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $reports route_setup_paths.txt]
report_checks -path_delay min -scenes {slow fast} -sort_by_slack -group_path_count 5 -digits 3 \
    > [file join $reports route_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports route_electrical.txt]
stage_report [file join $reports route.txt] [list \
    overflow [count_lines [file join $reports route_congestion_repair.rpt] {violation type}] \
    drc_violations [count_lines [file join $reports route_drc.rpt] {violation type}] \
    antenna_violations $antennas]
tree_report [file join $reports route_tree.txt]
