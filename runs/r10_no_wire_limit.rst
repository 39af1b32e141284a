Run r10: no wire-length limit
=============================

RTL of commit 0f32e04 (frozen). Flow of commit a08343b: r09's flow without the 400 um wire limit. ``make -j2 final
final-b`` at 6 threads in a separate build folder; synthesis, scan insertion, floorplan and power grid gave r09's
checkpoints again, and every stage from global placement on ran again. Neither the views nor ``signoff run`` were
run on it: the figures below are the flow's own, which equalled sign-off's to 1 ps in r09 (same Liberty, same
extraction and corner scaling). The flow returned to r09's in commit f85a2bc, so a clean build of the committed
flow gives r09.

Change
------

r09's 400 um wire limit put a buffer every 400 um on the long nets (about 2,500 more buffers in placement in each
revision), and B's setup miss ran across the die through six of them on the state bus. It did not make the route
stage independent of its last antenna round either: r09's B still had one antenna net after three rounds there. The
repair stage on the routed database routes every net again with three rounds of diodes of its own, so the limit was
taken out and antennas left to the diodes of the route and repair stages.

Figures
-------

Flow reports, slow corner, in ns, sign-off's Liberty; r09 in brackets.

.. list-table::
   :header-rows: 1

   * - Stage
     - A WNS / TNS
     - B WNS / TNS
     - A / B utilization
   * - Placement
     - -0.067 / -0.788 (-0.004)
     - +0.061 / 0 (-0.011)
     - 45.0% / 51.3% (46.9% / 52.9%)
   * - Clock tree, after repair
     - -0.016 / -0.016 (-0.444)
     - +0.062 / 0 (-0.040)
     - 48.6% / 55.0%
   * - Route stage, after its capture delays (1 in A, 0 in B)
     - +0.050 / 0
     - +0.062 / 0
     - 48.6% / 55.0%
   * - Detailed route, extracted
     - -0.064 / -0.069 (-0.150)
     - -0.094 / -3.36 (-0.190)
     - 48.7% / 55.1%
   * - Repair stage, after routing again (final)
     - **-0.032 / -0.100** (+0.009)
     - **-0.045 / -0.165** (-0.116)
     - 48.7% / 55.2% (50.0% / 56.3%)

Hold at the fast corner, final: +0.037 ns (A), +0.048 ns (B). Antennas: the route stage left none in A and none in
B after its rounds (22 and 32 nets after the first detailed routing, against 25 and 14 in r09); the repair stage's
routing left none in either. DRC after routing: 0 in both.

The repair stage delayed 42 capture clocks in A and 268 in B and, by its own timing before routing again, met
setup in both; routing every net again then left A at -0.032 ns (lane 2 accumulator slice into ``state_out_q``,
lane 3 shift into ``lane_product_q``) and B at -0.045 ns. The margin of the repair stage (0.05 ns) is smaller than
the change that routing every net again brings (up to 0.09 ns in r09's B).

Outcome
-------

B improved by 0.071 ns and both revisions came inside the utilization bands (48.7% and 55.2%), but A lost its
sign-off. Release 1.0 was therefore not built from this flow; the committed flow is r09's. The next step is a
second round of the repair stage on its own routed result, or a larger margin in its repair.
