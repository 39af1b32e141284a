# Servo-clock insertion delay and skew of a database at the slow corner
# Run from the project's root: CLOCK_DB names the database, CLOCK_SPEF its parasitics if any; a failure exits with 1.

proc fail {message} {
    puts "CLOCK TREE FAIL: $message"
    exit 1
}

if {![info exists ::env(CLOCK_DB)] || $::env(CLOCK_DB) eq ""} {
    fail "no database given (CLOCK_DB)"
}
if {![file exists $::env(CLOCK_DB)]} {
    fail "$::env(CLOCK_DB) is missing"
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    fail "$spef is missing"
}

# Limits of the specification, in ns
# The overrides exist only to show the check failing on a tighter limit.
set insertion_limit 2.7
set skew_limit 0.6
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

# Slow corner, with the standard cells' Liberty that sign-off and the layout stages read
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics: the given SPEF, else extraction of the routed wires, else an estimate from placement
set clock_net [[$block findBTerm clk_servo] getNet]
if {$spef ne ""} {
    read_spef $spef
    set source "SPEF $spef"
} elseif {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
    # The timer reads extracted parasitics only from a SPEF, so they go through a temporary file
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    close [file tempfile extracted .spef]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    set source "extracted from the routing"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set source "estimated from placement"
}

# Arrival at every leaf, flops and SRAM clock pins alike
# A leaf's latency is taken midway between its early and late arrival, as the port budgets count it, so the 5%
# derate of the functional constraints cancels out of both figures.
set groups {flops {} SRAMs {}}
set clocked_macros {}
set earliest {}
set latest {}
set early_minimum {}
set late_maximum {}
foreach pin [all_registers -clock clk_servo -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e10} {
        fail "clk_servo does not arrive at [get_full_name $pin]"
    }
    set arrival [expr {0.5 * ($early + $late)}]
    if {$early_minimum eq "" || $early < $early_minimum} {
        set early_minimum $early
    }
    if {$late_maximum eq "" || $late > $late_maximum} {
        set late_maximum $late
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        dict lappend groups SRAMs $arrival
        dict set clocked_macros [$inst getName] 1
    } else {
        dict lappend groups flops $arrival
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}
if {$latest eq ""} {
    fail "no leaf of clk_servo"
}

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}

# Figures
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "database    $::env(CLOCK_DB)"
puts "parasitics  $source"
puts [format "%-8s %7s %9s %9s" group leaves "min (ns)" "max (ns)"]
dict for {group arrivals} $groups {
    if {[llength $arrivals]} {
        puts [format "%-8s %7d %9.3f %9.3f" $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals]]
    }
}
puts [format "SRAMs clocked %d of %d" [dict size $clocked_macros] $macros]
puts [format "insertion   %.3f ns  limit %.3f  at %s" $insertion $insertion_limit [lindex $latest 1]]
puts [format "skew        %.3f ns  limit %.3f  earliest %s" $skew $skew_limit [lindex $earliest 1]]
puts [format "late %.3f ns, early to late spread %.3f ns (not judged)" $late_maximum \
    [expr {$late_maximum - $early_minimum}]]

set misses {}
if {[dict size $clocked_macros] != $macros} {
    lappend misses "[expr {$macros - [dict size $clocked_macros]}] SRAMs have no clk_servo leaf"
}
if {$insertion > $insertion_limit} {
    lappend misses [format "insertion delay %.3f ns" $insertion]
}
if {$skew > $skew_limit} {
    lappend misses [format "skew %.3f ns" $skew]
}
if {[llength $misses]} {
    fail [join $misses ", "]
}
puts "CLOCK TREE PASS"
