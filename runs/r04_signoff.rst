Run r04: first sign-off of both routed revisions
================================================

Commit ff57fa1 with ``signoff/common.toml`` of that commit's successor (crossing entry of the register-side reset
and the allowed address bits). The databases of run r03. Each group ran alone with its own ``--out``
(``signoff run signoff/cabimas_b.toml --only timing --out build/signoff/b_timing`` and so on), side by side,
because a whole run would not have finished in the time left. The groups still running when this record was
written are listed at the end.

What passed
-----------

In both revisions: the ten bench runs on the final netlist from random and all-ones starts (gatesim), equivalence
of the final netlist with the synthesized one (revision B against revision A's netlist), the final netlist against
the RTL, structure, crossings, size, placement, grid, antennas, parasitics, corners, clocks, sdc, constrained and
exceptions, macros, power and static drop:

::

    cabimas_a: clock_latency_ns=2.168 clock_skew_ns=0.582 port_skew_ns=0.124 clock_slew_ps=58.6 hold_slack_ns=+0.021
    cabimas_b: clock_latency_ns=2.232 clock_skew_ns=0.469 port_skew_ns=0.140 clock_slew_ps=66.9
    cabimas_a: power_mw=69.108 (clock 32.8) over the workload
    cabimas_b: power_mw=68.947 (clock 32.7, sequential 31.3, macros 0.67) over the workload

Each of those printed ``nothing fails under the pending row ...: remove the row``, which is how the pending list
was cut down to what follows.

What failed
-----------

Setup at the slow corner::

    cabimas_a  setup -0.963 ns  u_frontend.state_q[1] to u_sequencer.broadcast_q[49]; 1115 of 16640 endpoints
    cabimas_a  recovery -0.430 ns  u_rst_sync_servo.stage2_q to u_gain_scheduler.grid_column_q[2]/RESET_B
    cabimas_b  setup -0.835 ns  g_lane[4].u_lane.read_result_from_y_q to sat_result_q; 982 of 16640 endpoints
    cabimas_b  hold  -0.070 ns  g_lane[5].u_lane.arrive_data_q[28] to the bank's A_DIN[28]

The worst path of revision B shows the cause that runs through most of the misses. A select register of the result
path fans out through six levels of small buffers (1.4 ns), and one ``sg13g2_o21ai_1`` then drives 123 fF with a slew
of 1.84 ns (1.5 ns of delay). The post-route repair left both. The clock tree also starts with five delay buffers
(0.6 ns) that the tree builder added at the root to balance the SRAM clock pins against the flops.

Electrical limits fail on 94 slew pins and 107 capacitance pins in revision A and on 11 and 104 in B, mostly the lane
products that cross to the east side (``lane_product_q``, up to 460 fF) and the decoupling tree's inputs. The router
found no violation, but the trace found one VDD to VSS short on Metal5 at (55.080, 321.585) um in the grid of both
revisions, and LVS of revision B found VDD and VSS shorted at the pins of ``u_s1_ram`` (2053.92, 931.77) um, where the
Metal5 straps cross the SRAM's supply pins.

Fixes for the next run, in order:

1. In the RTL, register the selects of the shifter and of the result path in several copies, one for each slice of
   the accumulators, so that no select passes through a buffer tree. The same for the front end's state into the
   broadcast word.
2. Register the lane products once more at the lane edge, or buffer them on a planned route, for the 2 mm trip to
   the decoupling tree. That costs one cycle of the 11 cycles of latency margin.
3. Rebuild the tree without the root delay chain, by hanging the SRAM clock pins on the register tree, and give the
   reset tree the same care as the clock.
4. Run ``repair_design`` after routing, and find the two supply shorts in the grid script.

Not finished
------------

DRC of both GDS (the kit's deck on a 2.7 mm2 die) and LVS of revision A were still running when the session's time
ran out, so they have no result here. The whole run with ``--record`` has not been made.

Own checks on the final databases
---------------------------------

``runs/r04/pins.txt`` is the output of ``scripts/compare_pins.py`` on the two final DEFs: the 70 west, 85 south and
26 east pins of revision B have revision A's layers and coordinates, and the 28 north pins keep their order and x
positions, 148.26 um lower with the edge.

``scripts/check_scan.sh build/cabimas_a/6_final.odb`` shifted a pattern through all nine chains of the final netlist
of revision A (997 or 998 flops in chains 0 to 7, 90 in chain 8): ``SCAN PASS: 9 chains, 8069 flops``. It was not
run on revision B's final netlist, and ``scripts/check_clock_tree.tcl`` and the four-state check were not run on
the final databases.
