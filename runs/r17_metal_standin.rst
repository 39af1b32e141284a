Run r17: metal-only change of release 2.1 on routed stand-ins of release 2.0
============================================================================

Release 2.0's final DEFs were not yet built when the stage was written, so it was run on stand-ins: the detailed
routing checkpoint (``5_route.odb``, before the antenna rounds and the three repair rounds) of a clean build of
commit 5d4abe5 in both revisions, written out as DEF, with a bases file of their own digests
(``METAL_BASES=build/standin/bases_route_ab.txt``). The commands were ``make metal THREADS=6`` and ``make metal-b
THREADS=6``, one at a time, beside two other layout builds on the machine. The mapping is the committed
``eco/halt_on_fault.txt``.

What the runs changed in the stage
----------------------------------

The first run on revision A stopped in the routing session with four shorts on Metal2, all between a held net and
the output of a taken spare (``spare_c103_oai21`` ``Y`` under ``_59867_``, ``spare_c124_mux2`` ``X`` under
``_59911_``)::

    violation type: Short
        srcs: net:_59867_ net:fault_halt_n
        bbox = (1597.3400, 598.3550) - (1597.5400, 598.6450) on Layer Metal2

A spare's output is open in the base, so the router was free to run other nets straight across it. The stage now
routes again, with the changed nets, every net that has a Metal1 or Metal2 shape or a via from them within spacing
of a taken spare's output. That is five nets in A and four in B, 16 to 143 um each.

Revision B then routed with two Metal2 spacing violations between changed nets and held ones
(``rsp_rdata[13]``, ``_60035_``), which 64 router iterations did not clear. The stage now releases the held nets
that the violations name and starts the routing session again from the base, at most three times. B routed clean
in the second session. Each session stops after 20 router iterations.

B's base holds ``spare_c059_tie_0_net``, the net that run r15 found split by the extractor and that the third repair
round writes again. Only the routed checkpoint was used here, so the net was still split, and the stage now writes
any net that extraction finds partly annotated again in a second session and fails if one is left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Spares taken
     - 7: ``c124`` flop and mux2, ``c103`` oai21, nand2, aoi21, nor2 and mux2
     - the same
   * - Nets changed, released, rewritten for the extractor
     - 20, 5, 0
     - 20, 6, 1 (``spare_c059_tie_0_net``)
   * - Held nets and their shapes
     - 74,859 nets, 1,202,763 shapes
     - 74,383 nets, 1,205,059 shapes
   * - Event nets, routed whole (base, new length)
     - repeater outputs ``net12694`` to ``net12696``: 593 to 624 um, now 656 to 672 um
     - ``ev_overrun``, ``ev_met_framing``, ``ev_trj_framing``: 499 to 740 um, now 570 to 699 um
   * - Event nets' setup slack, hold slack (slow, fast)
     - +4.86 to +5.27 ns, +0.95 to +1.05 ns, +0.33 to +0.36 ns
     - +5.00 to +5.46 ns, +0.90 to +1.06 ns, +0.29 to +0.33 ns
   * - Worst slack through a changed net: setup, hold (fast)
     - +1.541 ns (read data bit 1), +0.188 ns (``access_wdata[1]``)
     - +1.356 ns (read data bit 1), +0.226 ns (``rsp_rdata[13]``)
   * - Setup WNS, hold WNS (fast) of the block, base and change
     - -0.120 / +0.031 ns, -0.120 / +0.031 ns
     - -0.321 / +0.014 ns, -0.321 / +0.014 ns
   * - Router violations, antenna violations on routed nets, nets with open parasitics
     - 0, 0, 0
     - 0, 0, 0
   * - Wiring check against the base
     - passed: 74,859 untouched nets, 505,195 segments, 558,438 vias
     - passed
   * - Stage time (before, route, spliced layout)
     - 92 s, 188 s, 302 s
     - about 80 s, 383 s (two sessions), 583 s (two sessions)

The setup misses are the base's own: both stand-ins are taken before the repair rounds, and the worst path in A
(lane 5's ``product_target_copy_q[11]`` to ``lane_product_q[2]``) is the same before and after the change. The
change adds, removes, moves and resizes no cell (cells, area and utilization are equal before and after).

Two runs of revision A from the same base gave the same layout, byte for byte::

    b7faa27d2375fafef8719ebb202454608e177fc0aa51a14fd7af40ecbce48400  build/cabimas_a/6_metal.def
    740277e4a63faa93a9033f41e3bb85345ec6b2a4f22013da14e74250fefcd557  build/cabimas_a/6_metal_routed.def

A third run with the committed scripts gave the same digests. B's layout from the committed scripts has the digest
88cea7766001094d31cba70985b50d3c124d9fa877df8bfadea39d53dd5cf5be; B was run once with them.

Checks seen to fail
-------------------

``make check-metal-self-test`` moved the first Metal3 segment of ``_00592_`` by 480 nm in a copy of A's result,
and the wiring check failed on it (``FAIL untouched nets' wiring ... differ: _00592_``). The spare check, given
the mapping file, passed on A's result and failed on the base (``FAIL taken pins joined``), whose taken pins are
still on their tie nets.

The logic was checked on the netlists, not by sign-off's equivalence. ``make check-metal-cones`` cuts the next-state
cones of ``ctrl_enable``, the new register and ``rsp_rdata[1]`` at flop outputs and evaluates each over every value
of its free inputs (up to 21, 2,097,152 vectors) against the RTL's equations written over the same flops, with
``u_regfile.state[1]`` taken as the EXECUTE state. It passed in both revisions. It also shows that release 2.0's
ENABLE cone is ``write_ctrl ? wdata[0] : ENABLE`` and that its read data bit 1 is 0 on a CTRL read, which the
new gates rely on. ``make check-metal-cones-self-test`` swaps the read multiplexer's inputs in a copy of A's
netlist, and the check failed in 131,072 of 262,144 vectors. The FSM's encoding, and the rest of the design, are
left to sign-off's equivalence against the resynthesized RTL, which was not run.

Downstream of A's result, ``make final`` (GDS, 16 s) and ``make views`` (both corners, 72 s) ran unchanged, and the
scan shift simulation (``scripts/check_scan.sh``) passed on every chain (9 chains, 8,519 flops, 1,307 shift
cycles).

Not run or not checked
----------------------

The stage has not run on release 2.0's final DEFs, so ``eco/bases.txt`` has no digests yet, and the released and
rewritten nets on those bases will differ from the ones above. Sign-off, and GDS and views of B, were not run.
B's cluster distances were not measured; the clusters are the same by name and placed for B's own cells.
