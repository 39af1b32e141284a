# Timing, parasitics and cell choice, read by every stage after the design

read_sdc $::env(SDC_FUNC)

# Wire estimates
# Sign-off reads the extracted capacitance 12% higher at the slow corner and 12% lower at the fast one. On the first
# routed database our placement estimate came within 3% of the nominal extraction in all, but 2 to 8% under it on
# nets above 5 fF, which are the ones that matter. The kit's layer values are therefore read with their capacitance
# scaled for each corner, so that repair before routing works against wires like those of sign-off.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set kit_rc [split [read $handle] \n]
close $handle
foreach corner {slow fast} scale [list $::env(WIRE_CAP_SCALE_SLOW) $::env(WIRE_CAP_SCALE_FAST)] {
    foreach line $kit_rc {
        if {[regexp {^(set_(layer|wire)_rc .*-capacitance )([0-9.eE+-]+)(.*)$} $line -> head kind value tail]} {
            eval "$head[expr {$value * $scale}]$tail -corner $corner"
        } elseif {[string match set_* $line]} {
            eval "$line -corner $corner"
        }
    }
    # Clock wires: the kit's estimate (2.49 ohm/um) is that of thin layers. In r05's routed revision A the clock nets
    # above the leaves ran 40% on Metal3, 24% on Metal4, 18% each on Metal2 and Metal5, which averages 1.33 ohm/um
    # and 0.159 fF/um. The tree builder balanced its long clock-gate branches on the kit's figure, and after routing
    # they came 0.3 ns early. The measured mix is used instead, its capacitance scaled per corner as above.
    set_wire_rc -clock -resistance 1.33E-03 -capacitance [expr {1.585E-04 * $scale}] -corner $corner
}

set_dont_use $::env(DONT_USE_CELLS)

# Setup margin of the repairs before routing
# The layout stages time with sign-off's Liberty, so this margin covers only the estimates: from the clock tree
# stage's placement estimate to extraction, run r08 lost 0.14 ns in revision B (-0.124 to -0.264 ns, timed with the
# kit's Liberty both times). Up to r08 the kit's Liberty, 0.2 to 0.25 ns slower on these paths, stood in for it
# beside margins of 0.05 and 0.1 ns.
set ::setup_margin 0.25

