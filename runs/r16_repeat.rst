Run r16: why revision B's layout did not repeat, and B laid out again as release 2.0.1
=====================================================================================

Release 2.0's revision B came out differently from one build to the next: routing gave -0.320 ns in run r14 and
-0.222 ns in an earlier build of the same stage inputs, and a clean build of commit 5d4abe5 (whose flow and sources
are release 2.0's, commit 2bfbebf) ended on another B than the released one, which then failed sign-off's
``rebuilt`` check. The released B itself, run r15's, was kept only in that run's build folder and is gone; its
views and figures are committed, its DEF and GDS are not. Revision A repeated every time.

Where two builds part
---------------------

We built commit 5d4abe5 twice from empty ``build/`` folders in clean clones on this machine, with ``THREADS=6``:
``make -j2 views views-b`` in one and ``make final-b`` in the other. ``scripts/compare_builds.sh`` writes the DEF of
every stage database of two build folders and compares them. Every stage up to global placement gave the same DEF
in both revisions. Revision B parted at the detailed placement stage (``4_place``), on one line:

.. code-block:: text

    cabimas_b 4_gplace: same DEF ae85aec0ca0acebd
    cabimas_b 4_place: DEF differs (344476cc8918da4e b1a96200b39d3e2e, 2 lines)

    <  - g_lane\[3\].u_lane.g_history\[0\].g_entry\[7\].x_q\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 135840 230580 ) FS ;
    >  - g_lane\[3\].u_lane.g_history\[0\].g_entry\[7\].x_q\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 135840 230580 ) S ;

The two stage logs agree up to the first ``optimize_mirroring``, which mirrored 30,201 cells in one build and
30,202 in the other, from the same legal placement (3,568,074.4 um before it in both). One flop in lane 3's state
history was mirrored in one build only. Everything after it (repair, the tree, routing and three repair rounds)
then started from different placements, and the route stage's slack moved by 0.1 ns.

