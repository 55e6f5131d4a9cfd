==========================================================
Release 1.1.1 (commit 3a9dc79): the grade's payload stage
==========================================================

Release 1.1.1 closes the 1100 MHz grade's flat timing at its cause. In
release 1.1 (commit debfbea) the grade missed by 2.7 ps on sign-off's
extraction, on one path from the top's payload stage through the planes. The
grade's top now places its payload registers by their links, holds their
clock in a stated window and pads hold only where it misses. The partitions,
the base and revision B are as in release 1.1.

One ``make -k -j 3 signoff LAYOUT_THREADS=4`` from a clean clone of commit
3a9dc79 built and judged the base, revision B and the grade, with each
sign-off run as ``signoff run -j 8 --record`` under a lock, so that only one
ran at a time. It took 171 minutes and ended with exit 0.
``runs/signoff.csv`` was recorded by this run. On the same build and commit
followed ``make -k GRADE=1100 handoff``, ``handoff-timing-A``,
``flat-timing``, ``cell-kinds``, ``layout-pictures``, ``class-paths`` and
``payload-maps``, then the base's ``make -k handoff``, ``handoff-timing-A``,
``-B``, ``handoff-cases``, ``layout-pictures``, ``cell-kinds`` and
``signoff-scripts-cases`` (181 minutes in all).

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

Every level of both grades and both revisions is SIGNOFF PASS or OPEN only on
its listed rows: the outline goals, and at the tops the levels check that
reads the planes' OPEN run. The grade's top has no failing item outside
those rows, so the grade stays unsigned for the base's reasons alone. The
base's and revision B's figures and the grade's port group's and planes'
equal release 1.1's, item for item. From the grade top's run:

.. code-block:: text

   swf_slice_1100  slack setup/func/SS        pass  0.029759 ns (at least 0), egress_ready[9] to u_port_group_2/egress_ready[1]
   swf_slice_1100  slack hold/func/FF         pass  0.006308 ns (at least 0), u_port_status.fail_count[121]$_SDFF_PP0_/QN to u_payload_stage.deliver_data_out[1175]$_DFF_P_/SI
   swf_slice_1100  ir    drop/VDD             pass  1.2427 % (at most 2), 8.7 mV at u_port_group_3 (370.032, 80.139)
   swf_slice_1100  ir    drop/VSS             pass  1.3194 % (at most 2), 9.24 mV at u_port_group_0 (121.992, 321.453)
   swf_slice_1100  goals bench_port_gbps      pass  29.3 (at least 27.5)
   swf_slice_1100  goals die_area_um2         fail  1.9778e+05 (at most 1.7e+05) [open: ...]
   swf_slice_1100  routing rules                pass  0 violations
   swf_slice_1100  drc   deck                 pass  ran 258 rules
   swf_slice_1100  clocks port_skew/func/SS/clk pass  0.019815 ns (at most 0.04545), u_payload_stage.dispatch_valid_out[8]$_SDFF_PP0_/CLK at 0.4321, mean 0.4122; 0 of 20 port registers over

The base and revision B
=======================

Before the run, the base's layouts were rebuilt from the working tree of this
release in a folder of their own, and the final DEFs of the base's port
group, planes and top and of revision B's planes were the same as release
1.1's, byte for byte. In the release run the same four DEFs and the grade's
port group and planes again equal release 1.1's (``cmp``), so their figures
are release 1.1's.

A trial gave the base's top the same payload placement and hold repair (the
base's settings with the grade's ``payload`` table and
``hold_only_failing``, router's extraction, partitions' views):

=================================== ================== ==================
Figure (base top)                   Release 1.1        Trial
=================================== ================== ==================
Worst setup, SS                     +56.6 ps           +8.2 ps
Payload through the planes, SS      +153.0 ps          +117.0 ps
Payload into the port groups, SS    +225.7 ps          +126.1 ps
Egress, SS                          +56.6 ps           +47.9 ps
Hold, SS (all classes)              +44.2 ps           +29.0 ps
Hold buffers                        1,417              70
Placed cells                        22,164             21,001
=================================== ================== ==================

The base's top had no register off its link, so it gains only hold buffers
and cells, and it would lose setup on the port groups' ``status_fail``
paths, which end at +8.2 ps. The base keeps its released layout.

The project's scripts
=====================

