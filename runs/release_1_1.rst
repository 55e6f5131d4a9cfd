=====================================================
Release 1.1 (commit debfbea): the 1100 MHz grade
=====================================================

Release 1.1 adds the 1100 MHz grade of revision A to release 1.0.1. The grade
takes the frozen RTL as it is, keeps the base's outlines, footprints and pin
orders, and closes at 909 ps by its budgets, thresholds, repair settings and
the port group's grid (specification, section The 1100 MHz grade; grade's
first placement record). The base's RTL and its effective constraints did
not change, and neither did its layouts.

The base, revision B and the grade were built with one ``make -k -j 3 signoff
LAYOUT_THREADS=4`` from a clean clone of commit debfbea, with each sign-off run
as ``signoff run -j 8 --record`` under a lock, so that only one ran at a time.
The grade is built inside it by ``make GRADE=1100 signoff``. It took 167
minutes and ended with one failure, the grade's flat timing on sign-off's
extraction (below). ``runs/signoff.csv`` was recorded by this run. The
hand-off and pictures followed on the same build, from commits that changed
only the hand-off's scripts and the flat timing's keys: ``make GRADE=1100
handoff``, ``handoff-timing-A``, ``flat-timing``, ``layout-pictures`` and
``cell-kinds`` at commit 38fe2d4 and its ``handoff-timing-A`` again at c1d5f1d
(the first grade hand-off, at debfbea, failed its standalone SDC check,
below), and the base's ``make handoff``,
``handoff-timing-A``, ``-B``, ``handoff-cases``, ``layout-pictures`` and
``cell-kinds``.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS swf_port_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS swf_port_group_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_planes (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_planes_1100 (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_slice (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN swf_planes_revb (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_slice_1100 (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN swf_slice_revb (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The grade's port group is signed off. Its planes and top are OPEN on the
rows that the base lists, the outline goals and, at the top, the levels
check that reads the planes' OPEN run. The grade is therefore not signed off
as a whole. Every figure of the base, revision B included, equals release
1.0.1's: the partitions' and the top's final DEFs of the base were the same
as that release's before this run (a rebuild compared line for line), and
its sign-off figures came out the same.

The grade against the base
==========================

Sign-off's figures, SS setup and FF hold, from ``report.json`` of each run:

=========================== ================== ================== ================== ==================
Figure                      Port group         Planes             Top                Slice
=========================== ================== ================== ================== ==================
Setup, SS (base)            +10.3 (+9.5) ps    +9.4 (+9.2) ps     +8.5 (+55.1) ps    \-
Hold, FF (base)             +4.4 (+12.3) ps    +9.9 (+12.1) ps    +10.0 (+6.9) ps    \-
Placed cells (base)         38,037 (35,940)    22,840 (22,582)    24,538 (22,164)    199,526 (188,506)
SLVT share (base)           9.1% (3.8%)        21.5% (14.6%)      5.7% (3.0%)        10.1% (5.0%)
Cell area, um2 (base)       7,172 (7,047)      2,710 (2,640)      3,577 (3,420)      \-
Power, mW (base)            53.39 (48.76)      7.77 (6.79)        13.88 (12.41) (1)  235.20 (214.22)
Leakage, mW (base)          1.132 (1.110)      0.096 (0.062)      0.034 (0.022)      4.657 (4.523)
Static drop (base)          0.33% (0.89%)      0.76% (0.71%)      1.32% (1.21%)      2.08% (2.09%)
Bench port share            29.3 Gb/s          29.3 Gb/s          29.3 Gb/s          \-
DRC violations              0                  0                  0                  \-
=========================== ================== ================== ================== ==================

(1) The top's own cells: the run's 235.20 mW less the 221.32 mW of its
partitions. The slice's power is the top run's, which counts each partition
with its own run's power, and its leakage is four port groups, the planes and
the top. The slice's drop is the worst rail of the top plus the planes' drop,
as the targets script sums it. The slice's SLVT share is the targets
script's (20,168 of 199,526 cells); the base's is the sum of the levels'
share from the targets script of this run (9,474 of 188,506).

- Power rose by 9.8% over the slice, close to the clock's 10%. The SRAMs are
  most of it (42.6 mW of each port group's 53.4 mW), and their power rose
  from 38.9 to 42.6 mW.
- Leakage rose by 3%. The SLVT cells of the planes raise their leakage by
  55%, but the port groups' leakage, mostly the SRAMs', rose only 2%.
- The port group's drop fell from 0.89% to 0.33% with the SRAMs at 2.2 mW,
  because its M5 straps stand at half the pitch (G3).
- The top's setup fell from +55.1 to +8.5 ps, on the payload through the
  planes; its ``egress_ready`` paths keep +45.5 ps or more on the router's
  extraction (below, G2).
- The port group's hold at FF is +4.4 ps on ``dispatch_result``, the loop's
  window, whose repair keeps 2 ps by design; flat timing reads that half's
  hold at +57.8 ps and more.

The top's worst paths
=====================

.. code-block:: text

   swf_slice_1100  slack setup/func/SS pass  0.008483 ns (at least 0), u_payload_stage.dispatch_valid_out[0]$_SDFF_PP0_/QN to u_payload_stage.deliver_valid_out[7]$_SDFF_PP0_/D
   swf_slice_1100  slack hold/func/FF  pass  0.009986 ns (at least 0), u_payload_stage.deliver_valid_out[9]$_SDFF_PP0_/QN to u_payload_stage.deliver_data_out[1823]$_DFF_P_/SI
   swf_slice_1100  ir    drop/VSS      pass  1.3197 % (at most 2), 9.24 mV at u_port_group_0 (121.992, 321.453)
   swf_slice_1100  goals bench_port_gbps pass 29.3 (at least 27.5)
   swf_slice_1100  goals die_area_um2  fail  1.9778e+05 (at most 1.7e+05) [open: listed]

The top's ten worst port paths (G2), on the release top with the router's
extraction and the partitions' views (``make GRADE=1100 class-paths``), all
into the port groups:

============================= ========================== ========
Start                         End                        Slack
============================= ========================== ========
``egress_ready[11]``          port group 2, ready 3      +45.5 ps
``egress_ready[12]``          port group 3, ready 3      +45.5 ps
``egress_ready[6]``           port group 1, ready 1      +48.2 ps
``egress_ready[1]``           port group 0, ready 1      +48.3 ps
``egress_ready[9]``           port group 2, ready 1      +54.4 ps
``egress_ready[14]``          port group 3, ready 1      +54.4 ps
``ingress_valid[11]``         port group 2, valid 3      +61.3 ps
``egress_ready[5]``           port group 1, ready 2      +61.5 ps
``egress_ready[2]``           port group 0, ready 2      +61.6 ps
``ingress_valid[12]``         port group 3, valid 3      +61.7 ps
============================= ========================== ========

Flat timing and the dispatch loop
=================================

Flat timing across the levels (setup, hold):

======================================= ==================== ==================== ==================== ====================
Source                                  Forward, SS          Backward, SS         Forward, FF          Backward, FF
======================================= ==================== ==================== ==================== ====================
Sign-off's extraction                   +319.8, +73.7 ps     +165.3, +132.5 ps    +529.7, +41.9 ps     +459.5, +57.8 ps
Hand-off views                          +321.9, +76.7 ps     +165.3, +134.2 ps    +534.2, +45.1 ps     +461.9, +57.6 ps
Base, hand-off views (release 1.0.1)    +413.4, +110.0 ps    +253.2, +163.9 ps    +627.3, +55.5 ps     +544.3, +74.9 ps
======================================= ==================== ==================== ==================== ====================

The plan expected +322 and +162 ps if the halves kept their delays. The
forward half keeps the 200 ps reserve at 909 ps.

One item failed in the release run:

.. code-block:: text

   FAIL flat_timing/func/SS/setup: worst -2.7 ps, total -2.7 ps, u_payload_stage.dispatch_valid_out[0]$_SDFF_PP0_/QN -> u_payload_stage.deliver_valid_out[7]$_SDFF_PP0_/D

The same path reads +8.5 ps in the top's sign-off against the planes' views,
and +10.5 ps in the flat timing of the hand-off, which uses the router's
extraction. So sign-off's own extraction of this path reads about 13 ps more
delay. The top's payload register ``dispatch_valid_out[0]`` stands at
x = 213.6 um, 207 um east of the planes' ``dispatch_valid[0]`` pin, and drives
it through three slew buffers (188 ps) and a small inverter, and it is
clocked 64 ps after the register that captures the path. An ECO round of the
top with 30 ps in hand instead of 15 found no repair (a layout trial outside
the release). The miss is listed (``flat_timing_1100/func/SS/setup``), and
the next fix is to place the top's payload registers at the planes' pins that
they drive. At FF the flat worst setup is +233.6 ps and hold +9.9 ps.

The project's scripts
=====================

=========================== ============================== ==============================
Script                      Grade                          Base, both revisions
=========================== ============================== ==============================
Scan shift, every chain     6, 6 and 23 items pass         as in release 1.0.1
Four-state run              3 items pass                   as in release 1.0.1
Flat timing, sign-off's RC  41 pass, 1 fails (above)       42 and 43 pass
Targets and drop            pass; planes' utilization      pass; the same row pending
                            pending
Pin orders                  3 levels equal the committed   3 levels, both revisions
Hand-off, shapes, arcs      40 files, pass (38fe2d4) as in release 1.0.1
Hand-off flat timing        39 pass (c1d5f1d)       39 and 43 pass
=========================== ============================== ==============================

The first grade hand-off, at commit debfbea, failed its standalone SDC
comparison for both modes (``FAIL handoff_sdc/swf_slice_func_same: the
standalone SDC does not time as the level's own``): the resolver that writes
the standalone SDC clears the environment, so the SDC took its default
period of 1,000 ps. The resolver now passes ``CORE_PERIOD_PS`` where it is
set (commit f59dbb7), and the grade's standalone SDCs carry 909 ps.

Cells
=====

The grade's cells by kind (``make GRADE=1100 cell-kinds``): its top has 3,748
hold buffers outside the scan inputs against the base's 1,350, nearly all on
the paths from the port groups' ``dispatch_data`` pins into the payload
stage, for the cause that the top hold buffers record traces. The port group
gains 2,100 cells, most of them hold buffers at scan inputs (4,275 against
3,988) and the SLVT hold buffers of the ``egress_ready`` window.

What failed or went unchecked
=============================

- The grade's flat timing on sign-off's extraction misses by 2.7 ps (above).
- The grade's planes and top stay OPEN on the base's listed rows, and the
  planes' utilization row of the targets script stays pending in both
  grades.
- The grade's mutant draws catch 28 of 30 at each level, as the base's do;
  the two survivors of each draw are not proved equivalent, and they were not
  compared with the base's survivors.
- Three bad inputs of the project's checks had stopped matching what they
  edit, so those cases could not fail: two hand-off SDC cases (after the
  SDCs took their budgets from the period, found by ``make handoff-cases``
  on this build) and the targets script's wide channel case (the top's
  placement of an earlier floorplan). All three were rewritten (commits
  b22ac0e and 94dc62d) and every case of ``make handoff-cases`` and
  ``make signoff-scripts-cases`` then failed as it must on this build.
- No run was made with ``--release``.
- The global-route overflow of this run was not read.
