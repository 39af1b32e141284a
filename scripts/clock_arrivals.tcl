# Clock arrival at the leaves of a final database, one corner per session

proc fail {message} {
    puts "CLOCK TABLE FAIL: $message"
    exit 1
}

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_REVISION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
set revision $::env(CLOCK_REVISION)
if {$revision ni {A B}} {
    fail "unknown revision $revision"
}

# Inputs of this corner
set kit_corner [string toupper $corner]
foreach name [list STD_LIB_$kit_corner MACRO_LIBS_$kit_corner] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(CLOCK_DB)
set spef "[file rootname $database]_$corner.spef"
set libraries [list $::env(STD_LIB_$kit_corner) {*}$::env(MACRO_LIBS_$kit_corner)]
foreach path [list $database $spef {*}$libraries] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# One corner only
# A pin's early and late arrival are taken over every loaded corner, so with both corners loaded the midway point
# would pair the fast corner's early arrival with the slow corner's late one.
define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $database
read_spef -corner $corner $spef

# Functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Leaves of each clock
# A leaf's arrival is taken midway between its early and late arrival under the 5% derate, as the port budgets count
# it. The mean is sign-off's own, from the procedure that the constraints source.
foreach clock {clk_servo clk_reg} {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "the functional constraints define no clock $clock"
    }
    set latches {}
    foreach pin [all_registers -clock $clock -clock_pins -level_sensitive] {
        dict set latches [get_full_name $pin] 1
    }

    set counts {flops 0 latches 0 SRAMs 0}
    set arrivals {}
    set sram_arrivals {}
    set early_minimum ""
    set late_maximum ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e10} {
            fail "$clock does not arrive at $name"
        }
        set arrival [expr {0.5 * ($early + $late)}]
        lappend arrivals $arrival
        if {$early_minimum eq "" || $early < $early_minimum} {
            set early_minimum $early
        }
        if {$late_maximum eq "" || $late > $late_maximum} {
            set late_maximum $late
        }

        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict incr counts SRAMs
            lappend sram_arrivals $arrival
        } elseif {[dict exists $latches $name]} {
            dict incr counts latches
        } else {
            dict incr counts flops
        }
    }
    if {![llength $arrivals]} {
        fail "$clock reaches no leaf"
    }

    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [mean_clock_arrival $clock]
    set srams ""
    if {[llength $sram_arrivals]} {
        set srams [format " %.3f to %.3f" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
    }

    # Rows of the list-table, one cell a line
    # Every line is tagged with the clock, so that make can list both sessions' rows clock by clock.
    puts "row $clock    * - ``$clock``"
    foreach cell [list $revision $corner [format %.3f $earliest] [format %.3f $latest] \
            [format %.3f [expr {$latest - $earliest}]] [format %.3f $mean]] {
        puts "row $clock      - $cell"
    }
    puts "row $clock      -$srams"

    puts [format "note %s %s %s: earliest early %.3f ns, latest late %.3f ns, %d flops, %d latches, %d SRAM clock pins" \
        $clock $revision $corner $early_minimum $late_maximum \
        [dict get $counts flops] [dict get $counts latches] [dict get $counts SRAMs]]
}
