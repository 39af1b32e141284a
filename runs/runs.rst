Runs
====

One row for each run that decided something. Slack figures are at the slow corner (setup) and the fast corner
(hold) in the functional mode, in ns, from the flow's own reports unless the row says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 9 9 9 10 9 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - aea8ef5
     - RTL: bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r02 A
     - dc8dffe
     - Detailed placement
     - -0.010
     - -0.028
     - -0.514 (ideal clocks)
     - -
     - -
     - 1,102,116
   * - r02 B
     - dc8dffe
     - Detailed placement
     - +0.030
     - 0
     - -0.503 (ideal clocks)
     - -
     - -
     - 1,098,601
   * - r03 A
     - ff57fa1
     - Detailed routing, GDS
     - -0.657
     - -143.6
     - -0.011 slow, -0.002 fast
     - 0
     - 0
     - 1,203,624
   * - r03 B
     - ff57fa1
     - Detailed routing, GDS
     - -0.681
     - -115.7
     - -0.109 slow, -0.050 fast
     - 0
     - 0
     - 1,198,168
   * - r04 B
     - ff57fa1
     - Sign-off groups on r03 B
     - -0.835 (sign-off)
     - -157.3 (sign-off)
     - -0.070 (sign-off, one SRAM input)
     - -
     - 0 (router's checker), 1 short
     - 1,198,168
   * - r04 A
     - ff57fa1
     - Sign-off groups on r03 A
     - -0.963 (sign-off)
     - -192 (sign-off)
     - +0.021 (sign-off)
     - -
     - 0 (router's checker), 1 short
     - 1,203,624
   * - r05 A
     - 0f32e04 (RTL), 44e29ce (flow)
     - Routing, GDS, whole sign-off
     - -0.067 (sign-off); -0.297 flow
     - -0.858 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router), 13,600 TV1.a (deck)
     - 1,239,596
   * - r05 B
     - 0f32e04 (RTL), 44e29ce (flow)
     - Routing, GDS, whole sign-off
     - -0.075 (sign-off); -0.318 flow
     - -0.094 (sign-off)
     - +0.018 (sign-off)
     - 0
     - 0 (router), 11,590 TV1 (deck)
     - 1,235,002
   * - r06 A
     - 0f32e04 (RTL), a16defa (flow)
     - Routing, GDS, whole sign-off
     - -0.215 (sign-off); -0.320 flow
     - -0.766 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,236,786
   * - r06 B
     - 0f32e04 (RTL), a16defa (flow)
     - Routing, GDS, whole sign-off
     - -0.131 (sign-off); -0.343 flow
     - -1.351 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,237,098
   * - r07 A
     - 0f32e04 (RTL), 78cc302 (flow)
     - Routing, GDS, whole sign-off
     - +0.080 (sign-off); -0.168 flow
     - 0 (sign-off)
     - +0.045 (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,243,983
   * - r07 B
     - 0f32e04 (RTL), 78cc302 (flow)
     - Routing, GDS, whole sign-off
     - +0.105 (sign-off); -0.140 flow
     - 0 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,239,204
   * - r08 A
     - 0f32e04 (RTL), ad22d41 (flow)
     - Routing, GDS, whole sign-off: SIGNOFF PASS
     - +0.036 (sign-off); -0.170 flow
     - 0 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,258,689
   * - r08 B
     - 0f32e04 (RTL), ad22d41 (flow)
     - Routing, GDS, whole sign-off
     - -0.035 (sign-off); -0.264 flow
     - -0.102 (sign-off)
     - +0.045 (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,250,359
   * - r09 A
     - 0f32e04 (RTL), 070bcc8 (flow)
     - Repair stage on the routed database, GDS, views, whole sign-off: SIGNOFF PASS
     - +0.009 (sign-off and flow)
     - 0 (sign-off)
     - +0.012 (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,300,030
   * - r09 B
     - 0f32e04 (RTL), 070bcc8 (flow)
     - Repair stage on the routed database, GDS, views, whole sign-off
     - -0.116 (sign-off and flow)
     - -0.531 (sign-off)
     - +0.048 (sign-off)
     - 0
     - 0 (router), clean (deck)
     - 1,280,397
   * - r10 A
     - 0f32e04 (RTL), a08343b (flow)
     - Repair stage on the routed database, GDS; no sign-off run
     - -0.032 (flow)
     - -0.100 (flow)
     - +0.037 (flow)
     - 0
     - 0 (router)
     - 1,253,765
   * - r10 B
     - 0f32e04 (RTL), a08343b (flow)
     - Repair stage on the routed database, GDS; no sign-off run
     - -0.045 (flow)
     - -0.165 (flow)
     - +0.048 (flow)
     - 0
     - 0 (router)
     - 1,246,248
   * - r11 A
     - 0f32e04 (RTL), b9049c2 (flow); release 1.0 is 99df4d2
     - Clean build, repair stage (two rounds), GDS, views, whole sign-off and release
     - +0.039 (sign-off and flow)
     - 0
     - +0.052 (sign-off and flow)
     - 0
     - 0 (router), clean (deck)
     - 1,253,482
   * - r11 B
     - 0f32e04 (RTL), b9049c2 (flow); release 1.0 is 99df4d2
     - Clean build, repair stage (two rounds), GDS, views, whole sign-off and release
     - +0.008 (sign-off and flow)
     - 0
     - +0.048 (sign-off and flow)
     - 0
     - 0 (router), clean (deck)
     - 1,245,872
   * - r12 A
     - 04ca8b1 (RTL), 9952447 (patch stage); release 1.1
     - Release 1.0 rebuilt from its commit, patch of 103 cells, GDS, views, whole sign-off and release
     - +0.039 (sign-off and flow)
     - 0
     - +0.052 (sign-off and flow)
     - 0
     - 0 (router), clean (deck)
     - 1,254,378
   * - r12 B
     - 04ca8b1 (RTL), 9952447 (patch stage); release 1.1
     - Release 1.0 rebuilt from its commit, patch of 103 cells, GDS, views, whole sign-off and release
     - +0.008 (sign-off and flow)
     - 0
     - +0.048 (sign-off and flow)
     - 0
     - 0 (router), clean (deck)
     - 1,246,683
   * - r13 A
     - ca1cafe; release 2.0, spares and shared ties
     - Detailed routing; the route stage stopped on SPEF names of the tie nets (record ``r13_release.rst``)
     - -0.120 (routed, flow)
     - -3.182
     - +0.031 (routed, flow)
     - 0
     - 0 (router)
     - 1,271,847
   * - r13 B
     - ca1cafe; release 2.0, spares and shared ties
     - Detailed routing; the route stage stopped on SPEF names of the tie nets
     - -0.211 (routed, flow)
     - -7.790
     - +0.007 (routed, flow)
     - 0
     - 0 (router)
     - 1,261,712
   * - r14 A
     - e8fdc54; release 2.0, spares and shared ties
     - Two repair rounds on the routed database, GDS, views, sign-off (record ``r14_release.rst``)
     - +0.009 (final, flow)
     - 0
     - +0.051 (final, flow)
     - 0
     - 0 (router)
     - 1,274,560
   * - r14 B
     - e8fdc54; release 2.0, spares and shared ties
     - Two repair rounds on the routed database, GDS, views, sign-off; setup missed on one endpoint
     - -0.019 (final, flow)
     - -0.019
     - +0.049 (final, flow)
     - 0
     - 0 (router)
     - 1,268,001
   * - r15 A
     - 90cf07c, 2bfbebf; release 2.0
     - Third repair round (nothing to repair, r14's files copied), record and release sign-off (record
       ``r15_release.rst``): SIGNOFF PASS with ``--release``
     - +0.009 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (router)
     - 1,274,560
   * - r15 B
     - 90cf07c, 2bfbebf; release 2.0
     - Third repair round (one weak-driver buffer, two nets routed, one spare tie net's wire written again), record
       and release sign-off: SIGNOFF PASS with ``--release``
     - +0.023 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0 (router)
     - 1,268,015
   * - r16 A
     - 5d4abe5 (release 2.0's flow); record ``r16_repeat.rst``
     - Clean build to views and sign-off: SIGNOFF PASS, every recorded figure of release 2.0 equal; final DEF kept as
       A's base
     - +0.009 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (router)
     - 1,274,560
   * - r16 B
     - 5d4abe5, then 768703d (own mirroring), bd77bb1; release 2.0.1 of B
     - Release 2.0's flow parts between builds at ``optimize_mirroring``; two builds of the fixed flow give the same
       DEF at every stage; record sign-off: SIGNOFF PASS with ``--record``; final DEF kept as B's base
     - +0.018 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (router)
     - 1,267,580
   * - r17
     - 120212c to 1b0488a; release 2.1's metal-only stages
     - Stand-ins of both revisions (the routed checkpoint before repair): seven spares joined, 20 changed nets
       routed with every other net held, wiring check passed, routing clean (record ``r17_metal_standin.rst``)
     - unchanged from the stand-in
     - -
     - unchanged
     - 0
     - 0 (router)
     - unchanged
   * - r18 A
     - 65f5d12; release 2.1 on A's base
     - Metal-only change: seven spares, 23 nets routed with every other net held; ``[frozen]`` 0 cells changed;
       sign-off 30 classes passed, ``rebuilt`` open until the views are committed (record ``r18_metal_a.rst``)
     - +0.009 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (router)
     - 1,274,560
   * - r19 A
     - 9433267, e94c96a; release 3.0
     - Full flow of the front-end and reset mends from an empty folder; the third repair round resized one gate;
       ``--record`` SIGNOFF PASS, 30 passed (record ``r19_release.rst``)
     - +0.003 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (router)
     - 1,285,080
   * - r19 B
     - 9433267, e94c96a; release 3.0
     - As A; the third repair round found nothing to repair; ``--record`` SIGNOFF PASS, 30 passed
     - +0.032 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0 (router)
     - 1,274,110
   * - r20 A
     - e978b3f, 8b56edf; release 3.1
     - Every stage from synthesis on, with the strobe detector out of reset; the third repair round found nothing to
       repair; ``--record`` SIGNOFF PASS, 30 passed, and ``--release`` 31 passed (record ``r20_release.rst``)
     - +0.042 (sign-off)
     - 0
     - +0.046 (sign-off)
     - 0
     - 0 (router)
     - 1,287,984
   * - r20 B
     - e978b3f, 8b56edf; release 3.1
     - As A; the third repair round merged one spare tie net's collinear segments; ``--record`` SIGNOFF PASS, 30
       passed, and ``--release`` 31 passed
     - +0.044 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (router)
     - 1,279,584
   * - r21 A
     - 29a2637, 25e1766; release 3.2
     - Every stage from an empty build folder, with a diode beside every SRAM input that logic drives and every
       read-data flop (752); the third repair round merged one spare tie net's collinear segments; ``--record``
       SIGNOFF PASS, 30 passed; strict antenna check passed with one net standing at 202.1 (record
       ``r21_release.rst``)
     - +0.040 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (router)
     - 1,292,669
   * - r21 B
     - 29a2637, 25e1766; release 3.2
     - As A; the third repair round found nothing to repair; ``--record`` SIGNOFF PASS, 30 passed; strict antenna
       check passed with no marker
     - +0.041 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 (router)
     - 1,283,554
   * - r22 A
     - d45e53d; release 3.2 again
     - Every stage from an empty build folder, the views byte for byte r21's; the integration notes' layout figures
       read from its final databases; no sign-off (record ``r22_rebuild.rst``)
     - +0.040
     - 0
     - +0.042
     - 0
     - 0 (router)
     - 1,292,669
   * - r22 B
     - d45e53d; release 3.2 again
     - As A
     - +0.041
     - 0
     - +0.049
     - 0
     - 0 (router)
     - 1,283,554
