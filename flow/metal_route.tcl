# Metal-only change in a scratch session from the base DEF: spares joined, changed nets routed, every other net held
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set level [file dirname $::env(OUTPUT)]
set reports $::env(REPORTS_DIR)
read_def [file join $level 6_metal_base.def]
set block [ord::get_db_block]
source [file join [file dirname [info script]] wires.tcl]

# Mapping
set rows {}
set handle [open $::env(METAL_MAP)]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> gate instance pin net]} {
        error "$::env(METAL_MAP) line $number does not read: $line"
    }
    lappend rows [list $gate $instance $pin $net $number]
}
close $handle

proc find_iterm {instance pin number} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "$::env(METAL_MAP) line $number: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$::env(METAL_MAP) line $number: $instance has no pin $pin"
    }
    return $iterm
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Nets named by a pin are read before any pin moves
set targets [dict create]
foreach row $rows {
    lassign $row gate instance pin net number
    if {[regexp {^@(.+)/([^/]+)$} $net -> other_instance other_pin]} {
        set target [[find_iterm $other_instance $other_pin $number] getNet]
        if {$target eq "NULL"} {
            error "$::env(METAL_MAP) line $number: $other_instance/$other_pin is on no net"
        }
        dict set targets $net $target
    }
}

# A spare's input leaves its tie net and a spare output must be open, except the flop's Q, which keeps its scan
# buffer. Other cells' pins leave their old drivers.
set changed [dict create]
set spares [dict create]
set opened {}
foreach row $rows {
    lassign $row gate instance pin net number
    set iterm [find_iterm $instance $pin $number]
    set old [$iterm getNet]
    if {[regexp {^spare_(c\d{3})_([a-z0-9_]+)$} $instance -> cluster kind]} {
        dict set spares $instance [list $cluster $kind [[[$iterm getInst] getMaster] getName]]
        if {[$iterm isInputSignal] && $pin ne "SCD" && ![tie_net $old]} {
            error "$::env(METAL_MAP) line $number: $instance/$pin is not on a tie net"
        }
        if {[$iterm isOutputSignal] && $old ne "NULL"} {
            error "$::env(METAL_MAP) line $number: $instance/$pin drives [$old getName] already"
        }
    }
    if {[dict exists $targets $net]} {
        set target [dict get $targets $net]
    } else {
        set target [$block findNet $net]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $net]
            $target setSigType SIGNAL
        }
    }
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    } elseif {[$iterm isOutputSignal]} {
        lappend opened [$iterm getBBox]
    }
    $iterm connect $target
    dict set changed [$target getName] 1
    puts [format "  %-20s %-36s %-3s %s -> %s" $gate $instance $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] \
        [$target getName]]
}

# Held nets that an earlier round found in the router's way
set round [expr {[info exists ::env(METAL_ROUND)] ? $::env(METAL_ROUND) : 1}]
set release_file [file join $level 6_metal_release.txt]
if {$round == 1} {
    file delete $release_file
}
set released {}
foreach name [read_names $release_file] {
    if {![dict exists $changed $name]} {
        lappend released $name
        dict set changed $name 1
    }
}

