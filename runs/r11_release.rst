Run r11: repair rounds that keep the guides, both revisions signed off, release 1.0
===================================================================================

RTL of commit 0f32e04 (frozen). Flow of commit b9049c2, built from a clean clone with an empty ``build/``:
``make -j2 final final-b`` at the flow's thread count (6), both revisions side by side, then ``make views views-b``.
The views were committed (commit a182cf5), the clone was brought to that commit, and ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 CHECK_THREADS=3`` ran in the same build folder; its record is commit 99df4d2.
``make release SIGNOFF_JOBS=7 CHECK_THREADS=3`` then ran in a checkout of 99df4d2 on the same build folder, since
sign-off refuses to record in a release run. Every stage was up to date in both, because no input of a stage
differs between b9049c2 and 99df4d2. Every stage up to the route stage gave r10's results again (the route stage's
reports are identical), as r10 ran the same flow up to there at the same thread count.

Change
------

r10 had taken the 400 um wire limit out and come within 0.05 ns in both revisions, but its repair stage on the
routed database made every global route again after the repair. The detailed routes that followed were new ones,
and setup moved by up to 0.09 ns against the repair's own timing, more than its 0.05 ns margin: both revisions met
setup before routing again and missed by 0.032 (A) and 0.045 ns (B) after it.

The repair stage (commit b9049c2) now follows the nets that the repair changes with incremental global routing
(``global_route -start_incremental`` on the guides stored with the routed database, ``-end_incremental`` after
legalization), so that every other net keeps its guide. The detailed router still starts from no wires, which has
never met DRT-1231 here. The repair's setup margin rose to 0.08 ns, and a second round (``eco2``) repairs what the
first leaves on its own extracted wires, or copies the first when nothing is left. The wire limit stays out.

Trials
------

Both on copies of r10's routed databases, at 6 threads each, in a separate build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trial
     - What the stage did
     - Result
   * - 1, diodes on the global routes as before
     - After incremental global routing, ``repair_antennas`` on the routes that the router had taken from the
       stored guides found 278 antenna nets in A and 192 in B (107 in B after global routing from nothing in r10)
       and added 660 and 574 diodes
     - B stopped with GRT-0232 (congestion too high) in the diodes' own incremental routing, and A was stopped as
       well. Diodes were left to the rounds after detailed routing
   * - 2, commit b9049c2's stage
     - A: 42 capture clocks delayed, 3 buffers for fanout, 6 cells sized up, 20 hold buffers (71 cells changed,
       130 nets routed globally again). B: 268, 6, 16 and 22 (312 cells, 439 nets)
     - A -0.064 to +0.039 ns, B -0.094 to +0.008 ns after one round, so the second round copied the first.
       Sign-off's timing group on the trial's layouts read +0.0078 ns in B. A first start of this trial stopped
       before detailed routing on an error in the script (a variable read inside a procedure), fixed before the
       commit

The repair's own timing before routing again read +0.088 ns (A) and +0.057 ns (B) at its worst endpoint, so
routing again still took about 0.05 ns in both. r10's new global routes had taken up to 0.09 ns, and its 0.05 ns
margin had not covered that. The clean build below gave exactly the trial's figures.

Figures
-------

Flow reports, slow corner, in ns, sign-off's Liberty throughout.

.. list-table::
   :header-rows: 1

   * - Stage
     - A WNS / TNS
     - B WNS / TNS
     - A / B utilization
   * - Placement
     - -0.067 / -0.788
     - +0.061 / 0
     - 45.0% / 51.3%
   * - Clock tree, before repair
     - -0.138 / -7.39
     - -0.169 / -0.309
     - 48.2% / 54.7%
   * - Clock tree, after repair (capture delays: 15 in A, 0 in B)
     - -0.016 / -0.016
     - +0.062 / 0
     - 48.6% / 55.0%
   * - Route stage, after its capture delays (1 in A, 0 in B)
     - +0.050 / 0
     - +0.062 / 0
     - 48.6% / 55.0%
   * - Global route, after electrical, hold and antenna repair
     - -0.728 / -633.7
     - -0.815 / -688.3
     - 48.7% / 55.1%
   * - Detailed route, extracted
     - -0.064 / -0.069
     - -0.094 / -3.36
     - 48.7% / 55.1%
   * - Repair stage, round 1, extracted (round 2 copied it)
     - +0.039 / 0
     - +0.008 / 0
     - 48.7% / 55.2%
   * - Sign-off
     - +0.039 / 0
     - +0.008 / 0
     - \-

Hold at the fast corner, final: +0.052 ns (A) and +0.048 ns (B) in the flow and in sign-off. The flow's final
setup and hold equal sign-off's to the picosecond (sign-off: setup +0.0393 and +0.0078 ns, hold +0.0516 and
+0.0484 ns). The route stage's diodes left no antenna net in either revision, and the repair stage's routing left
4 nets in B and 11 in A after its first pass, which its diode rounds cleared (one round in B, two in A).

