source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] repair.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set level [file dirname $::env(OUTPUT)]
set output [file rootname $::env(OUTPUT)]
set stage $::env(ECO_STAGE)
set prefix $::env(PATCH_PREFIX)
set base [file rootname $::env(INPUT)]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cones from the synthesized netlist of the new RTL
source $::env(PATCH_CONES)

# Database names escape the brackets of the netlist's names
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "$name is not in the database"
    }
    return $inst
}

# Paths from the command sum into the changed registers, at the slow corner
proc command_path_slack {} {
    set paths [find_timing_paths -from $::command_from -to $::command_to -path_delay max -scenes slow \
        -group_path_count 1]
    if {![llength $paths]} {
        error "no path from the command sum into the changed registers"
    }
    return [sta::format_time [[lindex $paths 0] slack] 3]
}

proc command_report {file} {
    report_checks -from $::command_from -to $::command_to -path_delay max -scenes slow -digits 3 > $file
}

# Timing of release 1.0
foreach corner {slow fast} {
    read_spef -corner $corner ${base}_$corner.spef
}
stage_report [file join $reports ${stage}_before.txt]
set command_from [get_pins u_decouple.total_q*/CLK]
set command_to {}
foreach root $patch_roots {
    lappend command_to {*}[get_pins [[[db_inst [lindex $root 0]] findITerm D] getName]]
}
set command_before [command_path_slack]
command_report [file join $reports ${stage}_command_before.txt]
puts [format "%s: command path slack before %.3f ns" $stage $command_before]

# Global routes stay as stored; from here on the router follows the nets that the patch changes
global_route -start_incremental
remove_fillers

# Nets that the cones name
proc patch_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $::patch_nets $name]} {
                dict set ::patch_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $::patch_nets $name]
        }
        pin {
            set net [[[db_inst $name] findITerm $pin] getNet]
        }
        port {
            # An input reaches the logic through its port buffer, which stays the port's only load
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
        default {
            error "unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "no net at $reference"
    }
    return $net
}

# New cells
set patch_nets [dict create]
set added {}
foreach cell $patch_cells {
    lassign $cell name master source pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
}

# Changed registers take their data from the new cones
set touched [dict create]
set loose {}
foreach root $patch_roots {
    lassign $root register reference
    set data [[db_inst $register] findITerm D]
    set old [$data getNet]
    $data disconnect
    $data connect [patch_net $reference]
    lappend loose $old
    dict set touched [$old getName] $old
}

# Cells that then drive nothing
# Diodes on a net are no loads. Registers, latches, clock gates and memories stay whatever they drive.
set removed {}
while {[llength $loose]} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master getName] eq "sg13g2_antennanp"} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL" || [lsearch $added $driver] >= 0} continue
    set driver_master [$driver getMaster]
    if {[$driver_master isBlock] || [$driver_master isSequential]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
            lappend loose $input
            dict set touched [$input getName] $input
        }
    }
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    lappend removed [$driver getName]
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# Fanout of the nets that the patch changed
# A net may drive 8 loads, counted as sign-off counts them (diodes aside). Where the patch took a net over that,
# the loads on new cells, or every load of a new net, move behind buffers in groups of up to 8, taken in order of x.
proc fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}
set buffers 0
set checked [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set checked [$net getName] $net
        }
    }
}
dict for {name net} $checked {
    set loads [fanout_loads $net]
    set total [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$total <= 8} continue
    set movable {}
    foreach iterm $loads {
        if {[dict exists $patch_nets $name] || [lsearch -exact $added [$iterm getInst]] >= 0} {
            set box [[$iterm getInst] getBBox]
            lappend movable [list [$box xMin] $iterm]
        }
    }
    set movable [lsort -integer -index 0 $movable]
    while {$total > 8 && [llength $movable] > 1} {
        set group [lrange $movable 0 7]
        set movable [lrange $movable 8 end]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${prefix}_fanout$buffers]
        set buffered [odb::dbNet_create $block ${prefix}_fanout${buffers}_net]
        incr buffers
        foreach item $group {
            set load [lindex $item 1]
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        lappend added $buffer
        set total [expr {$total - [llength $group] + 1}]
    }
    if {$total > 8} {
        error "$name keeps $total loads after buffering"
    }
}
puts "$stage: $buffers fanout buffers"

puts "$stage: [llength $added] cells added, [llength $removed] removed"
set handle [open [file join $reports ${stage}_cells.txt] w]
foreach inst $added {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $handle "removed $name"
}
close $handle

# Start places of the new cells
# Each new cell goes to the mean place of the cells that it connects to, found over a few passes so that a chain of
# new cells spreads between its ends. The detailed placer then finds free sites nearby.
set places [dict create]
foreach inst $added {
    dict set places $inst {}
}
proc neighbours {inst} {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    return $others
}
proc place_of {inst} {
    if {[dict exists $::places $inst]} {
        return [dict get $::places $inst]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $added {
        set x 0.0
        set y 0.0
        set count 0
        foreach other [neighbours $inst] {
            set place [place_of $other]
            if {![llength $place]} continue
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
            incr count
        }
        if {$count} {
            dict set places $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
        }
    }
}
foreach inst $added {
    set place [dict get $places $inst]
    if {![llength $place]} {
        error "[$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set handle [open [file join $reports ${stage}_places.txt] w]
foreach inst $added {
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    puts $handle [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

filler_placement $fill_cells
global_connect

# Wires of the changed nets only
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "$stage: global routing from [clock format [clock seconds] -format %T], $rerouted nets changed"
global_route -end_incremental -congestion_report_file [file join $reports ${stage}_congestion.rpt]

# Detailed routing of the changed nets, then antennas
set route_args [list -output_drc [file join $reports ${stage}_drc.rpt] \
    -output_maze [file join $level ${stage}_maze.log] -droute_end_iter 64 -verbose 1]
set ::route_log 0
incr rerouted [llength [route_releasing_pins $route_args $reports]]
lassign [antenna_rounds $route_args $reports $fill_cells] antennas antenna_rerouted
incr rerouted $antenna_rerouted
global_connect

# Final database, DEF and netlist
write_db $::env(OUTPUT)
write_def $output.def
write_verilog -remove_cells $fill_cells $output.v

# Extracted timing at both corners
set spef $output.spef
extracted_reports $spef $stage [list \
    cells_added [llength $added] \
    cells_removed [llength $removed] \
    rerouted_nets $rerouted \
    overflow [count_lines [file join $reports ${stage}_congestion.rpt] {violation type}] \
    drc_violations [count_lines [file join $reports ${stage}_drc.rpt] {violation type}] \
    antenna_violations $antennas]

# Command path on the extracted wires
set handle [open [file join $reports $stage.txt] a]
puts $handle [format "%-28s %.3f" command_path_slack_before_ns $command_before]
puts $handle [format "%-28s %.3f" command_path_slack_ns [command_path_slack]]
close $handle
command_report [file join $reports ${stage}_command.txt]
