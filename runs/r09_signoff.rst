Run r09: sign-off's Liberty in every layout stage, repair on the routed database
===============================================================================

RTL of commit 0f32e04 (frozen). Flow of commit 070bcc8: ``make -j2 final final-b`` at the flow's own thread count
(6), both revisions side by side, from an empty ``build/``, then ``make views views-b`` and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 CHECK_THREADS=2``. The repair stage ran twice on the same
routed databases: first with commit 2c414f9's repair (kept below as r09's first repair stage), then, after the
change of commit 070bcc8, again from the route stage's checkpoint; every other stage ran once. Synthesis gave r08's
netlist byte for byte.

Change
------

From r08 (commit ad22d41; commit 112bdab's tree split not yet in a layout), the causes found in r08's revision B
were taken up one by one:

- Timing models. Every stage from scan insertion on, the repair stage and the hand-off views time with the
  standard-cell Liberty that sign-off reads (the flow platform's copy, revision 0.1.3) instead of the kit's 0.1.4,
  which read r08's routed setup 0.2 to 0.25 ns worse than sign-off. Synthesis keeps 0.1.4, so the synthesized
  netlist and the outline are r08's (plan, Timing models). Repair before routing works to a setup margin of
  0.25 ns, for the 0.14 ns that r08's B lost from the tree stage's estimate to extraction.
- Setup of B (r08: -0.035 ns, lane 4 ``product_target_copy_q[2]`` into accumulator slice 1). Read on r08's final
  B: the copy (x = 1544.6 um) and the slice registers lie inside the lane's accumulator area (x = 1306 to
  1670 um); the copy drives 2 loads and then 5 behind a buffer. The path lost 1.016 ns in one
  ``sg13g2_nand4_1`` (``_4469_``) driving 64 fF over 180 um to ``_4470_`` at a slew of 1.17 ns, above the flow's
  0.75 ns, which the route stage's repair, working on global-route estimates, did not see; the kit has no
  stronger ``nand4``. The launching leaf came 0.235 ns after the capturing one, from different first-level
  branches of the tree; it is not one of the route stage's delayed registers. Both are left to the repair stage,
  which reads the extracted wires with sign-off's Liberty and may delay capture clocks.
- Antenna of B (r08: ``net12316``, ratio 270 against 200 on Metal3). The net runs about 600 um from a repair
  buffer (``wire12316``) in the gain scheduler to one ``sg13g2_a22oi_1`` input (0.24 um2 of gate) in the front end;
  its 325 um of Metal3 alone gives the ratio. It carried no diode: it first broke the rule in the third and last
  rerouting after diodes, so no round was left for it. repair_design now splits every wire over 400 um with a
  buffer (enough for gates of 0.2 um2 and more on one layer), and the repair stage adds up to three rounds of
  diodes after its own routing.
- Fanout of ``clkbuf_0_clk_reg`` (r08: 16 against 8). Commit 112bdab splits clock nets over the limit under a
  level of buffers once the tree is built; each stage report now gives ``fanout_violations`` counted as sign-off
  counts (clock nets included, diodes left out).
- Repair on the routed database switched on (``ECO_REPAIR`` = 1), every wire routed again after it (trials below).
- One thread count (6) for every layout stage, in the Makefile and in CI's placement steps.

Trials of the repair stage
--------------------------

Each on a copy of a routed database, with sign-off's Liberty and the extracted wires of both corners.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trial
     - What the repair did
     - Result
   * - 1, r08's routed B, commit 112bdab's stage (touched nets released)
     - 15 capture clocks delayed, 97 buffers and 128 resized cells (slew), 8 hold buffers; 693 nets released
     - Detailed routing stopped with DRT-1231 on ``clkbuf_leaf_88_clk_servo_regs/X`` after 11 minutes, then on
       ``lane_product_q[17]/SCD`` after 15; the first pass over the kept wires left 50,821 violations (a first
       pass from nothing: 22,781). Stopped.
   * - 2, r08's routed B, every wire released
     - as trial 1
     - Routed to 0 violations in 58 minutes on 3 threads, then 14, 1 and 1 antenna nets in its rounds; stopped
       before extraction, once r09's own first repair stage showed the flaw below.
   * - r09's first repair stage (commit 2c414f9 with every wire released), both revisions
     - A: 489 capture clocks delayed, 120 buffers and 93 resized cells for the flow's 0.75 ns slew and 44 long
       wires, 29 hold buffers. B: 197, 163 and 142 (249 slew, 47 long wires), 16
     - A -0.150 to -0.053 ns; **B -0.190 to -0.683 ns**. New nets have no extracted wires until routing and the
       timer took them as ideal (EST-0027): one new ``sg13g2_buf_1`` (``wire16034``) then drove 94 fF on the
       state bus into lane 0
   * - r09's repair stage (commit 070bcc8), both revisions
     - No net that carries a long wire: A: 489 capture clocks delayed, 5 resized cells, 1 buffer (fanout), 29 hold
       buffers. B: 197, 4, 3, 16
     - A -0.150 to +0.009 ns; B -0.190 to **-0.116 ns**, where the repair's own timing before routing again read
       -0.028 ns

Figures
-------

Flow reports, slow corner, in ns, with sign-off's Liberty throughout: scaled placement estimates up to the route
stage's skew step, global-route estimates, then extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - A WNS / TNS
     - B WNS / TNS
     - A / B utilization
   * - Placement
     - -0.004 / -0.004
     - -0.011 / -0.016
     - 46.9% / 52.9%
   * - Clock tree, before repair
     - -0.111 / -5.53
     - -0.166 / -1.86
     - 49.3% / 55.7%
   * - Clock tree, after repair (capture delays: 7 in A, 0 in B), hold repair and legalization
     - -0.444 / -0.733
     - -0.040 / -0.040
     - 49.7% / 56.0%
   * - Route stage, after its capture delays (10 in A, 1 in B; r08: 94 and 143)
     - +0.020 / 0
     - +0.011 / 0
     - 49.7% / 56.0%
   * - Global route, after electrical, hold and antenna repair
     - -0.768 / -709.9
     - -0.727 / -607.3
     - 49.9% / 56.3%
   * - Detailed route, extracted
     - -0.150 / -7.04
     - -0.190 / -3.32
     - 49.9% / 56.3%
   * - Repair stage, extracted after routing again (final)
     - +0.009 / 0
     - -0.116 / -0.531
     - 50.0% / 56.3%
   * - Sign-off
     - +0.009 / 0
     - -0.116 / -0.531
     - \-

Hold at the fast corner, final: +0.012 ns (A) and +0.048 ns (B) in the flow; sign-off +0.012 ns and +0.048 ns. The flow's final figures equal sign-off's to the picosecond in
both revisions (setup +0.0092 and -0.1158 ns, hold +0.0125 and +0.0484 ns at sign-off).

A's clock-tree stage lost its repair in legalization: after setup repair it stood at +0.107 ns, hold repair added
536 buffers, and legalization then moved cells by 1.3 um on average and up to 54 um (HPWL +3%), which left one
lane 2 path at -0.444 ns. The route stage's capture delays took it back to +0.020 ns.

B's remaining misses after routing again run from the state SRAM's read register ``u_s1_ram.a_rdata_q[24]``
through ``u_state_ctrl``'s select multiplexer and six ``wire*`` buffers across the die into lane 0's preload
registers: the 400 um wire limit puts a buffer every 400 um on the state bus, where r08 had fewer, and the read
register (``sg13g2_sdfrbpq_1``) drives 70 fF at a slew of 0.45 ns. The limit's cost on the long paths was the
price of the antenna fix, and it did not make the route stage independent of its last antenna round either: B
still had one antenna net (``u_s1_ram.b_wdata[31]``) after three rounds there; the repair stage's routing then
left none in either revision.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 CHECK_THREADS=2``, both levels side by side (34 minutes),
figures recorded in ``runs/signoff.csv``. The tool's own verdict lines::

    SIGNOFF PASS cabimas_a: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL cabimas_b (not signed off): 27 passed; failed: antenna, electrical; open: slack; not applicable: frozen, levels, faults, record

and B's three lines that are not passes::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row cabimas_b:antenna: remove the row
    FAIL  electrical   19 of 20 items passed
            fail pending/fanout/*: nothing fails under the pending row cabimas_b:electrical:fanout/*: remove the row
    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.11582 ns (at least 0), u_s1_ram.a_rdata_q[24]$_DFF_P_/Q to
            g_lane[0].u_lane.g_preload[0].preload_word_q[8]$_DFFE_PP_/D; 19 of 17105 endpoints miss, by 0.5312 ns in all

So B's antenna and fanout misses of r08 are closed, and their pending rows are removed; the setup miss stays open.
The rebuilt check held the committed views to this run's (3 of 3 items in each level).

Before and after, by class (sign-off unless marked):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Class
     - r08 (A / B)
     - r09 (A / B)
   * - Setup, slow corner
     - +0.036 / **-0.035** ns (4 endpoints)
     - +0.009 / **-0.116** ns (19 endpoints, -0.531 ns in all)
   * - Hold, worst corner
     - +0.042 / +0.045 ns
     - +0.012 / +0.048 ns
   * - Recovery and removal (slack group)
     - met / met
     - met / met
   * - Electrical (slew, capacitance, fanout, port buffers)
     - met / **clkbuf_0_clk_reg fanout 16**
     - met / met
   * - Antenna
     - clean / **net12316 at 270**
     - clean / clean
   * - Routing (router violations, shorts, opens)
     - 0 / 0
     - 0 / 0
   * - DRC (kit deck, extra rules left out)
     - clean / clean
     - clean / clean
   * - LVS
     - clean / clean
     - clean / clean
   * - Static IR drop, worst rail
     - 0.057% / 0.071%
     - 0.056% / 0.068%
   * - Servo clock insertion and skew, slow corner (own check)
     - 2.313 / 2.367 ns; 0.464 / 0.392 ns
     - 2.444 / 2.406 ns; 0.562 / 0.418 ns
   * - Routed utilization (own check)
     - 48.9% / 55.4%
     - **50.02%** / 56.33%
   * - Power over the workload
     - 71.7 / 72.6 mW
     - 73.0 / 72.7 mW

A's skew rose from 0.464 to 0.562 ns (limit 0.6) with the repair stage's 489 delayed capture clocks, and its
routed utilization rose to 50.02%, 0.02 points over the own check's band: the 400 um wire limit added about 2,500
buffers in placement in each revision.

Own checks
----------

In the same ``make signoff``, each on both final layouts:

- Scan (``scripts/check_scan.sh``): SCAN PASS in both, 9 chains, 8,244 flops, 1,276 shift cycles; no step
  between clock-gate branches without a lockup latch.
- Clock tree (``scripts/check_clock_tree.tcl``, sign-off's Liberty, extracted wires): CLOCK TREE PASS in both;
  insertion 2.444 / 2.406 ns, skew 0.562 / 0.418 ns against 2.7 and 0.6.
- Kept pins (``scripts/compare_pins.py``): PINS PASS, 209 pins; west 70, south 85, east 26 identical, north 28 in
  order and x.
- Utilization (``scripts/check_utilization.tcl``): **FAIL** in A, 50.02% against 46 to 50%; B 56.33% against 53
  to 57%.
- Four-state reset (``scripts/check_xprop.sh``): XPROP PASS on both final netlists.
- Feed points (``make sources``): both committed files match the routed DEFs.

The views' own check (``make check-views``), run on this run's views after ``make signoff``: VIEWS CHECK PASSED
in both revisions (abstract against the database, and setup, hold and clock-to-output at 30 ports of every
interface against the routed timing at both corners), and the abstracts' pin table PINS PASS. It had failed 17
items in each revision on r08's views, before views.tcl read the parasitics again, and its self-test sees a moved
pin, a longer setup table and a cut file fail.

What was not run
----------------

- The kit's extra DRC rules (over 10,000 cells, as the release bar allows).
- ``signoff run --release`` and ``make release``: revision B does not sign off.
- Trial 2 above was stopped before extraction.