# Changed nets lose their wires; their lengths are kept for the report
set base_lengths [dict create]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    dict set base_lengths $name [wire_length $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Held nets
# Each net that does not change becomes special, its shapes special wires, so that the router leaves it exactly
# as it is. The path iterator leaves out the router's patches, which are read from the raw encoding instead
# (rectangle, then three operands) and placed at the point before them.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc hold_as_special {net} {
    set wire [$net getWire]
    $net setSpecial
    dict set ::held_lengths [$net getName] [wire_length $net]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    set over 0
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
                set layer [[$via getBottomLayer] getName]
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                set layer [[$shape getTechLayer] getName]
            }
            if {!$over && $layer in {Metal1 Metal2}} {
                set box [$shape getBox]
                foreach pin $::opened {
                    lassign $pin x1 y1 x2 y2
                    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                        set over 1
                    }
                }
            }
            incr shapes
        }
    }
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    if {[llength $patches]} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set index 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
            } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                lassign [$decoder getPoint] x y
            } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lassign [lindex $patches $index] dx1 dy1 dx2 dy2
                odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
                    [expr {$y + $dy2}] NONE
                incr index
                incr shapes
            } elseif {$op ni [list $odb::dbWireDecoder_RULE $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
                error "[$net getName]: wire element $op is not read by hold_as_special"
            }
        }
        if {$index != [llength $patches]} {
            error "[$net getName]: $index patches decoded, [llength $patches] in the raw encoding"
        }
    }
    if {$over} {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        odb::dbWire_destroy $wire
        return -1
    }
    odb::dbWire_destroy $wire
    return $shapes
}

# A spare's output was open, so the router ran other nets' Metal1 and Metal2 across it, and a held wire over the
# whole pin leaves the router no access to it (two shorts on revision A's stand-in). A net with a shape on Metal1
# or Metal2, or a via from them, within spacing of such a pin is therefore routed again with the changed ones.
set spacing [[[ord::get_db_tech] findLayer Metal2] getSpacing]
set opened [lmap box $opened {
    list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] \
        [expr {[$box yMax] + $spacing}]
}]
set held 0
set shapes 0
set held_lengths [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set count [hold_as_special $net]
    if {$count < 0} {
        lappend released [$net getName]
        dict set changed [$net getName] 1
        dict set base_lengths [$net getName] [dict get $held_lengths [$net getName]]
        continue
    }
    incr shapes $count
    incr held
}
puts "metal_route: $held nets held as $shapes special shapes"

# Routing of the changed nets
# The router cannot move a held net, so a held wire that leaves a changed net no legal way to a pin stays a
# violation (two spacing violations on revision B's stand-in). The held nets that the violations name are then
# released too, and the session starts again from the base in a new process, because the routers do not take a
# net back that was special when they first read the design. Each round ends after 20 iterations, since the
# violations that a held wire causes do not clear with more.
source [file join [file dirname [info script]] layers.tcl]
set drc_report [file join $reports metal_drc.rpt]
global_route -allow_congestion -congestion_report_file [file join $reports metal_congestion.rpt] -verbose
detailed_route -output_drc $drc_report -output_maze [file join $level metal_maze.log] -droute_end_iter 20 -verbose 1
set text ""
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
}
set violations [llength [regexp -all -inline -line {^violation type} $text]]
if {$violations} {
    set blocking {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && ![dict exists $changed $name] && $name ni $blocking} {
            lappend blocking $name
        }
    }
    if {$round == 3 || [llength $blocking] == 0} {
        error "metal_route: $violations routing violations in round $round, see $drc_report"
    }
    puts "metal_route: round $round left $violations violations, [llength $blocking] held nets to release\
        ([join $blocking {, }])"
    set handle [open $release_file a]
    puts $handle [join $blocking \n]
    close $handle
    set ::env(METAL_ROUND) [expr {$round + 1}]
    exec openroad -no_init -exit -threads [thread_count] [info script] >@ stdout 2>@ stderr
    exit 0
}

# Every changed net is routed again whole, the event nets across the block too
set handle [open [file join $level 6_metal_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    puts $handle [format "%s %.1f %d %s" $name [dict get $base_lengths $name] [llength [$net getITerms]] \
        [expr {$name in $released ? "released" : "changed"}]]
}
close $handle
set handle [open [file join $level 6_metal_spares.txt] w]
dict for {instance figures} $spares {
    puts $handle "$instance [join $figures]"
}
close $handle
puts "metal_route: [dict size $spares] spares take the change, [expr {[dict size $changed] - [llength $released]}]\
    nets change, [llength $released] held nets are released ([join $released {, }])"

write_def $::env(OUTPUT)
