Run r21: release 3.2, diodes at the SRAM pins and the strict antenna check
============================================================================

Release 3.2 is release 3.1's RTL, outline and pins, laid out again with a diode beside every SRAM input that logic
drives and beside every read-data flop that an SRAM output drives (commit 29a2637, plan, section SRAM pin diodes).
Both revisions were built by ``make cts cts-b`` and then ``make views`` and ``make views-b`` with ``THREADS=6``, in
an empty build folder on a new machine, so every stage from synthesis on ran. Then came sign-off with ``--record``
of each level, the own checks and ``make check-antennas`` (the check's script on each final GDS), and ``make
release``.

Fault and fix
-------------

The SRAMs' LEF abstracts hold none of the metal and gates inside the macros. ``check_antennas``, and sign-off's
antenna group, therefore judged the nets into SRAM pins without the macro's own wire, and release 3.1's GDS had nets
over the kit's ratio of 200 that they passed: ``A_ADDR[4]`` of the ``s1`` SRAM at 236 on Metal2 in A, and at 261 on
Metal3 in B, with ``B_ADDR[1]`` at 250 and ``B_ADDR[0]`` at 241 on Metal2 in B. Those figures were reported from a
stricter copy of the kit's antenna deck, in which a driver or diode protects a layer only once that layer or a lower
one joins it, run on the GDS of commit 4e2a709. This run did not repeat that measurement, because release 3.1's build
folder was not kept. The kit's deck as shipped counts a driver or diode that only a higher metal joins, and passes
such a net (the self-test below shows it on a small layout).

The route stage now puts an ``sg13g2_antennanp`` in the nearest free site beside each SRAM input that logic drives
(432 pins) and beside each read-data flop input that an SRAM output drives (320 pins), and locks them with those
flops while the legalizer moves the other cells aside:

.. code-block:: none

   route: 752 diodes locked in front of their pins for legalization
   route: 752 diodes at SRAM pins and at the gates that SRAMs drive, each within 18.2 um of its pin
   route: 0 diodes at SRAM pins that hold repair put on new nets, each within 0.0 um of its pin

The same lines came out in both revisions. The legalizer moved no other cell by more than 18.9 um in A and
19.0 um in B. The repair rounds add a diode to any SRAM pin that their buffers leave without one within 25 um, and
none had to.

``make check-antennas`` runs the strict copy of the deck, made at run time from the kit's, on both final GDS files
(about 21 minutes each on one core) and fails on any marker more than 10% over its limit. The copy measures a net a
little above ``check_antennas``: on A's routed database of this run it marked two standard-cell nets at 202.1 and
200.4, which ``check_antennas -verbose`` gives as 199.69 and 199.70, so markers up to 1.1 times the limit stand and
are listed. Its self-test runs in CI: an inverter with 363 um of Metal2 on its input must fail with no diode, with
a diode that only Metal3 joins, and at 15% over the limit, must stand at 5% over it, and must pass with the diode
joined by Metal1. The kit's deck as shipped passes the Metal3 case. The check needs a final GDS, which CI does not
build, so it runs in ``make signoff`` and ``make release``.

.. list-table:: Strict antenna check
   :header-rows: 1

   * - Layout
     - A
     - B
   * - Route stage (``6_route.odb`` streamed to GDS)
     - 20 markers on two nets, highest ratio 202.1 (lane 2's ``lane_product[37]`` into ``lane_product_q[25]``'s
       ``SCD``) and 200.4 (lane 4's ``_8032_`` input ``B_N``)
     - no marker
   * - Final layout
     - 12 markers on one net, ratio 202.1 (lane 2's ``lane_product[37]``, as above), standing within the margin;
       PASS
     - no marker; PASS
   * - SRAM nets
     - no marker
     - no marker

Status pins in reset
--------------------

A ``status_saturation`` that reset to 1 (``srv_regfile.sv`` line 315) passed every test. The testbench now holds
all five status pins low in the servo-reset window in which it already held ``met_ready``, ``trj_ready`` and
``act_valid`` low (commit 63fcc9c). On a scratch copy of the repository with that mutant, ``signoff run
signoff/cabimas_a.toml --only lock,design,bench`` failed every run at servo cycle 4 of the start-up reset:

.. code-block:: none

   BENCH FAIL status pins 00001 (enabled, busy, overrun, framing, saturation) not low during servo reset or within
   two cycles of its release (25.000 ns, servo cycle 4)

The unchanged RTL passes 16 of 16 bench items. No RTL was changed.

Layout
------

Flow figures (slow-corner setup, fast-corner hold, ns; cells without fill). Placement and the clock tree repeat
run r20's exactly, since their inputs did not change.

.. list-table::
   :header-rows: 1

   * - Stage
     - A setup, hold, cells, utilization
     - B setup, hold, cells, utilization
     - Time A, B (s)
   * - Placement
     - -0.049, -, 73,673, 45.75%
     - -0.107, -, 73,677, 52.05%
     - 419, 463
   * - Clock tree
     - -0.036, +0.042, 78,661, 49.57%
     - +0.034, -0.020, 78,042, 56.13%
     - 715, 779
   * - Routing
     - -0.057, +0.030, 79,766, 49.76%
     - -0.177, +0.035, 79,291, 56.37%
     - 3,211, 4,004
   * - First repair round
     - +0.042, +0.049, 79,946 (190 cells changed)
     - -0.002, +0.050, 79,405 (117 cells changed)
     - 2,482, 2,478
   * - Second repair round
     - +0.040, +0.042, 79,954 (5 cells changed)
     - +0.041, +0.049, 79,486 (79 cells changed)
     - 2,602, 2,506
   * - Third repair round
     - as the second; one spare tie net's two collinear segments merged
     - as the second (nothing to repair, files copied)
     - 121, 56

Every stage had 0 overflow, 0 router violations and 0 antenna violations by ``check_antennas``. The timer counts
the diodes as loads, so 16 nets in A and 11 in B read over the fanout limit of 8 in each repair round only through
their diodes, and were held out of ``repair_design``. Sign-off counts no diode as a load and passed fanout.

.. image:: layout_a.png

Sign-off
--------

``signoff run --record`` of each level, with the run's views copied into ``views/``, gave SIGNOFF PASS, 30 passed,
in both revisions (16 to 17 minutes a level at seven jobs), and the views and record were committed as 25e1766.
``make release`` of that commit (every stage up to date) gave SIGNOFF PASS with ``--release``, 31 passed in each
(frozen, levels and faults not applicable), and ``release: cabimas_a cabimas_b signed off and every own check
passed``, ``make check-antennas`` among them with the same results as the table above. The whole release target took
38 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup, sign-off, slow corner (ns)
     - +0.039503 (lane 0's ``shift_q[0]`` into ``s2_q[3]``)
     - +0.041190 (lane 1's ``product_target_copy_q[14]`` into ``y_q[2]``)
   * - Hold, sign-off, fast corner (ns)
     - +0.047730 (``s1_a_wdata_q[19]`` into the ``s1`` SRAM's ``A_DIN[19]``)
     - +0.036976 (the port ``met_data[2]`` into ``met_data_q[2]``)
   * - Power over the workload (mW)
     - 78.868
     - 78.654
   * - Synthesized cells, routed cells without fill
     - 72,180, 79,954
     - 72,180, 79,486
   * - Wire length (um)
     - 4,496,773
     - 4,290,100
   * - Utilization, routed
     - 49.81%
     - 56.43%
   * - Static IR drop, VDD and VSS
     - 0.0525%, 0.0623%
     - 0.0605%, 0.0503%
   * - Servo clock insertion and skew, slow corner (ns)
     - 2.220, 0.479 (earliest leaf the ``s2`` SRAM's ``A_CLK``)
     - 2.375, 0.445
   * - Coverage, mutants
     - 98.4% lines, 96.5% branches; 28 of 30, 18 of 20
     - the same
   * - Gate simulation
     - 24 of 24, synthesized and final netlists, from four initial states
     - the same
   * - Scan
     - 9 chains, 8,623 flops, 1,320 shift cycles, all shift
     - the same
   * - Own checks
     - reset paths 0, pins equal release 1.1's abstract, spares 3,249 in 248 clusters (reach 140.8 um), four-state,
       views, feed points, strict antennas
     - reset paths 0, pins, spares (reach 142.2 um), four-state, views, feed points, strict antennas

Local CI (``.ci/run`` on a clean clone of commit 7a65314 with an empty ``HOME``, three jobs, alongside the layout
runs) passed 12 of 12 steps in 31 min 53 s, and again on commit def8186 (eight jobs) in 25 min 11 s.

Not run: the kit's extra DRC rules (above 10,000 cells, as the release bar allows); a second build to compare the
DEF stage by stage; gate simulation with delays. The integration notes keep run r20's figures where this run did not
read them again (section Layout figures there says which).
