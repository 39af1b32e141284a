# Read-back of one revision's hand-off views against its final database and routed timing
# Run by scripts/check_views.sh, one step a session: VIEWS_STEP is sdc or model (sta), flat or abstract (openroad).
#
# The timing views are checked by timing the same constraints twice at each corner. The flat run reads the final
# database with the standard-cell and SRAM Liberty that sign-off reads and that corner's SPEF. The model run links a
# one-instance netlist of the block's timing view, with every port brought out under its own name. Both read one
# SDC written by the sdc step: the block's clocks, periods and uncertainty, propagated, an ideal edge on every input,
# the block's output load, and zero input and output delays on a few ports of each interface. For every such port
# the worst setup and hold slack of the paths from it (input) or to it (output) must agree within the tolerance
# below. Neither run has the 5% OCV derates, because write_timing_model sets them aside while it builds the model.

set root [file dirname [file dirname [file normalize [info script]]]]
set step $::env(VIEWS_STEP)
set work $::env(VIEWS_WORK)
set top [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "cabimas_srv"}]
set report [file join $work report_$step[expr {[info exists ::env(CORNER)] ? "_$::env(CORNER)" : ""}].txt]

# Compared ports, by interface: clock, inputs, outputs
# reg_addr[1:0] reach no register, and the reset, scan and mode pins are left out, as are the crossing's paths,
# whose exceptions the model keeps and this SDC does not.
set interfaces {
    met    {clk_servo {met_valid met_last met_data[0] met_data[31]} {met_ready}}
    trj    {clk_servo {trj_valid trj_last trj_data[0] trj_data[31]} {trj_ready}}
    act    {clk_servo {act_ready} {act_valid act_data[0] act_data[19] act_index[3]}}
    reg    {clk_reg {reg_req reg_write reg_addr[2] reg_addr[15] reg_wdata[0] reg_wdata[31]}
        {reg_ack reg_rdata[0] reg_rdata[31]}}
    strobe {clk_servo {sample_strobe} {}}
    status {clk_servo {} {status_enabled status_busy status_overrun status_framing status_saturation}}
}

# Tolerance of a slack difference: 10 ps plus 1% of the arc behind it (check value or clock-to-output delay)
# Both runs time the same cells and parasitics, so only the model's lookup may differ. Its checks are scalars taken
# at this SDC's conditions, and its clock-to-output tables are interpolated between the load points 0.001 and
# 0.0468 pF, which for the port buffers is less than 1 ps off at 0.020 pF. The 1% covers a driver whose delay bends
# more over that load range. A wider limit, such as 15 ps plus 2%, would pass a model that counts the block's own
# 20 fF output load twice, which shifts every clock-to-output delay by about 50 ps at the slow corner.
set tolerance_base 0.010
set tolerance_share 0.01

