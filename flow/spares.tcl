# Spare clusters, created after global placement (sourced by the gplace stage)
# Revision A lays the clusters out from its placed cells and writes the list; revision B reads A's list and places
# the same clusters in its own floorplan. Sets spare_lines.

set spare_scratch [file join $::env(REPORTS_DIR) spares]
file mkdir $spare_scratch

# Floorplan geometry
# Clusters stay out of the macros, their keep-out and the strips in front of the memory pins, which the floorplan
# keeps for the read registers and the memories' tie cells.
set halo [[odb::dbDoubleProperty_find $block macro_halo_um] getValue]
set strip [[odb::dbDoubleProperty_find $block memory_strip_um] getValue]
set core [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set handle [open [file join $spare_scratch geometry.txt] w]
puts $handle [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] \
    [um [$core yMax]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {[um [$box yMin]] - $halo}]
    set high [expr {[um [$box yMax]] + $halo}]
    if {[$box yMin] > $core_mid} {
        set low [expr {$low - $strip}]
    } else {
        set high [expr {$high + $strip}]
    }
    puts $handle [format "forbidden %.3f %.3f %.3f %.3f" [expr {[um [$box xMin]] - $halo}] $low \
        [expr {[um [$box xMax]] + $halo}] $high]
    puts $handle [format "macro %.3f %.3f %.3f %.3f" [expr {[um [$box xMin]] - $halo}] \
        [expr {[um [$box yMin]] - $halo}] [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    puts $handle [format "region %s %.3f %.3f %.3f %.3f" [$region getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
}
close $handle

# Control cells
# The control units' cells, and the front end's framing registers with the gates of their fan-in cones, are reached
# more closely than the rest (flow/spare_units.txt).
proc fanin_cone {inst prefix cone} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            if {[dict exists $cone $gate] || [[$gate getMaster] isBlock] || [$gate findITerm CLK] ne "NULL"} continue
            dict set cone $gate [expr {[string first $prefix [string map {\\ {}} [$gate getName]]] == 0}]
            set cone [fanin_cone $gate $prefix $cone]
        }
    }
    return $cone
}

set units {}
set framing {}
set handle [open [file join [file dirname [info script]] spare_units.txt]]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line kind name
    if {$kind ni {unit framing}} {
        error "spare_units.txt: cannot read $line"
    }
    lappend [expr {$kind eq "unit" ? "units" : "framing"}] $name
}
close $handle
set control [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $units {
        if {[string first $prefix $name] == 0} {
            dict set control $inst 1
        }
    }
    foreach register $framing {
        if {[regexp "^[string map {. \\.} $register](\\\[|\\\$|\$)" $name]} {
            dict set control $inst 1
            dict for {gate inside} [fanin_cone $inst u_frontend. [dict create]] {
                if {$inside} {
                    dict set control $gate 1
                }
            }
        }
    }
}

set register_flops [dict create]
foreach cell [all_registers -clock clk_reg -edge_triggered -cells] {
    dict set register_flops [sta::sta_to_db_inst $cell] 1
}
set handle [open [file join $spare_scratch cells.txt] w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
    set box [$inst getBBox]
    set kind cell
    if {[dict exists $register_flops $inst]} {
        set kind reg_flop
    } elseif {[dict exists $control $inst]} {
        set kind control
    }
    puts $handle [format "%s %.3f %.3f %s" [string map {\\ {}} [$inst getName]] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $kind]
}

# The port buffers come later, at their pins
foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found && [$bterm getSigType] eq "SIGNAL"} {
        puts $handle [format "pin:%s %.3f %.3f cell" [$bterm getName] [um $x] [um $y]]
    }
}
close $handle

# Cluster places
# Revision A makes the list. Revision B covers its own cells with as many places as it needs and gives each to the
# cluster whose cells lie nearest, so that a cluster serves the same logic in both.
set spares_py [file join [file dirname [info script]] spares.py]
set places [file join $spare_scratch places.txt]
if {$::env(SPARE_LAYOUT)} {
    puts [exec $::env(PYTHON) $spares_py layout --cells [file join $spare_scratch cells.txt] \
        --geometry [file join $spare_scratch geometry.txt] --out $::env(SPARE_LIST)]
    set handle [open $::env(SPARE_LIST)]
    set out [open $places w]
    foreach line [split [string trim [read $handle]] \n] {
        if {[lindex $line 0] eq "cluster"} {
            puts $out [lrange $line 1 4]
        }
    }
    close $out
    close $handle
} else {
    puts [exec $::env(PYTHON) $spares_py place --list $::env(SPARE_LIST) --cells [file join $spare_scratch cells.txt] \
        --geometry [file join $spare_scratch geometry.txt] --out $places]
}