=========================== ============================== ==============================
Script                      Grade                          Base, both revisions
=========================== ============================== ==============================
Scan shift, every chain     6, 6 and 23 items pass         as in release 1.1
Four-state run              3 items pass                   as in release 1.1
Flat timing, sign-off's RC  46 pass                        46 (A) and 50 (B) pass
Targets and drop            10 pass; planes' utilization   10 pass; the same row pending
                            pending
Pin orders                  3 levels equal the committed   3 levels equal the committed
Hand-off, shapes, arcs      40 files, pass                 as in release 1.1
Hand-off flat timing        43 pass                        47 and 43 pass
Bad-input cases             \-                             10 hand-off and 9 script cases
                                                           fail as they must
=========================== ============================== ==============================

Each flat timing session now also reports the payload through the planes
as a class of its own, so the counts rose by one item a session.

The grade against release 1.1
=============================

Sign-off's figures from ``report.json`` of each run, flat timing from
``make GRADE=1100 flat-timing`` (sign-off's extraction) and ``make GRADE=1100
handoff-timing-A`` (hand-off views), and the rest from the layouts:

====================================== ======================== ========================
Figure                                 Release 1.1 (debfbea)    Release 1.1.1 (3a9dc79)
====================================== ======================== ========================
Top setup, SS / TT / FF                +8.5 / +175.5 / +243.8   +29.8 / +160.1 / +229.2
Top hold, SS / TT / FF                 +28.8 / +17.9 / +10.0    +29.6 / +19.0 / +6.3
Flat setup, sign-off's RC, SS / FF     -2.7 / +233.6            +33.4 / +232.3
Flat hold, sign-off's RC, SS / FF      +25.9 / +9.9             +25.9 / +6.3
Flat setup, hand-off views, SS / FF    +10.5 / +246.3           +26.0 / +233.6
Flat hold, hand-off views, SS / FF     +26.5 / +10.1            +26.5 / +6.4
Payload through the planes, flat,      -2.7 / +389.6            +114.5 / +432.8
sign-off's RC, setup SS / FF
Payload through the planes, flat,      +10.5 (1) / \-           +112.6 / +439.5
hand-off views, setup SS / FF
Loop forward / backward, sign-off's    +319.8 / +165.3          +308.4 / +176.2
RC, SS (plan +322 / +162)
Loop forward / backward, hand-off      +321.9 / +165.3          +310.3 / +173.2
views, SS
Loop forward / backward, sign-off's    +529.7 / +459.5          +521.8 / +466.2
RC, FF
Top hold buffers, all / on the payload 3,825 / 3,706            399 / 302
stage's inputs
Top placed cells                       24,538                   21,193
Slice placed cells                     199,526                  196,181
SLVT share, top / slice                5.7% / 10.1%             4.7% / 10.1%
Power, slice / top's own cells         235.20 / 13.88 mW        235.16 / 13.84 mW
Leakage, slice / top                   4.658 / 0.034 mW         4.649 / 0.025 mW
Static drop, top / summed              1.32% / 2.08%            1.32% / 2.08%
Top wire length                        189,436 um               214,500 um
====================================== ======================== ========================

Slack in ps. The top's figures are its own sign-off's, against the
partitions' views; flat timing reads every level's netlist with its
parasitics. The payload rows of release 1.1 come from the flat timing script of commit
3a9dc79 run on release 1.1's build, since its payload class is new.
The release 1.1 flat figures on the hand-off views are from its commit
c1d5f1d. (1) Release 1.1's worst flat path on the hand-off views was this
payload path.

The top's ten worst paths of every class
=========================================

On the router's extraction with the partitions' views, at SS (``make
GRADE=1100 class-paths``, ``classes_final_SS_worst.tsv``), setup slack in
ps, release 1.1 above and release 1.1.1 below:

.. code-block:: text

   ingress               1.1   61.3 61.7 65.1 65.1 72.7 72.7 78.5 78.5 81.7 81.8
                         1.1.1 58.3 64.4 70.9 71.1 73.5 73.6 74.1 74.3 76.7 77.0
   egress                1.1   45.5 45.5 48.2 48.3 54.4 54.4 61.5 61.6 62.6 62.7
                         1.1.1 34.1 34.2 40.3 40.4 47.4 47.4 53.0 53.1 53.7 53.7
   loop_forward          1.1   322.5 324.6 328.6 333.6 334.6 334.6 336.7 340.5 341.7 342.6
                         1.1.1 310.9 324.9 327.3 328.9 330.0 330.9 331.2 332.3 335.3 336.1
   loop_backward         1.1   163.8 164.3 164.9 169.3 172.0 173.0 173.7 173.8 176.7 179.8
                         1.1.1 171.6 175.0 175.5 175.5 177.9 179.5 179.9 182.8 183.6 184.1
   payload_planes        1.1   9.9 23.1 27.7 28.6 31.0 35.8 36.1 41.2 41.2 42.0
                         1.1.1 110.9 112.9 127.8 130.2 131.8 137.1 144.0 145.8 146.3 146.6
   payload_port_groups   1.1   151.6 159.8 163.4 164.0 166.0 169.9 171.4 172.1 173.0 173.2
                         1.1.1 83.3 100.7 107.6 109.0 116.1 119.0 120.6 129.0 137.1 138.0
   ring                  1.1   838.2 3990.5 3994.7 3997.7 4000.7 4000.9 4006.2 4014.0 4015.8 4017.1
                         1.1.1 834.3 3938.5 3941.5 3941.5 3942.3 3945.4 4019.3 4021.4 4022.6 4023.5
   all                   1.1   9.9 18.4 19.3 19.7 21.4 21.5 22.6 23.1 25.1 25.7
                         1.1.1 25.6 29.9 31.2 31.7 34.1 34.2 34.3 34.8 35.6 36.3

The payload through the planes gained about 100 ps. Each class that lost
lost to the clock: the top's tree now reaches the stage 9 ps (SS) and 7 ps (FF)
later against the port groups' clock pins, and the port budgets count from
the registers' mean arrival, so ``egress_ready`` into the port groups kept
11.4 ps less and the paths out of the stage into the port groups keep
+83.3 ps. The ``all`` class is the status counters behind ``status_fail``.

The payload stage by its links
==============================

The worst path of release 1.1 started at ``dispatch_valid_out[0]``, which the
first placement had left 207 um east of the planes' ``dispatch_valid[0]``
pin. Its scan input comes from the planes' ``scan_out[0]`` at the middle of
the die, and its scan enable buffer stands there too, so once the chains
were stitched the placer moved it towards them. Every other payload register
stood within 18 um of the pin that it drives.

At the top's first placement the flow now takes each of the 4,224 registers,
finds the partition pin that feeds it and the one that it drives, through
the reset gate and any buffer, and moves it onto the line between them at
the share of the link where the slacks of its two sides balance at 1 ps per
um. The registers are then held while the scan chains are stitched and the
top is placed again, and they are legalized with the rest. The listing
``reports/payload_place.tsv`` gives each register's link, both slacks and
its share. At that placement the paths through the planes had 127 to 409 ps
and the port groups' sides mostly more, so 2,091 of the 2,112 dispatch
registers went to the planes' pins that they drive (14 to the port groups'
pins, 7 between), and every deliver register went to the planes' pin that
feeds it.

