=================
Integration notes
=================

These notes are for the chip team that places the slice. The slice is one
hard block, ``swf_slice``, used eight times on the chip, 492.024 x 401.976 um
(1.22 to 1). Its ports and registers are in the interface notes and its
behaviour in the specification. Three revisions are handed over. Revision A
is the base. Revision B is the next stepping, which changes only the
arbitration inside the planes. Revision A1 is a metal-only stepping of
revision A's top, in which each port's enable resets to 0. All three have
the same outline, ports, pins, clocks, budgets and supply bumps.

Every figure below names the run that gave it. "Hand-off of release 1.2"
means the named make target run on release 1.2's databases as a clean clone
of commit 7898e4f builds them again. That commit changes no layout input of
release 1.2, and its hand-off gave the release's hand-off figures again to
the 0.1 ps (release 1.2 record, section Hand-off figures). Sign-off's own
slack and power are not repeated here; they are in the release 1.2 record.
Only the static drop is given here too (Supply and static drop).

Hand-off views
==============

``make handoff`` writes one folder a revision, ``build/handoff/A``,
``build/handoff/B`` and ``build/handoff/A1``. Revision A is taken from each
level's layout. Revision B is the same top and port groups with the planes of
the revision-B ECO, and its slice GDS is streamed from the same top DEF with
those planes. ``make handoff-A``, ``make handoff-B`` and ``make handoff-A1``
build one revision.

====================================== ==================================================
File                                   Contents
====================================== ==================================================
``swf_slice.gds``                      the slice, with the partitions' layouts merged in
``swf_slice.def``, ``swf_slice.odb``   the top's routed database, as DEF and in the
                                       router's own form, with the partitions as blocks
``swf_slice.lef``                      abstract: pins on M4 and M5 at the edges, VDD and
                                       VSS on M9, M1 to M9 blocked
``swf_slice_{SS,TT,FF}.lib``           timing views, one a corner
``swf_slice.v``                        the top's final netlist
``swf_slice_{SS,TT,FF}.spef``          the top's parasitics
``swf_slice_{func,shift}.sdc``         constraints by mode, standalone
``swf_slice_pins.csv``                 pin order
``swf_slice_power.toml``               supply bump points, as sign-off reads them
``LEVEL.gds``, ``.def``, ``.odb``,     the same files of each partition, for
``.lef``, ``.v``, ``_pins.csv``,       ``swf_port_group`` and ``swf_planes``
``LEVEL_{SS,TT,FF}.lib``, ``.spef``
``integration.rst``                    these notes
``SHA256SUMS``                         checksums of the files above
====================================== ==================================================

- The netlist is one file a level. ``swf_slice.v`` instantiates
  ``swf_port_group`` four times (``u_port_group_0`` to ``_3``) and
  ``swf_planes`` once (``u_planes``), and those modules are in their own
  files. Read all three for a hierarchical netlist. Each level's netlist is
  flat. Synthesis keeps each banyan element a module, and the element's
  instance path stays in its cells' names before a slash (for example
  ``g_plane[0].u_plane.g_stage[0].g_element[0].u_element/route_cross$_SDFFE_PP0P_``).
- The kit has one set of extraction rules, so each level has one extraction,
  and its three corner files are links to the same file. Read the top's SPEF
  at the top and each partition's under its instances, as the flat timing
  does::

    read_spef swf_slice_SS.spef
    read_spef -path u_port_group_0 swf_port_group_SS.spef   ;# and _1, _2, _3
    read_spef -path u_planes swf_planes_SS.spef

- The slice's LEF and timing views are written by the router from the top's
  final database, with the partitions' own views of the same corner loaded,
  one session a corner. ``scan_en`` and ``scan_en_ring`` are left free in
  them, so the scan ports keep their arcs.
- The kit has no layout for the SRAM ``fakeram7_64x256``, which stays an empty
  cell in the GDS, and only a typical timing view, which sign-off derates by
  10%. Every timing figure that rests on the SRAMs is an estimate.

``make handoff`` also checks what it writes and fails on any miss:

- every view of a revision (LEF against Liberty at SS, TT and FF, at each
  level) has every pin with the same direction, ``clk`` and ``ring_clk`` as
  clocks with their insertion delays, a setup and a hold arc on every input,
  a setup arc only on the two resets, and a clock-to-output arc on every
  output, each against its own clock (``flow/handoff_arcs.tcl``). The planes'
  payload inputs reach their outputs through logic alone and have
  combinational arcs instead;