# Cluster content
# Enough for a late fix of a next-state term or one more flop, made in metal only: the gates, a buffer, a delay cell
# for a hold miss and two diodes for an antenna miss on the rerouted nets. Rows of at most 17 um, stacked on the
# cluster's place, keep every spare within about 10 um of it.
set spare_rows {
    {flop sg13g2_sdfrbpq_1}
    {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 delay sg13g2_dlygate4sd3_1 buf sg13g2_buf_2}
    {inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1
        oai21 sg13g2_o21ai_1 diode_a sg13g2_antennanp diode_b sg13g2_antennanp}
}
set clock_nets [dict create servo [[$block findBTerm clk_servo] getNet] reg [[$block findBTerm clk_reg] getNet]]
# Each domain's reset is the net that resets most of its flops, the synchronized reset
set reset_nets [dict create]
foreach domain {servo reg} {
    set loads [dict create]
    foreach cell [all_registers -clock clk_$domain -edge_triggered -cells] {
        set iterm [[sta::sta_to_db_inst $cell] findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set tied [llength [lmap driver [$net getITerms] {
            if {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            set driver
        }]]
        if {!$tied} {
            dict incr loads $net
        }
    }
    if {![dict size $loads]} {
        error "no reset net in the clk_$domain domain"
    }
    dict set reset_nets $domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]
}
set supply_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
set created [open [file join $::env(REPORTS_DIR) spares_created.txt] w]
set spare_area 0.0
set spare_count 0
set cluster_count 0
set handle [open $places]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line cluster x y domain
    set rows $spare_rows
    if {$domain eq "reg"} {
        lappend rows {flop_reg sg13g2_sdfrbpq_1}
    }
    set tied {}
    set flops {}
    set kept {}
    set base_y [expr {round($y * $dbu) - 2 * $row_height}]
    foreach row $rows {
        set width 0
        foreach {kind master_name} $row {
            incr width [[[ord::get_db] findMaster $master_name] getWidth]
        }
        set left [expr {round($x * $dbu) - $width / 2}]
        foreach {kind master_name} $row {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
            $inst setLocation $left $base_y
            $inst setPlacementStatus PLACED
            incr left [$master getWidth]
            puts $created "[$inst getName] $master_name"
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr spare_count
            if {[string match flop* $kind]} {
                lappend flops $inst [expr {$kind eq "flop" ? "servo" : "reg"}]
                lappend tied [$inst findITerm D]
                continue
            }
            lappend kept $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend tied $iterm
                }
            }
        }
        incr base_y $row_height
    }

    # Flops join their domain's clock and reset; the chains are stitched below
    foreach {inst flop_domain} $flops {
        [$inst findITerm CLK] connect [dict get $clock_nets $flop_domain]
        [$inst findITerm RESET_B] connect [dict get $reset_nets $flop_domain]
    }

    # Inputs low, eight to a tie cell
    set index 0
    for {set first 0} {$first < [llength $tied]} {incr first 8} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${cluster}_tie_$index]
        $tie setLocation [expr {round($x * $dbu) + ($index - 1) * [[$tie getMaster] getWidth]}] $base_y
        $tie setPlacementStatus PLACED
        lappend kept $tie
        set net [odb::dbNet_create $block spare_${cluster}_tie_${index}_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }

    # global_connect skips a dont_touch cell, so the supplies are joined first
    foreach inst [concat $kept [dict keys $flops]] {
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER {$iterm connect $supply_net}
                GROUND {$iterm connect $ground_net}
            }
        }
        if {$inst in $kept} {
            $inst setDoNotTouch 1
        }
    }
    incr cluster_count
}
close $handle
close $created

set spare_lines [list \
    [format "spare_clusters      %d" $cluster_count] \
    [format "spare_cells         %d" $spare_count] \
    [format "spare_area_um2      %.0f" $spare_area]]