The place stage was then run twice from the same saved input (the first build's ``4_gplace.odb``) in two further
clones, side by side, with ``make place-b`` at ``THREADS=6``. Both mirrored 30,202 cells, and the first build had
mirrored 30,201. A session with only detailed placement and ``optimize_mirroring`` on that input mirrored 30,201
cells in ten runs, with address space randomization on and off. The outcome follows the process's memory layout,
not chance: the same session, with one environment variable of a given length added or the working folder's path
made longer, mirrored

.. list-table::
   :header-rows: 1

   * - Change
     - 8 or 1 bytes
     - 24 or 17
     - 40 or 33
     - 56 or 49
     - 72 or 65
     - 88 or 81
   * - Environment variable of this length
     - 30,201
     - 30,202
     - 30,202
     - 30,201
     - 30,201
     - 30,201
   * - Working folder's path this much longer
     - 30,202
     - 30,202
     - 30,201
     - 30,201
     - 30,201
     - 30,201

So ``optimize_mirroring`` chooses among candidates of equal gain by the order of their memory addresses, which
shift with the size of the environment (``make -j2`` adds a jobserver entry to ``MAKEFLAGS`` that plain ``make``
lacks) and with the clone's path. Revision A's placement happens to hold no such tie.

Fix
---

``flow/mirror.tcl`` defines ``mirror_cells``, which the place, clock tree and route stages now call in place of
``optimize_mirroring``. It takes every placed core cell in database order, mirrors it about its vertical axis,
measures the x span of its nets (up to 40 pins each), and keeps the mirror only on a strict gain, so equal cases
keep the row's orientation. Nothing in it depends on addresses. On B's legal placement above it gave 3,520,524.4 um
of half-perimeter wire against the tool's 3,519,899.8 um (0.02% more) in 16 s.

Two builds of the fixed flow
----------------------------

Commit 768703d (release 2.0's RTL and the fixed flow) was built twice, in two clones whose paths differ by eight
characters, the second with a 47-byte environment variable added, both with ``make -j2 views views-b``
and ``THREADS=6``. Both started from the first clean build's stage files up to global placement, which the two
clean builds had given alike. The comparison of the two build folders:

.. code-block:: text

    cabimas_a 4_place: same DEF 55bfbcd24134e825
    cabimas_a 5_cts: same DEF f63568f3e5b5d3d2
    cabimas_a 5_grt: same DEF c512e165749c4d7f
    cabimas_b 4_place: same DEF 92a43635b1985aa0
    cabimas_b 5_cts: same DEF c77205d3db1e68c0
    cabimas_b 5_grt: same DEF f9202e1e692e64c5
    cabimas_b 5_route: same DEF 2236ba31779e0d2b
    cabimas_b 6_route: same DEF 0f410170c504c27a
    cabimas_b 6_eco: same DEF 772fe1f559bb4fcb
    cabimas_b 6_eco2: same DEF c5f2ec66ba5bbc5a
    cabimas_b 6_final: same DEF c5f2ec66ba5bbc5a

Every stage of B gave the same DEF in both builds, through the final database (the third repair round found
nothing to repair and copied the second), and the final netlist, LEF and both Liberty views were equal byte for
byte. The GDS files differ, which we have not looked into; GDS records its write time in its library header. In A
the stages through global routing (``5_grt`` is written inside the route stage, before detailed routing) were
equal. A's routing was then held back to give B's stages the cores, so A's later stages were not compared. The
script's own failure on a real difference is the first comparison above (B's ``4_place`` of release 2.0's flow).
The extracted SPEF files of the two builds differ only in their date line.

Revision B of the fixed flow, against the first clean build of release 2.0's flow (flow reports, slow corner setup
and fast corner hold, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0's flow (first clean build)
     - Fixed flow
   * - Clock tree
     - +0.047 / +0.034
     - +0.027 / +0.042
   * - Route
     - not finished (stopped to free the cores)
     - -0.259 / +0.012
   * - First repair round
     - -
     - -0.063 / +0.041
   * - Second repair round (final; the third copied it)
     - -
     - +0.018 / +0.040

Revision A of release 2.0's flow
--------------------------------

The first clean build also ran revision A to the end (route -0.120 ns, repair rounds +0.040 and +0.009 ns, the third
round copying the second), and ``signoff run signoff/cabimas_a.toml`` on it gave SIGNOFF PASS with 31 checks passed.
All 16 figures that ``runs/signoff.csv`` holds for A were equal at the record's precision (a comparison of
``report.json`` with the record; against B's rows it finds 8 of 16 unequal). Its clock network takes 37.98 mW of the
77.37 mW, the registers 34.04 mW, the combinational logic 4.68 mW and the SRAMs 0.67 mW, with 0.019 mW of leakage in
all. This build's ``6_final.def`` is therefore release 2.0's A, and it is kept as A's base, compressed with ``gzip
-n -9`` (``eco/release_2.0/cabimas_a_6_final.def.gz``, SHA-256 of the DEF 25045da8d22d9cb96460a28a8106b4228309655887e77cc422a9b74e474f8320,
named in ``eco/bases.txt``).

Release 2.0.1 of revision B
---------------------------

The first build's B is release 2.0.1 of revision B: release 2.0's logic laid out by the fixed flow. Its views went
into ``views/cabimas_b/`` and ``signoff run signoff/cabimas_b.toml --record`` gave SIGNOFF PASS, 30 checks passed
(commit bd77bb1 holds the views and the record). Sign-off's figures against release 2.0's B (run r15):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r15)
     - Release 2.0.1
   * - Setup (ns)
     - +0.023418
     - +0.018267
   * - Hold (ns)
     - +0.048812
     - +0.040254
   * - Power (mW)
     - 78.2185
     - 78.0665
   * - Cell area (um2)
     - 1,268,020
     - 1,267,580
   * - Wire (um)
     - 4,212,020
     - 4,214,440

The own checks ran on it beside A's kept base: scan shift (9 chains, 8,519 flops), clock tree, pins against A and
against release 1.1's abstract of B (211 pins), utilization, spares and the four-state check passed. Its final DEF
is kept as B's base (``eco/release_2.0.1/cabimas_b_6_final.def.gz``, SHA-256 of the DEF
c5f2ec66ba5bbc5aab21e7af534e7fe726aac19ad511c6756bd28bafedbbcf4e). Then ``signoff run signoff/cabimas_b.toml --release`` of commit
bd77bb1, in the same build folder, gave SIGNOFF PASS with 31 checks passed::

    SIGNOFF PASS cabimas_b: 31 passed; not applicable: frozen, levels, faults

Not run
-------

No build of the fixed flow started from an empty folder: both took the first clean build's stage files up to
global placement, which the two clean builds of release 2.0's flow had given alike. A second build of A by the fixed
flow was not finished. The second clean build of release 2.0's flow and the first build's B were stopped once the
parting stage was found.