- each SDC is read back in a session on the layout, which must hold exactly
  the constraints and give exactly the slack that the level's own SDC gives
  (table below);
- each pin order must equal its committed copy;
- every shape of each level's LEF, DEF and GDS must lie inside that level's
  die (``flow/die_shapes.py``). The top's rows start one row height inside
  its die, so that its rails, power grid and cell wells stay inside it.

The standalone SDCs of the hand-off of release 1.2 (``make handoff``) read
back as follows, worst slack over SS, TT and FF on the partitions' views:

======== ====== ============ =========== ==========
Revision Mode   Constraints  Setup       Hold
======== ====== ============ =========== ==========
A        func   6,793        +27.7 ps    +12.6 ps
A        shift  6,795        +355.4 ps   +12.6 ps
B        func   6,793        +27.7 ps    +12.6 ps
B        shift  6,795        +355.4 ps   +12.6 ps
A1       func   6,793        +27.7 ps    +12.6 ps
A1       shift  6,795        +355.4 ps   +12.6 ps
======== ====== ============ =========== ==========

The three revisions read the same.

``make handoff-cases`` runs these checks on their bad inputs in
``tests/cases`` and passes only when each fails as it must.

Flat timing of the hand-off
---------------------------

``make handoff-timing-A`` (or ``-B``, ``-A1``) times the slice flat from the
handed-over netlists, SPEF and standalone SDCs alone, read as above. The loop
columns are the dispatch loop's two halves (setup, hold). On the hand-off of
release 1.2:

======== ====== ====== ========== ========== ================== ==================
Revision Mode   Corner Setup      Hold       Loop forward       Loop backward
                                             (setup, hold)      (setup, hold)
======== ====== ====== ========== ========== ================== ==================
A        func   SS     +27.7 ps   +27.6 ps   +390.0, +97.3 ps   +226.9, +172.4 ps
A        func   FF     +266.6 ps  +11.0 ps   +609.8, +56.9 ps   +542.9, +72.1 ps
A        shift  SS     +355.4 ps  +27.6 ps   \-                 \-
A        shift  FF     +657.6 ps  +11.0 ps   \-                 \-
B        func   SS     +27.7 ps   +27.6 ps   +168.8, +113.1 ps  +225.6, +172.7 ps
B        func   FF     +266.6 ps  +11.0 ps   +469.3, +62.5 ps   +543.0, +72.2 ps
B        shift  SS     +355.4 ps  +27.6 ps   \-                 \-
B        shift  FF     +657.6 ps  +11.0 ps   \-                 \-
A1       func   SS     +27.7 ps   +27.6 ps   +390.0, +97.3 ps   +226.9, +172.4 ps
A1       func   FF     +266.6 ps  +11.0 ps   +609.8, +56.9 ps   +542.9, +72.1 ps
A1       shift  SS     +355.4 ps  +27.6 ps   \-                 \-
A1       shift  FF     +657.6 ps  +11.0 ps   \-                 \-
======== ====== ====== ========== ========== ================== ==================

All 43 items of ``make handoff-timing-A`` and of ``-A1`` and all 47 of ``-B``
passed, and every driver had its parasitics (3,530 output pins in revision A,
3,563 in revision B and 3,498 in revision A1 drive no net or a net without
loads, most of them the open outputs of the 3,510 unused spare gates, 3,478 in
revision A1). The forward half keeps 390.0 ps at SS, which is more than the
200 ps that revision B spends there. Revision B's flat timing also times the
path from the four ``priority_lower`` registers into the elements, which keeps
+57.8 ps setup and +112.2 ps hold at SS and +434.0 ps and +46.2 ps at FF.
These figures rest on the layout's own extraction, and the port budgets count
from the top's reference register as the standalone SDC gives it. The worst
setup at SS runs from the ``egress_ready[3]`` input into the egress of port
group 0, and the worst hold at FF (+11.0 ps) is a scan path inside port group
2, from a dispatcher's ``attempt`` register into the next register of its
chain. Sign-off's own flat timing, on its own extraction, is in the release
1.2 record.

Clocks and latencies
====================