set corners {
    slow {std sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
    fast {std sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Report lines go to the log and to this step's report, which the driver collects
proc report {line} {
    puts $line
    set handle [open $::report a]
    puts $handle $line
    close $handle
}

proc item {ok text} {
    report [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
}

proc finish {} {
    puts "step $::step finished"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Clocks, uncertainty and output load of the functional constraints
proc block_constraints {} {
    set func [read_text [file join $::root constraints func.sdc]]
    set shared [read_text [file join $::root constraints shared.tcl]]
    set clocks {}
    foreach {match name period port} [regexp -all -inline -line \
        {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} $func] {
        dict set clocks $name [list $period $port]
    }
    if {![dict exists $clocks clk_servo] || ![dict exists $clocks clk_reg]} {
        error "constraints/func.sdc does not create clk_servo and clk_reg"
    }
    if {![regexp -line {^set_clock_uncertainty -setup (\S+) \[all_clocks\]} $func -> setup]
        || ![regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]} $func -> hold]} {
        error "constraints/func.sdc has no setup and hold uncertainty on all clocks"
    }
    if {![regexp -line {^set_load (\S+) \[all_outputs\]} $shared -> load]} {
        error "constraints/shared.tcl has no output load"
    }
    return [dict create clocks $clocks setup $setup hold $hold load $load]
}

# Worst slack of the paths from an input port or to an output port, or "none"
proc worst_slack {port direction side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc port_slacks {} {
    set lines {}
    dict for {interface ports} $::interfaces {
        lassign $ports clock inputs outputs
        foreach port $inputs {
            lappend lines [list $port input [worst_slack $port input max] [worst_slack $port input min]]
        }
        foreach port $outputs {
            lappend lines [list $port output [worst_slack $port output max] [worst_slack $port output min]]
        }
    }
    return $lines
}

# The same SDC for both runs
if {$step eq "sdc"} {
    set constraints [block_constraints]
    set lines {"# Clocks of the functional constraints"}
    dict for {name clock} [dict get $constraints clocks] {
        lassign $clock period port
        lappend lines "create_clock -name $name -period $period \[get_ports $port\]"
    }
    lappend lines "set_clock_uncertainty -setup [dict get $constraints setup] \[all_clocks\]"
    lappend lines "set_clock_uncertainty -hold [dict get $constraints hold] \[all_clocks\]"
    lappend lines "set_propagated_clock \[all_clocks\]"
    lappend lines "" "# Functional mode"
    lappend lines "set_case_analysis 0 \[get_ports {scan_en test_mode}\]"

    # The model's checks are scalars taken at an ideal input edge, since flow/views.tcl clears the driving cells,
    # so both runs switch the inputs that way.
    lappend lines "" "# Ideal input edges and the block's output load"
    lappend lines "set_input_transition 0 \[all_inputs\]"
    lappend lines "set_load [dict get $constraints load] \[all_outputs\]"
    lappend lines "" "# Compared ports"
    dict for {interface ports} $interfaces {
        lassign $ports clock inputs outputs
        if {[llength $inputs]} {
            lappend lines "set_input_delay 0 -clock $clock \[get_ports {$inputs}\]"
        }
        if {[llength $outputs]} {
            lappend lines "set_output_delay 0 -clock $clock \[get_ports {$outputs}\]"
        }
    }
    write_text [file join $work check.sdc] "[join $lines \n]\n"
    finish
}

# Flat routed block at one corner
if {$step eq "flat"} {
    set corner [setting CORNER]
    set database [setting VIEWS_DB]
    set spef [setting VIEWS_SPEF]
    set kit [dict get $corners $corner]
    foreach path [list $database $spef] {
        if {![file exists $path]} {
            item 0 "$corner flat timing: $path is missing"
            finish
        }
    }
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $kit std].lib
    foreach memory $memories {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $kit sram].lib
    }
    read_db $database

    # A SPEF that does not match the database leaves nets unannotated, with only a warning
    utl::teeStringBegin
    set failed [catch {read_spef $spef} message]
    set log [utl::teeStringEnd]
    set warnings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $log]
    if {$failed || $warnings} {
        item 0 "$corner flat timing: $spef read with [expr {$failed ? $message : "$warnings warnings"}]"
        finish
    }

    # The output load must be in place before the first timing update. OpenSTA reduces each net's parasitics once,
    # with the port load of that moment, and a later set_load no longer adds up with the wire.
    read_sdc [file join $work check.sdc]

    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]] [$bterm getSigType]]
    }
    write_text [file join $work ports_$corner.txt] "[join $ports \n]\n"
    set figures [port_slacks]
    write_text [file join $work flat_$corner.txt] "[join $figures \n]\n"
    item 1 "$corner flat timing: [file tail $database] with [file tail $spef], [llength $figures] ports timed"
    finish
}

