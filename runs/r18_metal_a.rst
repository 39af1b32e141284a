Run r18: release 2.1's metal-only change on revision A's kept base
==================================================================

The metal-only stages (``make metal``, commit 65f5d12 with the base of revision A) ran in a clean clone on A's kept
base, release 2.0's final DEF (``eco/bases.txt``), with ``THREADS=6``. The base's digest matched. The stage took
seven spares of clusters c124 and c103 by ``eco/halt_on_fault.txt`` and routed 23 nets, every other net held as
special wiring. Its report (``reports/metal_change.txt``):

.. code-block:: text

    spare_c103_aoi21     c103     aoi21      sg13g2_a21oi_1
    spare_c103_mux2      c103     mux2       sg13g2_mux2_1
    spare_c103_nand2     c103     nand2      sg13g2_nand2_1
    spare_c103_nor2      c103     nor2       sg13g2_nor2_1
    spare_c103_oai21     c103     oai21      sg13g2_o21ai_1
    spare_c124_flop      c124     flop       sg13g2_sdfrbpq_1
    spare_c124_mux2      c124     mux2       sg13g2_mux2_1

    net                                  reason     pins    base um     new um   setup ns    hold ns  fast hold
    net12694                             changed       3      599.0      664.0      5.249      1.017      0.349
    net12695                             changed       3      621.6      670.4      4.959      0.961      0.330
    net12696                             changed       3      593.0      663.6      4.921      1.021      0.347
    u_regfile.access_wdata\[1\]          changed       5      168.8      202.9      5.066      0.591      0.181
    read_data_1_next                     changed       2        0.0       47.0      1.409      0.762      0.265

The three event nets (``net12694`` to ``net12696``, from repeaters that repair put at about x = 960 um) cross from
there to the register file and were routed again whole, 664 to 670 um, with 4.9 ns of setup slack or more. Of the
23 nets routed, 20 are changed nets (four of them the tie nets of the taken spares) and three were released
because held wires lay over a taken spare's output. The wiring check compared the other 75,115 nets (506,014 segments and
559,302 vias) with the base and found them equal. The router left no violation, no routed net has an antenna miss,
and extraction annotated every net.

.. list-table:: Flow figures, base and change
   :header-rows: 1

   * - Figure
     - Base (release 2.0)
     - Release 2.1
   * - Setup, slow corner (ns)
     - +0.009
     - +0.009
   * - Hold, fast corner (ns)
     - +0.051
     - +0.051
   * - Cells, area (um2)
     - 78,752, 1,274,560
     - 78,752, 1,274,560
   * - Spares used
     - 0
     - 7 (one flop, two mux2, an oai21, a nand2, an aoi21 and a nor2)

The worst setup path is the base's, lane 3's ``shift_q[0]`` into ``g_accumulators[0].g_slice[0].x_q[1]``, far
from the register file, with +0.009 ns before and after.

Sign-off
--------

``signoff run signoff/cabimas_a.toml`` on this layout, with its views built but not committed, passed 30 classes
and failed two. ``rebuilt`` failed because the committed views are still release 2.0's. ``frozen`` failed because
its first configuration read the base DEF with the platform's LEF, which lacks the kit's ``viaTop1Array`` rule of
the power grid (ODB-0421), and then listed Metal1 to Via4 as the layers held to the base, where the list names the
layers that must not change. With the base written as a database and ``layers`` set to TopVia1 to TopMetal2,
``signoff run --only frozen`` passed 11 of 11 items: 0 cells added, removed, resized or moved, 22 nets rerouted.
Among the classes that passed are equiv (against the resynthesized release 2.1 RTL), rtl, gatesim with the
``halt`` program on the final netlist, routing, drc, lvs, antenna, parasitics, slack (setup +0.00914 ns, hold
+0.050542 ns) and record. Power came to 77.374 mW.

Not run
-------

Revision B's change: on B's base the stage routed its nets and then stopped on one antenna miss on the rerouted
event net ``ev_overrun`` (``metal: antenna violations on ev_overrun; a cluster's diode on the net mends one``), so
the mapping needs a diode for it. Also not run: a full sign-off with the corrected
``[frozen]``, ``--release``, the own layout checks on the changed layout, the spare check with the taken spares, a
second run of the stage on the real base, and the power table by group.
