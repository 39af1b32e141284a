# Shared tie cells (sourced by the gplace stage, after the chains are stitched)
# The floorplan gives every tied pin its own tie cell. Here the loads of each kind are grouped, up to the fanout
# limit of 8 and within 50 um of the group's first load, and each group gets one tie cell at its center. The ties at
# the memory pins stay one per pin, in front of the pin, and so do the spares' own ties. Sets tie_lines.

proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc tie_figures {label} {
    set block [ord::get_db_block]
    set count 0
    set area 0.0
    set longest 0
    set longest_net ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]]} continue
        incr count
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        set net [tie_net $inst]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length > $longest} {
            set longest $length
            set longest_net [$net getName]
        }
    }
    return [format "%-6s tie_cells %d  tie_area_um2 %.0f  longest_tie_net_hpwl_um %.1f (%s)" $label $count $area \
        [um $longest] $longest_net]
}

set tie_lines [list [tie_figures before]]

# Loads of the ties that may be shared
set loads {}
set old_ties {}
set handle [open [file join $::env(REPORTS_DIR) tie_loads.txt] w]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master_name] || [string match spare_* [$inst getName]]} continue
    set net [tie_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set members [lmap iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set iterm
    }]
    if {[llength [lmap iterm $members {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }]]} continue
    lappend old_ties $inst
    set kind [expr {$master_name eq "sg13g2_tiehi" ? "hi" : "lo"}]
    foreach iterm $members {
        set box [[$iterm getInst] getBBox]
        puts $handle [format "%d %s %.3f %.3f" [llength $loads] $kind [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        lappend loads $iterm
    }
}
close $handle
exec $::env(PYTHON) [file join [file dirname [info script]] spares.py] ties \
    --loads [file join $::env(REPORTS_DIR) tie_loads.txt] --out [file join $::env(REPORTS_DIR) tie_groups.txt] \
    --fanout 8 --radius 50

# One tie cell a group
set masters [dict create hi [[ord::get_db] findMaster sg13g2_tiehi] lo [[ord::get_db] findMaster sg13g2_tielo]]
set outputs [dict create hi L_HI lo L_LO]
set index [dict create hi 0 lo 0]
set handle [open [file join $::env(REPORTS_DIR) tie_groups.txt]]
foreach line [split [string trim [read $handle]] \n] {
    set members [lassign $line kind x y]
    set name tie_${kind}_[dict get $index $kind]
    dict incr index $kind
    set tie [odb::dbInst_create $block [dict get $masters $kind] $name]
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    # A net named like an instance reads back from SPEF as that instance's pins (STA-1652)
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [dict get $outputs $kind]] connect $net
    foreach member $members {
        set iterm [lindex $loads $member]
        $iterm disconnect
        $iterm connect $net
    }
}
close $handle
foreach inst $old_ties {
    set net [tie_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
lappend tie_lines [tie_figures after]