================================== ================== ==================
Distance, um (median, largest)     Release 1.1        Release 1.1.1
================================== ================== ==================
Dispatch register to planes pin    3.5, 208.4         3.4, 13.5
Port group pin to dispatch reg.    7.9, 133.8         10.1, 30.3
Planes pin to deliver register     8.1, 77.6          3.9, 17.3
Deliver register to port group pin 4.0, 43.2          10.6, 79.5
================================== ================== ==================

The grade's routed top is ``pictures/swf_slice_1100_final.png``.

.. image:: pictures/swf_slice_1100_payload_stage.png
   :alt: The grade's top: the dispatch registers (blue) and deliver registers (orange) along both edges of the planes, hold buffers red

.. image:: pictures/swf_slice_1100_payload_stage_centre.png
   :alt: The middle of the grade's top, where the deliver registers of the twelve crossed links stand

The maps (``make GRADE=1100 payload-maps``) show the partitions in grey,
dispatch registers blue, deliver registers orange and hold buffers red. Both
sides of the stage stand in the rows next to the planes' edges. The deliver
registers of the twelve crossed delivery links gather at the middle, with
the ring and status logic, and their wires cross to the port groups from
there.

The stage's clock
=================

The clock tree stage now reads the clock arrival at every payload register
and fails unless they lie within 25 ps of each other at SS and at FF, with
their mean within 10 ps of 426 ps at SS and 295 ps at FF. On the tree
stage's estimate the release top gives:

=================== ================== ================== ==================
Corner              Earliest           Latest             Mean
=================== ================== ================== ==================
SS                  418.6 ps           435.6 ps           425.7 ps
FF                  287.9 ps           305.0 ps           294.4 ps
=================== ================== ================== ==================

