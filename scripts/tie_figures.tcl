# Tie cells of one database by what they drive, with their area and the longest tie net
# Run from the project's root: TIE_DB names the database; a database without tie cells fails.

if {![info exists ::env(TIE_DB)] || ![file exists $::env(TIE_DB)]} {
    puts "TIE FIGURES FAIL: TIE_DB is not set or does not exist"
    exit 1
}
read_db $::env(TIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create]
set areas [dict create]
set loads [dict create]
set longest {0 ""}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set members {}
    if {$net ne "NULL"} {
        set members [lmap iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set iterm
        }]
    }

    # Kind by what the tie drives
    if {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[llength $members] && [[[[lindex $members 0] getInst] getMaster] isBlock]} {
        set kind sram
    } elseif {[llength $members] == 0} {
        set kind unconnected
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + \
        [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr loads $kind [llength $members]

    # Half-perimeter of the pins, and the routed length where the net has a wire
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > [lindex $longest 0]} {
        set longest [list $span [$net getName] [llength $members]]
    }
}
if {![dict size $counts]} {
    puts "TIE FIGURES FAIL: no tie cells in $::env(TIE_DB)"
    exit 1
}
puts "database $::env(TIE_DB)"
puts [format "%-12s %6s %7s %10s" kind ties loads "area um2"]
set total 0
set total_area 0.0
dict for {kind count} $counts {
    puts [format "%-12s %6d %7d %10.0f" $kind $count [dict get $loads $kind] [dict get $areas $kind]]
    incr total $count
    set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "%-12s %6d %7s %10.0f" total $total "" $total_area]
puts [format "longest tie net %.1f um half-perimeter (%s, %d loads)" {*}$longest]