# Abstract against the final database
if {$step eq "abstract"} {
    set database [setting VIEWS_DB]
    set lef [file join [setting VIEWS_DIR] $top.lef]
    foreach path [list $database $lef] {
        if {![file exists $path]} {
            item 0 "abstract: $path is missing"
            finish
        }
    }
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

    # Any warning of the LEF reader counts, since it drops the shapes that it cannot place
    utl::teeStringBegin
    set failed [catch {read_lef -library $lef} message]
    set log [utl::teeStringEnd]
    set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $log]
    set master [[ord::get_db] findMaster $top]
    if {$failed || [llength $complaints] || $master eq "NULL"} {
        set reason [expr {$failed ? $message : [llength $complaints] ? [lindex $complaints 0] : "no macro $top"}]
        item 0 "abstract read: [file tail $lef] ($reason, [llength $complaints] warnings)"
        finish
    }
    item 1 "abstract read: [file tail $lef], [llength [$master getMTerms]] pins"

    set final [odb::dbDatabase_create]
    odb::read_db $final $database
    set block [[$final getChip] getBlock]
    set die [$block getDieArea]

    # Shapes in the database's unit, relative to the die's lower left corner
    set scale [expr {double([$block getDbUnitsPerMicron]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    proc lef_box {box} {
        set shape [list [[$box getTechLayer] getName]]
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend shape [expr {round($value * $::scale)}]
        }
        return $shape
    }
    proc microns {block shape} {
        set units [$block getDbUnitsPerMicron]
        lassign $shape layer x1 y1 x2 y2
        return [format "%s (%.3f %.3f) (%.3f %.3f)" $layer [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
            [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
    }

    # Outline
    set width [expr {round([$master getWidth] * $scale)}]
    set height [expr {round([$master getHeight] * $scale)}]
    set units [$block getDbUnitsPerMicron]
    item [expr {$width == [$die dx] && $height == [$die dy]}] [format "outline: SIZE %.3f x %.3f um, die %.3f x %.3f um" \
        [expr {double($width) / $units}] [expr {double($height) / $units}] [expr {double([$die dx]) / $units}] \
        [expr {double([$die dy]) / $units}]]

    # Signal pins: name, direction, layer and rectangle
    set expected {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                    [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
        dict set expected [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
    }
    set found {}
    set supplies {}
    set top_metal2 {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [lef_box $box]
            }
        }
        foreach shape $shapes {
            if {[lindex $shape 0] eq "TopMetal2"} {
                lappend top_metal2 "pin [$mterm getName]"
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [list [$mterm getSigType] $shapes]
        } else {
            dict set found [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
        }
    }
    set differences {}
    dict for {name pin} $expected {
        if {![dict exists $found $name]} {
            lappend differences "$name: not in the abstract"
            continue
        }
        lassign $pin direction shapes
        lassign [dict get $found $name] lef_direction lef_shapes
        if {$direction ne $lef_direction} {
            lappend differences "$name: direction $lef_direction, database $direction"
        }
        if {$shapes ne $lef_shapes} {
            lappend differences "$name: [join [lmap shape $lef_shapes {microns $block $shape}] {, }];\
                database [join [lmap shape $shapes {microns $block $shape}] {, }]"
        }
    }
    dict for {name pin} $found {
        if {![dict exists $expected $name]} {
            lappend differences "$name: not a signal pin of the database"
        }
    }
    item [expr {![llength $differences]}] "signal pins: [dict size $found] in the abstract, [dict size $expected] in the\
        database, [llength $differences] differ"
    foreach line [lrange $differences 0 9] {
        report "       $line"
    }
    if {[llength $differences] > 10} {
        report "       ... [expr {[llength $differences] - 10}] more"
    }

    # Supply pins on TopMetal1 only
    set supply_notes {}
    set supply_ok 1
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name]} {
            lappend supply_notes "$name missing"
            set supply_ok 0
            continue
        }
        lassign [dict get $supplies $name] lef_use shapes
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        if {$lef_use ne $use || $layers ne "TopMetal1"} {
            set supply_ok 0
        }
        lappend supply_notes "$name $lef_use [llength $shapes] rectangles on [join $layers {, }]"
    }
    foreach name [dict keys $supplies] {
        if {$name ni {VDD VSS}} {
            lappend supply_notes "extra supply pin $name"
            set supply_ok 0
        }
    }
    item $supply_ok "supply pins: [join $supply_notes {; }]"

    # Obstructions
    set blocked {}
    foreach box [$master getObstructions] {
        dict incr blocked [[$box getTechLayer] getName]
    }
    set missing {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {![dict exists $blocked $layer]} {
            lappend missing $layer
        }
    }
    set counts [join [lmap {layer count} $blocked {format "%s %d" $layer $count}] {, }]
    if {[llength $missing]} {
        item 0 "obstructions: $counts; none on [join $missing {, }]"
    } else {
        item 1 "obstructions: $counts rectangles"
    }
    if {[dict exists $blocked TopMetal2]} {
        lappend top_metal2 "obstructions ([dict get $blocked TopMetal2])"
    }
    set top_metal2 [lsort -unique $top_metal2]
    if {[llength $top_metal2]} {
        item 0 "TopMetal2 left to the chip: found [join [lrange $top_metal2 0 4] {, }]"
    } else {
        item 1 "TopMetal2 left to the chip: no pin or obstruction on it"
    }

    # Antenna areas: every signal pin against the cells on its net in the final database
    # The cells' areas come from the kit's own LEF text here, not from the database's copy that the views script
    # reads, and a gate listed on more than one layer counts once at its largest entry. The partial areas of the
    # abstract are read by the same parser and compared further below.
    proc antenna_statements {path} {
        set areas {}
        set unparsed {}
        set macro ""
        set pin ""
        set model OXIDE1
        set number {[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
        foreach line [split [read_text $path] \n] {
            if {[regexp {^\s*MACRO (\S+)\s*$} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN (\S+)\s*$} $line -> pin]} {
                set model OXIDE1
            } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {[regexp {^\s*ANTENNAMODEL\M} $line]} {
                if {![regexp {^\s*ANTENNAMODEL (OXIDE[1-4]) ;\s*$} $line -> model]} {
                    lappend unparsed "[file tail $path]: [string trim $line]"
                }
            } elseif {[regexp {^\s*ANTENNA(?:GATE|DIFF|PARTIALMETAL|PARTIALCUT)AREA\M} $line]} {
                set pattern "^\\s*ANTENNA(GATE|DIFF|PARTIALMETAL|PARTIALCUT)AREA ($number)(?: LAYER (\\S+))? ;\\s*\$"
                if {$pin eq "" || ![regexp $pattern $line -> kind value layer]} {
                    lappend unparsed "[file tail $path]: [string trim $line]"
                    continue
                }
                dict lappend areas [list $macro $pin $kind] [list $value $layer $model]
            }
        }
        return [list $areas $unparsed]
    }

    set kit_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach memory $memories {
        lappend kit_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$memory.lef
    }
    set kit_areas {}
    set kit_macros {}
    set problems {}
    foreach path $kit_files {
        if {![file exists $path]} {
            lappend problems "$path is missing"
            continue
        }
        lassign [antenna_statements $path] areas unparsed
        lappend problems {*}$unparsed
        foreach line [split [read_text $path] \n] {
            if {[regexp {^MACRO (\S+)} $line -> macro]} {
                lappend kit_macros $macro
            }
        }
        dict for {key entries} $areas {
            set largest 0.0
            foreach entry $entries {
                lassign $entry value layer model
                if {$model ne "OXIDE1"} {
                    lappend problems "[join [lrange $key 0 1] /]: $model area in the kit"
                }
                set largest [expr {max($largest, $value)}]
            }
            dict set kit_areas $key $largest
        }
    }

    # Sums over the cell pins on each port net
    set sums {}
    set cells {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set gate 0.0
        set diffusion 0.0
        set on_net {}
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set macro [[[$iterm getInst] getMaster] getName]
                set cell_pin [[$iterm getMTerm] getName]
                if {$macro ni $kit_macros} {
                    lappend problems "$name: $macro is in none of the kit's LEF files"
                }
                if {[dict exists $kit_areas [list $macro $cell_pin GATE]]} {
                    set gate [expr {$gate + [dict get $kit_areas [list $macro $cell_pin GATE]]}]
                }
                if {[dict exists $kit_areas [list $macro $cell_pin DIFF]]} {
                    set diffusion [expr {$diffusion + [dict get $kit_areas [list $macro $cell_pin DIFF]]}]
                }
                dict incr on_net $macro/$cell_pin
            }
        }
        dict set sums $name [list $gate $diffusion [dict size $on_net]]
        set kinds [lmap {cell count} $on_net {expr {$count > 1 ? "$count x $cell" : $cell}}]
        dict set cells $name [join [lrange $kinds 0 2] {, }][expr {[llength $kinds] > 3 ? " and\
            [expr {[llength $kinds] - 3}] more kinds" : ""}]
    }

    # The abstract's own statements, one of each kind at most, on the pin's layer
    lassign [antenna_statements $lef] lef_areas unparsed
    set problems [lsort -unique [concat $problems $unparsed]]
    proc antenna_differences {name direction layer sums lef_areas} {
        set differences {}
        lassign [dict get $sums $name] gate diffusion cell_pins
        foreach {kind expected} [list GATE $gate DIFF $diffusion] {
            set key [list $::top $name $kind]
            set statement ANTENNA${kind}AREA
            if {![dict exists $lef_areas $key]} {
                if {$expected > 0} {
                    lappend differences "no $statement, database [format %.5g $expected]"
                }
                continue
            }
            set entries [dict get $lef_areas $key]
            if {[llength $entries] > 1} {
                lappend differences "[llength $entries] $statement statements"
                continue
            }
            lassign [lindex $entries 0] value lef_layer model
            if {abs($value - $expected) > 1e-4} {
                lappend differences "$statement $value, database [format %.5g $expected]"
            }
            if {$lef_layer ne $layer} {
                lappend differences "$statement on [expr {$lef_layer eq "" ? "no layer" : $lef_layer}], pin on $layer"
            }
            if {$kind eq "GATE" && $model ne "OXIDE1"} {
                lappend differences "$statement under $model"
            }
        }

        # A recomputed zero on a connected pin means that a cell's areas were not found, not that the pin is safe
        if {$direction eq "INPUT" && $cell_pins && $gate == 0} {
            lappend differences "no gate found behind the input"
        }
        if {$direction eq "OUTPUT" && $diffusion == 0} {
            lappend differences "no driver found behind the output"
        }
        return $differences
    }

    # Listed pins, a few from every interface, then the whole abstract
    set listed {met_valid met_data[0] met_ready trj_valid trj_data[31] trj_ready act_ready act_valid act_data[19]
        act_index[3] reg_req reg_wdata[0] reg_addr[15] reg_ack reg_rdata[31] sample_strobe status_busy status_overrun
        scan_en scan_in[0] scan_out[8] test_mode clk_servo clk_reg rst_servo_n rst_reg_n}
    report [format "%-4s %-7s %-15s %10s %10s   %s" "" "" pin "gate (um2)" "diff (um2)" "cells on the net"]
    foreach name $listed {
        if {![dict exists $expected $name] || ![dict exists $found $name]} {
            item 0 [format "antenna %-15s not a signal pin of both the database and the abstract" $name]
            continue
        }
        lassign [dict get $expected $name] direction shapes
        set layer [lindex $shapes 0 0]
        set differences [antenna_differences $name $direction $layer $sums $lef_areas]
        lassign [dict get $sums $name] gate diffusion
        item [expr {![llength $differences]}] [format "antenna %-15s %10.5g %10.5g   %s%s" $name $gate $diffusion \
            [dict get $cells $name] [expr {[llength $differences] ? " ([join $differences {, }])" : ""}]]
    }
    set compared 0
    set differing {}
    dict for {name pin} $expected {
        if {![dict exists $found $name]} continue
        lassign $pin direction shapes
        set differences [antenna_differences $name $direction [lindex $shapes 0 0] $sums $lef_areas]
        incr compared
        if {[llength $differences]} {
            lappend differing "$name: [join $differences {, }]"
        }
    }
    foreach key [dict keys $lef_areas] {
        if {![dict exists $expected [lindex $key 1]]} {
            lappend differing "[lindex $key 1]: antenna statement on a pin that the database does not have"
        }
    }
    item [expr {![llength $differing] && ![llength $problems] && $compared > 0}] "antenna areas: $compared signal\
        pins compared with [llength $kit_files] kit LEF files, [llength $differing] differ, [llength $problems]\
        unread"
    foreach line [lrange [concat $problems $differing] 0 9] {
        report "       $line"
    }
    if {[llength $problems] + [llength $differing] > 10} {
        report "       ... [expr {[llength $problems] + [llength $differing] - 10}] more"
    }

    # Partial metal and cut areas: each signal pin's own wiring, rebuilt from the final database's wire paths
    # The views script sums odb's segment shapes. Here each segment is drawn again from its two points, the layer's
    # width (the wrong-way width against the layer's direction, or a rule's width) and the point's extension, half
    # the width where none is stored. Both count every shape whole, so overlaps count twice, and both add the pin's
    # own rectangles. A patch is read from its stored operands, which the decoder does not return in Tcl.
    proc segment_area {layer width rule from to} {
        lassign $from x1 y1 extension1
        lassign $to x2 y2 extension2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$length == 0 || ($x1 != $x2 && $y1 != $y2)} {
            error "segment ($x1 $y1) to ($x2 $y2) on [$layer getName] is not rebuilt"
        }
        set across $width
        set wrong_way [expr {$x1 != $x2 ? "VERTICAL" : "HORIZONTAL"}]
        if {!$rule && [$layer getDirection] eq $wrong_way} {
            set across [$layer getWrongWayWidth]
        }
        foreach name {extension1 extension2} {
            if {[set $name] eq ""} {
                set $name [expr {$width / 2}]
            }
        }
        return [expr {2 * ($across / 2) * ($length + $extension1 + $extension2)}]
    }

    proc decoded_areas {bterm} {
        set areas {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr areas [[$box getTechLayer] getName] \
                    [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            }
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            return $areas
        }
        set wire [$net getWire]
        set kinds {}
        foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
            dict set kinds [set ::odb::dbWireDecoder_$kind] $kind
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points {}
        set last {}
        set branch 0
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            set kind [expr {[dict exists $kinds $opcode] ? [dict get $kinds $opcode] : "opcode $opcode"}]
            switch -- $kind {
                PATH - JUNCTION {
                    set layer [$decoder getLayer]
                    set width [$layer getWidth]
                    set rule 0
                    set last {}
                    if {$kind eq "JUNCTION"} {
                        set last [list {*}[dict get $points [$decoder getJunctionValue]] ""]
                        set branch 1
                    }
                }
                RULE {
                    set width [[$decoder getRule] getWidth]
                    set rule 1
                }
                POINT - POINT_EXT {
                    # A branch restates the point that it starts from, with its own extension if it has one
                    set point [expr {$kind eq "POINT" ? [list {*}[$decoder getPoint] ""] : [$decoder getPoint_ext]}]
                    if {$branch && [lrange $point 0 1] eq [lrange $last 0 1]} {
                        set last {}
                    }
                    if {[llength $last]} {
                        dict incr areas [$layer getName] [segment_area $layer $width $rule $last $point]
                    }
                    set last $point
                    set branch 0
                    dict set points [$decoder getJunctionId] [lrange $point 0 1]
                }
                VIA - TECH_VIA {
                    set via [expr {$kind eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                    foreach box [$via getBoxes] {
                        dict incr areas [[$box getTechLayer] getName] \
                            [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
                    }

                    # The wire leaving a via starts at the via with the default extension
                    set layer [$decoder getLayer]
                    if {!$rule} {
                        set width [$layer getWidth]
                    }
                    set last [list {*}[lrange $last 0 1] ""]
                    dict set points [$decoder getJunctionId] [lrange $last 0 1]
                }
                RECT {
                    set start [$decoder getJunctionId]
                    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$start + $offset}]}] x1 y1 x2 y2
                    dict incr areas [[$decoder getLayer] getName] [expr {abs(($x2 - $x1) * ($y2 - $y1))}]
                }
                ITERM - BTERM {}
                default {
                    error "[$net getName]: $kind is not rebuilt"
                }
            }
        }
        return $areas
    }

    # Rebuilt figures in um2 by statement kind, every signal pin
    set tech [$final getTech]
    set square [expr {double($units) * $units}]
    set partials {}
    set rebuild_problems {}
    set used {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[catch {decoded_areas $bterm} areas]} {
            lappend rebuild_problems "$name: $areas"
            continue
        }
        set net [$bterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] && [$net getWire] eq "NULL"} {
            lappend rebuild_problems "$name: the net reaches cells but has no routed wire"
        }
        set figures {PARTIALMETAL {} PARTIALCUT {}}
        foreach layer [$tech getLayers] {
            if {[dict exists $areas [$layer getName]]} {
                set kind [expr {[$layer getType] eq "CUT" ? "PARTIALCUT" : "PARTIALMETAL"}]
                dict set figures $kind [$layer getName] [expr {[dict get $areas [$layer getName]] / $square}]
                dict set used [$layer getName] $kind
            }
        }
        dict set partials $name $figures
    }

    # One statement of each kind on every layer with a figure, within 0.0001 um2 or 0.1%, and none elsewhere
    proc partial_differences {name partials lef_areas} {
        set differences {}
        dict for {kind figures} [dict get $partials $name] {
            set statement ANTENNA${kind}AREA
            set stated {}
            set key [list $::top $name $kind]
            foreach entry [expr {[dict exists $lef_areas $key] ? [dict get $lef_areas $key] : {}}] {
                lassign $entry value layer
                if {$layer eq ""} {
                    lappend differences "$statement $value without a layer"
                } elseif {[dict exists $stated $layer]} {
                    lappend differences "two $statement statements on $layer"
                } else {
                    dict set stated $layer $value
                }
            }
            dict for {layer expected} $figures {
                if {![dict exists $stated $layer]} {
                    lappend differences "no $statement on $layer, database [format %.4f $expected]"
                    continue
                }
                set value [dict get $stated $layer]
                if {abs($value - $expected) > max(1e-4, 1e-3 * $expected)} {
                    lappend differences "$statement $value on $layer, database [format %.4f $expected]"
                }
                dict unset stated $layer
            }
            dict for {layer value} $stated {
                lappend differences "$statement $value on $layer, none in the database"
            }
        }
        return $differences
    }

    # Listed pins, one column for each layer with a figure on any pin, metal before cut
    set header [format "%-4s %-7s %-15s" "" "" pin]
    set column_layers {}
    foreach kind {PARTIALMETAL PARTIALCUT} {
        foreach layer [$tech getLayers] {
            if {[dict exists $used [$layer getName]] && [dict get $used [$layer getName]] eq $kind} {
                append header [format " %8s" [$layer getName]]
                lappend column_layers [list $kind [$layer getName]]
            }
        }
    }
    report "$header   (partial area, um2)"
    foreach name $listed {
        if {![dict exists $partials $name] || ![dict exists $found $name]} {
            item 0 [format "partial %-15s not rebuilt, or not a signal pin of both the database and the abstract" $name]
            continue
        }
        set line [format "partial %-15s" $name]
        foreach column $column_layers {
            lassign $column kind layer
            set figures [dict get $partials $name $kind]
            if {[dict exists $figures $layer]} {
                append line [format " %8.4f" [dict get $figures $layer]]
            } else {
                append line [format " %8s" -]
            }
        }
        set differences [partial_differences $name $partials $lef_areas]
        item [expr {![llength $differences]}] "$line[expr {[llength $differences] ? \
            " ([join $differences {, }])" : ""}]"
    }
    set compared 0
    set figure_count 0
    set differing {}
    dict for {name figures} $partials {
        if {![dict exists $found $name]} continue
        incr compared
        dict for {kind layers} $figures {
            incr figure_count [dict size $layers]
        }
        set differences [partial_differences $name $partials $lef_areas]
        if {[llength $differences]} {
            lappend differing "$name: [join $differences {, }]"
        }
    }
    item [expr {![llength $differing] && ![llength $rebuild_problems] && $compared > 0 && $figure_count > 0}] \
        "partial areas: $compared signal pins rebuilt from the wires of [file tail $database], $figure_count figures,\
        [llength $differing] differ, [llength $rebuild_problems] not rebuilt"
    foreach line [lrange [concat $rebuild_problems $differing] 0 9] {
        report "       $line"
    }
    if {[llength $rebuild_problems] + [llength $differing] > 10} {
        report "       ... [expr {[llength $rebuild_problems] + [llength $differing] - 10}] more"
    }
    finish
}