============== ========== ======== ========================================
Clock          Function   Shift    Registers
============== ========== ======== ========================================
``clk``        1.0 ns     10 ns    queues, dispatch, planes, port status
``ring_clk``   10 ns      10 ns    register ring
============== ========== ======== ========================================

The two clocks are asynchronous. Every path between them ends in a two-flop
synchronizer or in data that a synchronized handshake qualifies, and is
bounded to 1 ns inside the slice, so the chip needs no relation between them.

Each partition's tree is built for a stated latency, and the top's tree
balances the partitions' clock pins by the latencies of their views, so that
the port registers of all four port groups sit near one mean arrival. The
port groups' SRAMs are clocked at least 50 ps ahead of the registers that
write them at FF, so their clock pins are the earliest sinks of a port group
and of the slice.

The figures below are the earliest and latest rising edge at the clock
sinks with the 5% derates, from the hand-off of release 1.2
(``make handoff``, whose view check writes them for each level). The views
are read at a 20 ps slew at the clock pin. The top's mean is that of the
top's own registers, which the port budgets count from, as the SDC step of
``make handoff`` writes it with the SDC's driver on the clock. The three
revisions give the same figures, except that revision B's planes have their
latest sink up to 0.6 ps later (102.0 ps at SS).

======================================== ============= ============= =============
Insertion delay (ps)                     SS            TT            FF
======================================== ============= ============= =============
slice ``clk`` pin to sinks (view)        201 to 383    164 to 307    144 to 269
slice ``clk`` pin, top's mean            365.3         288.5         248.6
slice ``ring_clk`` pin to sinks (view)   183 to 205    147 to 166    128 to 146
slice ``ring_clk`` pin, top's mean       210.1         165.5         142.2
port group ``clk`` pin to sinks (view)   91 to 262     75 to 208     66 to 181
planes ``clk`` pin to sinks (view)       86 to 101     66 to 79      55 to 68
======================================== ============= ============= =============

The early figures of the port group and of the slice's ``clk`` are those of
the SRAM clock pins, which are clocked ahead of the registers that write
them.

The same flat timing (``make handoff-timing-A``, hand-off of release 1.2)
puts the 5,360 port registers of the four port groups at these clock
arrivals, early and late with the derates; revisions B and A1 give the same:

====== ====== ======== ================ =================== ===================
Corner Edge   Mean     Range            Port groups 0 and 1 Port groups 2 and 3
====== ====== ======== ================ =================== ===================
SS     early  335.7 ps 320.1 to 346.3   332.2, 332.3        339.1, 339.0
SS     late   396.3 ps 372.2 to 411.8   392.3, 392.4        400.3, 400.2
FF     early  231.8 ps 221.1 to 243.4   228.5, 228.5        235.1, 235.0
FF     late   271.2 ps 255.2 to 285.8   267.4, 267.4        275.0, 274.9
====== ====== ======== ================ =================== ===================

Every port register lies within 24.1 ps of its row's mean (SS, late; 15.9 ps
in the other rows), against the 30 ps window of ASAP7's port skew. Port
groups 2 and 3 sit about 7 to 8 ps later than 0 and 1, as the top's tree
delivers their clock pins later.

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the pins. Each enters a two-flop synchronizer of its own clock, so either may
change at any time and be asserted alone. The core needs ``clk`` running to
enter and leave reset, and the ring needs ``ring_clk``. The SDC bounds each
reset from its pin with a 1 ns maximum delay and checks no hold, and the views
carry a setup arc only. After a core reset the ingress drops beats until one
with ``ingress_first`` arrives, so a segmenter that was not reset restarts at
its next cell. The specification gives the cycles each reset takes.

Port budgets
============

Every budget counts from the clock arrival at one register of the top, the one
nearest the top's mean at SS, TT and FF (the table above). In the standalone
SDCs of the hand-off of release 1.2 this register is the ``-reference_pin`` of
each delay, the same in both modes
(``u_port_status.holding_fail_count[14]$_DFFE_PP_/CLK`` for ``clk``;
``u_ring_control.egress_hwm[60]$_DFFE_PP_/CLK`` for ``ring_clk`` in revisions
A and B, and ``u_ring_control.ingress_hwm[82]$_DFFE_PP_/CLK`` in revision A1,
at the same mean). Measured from the clock pin, an input may therefore arrive
about 400 + 365 = 765 ps after the edge at SS. All inputs are driven by a
``BUFx2_ASAP7_75t_R``, all outputs see 4 fF, and the clock uncertainty is 30
ps for setup and 8 ps for hold.

