# Scan chains, stitched after global placement (sourced by the gplace stage)
# Eight chains in the clk_servo domain and one in the clk_reg domain, so that no chain crosses a clock. The flops of a
# domain are ordered up and down columns of 40 um across the die and cut into equal chains. Sets chain_lines and
# scan_enable.

proc net_of_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Clock branch of a flop: the net at its clock pin, which before the tree is the clock's own net or the output of
# a clock gate
proc clock_branch {inst} {
    return [[$inst findITerm CLK] getNet]
}

# Flops of one clock-gate branch follow each other on a chain, at the place of the branch's first flop, so that a
# chain enters and leaves each branch once. Flops on the clock's own net keep their order.
proc group_branches {ordered root} {
    set branches [dict create]
    foreach inst $ordered {
        set branch [clock_branch $inst]
        if {$branch ne $root} {
            dict lappend branches $branch $inst
        }
    }
    set grouped {}
    set placed [dict create]
    foreach inst $ordered {
        set branch [clock_branch $inst]
        if {$branch eq $root} {
            lappend grouped $inst
        } elseif {![dict exists $placed $branch]} {
            dict set placed $branch 1
            lappend grouped {*}[dict get $branches $branch]
        }
    }
    return $grouped
}

# Lockup latch between two flops on different clock branches
# The latch is clocked by the launching flop's branch and is open while that clock is low, so that the next flop,
# whose clock may arrive earlier, still takes the bit launched one cycle before. Its reset is tied off.
proc lockup_latch {name from_inst data} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    lassign [$from_inst getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [clock_branch $from_inst]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return $out
}

set scan_enable [net_of_port scan_en]
set column [expr {40.0 * $dbu}]
set chain_lines {}
set lockups 0
foreach clock {clk_servo clk_reg} first {0 8} count {8 1} {
    set ordered {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set index [expr {int($x / $column)}]
        lappend ordered [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $entry 2}]
    set ordered [group_branches $ordered [net_of_port $clock]]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $ordered $from $to]

        # A chain never ends on a synchronizer's first stage, whose output would then feed the scan-out port
        if {[string match *.stage1_q* [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set index [expr {$first + $chain}]
        set previous [net_of_port "scan_in\[$index\]"]
        set previous_inst NULL
        set chain_lockups 0
        foreach inst $members {
            if {$previous_inst ne "NULL" && [clock_branch $previous_inst] ne [clock_branch $inst]} {
                set previous [lockup_latch "scan_lockup_${index}_$chain_lockups" $previous_inst $previous]
                incr chain_lockups
            }
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
            set previous_inst $inst
        }
        incr lockups $chain_lockups

        # scan_out is tied low in the RTL: the tie cell is dropped and the port joins the last flop
        set port [$block findBTerm "scan_out\[$index\]"]
        set tie [$port getNet]
        $port disconnect
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
        }

        # In functional mode the port reads 0: the last flop's output passes an AND gate with scan_en, so that the
        # port neither toggles with the data nor, after reset, carries the unknown state of a flop without reset
        # (five chains end on one; scripts/check_xprop.sh found those ports unknown on r05's netlists).
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
        lassign [[lindex $members end] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm X] connect $gated
        # The port gets its own buffer: buffer_ports leaves out a port that the constraints hold constant, as
        # scan_en = 0 does here, and in r06 sign-off found eight scan_out ports driven by the gate itself.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gated
        set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
        [$buffer findITerm X] connect $buffered
        $port connect $buffered
        lappend chain_lines [format "chain %d %-9s %5d flops %3d lockup latches  first %s  last %s" $index $clock \
            [llength $members] $chain_lockups [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
lappend chain_lines "lockup_latches $lockups"
set unchained 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$iterm getNet] ne $scan_enable} {
        incr unchained
    }
}
if {$unchained} {
    error "$unchained scan flops are on no chain"
}