The worst setup paths (``runs/r11/worst_paths_a.txt`` and ``_b.txt``, from sign-off's reports) are lane paths.
In A, bank 0's read register into lane 0's ``product_q[35]`` (+0.039 ns). In B, lane 2's
``product_target_copy_q[11]`` into ``lane_product_q[10]`` (+0.008 ns) and lane 1's shift into the same register
(+0.008 ns). The state bus into lane 0, which held r09's miss in B, is no longer among them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 CHECK_THREADS=3``, both levels side by side (17 minutes), with
the figures recorded in ``runs/signoff.csv``. The tool's own verdict lines::

    SIGNOFF PASS cabimas_a: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS cabimas_b: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check was not applicable in this run, because the clean clone had no copy of the locked limits beside
it (``N/A lock: there is no ../shared/lock, so nothing was compared``). The release run below ran in a checkout that
has one.

Release
-------

``make release SIGNOFF_JOBS=7 CHECK_THREADS=3`` in the checkout of commit 99df4d2 (with the locked limits beside
it), on r11's build folder, took 21 minutes. Every stage and view was up to date. The tool's own verdict lines::

    cabimas_a: SIGNOFF PASS cabimas_a: 31 passed; not applicable: frozen, levels, faults
    cabimas_b: SIGNOFF PASS cabimas_b: 31 passed; not applicable: frozen, levels, faults

with ``PASS lock 2 of 2`` and ``PASS record 18 of 18`` in each level, and the target's last line::

    release: both revisions and every own check passed

The own checks gave the figures of the sign-off run again, and the views' own check (``make check-views``) gave
VIEWS CHECK PASSED in both revisions, with every compared port within 1 ps of the routed block's timing at both
corners, and PINS PASS on the two abstracts. Its self-test (``make check-views-self-test``), run afterwards on A's
views, passed: a moved pin, a longer setup table and a cut timing view each failed the check.

The views written for each revision, in ``build/cabimas_a/views/`` and ``build/cabimas_b/views/``: GDS
(``cabimas_srv.gds``), abstract (``cabimas_srv.lef``), timing models at the slow and fast corners
(``cabimas_srv_slow.lib``, ``cabimas_srv_fast.lib``), the final netlist (``cabimas_srv.v``), parasitics of both
corners (``cabimas_srv_slow.spef``, ``cabimas_srv_fast.spef``), and the constraints of both modes (``func.sdc``,
``shift.sdc`` with ``shared.tcl`` and ``crossing.tcl``). The LEF and Liberty files are committed under ``views/``.

Before and after, by class (sign-off unless marked):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Class
     - r08 (A / B)
     - r09 (A / B)
     - r11 (A / B)
   * - Setup, slow corner
     - +0.036 / **-0.035** ns (4 endpoints)
     - +0.009 / **-0.116** ns (19 endpoints)
     - +0.039 / +0.008 ns
   * - Hold, worst corner
     - +0.042 / +0.045 ns
     - +0.012 / +0.048 ns
     - +0.052 / +0.048 ns
   * - Recovery and removal (slack group)
     - met / met
     - met / met
     - met / met
   * - Electrical (slew, capacitance, fanout, port buffers)
     - met / **clkbuf_0_clk_reg fanout 16**
     - met / met
     - met / met
   * - Antenna
     - clean / **net12316 at 270**
     - clean / clean
     - clean / clean
   * - Routing (router violations, shorts, opens)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - DRC (kit deck, extra rules left out)
     - clean / clean
     - clean / clean
     - clean / clean
   * - LVS
     - clean / clean
     - clean / clean
     - clean / clean
   * - Static IR drop, worst rail
     - 0.057% / 0.071%
     - 0.056% / 0.068%
     - 0.052% / 0.072%
   * - Servo clock insertion and skew, slow corner (own check)
     - 2.313 / 2.367 ns; 0.464 / 0.392 ns
     - 2.444 / 2.406 ns; 0.562 / 0.418 ns
     - 2.307 / 2.418 ns; 0.462 / 0.422 ns
   * - Routed utilization (own check)
     - 48.9% / 55.4%
     - **50.02%** / 56.33%
     - 48.72% / 55.23%
   * - Power over the workload
     - 71.7 / 72.6 mW
     - 73.0 / 72.7 mW
     - 71.1 / 72.7 mW

Own checks
----------

In the same ``make signoff``, each on both final layouts:

- Scan (``scripts/check_scan.sh``): SCAN PASS in both, 9 chains, 8,244 flops, 1,276 shift cycles, and no step
  between clock-gate branches without a lockup latch.
- Clock tree (``scripts/check_clock_tree.tcl``, sign-off's Liberty, extracted wires): CLOCK TREE PASS in both.
  Insertion is 2.307 / 2.418 ns and skew 0.462 / 0.422 ns against 2.7 and 0.6.
- Kept pins (``scripts/compare_pins.py``): PINS PASS, 209 pins. West 70, south 85 and east 26 are identical, and
  the north 28 keep their order and x.
- Utilization (``scripts/check_utilization.tcl``): UTILIZATION CHECK PASSED, 48.72% in A against 46 to 50% and
  55.23% in B against 53 to 57%.
- Four-state reset (``scripts/check_xprop.sh``): XPROP PASS on both final netlists.
- Feed points (``make sources``): both committed files match the routed DEFs.

What was not run
----------------

- The kit's extra DRC rules (over 10,000 cells, as the release bar allows).
- The views' self-test on B's views (it ran on A's).
- ``signoff run --early`` on r11's placed databases (CI runs it on every commit).