The check was seen to fail once: the clock tree stage run on the release's
placed top with the window set to 10 ps stopped with the window at SS 17.0 ps
wide. On the router's extraction of the final layout the stage spans 382.2
to 416.5 ps at SS and 262.2 to 294.8 ps at FF, against 347.7 to 374.3 and
233.5 to 262.7 ps in release 1.1. The tree reaches the stage 36 ps (SS) and
25 ps (FF) later than in release 1.1, and the port groups' clock pins 27 and
18 ps later.

Release 1.1's worst path was launched 66.2 ps after its capture on sign-off's
extraction, counting the launch's late arrival (403.4 ps) against the
capture's early one (337.3 ps); without the 5% derates the two registers
stood 13.4 ps apart. On the new tree the same two registers read 445.7 and
367.0 ps (78.7 ps), 23.8 ps apart without derates, and the path keeps
+114.5 ps, since its register now stands at the planes' pin.

The views against sign-off's extraction
=======================================

The top closes the payload against the planes' timing views, which the flow
writes from the router's extraction of the planes. For the twenty worst
payload paths of flat timing at SS on sign-off's extraction, the table gives
the slack of the same path in the top's timing against the views, on
sign-off's extraction of the top (as the top's own sign-off run times it),
and the gap between the two:

============================ ============================ ======== ======== ========
Start                        End                          Views    Flat     Gap
============================ ============================ ======== ======== ========
``dispatch_valid_out[0]``    ``deliver_valid_out[7]``     +126.1   +114.5   +11.7
``dispatch_data_out[770]``   ``deliver_data_out[578]``    +112.0   +115.0   -3.0
``dispatch_valid_out[24]``   ``deliver_valid_out[18]``    +117.4   +120.2   -2.9
``dispatch_data_out[256]``   ``deliver_data_out[224]``    +128.6   +130.5   -1.9
``dispatch_data_out[775]``   ``deliver_data_out[583]``    +144.0   +131.6   +12.4
``dispatch_valid_out[15]``   ``deliver_valid_out[0]``     +142.3   +135.3   +7.0
``dispatch_valid_out[24]``   ``deliver_valid_out[30]``    +148.4   +143.2   +5.2
``dispatch_valid_out[0]``    ``deliver_valid_out[14]``    +146.2   +143.5   +2.6
``dispatch_data_out[260]``   ``deliver_data_out[228]``    +164.5   +147.1   +17.4
``dispatch_valid_out[24]``   ``deliver_valid_out[22]``    +152.2   +148.1   +4.1
``dispatch_valid_out[24]``   ``deliver_valid_out[23]``    +153.7   +149.0   +4.8
``dispatch_valid_out[24]``   ``deliver_valid_out[31]``    +151.7   +149.8   +1.9
``dispatch_data_out[285]``   ``deliver_data_out[253]``    +143.4   +150.5   -7.1
``dispatch_valid_out[0]``    ``deliver_valid_out[6]``     +158.4   +150.8   +7.6
``dispatch_valid_out[24]``   ``deliver_valid_out[29]``    +148.2   +151.9   -3.6
``dispatch_data_out[770]``   ``deliver_data_out[994]``    +159.0   +154.4   +4.6
``dispatch_data_out[1543]``  ``deliver_data_out[2023]``   +170.0   +156.5   +13.5
``dispatch_valid_out[0]``    ``deliver_valid_out[2]``     +163.6   +157.6   +6.0
``dispatch_data_out[247]``   ``deliver_data_out[23]``     +162.6   +157.8   +4.8
``dispatch_data_out[281]``   ``deliver_data_out[25]``     +170.5   +158.6   +12.0
============================ ============================ ======== ======== ========

The views read these paths 4.9 ps better on average and 17.4 ps better at
most, and 7.1 ps worse on one. The gap lies inside the planes: timed alone
on the planes' layout, at SS, the twenty worst payload arcs read 0.1 to 16.1
ps (mean 8.5 ps) slower on sign-off's extraction than on the router's, with
the same rules and via resistances. The router's older extraction engines,
tried on the same layout, read from 7.4 ps slower to 7.6 ps faster (mean
0.8 ps), so no engine of the router removes the gap path by path. Views from
sign-off's own extraction would need an open extraction tool in the flow,
where the router's was not seen to fail, only to differ. The gap is
therefore kept as margin: the grade's top keeps 20 ps in hand at setup
repair, over the 17.4 ps measured, and the specification's grade budgets
say so. With the registers at the planes' pins the class keeps over 110 ps
both ways, so the margin costs nothing here.

