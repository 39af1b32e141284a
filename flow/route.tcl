source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] mirror.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# Transition limit of the flow, as in the clock tree stage
set_max_transition 0.75 [current_design]

set reports $::env(REPORTS_DIR)
set level [file dirname $::env(OUTPUT)]

# Useful skew once more, on the legalized placement
# The clock tree stage delays capture clocks before its hold repair and legalization, which then cost the lane
# paths up to 0.09 ns again (trial of this step on r06's B: -0.088 ns, -0.449 ns in all, from the clock tree
# stage's database). Endpoints that still miss get one more buffer at their clock pin, under the same limits on the
# clock's spread and insertion, and setup, hold and legalization follow; in the trial that left -0.023 ns (-0.242 ns in all).
# The detailed placer puts every cell back in its row's orientation, which undoes the clock tree stage's mirroring:
# in r07's first route stage on A, legalization after this step took the wire length up by 1.4% and setup from
# -0.030 ns (-0.054 ns in all) to -0.076 ns (-2.003 ns in all). Each legalization in this stage is therefore followed
# by mirroring (then optimize_mirroring, now mirror_cells); on the same database that left -0.028 ns (-0.056 ns in all).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report [file join $reports route_skew_before.txt]
set late_capture_buffers [delay_capture_clocks route_capture_delay 0.0 sg13g2_buf_2 2 0.15 0.45 2.6 \
    {estimate_parasitics -placement}]
if {$late_capture_buffers} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
    repair_hold_both_modes
    detailed_placement
    mirror_cells
    check_placement -verbose
}
estimate_parasitics -placement
stage_report [file join $reports route_skew.txt] [list capture_delay_buffers $late_capture_buffers]

# Diodes at the SRAM pins
set sram_diodes [sram_pin_diodes sram_diode 1]
global_connect
detailed_placement
puts "route: [release_diodes $sram_diodes] diodes locked in front of their pins for legalization"
mirror_cells
check_placement -verbose
puts [format "route: %d diodes at SRAM pins and at the gates that SRAMs drive, each within %.1f um of its pin" \
    [llength $sram_diodes] [sram_diode_distance $sram_diodes]]
estimate_parasitics -placement
stage_report [file join $reports route_diodes.txt] [list sram_diodes [llength $sram_diodes]]

# Global routing
# The router stops with an error if any overflow is left after its congestion iterations.
global_route -congestion_iterations 100 -congestion_report_file [file join $reports route_congestion.rpt] -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_report [file join $reports route_global.txt]

# Electrical and hold repair on the global routes
# Setup is left to the repair stage on the extracted wires. Here, with about 2,000 failing endpoints, repair_timing
# made no progress in ten minutes, because each of its moves updates the global routes.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_hold_both_modes
set hold_diodes [sram_pin_diodes sram_hold_diode 1]
global_connect
detailed_placement
release_diodes $hold_diodes
mirror_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports route_congestion_repair.rpt]
puts [format "route: %d diodes at SRAM pins that hold repair put on new nets, each within %.1f um of its pin" \
    [llength $hold_diodes] [sram_diode_distance $hold_diodes]]

# Antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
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

# Routed database
# It is written before extraction, which drops the router's patches.
global_connect
write_db $::env(OUTPUT)

# Extracted timing at both corners
set spef "[file rootname $::env(OUTPUT)].spef"
extracted_reports $spef route [list \
    overflow [count_lines [file join $reports route_congestion_repair.rpt] {violation type}] \
    drc_violations [count_lines [file join $reports route_drc.rpt] {violation type}] \
    antenna_violations $antennas]