========================================== ========= ====== ====================== ==============
Ports                                      Clock     Mode   Input delay (max, min) Output delay
                                                                                   (max, min)
========================================== ========= ====== ====================== ==============
``ingress_valid``, ``ingress_first``,      clk       both   400, 0 ps
``ingress_data``, ``egress_ready``
``ingress_ready``, ``egress_valid``,       clk       both                          450, 0 ps
``egress_first``, ``egress_data``
``scan_in[0]`` to ``[19]``                 clk       func   400, 0 ps
``scan_out[0]`` to ``[19]``                clk       func                          450, 0 ps
``scan_in[0]`` to ``[19]``, ``scan_en``    clk       shift  5,000, 0 ps
``scan_out[0]`` to ``[19]``                clk       shift                         5,000, 0 ps
``ring_in_*``, ``scan_in[20]``             ring_clk  both   5,000, 0 ps
``ring_out_*``, ``scan_out[20]``           ring_clk  both                          5,000, 0 ps
``scan_en_ring``                           ring_clk  shift  5,000, 0 ps
``scan_en``, ``scan_en_ring``                        func   held at 0
``rst_n``, ``ring_rst_n``                            both   at most 1,000 ps from
                                                            the pin, no hold
========================================== ========= ====== ====================== ==============

The timing views give what the layout achieves, which is more than the
budget on most ports. In revision A's SS view of the hand-off of release
1.2, with sharp edges, the setup of ``ingress_data[0]`` is -47 ps (rising
data) and -77 ps (falling) against the ``clk`` pin, so data may come up to
about 1,047 ps after the edge, where the budget allows 765 ps. Time the chip
against the views, and hold the segmenters and reassembly logic to the
budgets, which are what sign-off closes the slice against.

Supply and static drop
======================

The slice's supplies are VDD and VSS on the M8 and M9 mesh, with M9 straps
1.8 um wide and 8.64 um apart. The chip's grid feeds it through bumps over
the whole die, VDD and VSS alternating like the squares of a chessboard, on a
grid of 19 columns by 16 rows (25.9 x 25.1 um), so each net has a bump at
every second grid point along a row or a column. Each bump has a 16 um pad
and feeds every M9 strap of its net under it, two straps a bump, at the
pad's middle and both ends.
``swf_slice_power.toml`` lists the points as sign-off reads them, 912 on VDD
and 912 on VSS (152 bumps a net), and ``flow/power_sources.py`` writes them
from the top's final DEF.

The 3% static drop limit of each rail is shared as 2% for the top's grid and
1% inside each partition, since the drops add. The drops of each rail at each
level are those of sign-off on release 1.2's layouts, as commit 7898e4f
builds them again (release 1.2 record, section Hand-off figures), with the
planes of revision B in brackets:

========== =========== =========== ============== ================
Rail       Top         Port group  Planes         Top and worst
                                                  partition
========== =========== =========== ============== ================
VDD        1.13%       0.71%       0.74% (0.59%)  1.87%
VSS        1.20%       0.94%       0.62% (0.45%)  2.14%
========== =========== =========== ============== ================

Sign-off takes ideal supplies at the bumps, so the drop of the chip's own grid
up to the bumps adds to these figures.

Scan
====

The slice has full mux-D scan with 21 chains: chains 0 to 19 on ``clk``,
enabled by ``scan_en``, and chain 20 on ``ring_clk``, enabled by
``scan_en_ring``. Both enables are 0 in function mode. ASAP7's scan flops
have only an inverted output, so a chain inverts its data when it holds an
odd number of flops.

The chain lengths below are the stitching's own counts in the final layouts
of release 1.2 (``scan_chains.txt`` of each level, commit ab5455a), and the
scan shift runs of that release shifted a pattern through each of them. Every
spare flip-flop is on its domain's chain, so the chains are longer than in
release 1.1.1 by the spares. Revision B adds one flop to each planes chain
and so to each of chains 16 to 19; revision A1 changes no chain.

