# Scan chains of a database, traced from scan_in to scan_out, and its netlist for the shift simulation

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Loads of a scan path
# Port and repair buffers can sit anywhere on a scan path, so each link is followed through buffers, inverters and
# delay cells, through lockup latches, and through the AND gate with scan_en ahead of each scan_out port, until it
# reaches a flop's SCD pin or a scan_out port. Each hit carries the inversions on its way and whether it passed a
# lockup latch.
proc scan_loads {start} {
    set hits {}
    set pending [list [list $start 0 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted latched
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend hits [list port $bterm $inverted $latched]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend hits [list flop $inst $inverted $latched]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match scan_out_gate_* [$inst getName]]
                      || ([string match scan_lockup_* [$inst getName]] && [[$iterm getMTerm] getName] eq "D")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set flip [string match sg13g2_inv* $master]
                        set latch [string match scan_lockup_* [$inst getName]]
                        lappend pending [list [$output getNet] [expr {$inverted ^ $flip}] [expr {$latched || $latch}]]
                    }
                }
            }
        }
    }
    return $hits
}

proc fail {message} {
    puts "SCAN FAIL: $message"
    exit 1
}

# Chains
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    fail "no scan_in port"
}

# Clock gate ahead of a flop: the clock-gate cell reached from its clock pin through the tree's buffers and
# inverters, or the clock's root. A link between flops behind different gates must pass a lockup latch.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "root [$net getName]"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            return [$cell getName]
        }
        if {![regexp {^sg13g2_(buf|inv)} $master]} {
            return "root [$net getName]"
        }
        set net [[$cell findITerm A] getNet]
    }
    return "root"
}

set on_chain {}
set lengths {}
set inversions {}
set unlatched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        fail "scan_in\[$chain\] has no net"
    }
    set members {}
    set inverted 0
    while {1} {
        set hits [scan_loads $net]
        set last [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$chain\]"}]
        if {[llength $hits] == 0} {
            fail "chain $chain ends at $last without reaching scan_out"
        }
        if {[llength $hits] > 1} {
            fail "chain $chain forks after $last into [llength $hits] scan paths"
        }
        lassign [lindex $hits 0] kind object flip latched
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "flop" && [llength $members] && !$latched
            && [clock_gate [lindex $members end]] ne [clock_gate $object]} {
            lappend unlatched "$last -> [$object getName]"
        }
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at [$object getName]"
            }
            break
        }
        if {[dict exists $on_chain $object]} {
            fail "chain $chain meets [$object getName] a second time"
        }
        dict set on_chain $object $chain
        lappend members $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$object getName], whose Q is open"
        }
    }
    lappend lengths [llength $members]
    lappend inversions $inverted
    puts [format "chain %d  %5d flops  inverted %d" $chain [llength $members] $inverted]
}

# Scan flops on no chain
set loose {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain $inst]} {
        lappend loose [$inst getName]
    }
}
puts "scan flops [expr {[dict size $on_chain] + [llength $loose]}], on chains [dict size $on_chain]"
puts "links between clock-gate branches without a lockup latch: [llength $unlatched]"
if {[llength $unlatched]} {
    fail "[llength $unlatched] links cross clock-gate branches without a lockup latch, first [lindex $unlatched 0]"
}
if {[llength $loose]} {
    fail "[llength $loose] scan flops are on no chain, first [lindex $loose 0]"
}

# Netlist and chain table for the bench
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    [file join $out netlist.v]
set header [open [file join $out chains.svh] w]
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $header
