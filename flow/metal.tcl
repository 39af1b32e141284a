# Metal-only change: routed nets spliced into the base, wires that the extractor splits written again, final views
source [file join [file dirname [info script]] setup.tcl]

set level [file dirname $::env(OUTPUT)]
set reports $::env(REPORTS_DIR)
set output [file rootname $::env(OUTPUT)]
set base_def [file join $level 6_metal_base.def]
set nets_file [file join $level 6_metal_nets.txt]
set spliced_def [file join $level 6_metal_spliced.def]
set def_script [file join [file dirname [info script]] metal_def.py]

exec $::env(PYTHON) $def_script splice $base_def [file join $level 6_metal_routed.def] $nets_file $spliced_def

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $spliced_def
set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] wires.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares as the placement stage left them
# A DEF carries no dont_touch, so the spare gates, their ties and tie nets get it again. Spare flops and their scan
# buffers stay free, as in the flow.
foreach inst [$block getInsts] {
    if {[regexp {^spare_c\d{3}_(flop|flop_reg)$} [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_c\d{3}_tie_\d+_net$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Changed nets
set changed {}
set handle [open $nets_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+) (\S+) (\S+) (changed|released)$} $line -> name length pins reason]} {
        lappend changed [list $name $length $pins $reason]
    }
}
close $handle

# Wires that the extractor splits
# The spare tie nets whose pins change are the nets that it most often splits, so every changed net's wire is
# written with its collinear runs merged before anything is extracted; the metal stays exactly the same. Any other
# net that extraction below still finds partly annotated is written so too, in a second session from the spliced
# DEF, since extraction drops the router's patches from the database that it reads.
set round [expr {[info exists ::env(METAL_ROUND)] ? $::env(METAL_ROUND) : 1}]
set rewrite_file [file join $level 6_metal_rewrite.txt]
if {$round == 1} {
    file delete $rewrite_file
}
set rewritten [read_names $rewrite_file]
set merged 0
set routed 0
foreach entry $changed {
    set net [$block findNet [lindex $entry 0]]
    if {[$net getWire] ne "NULL"} {
        incr merged [merge_collinear_segments $net]
        incr routed
    }
}
foreach name $rewritten {
    incr merged [merge_collinear_segments [$block findNet $name]]
}
set checked_file [file join $level 6_metal_checked.txt]
set handle [open $checked_file w]
puts -nonewline $handle [join [concat [lmap entry $changed {lindex $entry 0}] $rewritten] \n]
close $handle

# Layout, written before extraction, which drops the router's patches
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $::env(OUTPUT)
write_def $output.def
write_verilog -remove_cells $fill_cells $output.v

# Own wiring check against the base
set wiring_report [file join $reports metal_wiring.txt]
if {[catch {exec $::env(PYTHON) $def_script compare $base_def $output.def $checked_file --lef $::env(TECH_LEF) \
    --report $wiring_report} message]} {
    error "metal: the wiring check failed:\n$message"
}
puts $message

# Antennas of the routed nets alone; the base's own are sign-off's to judge
set antennas 0
set antenna_nets {}
foreach entry $changed {
    set name [lindex $entry 0]
    set count [check_antennas -net $name]
    if {$count} {
        incr antennas $count
        lappend antenna_nets $name
    }
}
set handle [open [file join $level 6_metal_spares.txt]]
set spare_lines [lmap line [split [string trim [read $handle]] \n] {regexp -inline -all {\S+} $line}]
close $handle
extracted_reports $output.spef metal [list \
    spares_used [llength $spare_lines] \
    changed_nets [llength $changed] \
    routed_nets $routed \
    merged_segments $merged \
    rewritten_nets [llength $rewritten] \
    drc_violations [count_lines [file join $reports metal_drc.rpt] {violation type}] \
    antenna_violations $antennas]

# Spares by cluster and kind, each changed net's length and the slack through it
set report [open [file join $reports metal_change.txt] w]
puts $report "Spares taken"
puts $report [format "  %-20s %-8s %-10s %s" spare cluster kind cell]
foreach line [lsort $spare_lines] {
    puts $report [format "  %-20s %-8s %-10s %s" {*}$line]
}
puts $report ""
puts $report "Nets routed again whole: changed, or held nets released over a spare's output or for the router"
puts $report [format "  %-36s %-9s %5s %10s %10s %10s %10s %10s" net reason pins "base um" "new um" "setup ns" \
    "hold ns" "fast hold"]
set open_slack {}
foreach entry [lsort -index 0 $changed] {
    lassign $entry name base_length pins reason
    set net [$block findNet $name]
    set length [wire_length $net]
    set slacks {}
    foreach {corner kind} {slow max slow min fast min} {
        set sta_net [get_nets -quiet $name]
        set paths [expr {[llength $sta_net] ? [find_timing_paths -through $sta_net -path_delay $kind \
            -scenes $corner] : {}}]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            lappend slacks [format %.3f $slack]
            if {$slack < 0} {
                lappend open_slack "$name ($corner $kind $slack)"
            }
        } else {
            lappend slacks -
        }
    }
    puts $report [format "  %-36s %-9s %5d %10.1f %10.1f %10s %10s %10s" $name $reason [llength [$net getITerms]] \
        $base_length $length {*}$slacks]
}

# Slack and figures beside the base's
proc read_figures {path} {
    set figures [dict create]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $handle
    return $figures
}
set before [read_figures [file join $reports metal_before.txt]]
set after [read_figures [file join $reports metal.txt]]
puts $report ""
puts $report "Base and change"
dict for {name value} $after {
    puts $report [format "  %-24s %12s %12s" $name [expr {[dict exists $before $name] ? [dict get $before $name] : "-"}] \
        $value]
}

set left [open_nets]
set shown [join [lrange $left 0 9] {, }][expr {[llength $left] > 10 ? " and more" : ""}]
puts $report ""
puts $report "Other nets whose wires are written again for the extractor: [llength $rewritten] [join $rewritten {, }]"
puts $report "Nets with open or missing parasitics after extraction: [llength $left] $shown"
close $report
if {[llength $left] && $round == 1} {
    puts "metal: [llength $left] nets with open or missing parasitics ($shown), written again in a second session"
    set handle [open $rewrite_file w]
    puts $handle [join $left \n]
    close $handle
    set ::env(METAL_ROUND) 2
    exec openroad -no_init -exit -threads [thread_count] [info script] >@ stdout 2>@ stderr
    exit 0
}
puts "metal: setup [worst_slack -max], hold [worst_slack -min], $antennas antenna violations, [llength $left] nets\
    with open or missing parasitics ($shown)"
set faults {}
if {[llength $left]} {
    lappend faults "[llength $left] nets with open or missing parasitics: $shown"
}
if {$antennas} {
    lappend faults "antenna violations on [join $antenna_nets {, }]; a cluster's diode on the net mends one"
}
if {[llength $open_slack]} {
    lappend faults "negative slack through changed nets: [join $open_slack {, }]; a cluster's delay cell in series\
        mends a hold miss"
}
if {[llength $faults]} {
    error "metal: [join $faults {; }]"
}