=========== ============================================ ============= =============
Chains      Contents                                     Revision A    Revision B
=========== ============================================ ============= =============
0 to 15     a port group chain and one top register      3,206 to      as A
                                                         3,207
16 to 19    a planes chain and the top's registers       1,400 to      1,401 to
                                                         1,401         1,402
20          the ring (``ring_clk``)                      1,081         as A
=========== ============================================ ============= =============

Inside the partitions a port group chain holds 3,205 to 3,206 flops and a
planes chain 105 to 106 (chain 0 holds 106). The revision-B figures come
from ``make scan-shift-revb`` on the ECO of the release planes, whose chains
hold 106 to 107.

Pin orders
==========

``doc/pin_orders/`` holds one file a level, written by ``flow/pin_orders.py``
from the level's final DEF: each signal pin with its direction, edge, layer
and center in um, along the north, east, south and west edges in turn, each
from its west or south end. ``make pin-orders`` writes them again and
``make check-pin-orders`` fails when a committed copy differs from the layout.

- The slice's cell ports are on M5: ports 0 to 7 on the north edge and 8 to 15
  on the south edge, each from west to east, 536 inputs and 536 outputs an
  edge. Each port's pins stand straight over the port group pins they join.
- Clocks, resets, the ring and scan are on M4 on the west edge, 114 pins,
  inside the two channels between the partitions. From south to north, the
  north channel (237.0 to 246.96 um, pins from 237.516 to 246.444 um) holds
  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
  ``ring_in_data[31]`` to ``[0]``, ``ring_out_valid``, ``ring_out_data[31]``
  to ``[0]``, ``scan_en``, ``scan_en_ring``, ``scan_in[20]`` to ``[0]`` and
  ``scan_out[20]``, and the south channel (155.016 to 164.976 um, pins from
  155.532 to 157.356 um) ``scan_out[19]`` to ``[0]``.
- Supply pins are not listed, since they are the M9 straps in the LEF.
- Inside the slice, twelve delivery links of the planes cross the band's
  midline in the top's channels rather than in the band. The
  ``deliver_valid`` and ``deliver_data`` pins of planes 0 to 2 for ports 3
  and 4 (north edge) and 11 and 12 (south edge) stand on the other half of
  the planes' edge, next to the midline, while the port group pins that they
  join stay in place. ``swf_planes_pins.csv`` shows them out of port order.
  The slice's own pins do not change.

Spare cells
===========

Every level of revision A and of the 1100 MHz grade carries spare clusters
for metal-only changes (specification, Spare cells). Each cluster is 15 RVT
cells beside each other in one row: two each of NAND2xp33, NOR2xp33 and
INVx1, one each of AND2x2, OR2x2, XOR2xp5, AOI22xp33, NAND4xp25, NOR4xp25
and BUFx4, one SDFHx1 and the TIELOx1 that ties every gate input and the
flip-flop's D. The gate outputs are open. Every spare is named
``spare_N_PLACE`` (for example ``spare_12_and2``, ``spare_12_flop``,
``spare_12_tie``), its tie net ``spare_N_low``. The spare flip-flops are scan
flops on their domain's chain, so the chains are longer by them (Scan).

Inventory of the release 1.2 layouts (``make spares-inventory`` and ``make
GRADE=1100 spares-inventory``, commit 3a18041 on the release build).
Utilization counts the cells without fill, decaps and taps, and the macros,
over the core:

============== ===== ======== ===== ======= ============== ==================
Level          Grade Clusters Cells Area    Utilization    Flip-flops by
                                    (um2)   without, with  clock
============== ===== ======== ===== ======= ============== ==================
Port group     base  52       780   72.8    56.08, 56.29%  52 ``clk``
Planes         base  32       480   44.8    7.34, 7.47%    32 ``clk``
Top            base  30       450   42.0    92.06, 92.09%  20 ``clk``,
                                                           10 ``ring_clk``
Port group     1100  52       780   72.8    56.26, 56.47%  52 ``clk``
Planes         1100  32       480   44.8    7.46, 7.60%    32 ``clk``
Top            1100  30       450   42.0    91.90, 91.92%  15 ``clk``,
                                                           15 ``ring_clk``
============== ===== ======== ===== ======= ============== ==================

