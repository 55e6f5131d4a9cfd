================================================================
Release 1.2: spare cells at every level, and revision A1
================================================================

Release 1.2 puts spare clusters into every layout of revision A and of the
1100 MHz grade, rebuilds revision B as its ECO on the planes with spares, and
builds revision A1, a metal-only stepping of revision A's top that makes each
port's ENABLE reset to 0, from those spares. Release 1.1.1 (commit 3a9dc79)
is its base and still builds from its own commit.

Runs
====

Part 1. One ``make -k -j 3 signoff LAYOUT_THREADS=4`` from a clean clone of
commit ab5455a, with every sign-off run as ``signoff run -j 8 --record``
under a lock, so that one ran at a time. It took 79 minutes and ended with
exit 2: the base planes' run FAILed on setup (section The base planes'
setup miss), and make, which orders the top's, revision B's and A1's runs
after the planes' run, left them out. The grade's three runs and its hand-off
(``make GRADE=1100 handoff``) completed.

Part 2, on the same build: the clone was moved forward to commit 3a18041
(flat timing tells open outputs apart, section Flat timing), then to e81fe7a
(A1's second routing session) and 1cc422b (revision B's hand-off flat timing
asks no reserve); no layout input of revision A, B or the grade changed
between these commits, so make rebuilt none of their layouts. From there
ran ``signoff run -j 8 --record`` of ``signoff/swf_slice.toml``, ``make
signoff-revb-planes``, ``make layout-a1 a1-layout-cases``, ``signoff run``
of ``signoff/swf_slice_a1.toml`` and of ``signoff/swf_slice_revb.toml``
(each by its command, since their make targets wait for the planes' run),
the project's scripts of both grades (``signoff-scripts``,
``flat-timing-revb``, ``scan-shift-revb``, ``xcheck-revb``,
``flat-timing-a1``), and the hand-off with its flat timing, pictures, cell
kinds and spare inventories of both grades. ``runs/signoff.csv``
was recorded by these runs.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS swf_port_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS swf_port_group_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL swf_planes (not signed off): 25 passed; failed: slack; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_planes_1100 (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_slice_1100 (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL swf_slice (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL swf_planes_revb (not signed off): 26 passed; failed: slack; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL swf_slice_a1 (not signed off): 27 passed; failed: routing, levels; open: goals; not applicable: antenna, rebuilt, faults, record

Revision B's slice run (``signoff/swf_slice_revb.toml``) ended after the
rest:

.. code-block:: text

   SIGNOFF FAIL swf_slice_revb (not signed off): 28 passed; failed: levels; open: goals; not applicable: antenna, rebuilt, faults, record

Its levels check reads revision B's failed planes run; its frozen table
against revision A's top passed. Flat timing of
revision B on the router's extraction (``make flat-timing-revb``) passes 47
items: setup +29.5 ps at SS, hold +11.0 ps at FF, forward half +168.8 ps.

The grade is SIGNOFF PASS or OPEN only on its listed outline rows at every
level. The base's levels check fails at every top because the planes'
runs fail; the base planes, revision B's planes and revision A1's routing are
the three misses of this release. From the runs:

.. code-block:: text

   swf_planes       slack setup/func/SS   fail -0.002569 ns (at least 0), dispatch_active[48] to g_plane[3].u_plane.g_stage[3].g_element[6].u_element/route_cross$_SDFFE_PP0P_/D; 2 of 810 endpoints miss, by 0.00422 ns in all
   swf_planes_revb  slack setup/func/SS   fail -0.033443 ns (at least 0), dispatch_dest[28] to g_plane[0].u_plane.g_stage[3].g_element[2].u_element/route_cross$_SDFFE_PP0P_/D; 3 of 818 endpoints miss, by 0.05897 ns in all
   swf_slice_a1     routing rules/Lef58CutSpacingTable/V3 fail 1 in .../signoff_a1/swf_slice/routing/violations.txt: net835 at 246.213 270.084 um
   swf_slice_a1     frozen (17 of 17)     pass  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 69
   swf_slice_a1     slack setup/func/SS   pass  0.024977 ns, egress_ready[3] to u_port_group_0/egress_ready[3]
   swf_slice_a1     slack hold/func/FF    pass  0.012391 ns, g_ring[12].u_ring_node.frame_out_data[7]$_SDFF_PP0_/QN to u_ring_control.fail_count[215]$_DFFE_PP_/SI
   swf_slice_1100   slack setup/func/SS   pass  0.028598 ns, u_port_group_0/status_fail[0] to u_port_status.fail_count[15]$_SDFF_PP0_/D
   swf_slice_1100   slack hold/func/FF    pass  0.008478 ns, g_ring[5].u_ring_node.frame_out_data[11]$_SDFF_PP0_/QN to u_ring_control.fail_count[109]$_DFFE_PP_/SI
   swf_slice_1100   ir drop/VSS           pass  1.3243 % (at most 2), 9.27 mV at u_port_group_0

Spare cells
===========

A scripted step of the global placement stage (``flow/spares.tcl``) inserts
the clusters after the first global placement and before the scan chains
are stitched. Each cluster is 15 RVT cells in one row: two each of NAND2,
NOR2 and INV, one each of AND2, OR2, XOR2, AOI22, NAND4, NOR4 and BUFx4, an
SDFHx1 and the TIELO that ties every gate input and the flip-flop's D. The
gates and the tie are FIRM and dont_touch. The flip-flop is left free, takes
the ungated clock of the nearest register's domain and joins that domain's
chain, and the finish stage fails if any spare is missing or an input has
left its tie. The clusters are drawn over square bins weighted by the cells
of the level's own first placement, outside the SRAMs, partitions, blockages
and regions; at the top 70% of them follow the ring, status and slot logic.

============== ===== ======== ===== ========== ============== ==============
Level          Grade Clusters Cells Area (um2) Utilization    Share of the
                                               without, with  cells placed
                                                              at the step
============== ===== ======== ===== ========== ============== ==============
Port group     base  52       780   72.8       56.08, 56.29%  2.7%
Planes         base  32       480   44.8       7.34, 7.47%    2.5%
Top            base  30       450   42.0       92.06, 92.09%  2.7%
Port group     1100  52       780   72.8       56.26, 56.47%  2.6%
Planes         1100  32       480   44.8       7.46, 7.60%    2.6%
Top            1100  30       450   42.0       91.90, 91.92%  3.6%
============== ===== ======== ===== ========== ============== ==============

Against the grade's final placed cells the spares are 2.0% (port group, 780
of 38,362), 2.2% (planes) and 2.1% (top); the base top's hold buffers bring
its share to 1.7%. The base top's spare
flip-flops are 20 on ``clk`` and 10 on ``ring_clk``, the grade's 15 and 15.
The maps ``runs/pictures/LEVEL_spares.png`` show each level's cells in grey
and its clusters in red (``make spare-maps``, commit 036431c's rule, on the
release build).

The router's repair reports each tie as a constant output with too many
pins (30 each) and leaves it, since it is dont_touch. The kit's TIELO has no
capacitance limit; the tie nets carry 0.5 to 2.7 fF of wire in the trial port
group, and sign-off's electrical check passes at every level.

The port group first
--------------------

Before the other levels, the base port group was taken through the spare
step, the clock tree and its checks in a trial build of the tree that became
commits d6d4149 and f9d11f2:

- placement: 52 clusters, 780 cells, 72.8 um2, 2.7% of the 28,714 cells at
  the step; ``check_placement`` clean;
- clock tree stage (S1): passed, the spare flip-flops free sinks; mean
  latency 275.8 ps at SS;
- floorplan check (S2): 15 of 15, with 12,823 scan flops on 4 chains of
  3,205 to 3,206, every spare flip-flop on a chain;
- the team's equivalence run of the placed netlist against the RTL:
  equivalent;
- ``signoff run --only logic,timing``: 13 checks passed (size, structure,
  equiv, crossings, rtl, electrical, parasitics, slack, corners and the
  rest), setup +7.7 ps at SS and hold +5.8 ps at FF;
- scan shift run of the final netlist: every chain shifted its pattern.

No check failed on a spare, so neither the design nor the flow changed for
them there.

Against release 1.1.1
=====================

Each level's sign-off figures (``report.json`` of each run) and the router's
global-route overflow (``logs/global_route.log``): setup at SS and hold at FF
in ps, the static drop of the worse rail, power and leakage on the bench's
workload in mW, placed cells, sign-off's utilization, the overflow at the
end of the first global route in tracks on edges (edges short of tracks),
and hold buffers from the cell kinds:

================= ======= ============ ============ ============= ============= =============== ============= ==================== ===============
Level             Release Setup SS     Hold FF      Drop          Power         Leakage         Placed cells  Overflow             Hold buffers
================= ======= ============ ============ ============= ============= =============== ============= ==================== ===============
Port group        1.1.1   +9.5         +12.3        0.89%         48.76         1.110           35,940        1 on 1 (0)           4,225
Port group        1.2     +7.7         +5.8         0.94%         48.43         1.110           38,075        1 on 1 (0)           5,884
Planes            1.1.1   +9.2         +12.1        0.71%         6.79          0.062           22,582        605 on 604 (0)       12
Planes            1.2     -2.6         +12.2        0.74%         6.69          0.059           21,782        535 on 535 (0)       13
Top               1.1.1   +55.1        +6.9         1.21%         214.22        0.022           22,164        1 on 1 (0)           1,417
Top               1.2     +25.0        +12.4        1.20%         212.92        0.024           26,384        13 on 13 (0)         4,959
Planes, rev. B    1.1.1   +10.1        +12.1        0.60%         6.91          0.064           22,864        \-                   \-
Planes, rev. B    1.2     -33.4        +12.4        0.59%         6.80          0.060           22,064        \-                   \-
Grade port group  1.1.1   +10.3        +4.4         0.33%         53.39         1.132           38,037        1 on 1 (0)           5,212
Grade port group  1.2     +15.1        +9.7         0.40%         53.58         1.137           38,362        2 on 2 (0)           4,793
Grade planes      1.1.1   +9.4         +9.9         0.76%         7.77          0.096           22,840        856 on 845 (0)       47
Grade planes      1.2     +11.1        +9.2         0.69%         7.69          0.100           22,038        804 on 801 (0)       44
Grade top         1.1.1   +29.8        +6.3         1.32%         235.16        0.025           21,193        915 on 850 (2)       399
Grade top         1.2     +28.6        +8.5         1.32%         236.07        0.028           21,516        836 on 754 (0)       201
================= ======= ============ ============ ============= ============= =============== ============= ==================== ===============

The top's power is the slice's, with every partition's copy. The base
top's hold buffers rose from 1,417 to 4,959, almost all outside the scan
paths, after its routes read -34.5 ps of hold at FF before the ECO round;
the base top has neither the grade's hold repair of failing ends only nor
its payload placement, and the cause was not traced further. The port
group's rose from 4,225 to 5,884. Utilization is
within 0.3 points of release 1.1.1 at every level (port group 56.6%, planes
7.7%, top 92.2%; grade 56.8%, 7.9%, 92.1%). The spares add 0.1 to 0.2
points (Spare cells).

The grade's top ends its first global route with 836 tracks over the
adjusted capacity on 754 edges, all with free tracks, against two edges short
in release 1.1.1; its last iteration before the end read 850 on 759 with 10
short, which the router's last pass cleared. At its first routes it had
10,636 tracks on 5,747 edges (1,532 short), against 11,000 on 5,854 (1,634).

Flat timing
===========

Every flat timing item of the base and of the grade passes on sign-off's
extraction (``make signoff-scripts`` and ``make GRADE=1100
signoff-scripts``, commit 3a18041, 46 items each):

=============== ============ ============ ============ ============ ============
Grade           Setup SS     Hold FF      Loop forward Loop         Payload SS
                                          SS           backward SS
=============== ============ ============ ============ ============ ============
Base, rev. A    +31.0        +11.0        +389.0       +244.0       +77.2
1100 MHz        +25.2        +8.4         +326.8       +154.1       +116.2
=============== ============ ============ ============ ============ ============

The planes' own miss of 2.6 ps does not show across the hierarchy, where the
loop's forward half keeps 389 ps against the 200 ps that revision B needs.
In part 1 every flat timing run failed its annotation item: 3,510 spare gate
outputs have no net, and the script took any listing of more than 1,000
unannotated drivers as missing whole. Commit 3a18041 raised that bound to
20,000, so the open outputs are told apart one by one; the runs above are
after it.

The grade's clock window
========================

The clock tree stage states the payload stage's clock window. With the
spares the grade's tree came out about 35 ps faster everywhere (payload
stage 391 ps at SS in a trial, port groups' clock pins about 38 ps earlier),
so the stated latency of 426 ps failed while the stage kept its lead over
the port groups' clock pins. Commit 9cf6de2 states that lead instead: 256 ps
at SS and 175 ps at FF within 10 ps, release 1.1.1's. The release top reads
246.8 ps at SS and 165.2 ps at FF, and the stage is 16.5 ps wide at SS and
17.9 ps at FF.

Revision B
==========

Revision B's planning script failed on the planes with spares: repair had
rebuilt one element's upper activity inside one of its own cells
(``remap46661`` of plane 1, stage 1, element 4), which read no carrier of
that activity, so taking the element at its source left that cell on the
ungated value. Commit fed813e finds such cells by their function on the
simulated signatures and moves them to the gated activity; on release
1.1.1's planes the plan is unchanged byte for byte. The ECO added 282 cells,
moved none and took no spare cell; its flop and gates are new cells, as in
release 1.1.1, and the 300-cell goal passes. The planes' run passed the
frozen table and failed setup at SS by 33.4 ps (section below).

Revision A1
===========

The patched RTL (``eco/revision_a1_rtl.patch``) makes each ring node's
enable reset to 0. In the netlist the enable register's D is R | M, where R
is the synchronized ring reset (active high) and M the write or hold value,
so A1 needs !R & M = !R & D: an INV from the node's reset net and an AND2 (or
an INV of D and a NOR2 with R), two spares a node. The planner took the
nearest free pair (distances in um from the enable register); the sign-off equivalence against the patched RTL's
synthesis proves the mapping.

==== =============== ======== ================= ========== ========
Node INV             Distance Gate              Cell       Distance
==== =============== ======== ================= ========== ========
0    spare_5_inv_0       3.35 spare_5_and2      AND2x2         3.75
1    spare_11_inv_0      7.56 spare_11_and2     AND2x2         7.16
2    spare_16_inv_0      5.02 spare_16_and2     AND2x2         4.62
3    spare_16_inv_1      5.62 spare_16_nor2_1   NOR2xp33       5.97
4    spare_22_inv_0     15.23 spare_22_and2     AND2x2        14.82
5    spare_17_inv_0     25.87 spare_17_and2     AND2x2        25.46
6    spare_24_inv_0      2.54 spare_24_and2     AND2x2         2.94
7    spare_25_inv_0      6.91 spare_25_and2     AND2x2         7.32
8    spare_26_inv_0     16.36 spare_26_and2     AND2x2        16.77
9    spare_23_inv_0      6.26 spare_23_and2     AND2x2         6.67
10   spare_20_inv_1      7.45 spare_20_nor2_1   NOR2xp33       7.80
11   spare_20_inv_0      2.86 spare_20_and2     AND2x2         3.27
12   spare_18_inv_0     13.88 spare_18_and2     AND2x2        13.47
13   spare_13_inv_0      4.16 spare_13_and2     AND2x2         3.75
14   spare_9_inv_0      10.58 spare_9_and2      AND2x2        10.18
15   spare_3_inv_0       4.64 spare_3_and2      AND2x2         5.05
==== =============== ======== ================= ========== ========

The changed nets were routed on M1 to M4 in a session read from the patched
DEF in which every other net (33,052 nets, 426,991 shapes) was held as
special wiring, and spliced into revision A's DEF. A reset net keeps its own
wiring, much of it on M5 to M7, and each new INV joins it by a short branch
to its nearest M2 or M3 segment. In part 2 the branch of ``spare_5_inv_0``
met a held net's M2 wire beside its junction (corner and line-end spacing),
so the first ``make layout-a1`` (commit 3a18041) stopped. Commit e81fe7a routes the nets a second time with such
a branch joined at its next nearest segment: 0 faults on the changed nets.

Nets with changed wiring: 69 (16 old D nets, 16 new D nets, 16 new inverted
nets, the ties of 11 clusters, and 7 reset nets with their 16 branches);
no held net was released. Shapes removed and added by layer:

===== ======= =====
Layer Removed Added
===== ======= =====
M1    238     270
V1    238     270
M2    610     829
V2    64      192
M3    105     484
V3    3       125
M4    5       189
===== ======= =====

No shape changed on M5 to M9 or V4 to V9 (``eco/layer_changes.py``), no cell
was added, moved or removed, and the pin, clock tree and fill are revision
A's. The enable registers and the top on the router's extraction, before and
after:

====== ============= ============= ============= =============
Corner Enable setup  Enable hold   Top setup     Top hold
====== ============= ============= ============= =============
SS     +4,173.4 to   +120.6 to     +27.8, same   +27.6, same
       +4,135.5      +155.0
FF     +4,586.7 to   +52.6 to      +266.6, same  +12.6, same
       +4,568.8      +68.0
====== ============= ============= ============= =============

The router's whole-layout checks of A1 against revision A
(``reports/a1_checks.txt``) fail: one wiring fault (an overlap of
``net3577``'s M3 at the retried junction of ``spare_5_inv_0``) and one more
V3 cut spacing fault (126 against 125, on ``net835`` where the branch of
``spare_16_inv_0`` joins it), both of a branch against its own reset net,
which the route session's count took for the junction's expected touch.
Antennas: none in either. So ``make signoff-a1``, which waits for those
checks, did not run; A1's sign-off was run by its command on the same files.
A1's sign-off (``signoff/swf_slice_a1.toml``) passed its frozen table
against revision A's final top (ports, pins, pin order, outline, clock tree
and base layers, with M5 to M9 and V4 to V9 held: 17 of 17 items), its
equivalence against the patched RTL's synthesis, its bench with the patched
bench, slack (+25.0 ps setup at SS, +12.4 ps hold at FF, equal to revision
A's within 0.1 ps), drop, power and the DRC deck's windows, and failed
routing on the one V3 cut spacing on ``net835`` and its levels check on the
planes' run. Flat timing of A1 on sign-off's extraction passes its 46 items
(``make flat-timing-a1``: setup +31.0 ps at SS, hold +11.0 ps at FF, loop
forward +389.0 ps), and on A1's hand-off views its 43 items (+27.7 ps,
+11.0 ps, +390.0 ps). The bench case of A1 (``make a1-cases``) passes on A1
and fails on revision A, as in CI.

The pictures ``runs/pictures/swf_slice_a1_change.png`` (the changed nets
over the cells at the ring) and ``swf_slice_a1_die.png`` show the change;
each reset net is drawn whole, with its unchanged upper layers.

The base planes' setup miss
===========================

The base planes fail setup at SS by 2.6 ps on two ends, from
``dispatch_active[48]`` to plane 3's stage-3 route registers (elements 0 and
6), against +9.2 ps in release 1.1.1. The spare clusters moved the first
placement, and the routed planes read -3.3 ps on the router's extraction.
The ECO round resized seven cells and stopped at -0.5 ps, having found
further steps not worth their area, with every cell of the loop already SLVT;
sign-off reads 2.1 ps worse than the router. Only that attempt has been made.
Revision B's planes then miss by 33.4 ps: its gates sit on the same forward
half (``dispatch_dest[28]`` to plane 0's stage 3), and its planner now takes
ten elements at their upper activity, whose gates cost more than release
1.1.1's. Both are in ``signoff/pending``; flat timing of the base still
passes. The top's and revision B's slices fail only their levels check,
which reads these runs.

Hand-off figures
================

The integration notes and the floorplan notes' clock table give release
1.2's hand-off figures, read from the release's layouts as a clean clone of
commit 7898e4f builds them again. That commit changes no layout input of
revision A, B, A1 or the grade since the release run (section Runs; its
later commits are documents, a behaviour-neutral refactor of A1's route
script and the fault count of A1's held routing). From it ran, with build/
empty: ``make -k -j 3 LAYOUT_THREADS=4 layout-swf_port_group
layout-swf_planes layout-swf_slice``, ``make -k -j 2 LAYOUT_THREADS=4
layout-revb layout-a1``, ``make -k -j 3 handoff`` and ``make
handoff-timing-A``, ``-B`` and ``-A1``; then the same layouts, ``handoff``
and ``handoff-timing-A`` with ``GRADE=1100``; then ``signoff run -j 8
--only power,ir`` on the base port group, the planes of both revisions and
the top, each with its own ``--out``, and whole ``signoff run -j 8`` runs of
the base port group, planes and top. Revision B's slice, revision A1 and the
grade were not signed off again, and the grade's drop was not read by rail;
the grade's drop and power in the integration notes are the release run's.

The rebuild gave the release's figures again. Every loop half of the
hand-off flat timing of A, B, A1 and the grade equals the README's table to
the 0.1 ps, the flat timing of A and A1 passed 43 items and B 47 with the
release's worst setup and hold (+27.7 ps at SS, +11.0 ps at FF), the grade's
43 with +23.6 and +8.2 ps, and ``layout-a1`` stopped on the same two faults
as the release (one wiring overlap, 126 against 125 via spacing faults).
The port group's power was 48.43 mW, as in the release.

From these runs:

- standalone SDCs read back (``make handoff``): 6,793 constraints in
  function mode and 6,795 in shift mode in every revision, worst setup
  +27.7 and +355.4 ps, hold +12.6 ps in both; the grade +23.3 and +404.3
  ps, hold +8.2 ps. Reference pins: ``clk``
  ``u_port_status.holding_fail_count[14]$_DFFE_PP_/CLK``; ``ring_clk``
  ``u_ring_control.egress_hwm[60]$_DFFE_PP_/CLK`` (A, B) and
  ``u_ring_control.ingress_hwm[82]$_DFFE_PP_/CLK`` (A1), top's mean 365.3,
  288.5 and 248.6 ps for ``clk`` and 210.1, 165.5 and 142.2 ps for
  ``ring_clk`` at SS, TT and FF;
- clock trees, mean arrival at each level's registers at SS and FF (the
  clock stage's figure after the tree, and that of the final database after
  its ECO round): port group 275.8 / 183.5 and 252.8 / 167.8 ps, planes
  116.8 / 70.2 and 121.1 / 72.5 ps, top ``clk`` 392.7 / 269.8 and 365.3 /
  248.6 ps, ``ring_clk`` 226.4 / 154.2 and 210.1 / 142.2 ps; tree skew
  before routing 21.5, 10.2, 21.9 and 9.7 ps. The planes' settings state
  124 ps within 20 ps, which the floorplan notes gave as 113 ps until this
  record;
- the top's tree reaches the port groups' clock pins after 112.2 to 137.8
  ps at SS and the planes' after 242.4 to 277.6 ps;
- static drop by rail, VDD and VSS: port group 0.71% and 0.94%, planes
  0.74% and 0.62%, revision B's planes 0.59% and 0.45%, top 1.13% and
  1.20%. The partitions' figures are from the ``--only power,ir`` runs; the
  top's from a whole sign-off run of the top after whole runs of the port
  group and the planes, since the top's run with ``--only`` counted the
  partitions by their Liberty alone (12.5 mW, 0.34%). Those whole runs read
  the port group SIGNOFF PASS (29 passed), the planes OPEN on the setup row
  that ``signoff/pending`` has listed since the release run (-2.6 ps at SS,
  as in the release) and the outline goal, and the top OPEN (28 passed;
  levels, on the planes' run, and goals) with the release's figures:
  +25.0 ps setup at SS, +12.4 ps hold at FF, 212.92 mW.

What failed or went unchecked
=============================

- The base planes (-2.6 ps) and revision B's planes (-33.4 ps) fail setup at
  SS; one attempt at the first, none at the second.
- Revision A1's two router faults on tapped reset nets; its layout checks
  fail and ``make signoff-a1`` did not run.
- Part 1 of the run stopped the base's top, revision B's and A1's runs
  behind the planes' failure; they ran in part 2 on the same build, from
  later commits that changed no layout input.
- Every tie drives 30 inputs, the router's repair would split them, and no
  electrical limit binds them; that is read from the kit and sign-off's
  electrical check, not measured at silicon.
- The hand-off (``make handoff``, rc 0 for A, B and A1) and its flat timing:
  A and A1 pass 43 items each, revision B 47 after commit 1cc422b, which
  stopped asking revision B for the 200 ps reserve that it spends (its own
  flat timing never asked it); before that commit it failed that one item
  at +168.8 ps.
- Revision B's planes miss, and the B slice's levels check follows; the base
  top's 4,959 hold buffers are not traced to their cause.
- The stress runs of the mutant survivors (``make survivors``) were not run
  again; sign-off's own mutant draws ran at every level.
