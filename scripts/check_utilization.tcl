# Utilization of both revisions' final layouts against the specification's targets
# Run from the project's root: CHECK_DB_A and CHECK_DB_B name the databases; a failure exits with 1.
# Utilization is (standard-cell area + macro area) / core area, fill cells excluded (architecture, Floorplan).
# The specification asks for about 46% in revision A and 55% in revision B; both cannot hold on one netlist, so the
# die was sized for 55% in B, which gives about 48% in A, and has been kept since the chip placed the block. The routed
# figure carries the clock tree, every repair, the spare cells and the shared ties, and is held to 2 points either
# side of both targets.

set limits {a {46.0 50.0} b {53.0 57.0}}
set failures 0
foreach revision {a b} variable {CHECK_DB_A CHECK_DB_B} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL $revision database: [expr {[info exists ::env($variable)] ? $::env($variable) : "$variable unset"}]"
        incr failures
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($variable)
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set fill 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match sg13g2_fill_* [$master getName]]} {
            incr fill
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    lassign [dict get $limits $revision] low high
    set ok [expr {$utilization >= $low && $utilization <= $high}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %s utilization %.2f%% (limits %.1f to %.1f%%): %d cells %.0f um2, macros %.0f um2, core %.0f um2, %d fill cells left out" \
        [expr {$ok ? "ok" : "FAIL"}] $revision $utilization $low $high $cells $cell_area $macro_area $core_area $fill]
    odb::dbDatabase_destroy $db
}
puts [expr {$failures ? "UTILIZATION CHECK FAILED ($failures)" : "UTILIZATION CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