Each level has per cluster: 2 NAND2xp33, 2 NOR2xp33, 2 INVx1 and one each
of the other ten cells. Repair sized one spare flip-flop of the base port
group to SDFHx2. The clusters stand on a grid of square bins (10 um in the
partitions, 20 um in the top), drawn in proportion to the cells that the
level's first global placement put in each bin: 52 bins on 28 rows in the
base port group, 32 bins in the planes, and at the top 22 bins, most of them
at the channels' crossing beside the ring, status and slot logic. The
pictures ``runs/pictures/LEVEL_spares.png`` show them in red over the cells.
Each tie drives 30 inputs; the kit's TIELO has no capacitance limit, and
sign-off's electrical check passes at every level.

Revisions
=========

Revision B changes which input of a banyan element wins a conflict. In
revision A the upper input always wins. In revision B the upper and the lower
input take turns, slot by slot, from one new register in each plane
(``priority_lower``). The specification gives the rule. For the chip:

- the ports, the pins and their positions, the outline, the LEF, the clocks,
  the budgets and the supply bumps are the same, and so are the planes' pins,
  with the twelve crossed delivery links (Pin orders).
  ``make check-pin-orders-B`` holds revision B's final DEFs to the same
  committed pin orders, and ``make handoff-B`` runs the same checks as
  revision A;
- the port groups and the top are the same databases and files, so only the
  planes' files differ, and with them the slice's timing views and GDS;
- each plane holds one more register, ``priority_lower``, a scan flop of
  ``clk`` on the planes chain of its plane. Each of the four planes chains,
  and each of the slice's chains 16 to 19 through them, is therefore one flop
  longer (Scan);
- the planes spend the 200 ps that revision A kept free on the forward half
  of the dispatch loop. The planes' input delay on ``dispatch_active`` and
  ``dispatch_dest`` is 320 ps instead of 520 ps, and the four stages with
  their priority gates have 680 ps. The port budgets of the slice do not
  change;
- revision B is an ECO on revision A's routed planes (``eco/``), so the
  planes' outline, pins, grid and every untouched cell are revision A's.

The ECO of the release planes added 282 cells, moved none and took no spare
(release 1.2 record). Revision B's loop keeps 168.8 ps of setup on the
forward half at SS, 221.2 ps less than revision A's, and its backward half
is unchanged within 1.3 ps (flat timing of the hand-off, above). The planes
of revision B miss their own setup budget at SS by 33.4 ps in sign-off
(What is not signed off).

Revision A1 is a metal-only stepping of revision A's top. Each port's
ENABLE resets to 0 instead of 1, so after a ring reset, power-up included,
software must write every port's ENABLE to 1 before the port takes a cell
(interface notes, Revisions). For the chip:

- the partitions, the outline, the ports, pins and pin order, the clock tree,
  every cell and the fill are revision A's, and M5 to M9 with their vias are
  unchanged; only M1 to M4 and V1 to V3 differ. ``make handoff-A1`` writes
  ``build/handoff/A1`` with revision A's partition files and A1's top;
- the change uses 32 spare cells of the top, an INV and an AND2 (or an INV
  and a NOR2) a ring node, 2.5 to 25.9 um from the enable register that each
  joins, in the ring domain. The enable registers' setup at SS goes from
  4,173.4 to 4,135.5 ps and their hold at FF from 52.6 to 68.0 ps on the
  router's extraction, and the top's hold at FF stays at 12.6 ps there;
- revision B keeps revision A's enables and is not built on A1.

The base's revision A1 of release 1.2 is not clean: after the splice the
router's whole-layout checks find one wiring overlap and one via spacing
fault more than in revision A, both on reset nets that the change taps
(release 1.2 record). It is not handed over for tape-out until those are
mended.

The 1100 MHz grade
==================

The grade is revision A built for a 909 ps core clock. ``make GRADE=1100
handoff`` writes its folder, ``build/grade_1100/handoff/A``, with the same
files and checks as revision A's. For the chip:

- the outline, LEF pins, pin orders, clocks' ports, ring and scan ports and
  supply bumps are the base's. ``make GRADE=1100 check-pin-orders`` holds
  the grade's final DEFs to the same committed pin orders;
- the core clock is 909 ps, and the slice's budgets follow it: 364 ps in and
  409 ps out on the ingress and egress ports, and 909 ps on the resets and
  between the clocks. The ring ports, scan shift and ``ring_clk`` are as in
  the base. The standalone SDCs carry these figures;