Hold buffers
============

The top's hold repair keeps 10 ps in hand at the clock tree stage and at
global route, and 5 ps in the ECO round. Counted from the final DEFs by the
path that each buffer pads:

======================================= ============ ============ ============
Path padded                             Base         Grade 1.1    Grade 1.1.1
======================================= ============ ============ ============
Port groups' ``dispatch_data`` into the 1,268        3,706        302
payload stage
Scan inputs                             67           77           97
Top inputs into the port groups         77           38           0
Other                                   5            4            0
All                                     1,417        3,825        399
======================================= ============ ============ ============

Two causes padded ends that already met the margin:

- By default the router's hold repair also pads ends that meet its margin
  narrowly. In release 1.1 the grade's top had 51 ends under 10 ps before
  repair at global route and took 3,083 buffers there. The grade's top now
  sets ``hold_only_failing`` and pads only the ends under the margin.
- At global route the estimate reads the clock at the payload registers
  about 38 ps later than the routes do (median 309.6 against 271.4 ps at
  FF) and at the port groups' clock pins about 18 ps later (120.7 to 127.9
  against 103.0 to 109.7 ps). So the hold of the paths into the stage reads
  worse at global route than on the routes: after repair there the estimate
  still read -10.1 ps on them, with 105 ends under 10 ps, while the
  extraction of the final layout reads +22.1 ps, and the ECO round on the
  routes had 2 ends left to pad.

The count is now below the base's, so the estimate at global route is left
as it is.

Global-route overflow
=====================

The overflow that the router reports in tracks over the adjusted capacity
(gcell edges, and edges that lack tracks outright), at the first routes, at
the end of the first global route and after repair on the routes:

================= ========================= ==================== ===================
Level             First routes              End of global route  After repair
================= ========================= ==================== ===================
Port group        38,004 on 4,328 (1,380)   1 on 1 (0)           1 on 1, none short
Planes            8,293 on 7,034 (11)       605 on 604 (0)       281 on 280, none short
Top               4,527 on 2,545 (686)      1 on 1 (0)           2 on 2, none short
Grade port group  30,010 on 4,136 (1,190)   1 on 1 (0)           2 on 2, none short
Grade planes      11,570 on 9,240 (29)      856 on 845 (0)       367 on 365, none short
Grade top         11,000 on 5,854 (1,634)   915 on 850 (2)       1,135 on 1,007, none short
================= ========================= ==================== ===================

Revision B's ECO reroutes incrementally and reports no overflow. Only the
grade's top ends its global route with edges short of tracks, two of them,
at the crossing of the channels, where the deliver registers of the crossed
links now stand beside the ring and status logic. After repair every edge
over its adjusted capacity still has free tracks, and detailed routing and
sign-off's routing check pass. In release 1.1 the grade's top ended with 25
tracks on 22 edges and none short.

Mutant survivors
================

The grade's mutant draws are revision A's at every level: the same 50
mutants (30 over all modules and 20 in control logic), the same mutated
netlists and the same verdicts, since the RTL and bench are the same and
only the bench's period differs. The grade's 11 survivors are therefore
revision A's 11 (port group 24, 28, 97 and 104; planes 0, 10, 100, 103 and
110; top 22 and 25), and the survivors record's reasons apply to them
unchanged. None of them is proved equivalent. This was read from the
``mutants`` items of release 1.1's runs and the same numbers, draws, changes and verdicts were found again in
``mutants.csv`` of this run's base and grade at every level.

What failed or went unchecked
=============================

- The grade's top holds +6.3 ps at FF in its sign-off, against +10.0 ps in
  release 1.1. The worst hold paths are scan links (``fail_count`` into a
  payload register's scan input, and between payload registers), which the
  ECO round repairs to its 5 ps margin; flat timing reads the same +6.3 ps.
- The window check of the clock tree stage holds the stage at the tree
  stage's estimate. On the routes the stage is 33 to 34 ps wide, and no
  check holds that figure.
- The views' gap is kept as margin, not removed. Views from sign-off's own
  extraction were not tried.
- The grade's top routes with more congestion than before at the channels'
  crossing (Global-route overflow, above); it routed without a violation,
  and no attempt was made to move the crossed links' deliver registers.
- The base's trial is one layout with the router's extraction; no sign-off
  run was made on it.
- No run was made with ``--release``. The base's opens stand as in release
  1.1: revision B's fairness, 11 + 4 unproved survivors and 8 of revision
  B's ECO cells without a load.
