source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
source [file join [file dirname [info script]] settings.tcl]

# Synthesized cell area, kept in the database for the die size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
odb::dbDoubleProperty_create $block synth_cell_area_um2 $synth_area

# Scan flops
# This runs before the power grid exists, because scan_replace crashes on a block that has one.
scan_replace

set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
set report [open [file join $::env(REPORTS_DIR) scan.txt] w]
puts $report [format "synth_cell_area_um2 %.0f" $synth_area]
puts $report "scan_flops $scan"
puts $report "plain_flops $plain"
close $report
if {$plain > 0} {
    error "$plain flops were left without a scan twin"
}

write_db $::env(OUTPUT)
