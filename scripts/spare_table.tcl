# Spare cells of one final database, with a summary by kind and by unit region
# Run from the project's root: SPARES_DB names the database, SPARES_CSV and SPARES_SUMMARY the files to write.

proc fail {message} {
    puts "SPARE TABLE FAIL: $message"
    exit 1
}

foreach variable {SPARES_DB SPARES_CSV SPARES_SUMMARY} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
if {![file exists $::env(SPARES_DB)]} {
    fail "$::env(SPARES_DB) is missing"
}

# Slow corner and the functional constraints, as in the clock-tree check
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(SPARES_DB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit regions
set regions {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        fail "region [$region getName] has [llength $boxes] boxes, one expected"
    }
    set box [lindex $boxes 0]
    dict set regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $regions] == 0} {
    fail "the database has no regions"
}

# Spares, ties left out
# Region boxes share their edges, so a box holds its lower and left edges only.
set rows {}
set ties 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(c\d{3})_([a-z0-9_]+)$} $name -> cluster kind]} {
        fail "$name does not read as spare_<cluster>_<kind>"
    }
    if {[regexp {^tie_\d+$} $kind]} {
        incr ties
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set holder none
    dict for {region bounds} $regions {
        lassign $bounds x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set holder $region
            break
        }
    }
    set clock none
    if {[$inst findITerm CLK] ne "NULL"} {
        set pin [get_pins -quiet "$name/CLK"]
        if {[llength $pin] != 1} {
            fail "the timer does not find $name/CLK"
        }
        set clocks [lsort [lmap seen [get_property $pin clocks] {get_name $seen}]]
        set clock [expr {[llength $clocks] ? [join $clocks " "] : "unclocked"}]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend rows [list $name [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $holder $clock $kind $area]
}
if {[llength $rows] == 0} {
    fail "$::env(SPARES_DB) has no spare cells"
}
set rows [lsort -index 0 $rows]

# Table
set handle [open $::env(SPARES_CSV) w]
puts $handle "name,cell,x_um,y_um,region,clock"
foreach row $rows {
    lassign $row name cell x y holder clock
    puts $handle [format "%s,%s,%.3f,%.3f,%s,%s" $name $cell $x $y $holder $clock]
}
close $handle

# Summary by kind and by region
set kinds {inv_a inv_b nand2 nor2 aoi21 oai21 mux2 xor2 buf delay diode_a diode_b flop flop_reg}
set holders [concat [dict keys $regions] none]
foreach kind $kinds {
    set kind_count($kind) 0
    set kind_area($kind) 0.0
}
foreach holder $holders {
    set region_count($holder) 0
    set region_area($holder) 0.0
}
set clusters {}
set total 0.0
foreach row $rows {
    lassign $row name cell x y holder clock kind area
    if {$kind ni $kinds} {
        lappend kinds $kind
        set kind_count($kind) 0
        set kind_area($kind) 0.0
    }
    incr kind_count($kind)
    set kind_area($kind) [expr {$kind_area($kind) + $area}]
    incr region_count($holder)
    set region_area($holder) [expr {$region_area($holder) + $area}]
    dict set clusters [lindex [split $name _] 1] 1
    set total [expr {$total + $area}]
}

set lines {}
lappend lines [format "%s: %d spares in %d clusters, %.1f um2, and %d tie cells" $::env(SPARES_DB) [llength $rows] \
    [dict size $clusters] $total $ties]
lappend lines ""
lappend lines [format "%-10s %7s %11s" kind spares "area (um2)"]
foreach kind $kinds {
    lappend lines [format "%-10s %7d %11.1f" $kind $kind_count($kind) $kind_area($kind)]
}
lappend lines ""
lappend lines [format "%-10s %7s %11s" region spares "area (um2)"]
foreach holder $holders {
    lappend lines [format "%-10s %7d %11.1f" $holder $region_count($holder) $region_area($holder)]
}
set handle [open $::env(SPARES_SUMMARY) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "SPARE TABLE WRITTEN $::env(SPARES_CSV)"