- the timing views, netlists and SPEF are the grade's own. Flat timing of the
  hand-off (``make GRADE=1100 handoff-timing-A``, hand-off of release 1.2)
  keeps +23.6 ps of setup at SS and +8.2 ps of hold at FF, and the
  loop's forward half +329.8 ps at SS;
- the static drop of the worse rail is 1.32% at the top, 0.69% in the planes
  and 0.40% in the port group (release 1.2 record), so at most 2.01% with a
  partition, with the SRAMs at the 2.2 mW each that the grade's limits set;
- the slice draws 236.1 mW on the bench's workload against 212.9 mW in the
  base, as sign-off estimates it (SRAMs by their Liberty, release 1.2
  record);
- the top's payload registers stand at the planes' pins, so the payload
  through the planes keeps over 110 ps of setup at SS in flat timing. The
  chip's clock to the slice's ``clk`` port is as in the base.

The grade is not signed off, only because of the base's open rows. Revision
B is not built for the grade.

What is not signed off
======================

No revision of release 1.2 is signed off as a whole. Sign-off's own figures
of the release run are in the release 1.2 record. The port group passed
(SIGNOFF PASS) in both grades. The base planes miss setup at SS, by 2.6 ps
in revision A and by 33.4 ps in revision B, on the dispatch loop's forward
half, and the slices of both revisions fail only their levels check, which
reads the planes' runs. Revision A1 fails on one V3 cut spacing fault and
its levels check, and its own layout checks also find one wiring overlap
(Revisions). The 1100 MHz grade's planes and slice are OPEN only on
the outline rows. Flat timing across the hierarchy passes in every revision
(above). Every failed or open item is one of these, as ``signoff/pending``
and the README list them:

- the base planes' setup at SS, 2.6 ps short in revision A after the spare
  cells moved the loop's placement, with one attempt, and 33.4 ps short in
  revision B, whose gates sit on the same half, with none;
- revision A1's two router faults, both on reset nets that the change taps;
- the planes' 54% utilization target, at about 8% (7.7% in release 1.2's
  sign-off), and the ``die_area_um2`` outline goals of the planes (35,009 um2
  against at most 6,100) and of the slice (197,782 um2 against at most
  170,000), in every revision and both grades. The band's height is set by the
  2,240 wires that must cross its vertical midline, which need a band at least
  55 um high. Three attempts (a height sweep, last-stage placement regions
  with keep-outs at the strap columns, and twelve delivery links carried
  across the midline in the top's channels) brought the band from 90 um to
  72.024 um, and the misses stay listed with these figures. The floorplan
  notes (section Lower bound of the slice outline) show by calculation that no
  arrangement of the partitions under the specification's rules gives a slice
  under about 186,200 um2 (492.0 x 378.5 um);
- each slice's levels check, which reads its planes' run.

Not covered, so the chip team knows:

- under a single hot spot, revision B serves ingress ports 0, 14 and 15 and
  leaves the other 13 ports without a cell, as revision A leaves ports 3 to 15
  (hot spot record, from the testbench and the reference model on the RTL);
- revisions A and A1 can starve a port under some permutations, which
  revision B carries (interface notes, Where requests meet);
- eleven mutant survivors across the three levels' draws. Each agreed with the
  slice at every port in every cycle of the stress runs of the mutant
  survivors record, but none of them is proved equivalent. Revision B's draws
  leave four in the planes, which the same stress runs show equal (section
  Revision B of that record), and at the top the same two as revision A's
  (release 1.0.1 record);
- 8 of the 282 cells of revision B's ECO drove no load in release 1.0.1. They
  are inside the planes and change neither function nor timing (release 1.0.1
  record); release 1.2's ECO was not counted again;
- the SRAMs have no layout and a typical view only (Hand-off views);
- sign-off runs DRC on sampled windows of each die, not on all of it, and
  reports how many in each run's report. The kit has no LVS deck, so sign-off
  traces the GDS's metal and vias to the cells' pins and stops at the
  partitions' pins at the top;
- the slice's timing views leave out the exceptions between the two clocks
  (set with ``-to``), as the router warns. Those paths lie inside the slice,
  so no port arc rests on them;
- the flat timing above rests on the layout's own extraction, which is the
  SPEF handed over. Sign-off extracts each level again with the same rules.