# Timing view at one corner, timed in a one-instance netlist and compared with the flat run
if {$step eq "model"} {
    set corner [setting CORNER]
    set liberty [file join [setting VIEWS_DIR] ${top}_$corner.lib]
    if {![file exists $liberty]} {
        item 0 "$corner timing view: $liberty is missing"
        finish
    }
    sta::redirect_string_begin
    set failed [catch {read_liberty $liberty} message]
    set log [sta::redirect_string_end]
    set complaints [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} $log]
    set cell [sta::find_liberty_cell $top]
    if {$failed || [llength $complaints] || $cell eq "NULL"} {
        set reason [expr {$failed ? $message : [llength $complaints] ? [lindex $complaints 0] : "no cell $top"}]
        item 0 "$corner timing view read: [file tail $liberty] ($reason)"
        finish
    }

    # Ports against the database's
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set range ""
        if {[$port is_bus]} {
            regexp {\[\d+:\d+\]$} [$port bus_name] range
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set ports [get_name $member] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            dict set ports [get_name $port] [sta::liberty_port_direction $port]
        }
        lappend declarations "  [sta::liberty_port_direction $port] $range [get_name $port];"
        lappend connections "    .[get_name $port]([get_name $port])"
    }
    $iterator finish
    set port_file [file join $work ports_$corner.txt]
    if {![file exists $port_file]} {
        item 0 "$corner timing view ports: the flat run wrote no port list"
        finish
    }
    set differences {}
    set signals 0
    foreach line [split [string trim [read_text $port_file]] \n] {
        lassign $line name direction use
        if {$use in {POWER GROUND}} {
            if {![dict exists $ports $name]} {
                lappend differences "$name missing"
            }
            dict unset ports $name
            continue
        }
        incr signals
        if {![dict exists $ports $name]} {
            lappend differences "$name missing"
        } elseif {[dict get $ports $name] ne $direction} {
            lappend differences "$name [dict get $ports $name], database $direction"
        }
        dict unset ports $name
    }
    dict for {name direction} $ports {
        lappend differences "$name not in the database"
    }
    item [expr {![llength $differences]}] "$corner timing view ports: $signals signal pins of the database,\
        [llength $differences] differ[expr {[llength $differences] ? " ([join [lrange $differences 0 4] {, }])" : ""}]"

    # One-instance netlist
    set netlist [file join $work model_$corner.v]
    set names [lmap declaration $declarations {lindex $declaration end}]
    write_text $netlist "module view_top ([join [lmap name $names {string trimright $name ";"}] {, }]);\n[join\
        $declarations \n]\n  $top block (\n[join $connections ",\n"]\n  );\nendmodule\n"
    read_verilog $netlist
    link_design view_top
    read_sdc [file join $work check.sdc]
    set figures [port_slacks]

    # Comparison
    set flat_file [file join $work flat_$corner.txt]
    if {![file exists $flat_file]} {
        item 0 "$corner timing view: no flat figures to compare with"
        finish
    }
    set flat {}
    foreach line [split [string trim [read_text $flat_file]] \n] {
        dict set flat [lindex $line 0] [lrange $line 2 3]
    }
    set constraints [block_constraints]
    set setup_uncertainty [dict get $constraints setup]
    set hold_uncertainty [dict get $constraints hold]
    set periods {}
    dict for {interface ports} $interfaces {
        foreach port [concat {*}[lrange $ports 1 2]] {
            dict set periods $port [lindex [dict get $constraints clocks [lindex $ports 0]] 0]
        }
    }
    report [format "%-41s%-32s   %s" "" "setup slack (ns)" "hold slack (ns)"]
    report [format "%-4s %-6s %-18s %-9s %7s %7s %10s %5s   %7s %7s %10s %5s" "" corner port direction flat model \
        difference limit flat model difference limit]
    foreach line $figures {
        lassign $line port direction model_setup model_hold
        if {![dict exists $flat $port]} {
            item 0 [format "%-6s %-18s not timed in the flat run" $corner $port]
            continue
        }
        lassign [dict get $flat $port] flat_setup flat_hold
        if {"none" in [list $flat_setup $flat_hold $model_setup $model_hold]} {
            item 0 [format "%-6s %-18s %-6s no constrained path: setup flat %s model %s, hold flat %s model %s" \
                $corner $port $direction $flat_setup $model_setup $flat_hold $model_hold]
            continue
        }

        # Arc behind each slack: setup check or clock-to-output, hold check or minimum clock-to-output
        set setup_arc [expr {abs([dict get $periods $port] - $setup_uncertainty - $flat_setup)}]
        set hold_arc [expr {abs($flat_hold + $hold_uncertainty)}]
        set setup_limit [expr {$tolerance_base + $tolerance_share * $setup_arc}]
        set hold_limit [expr {$tolerance_base + $tolerance_share * $hold_arc}]
        set setup_difference [expr {$model_setup - $flat_setup}]
        set hold_difference [expr {$model_hold - $flat_hold}]
        set ok [expr {abs($setup_difference) <= $setup_limit && abs($hold_difference) <= $hold_limit}]
        item $ok [format "%-6s %-18s %-9s %7.3f %7.3f %+10.3f %5.3f   %7.3f %7.3f %+10.3f %5.3f" $corner $port \
            $direction $flat_setup $model_setup $setup_difference $setup_limit $flat_hold $model_hold \
            $hold_difference $hold_limit]
    }
    finish
}

error "unknown VIEWS_STEP $step"
