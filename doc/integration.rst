=================
Integration notes
=================

These notes are for the chip team that places the slice. The slice is one
hard block, ``swf_slice``, used eight times on the chip, 495.96 x 419.976 um.
Its ports and registers are in the interface notes and its behaviour in the
specification. Two revisions are handed over. Revision A is the base.
Revision B is the next stepping, which changes only the arbitration inside
the planes. Both have the same outline, ports, pins, clocks, budgets and
supply bumps.

Hand-off views
==============

``make handoff`` writes one folder a revision, ``build/handoff/A`` and
``build/handoff/B``. Revision A is taken from each level's layout. Revision B
is the same top and port groups with the planes of the revision-B ECO, and
its slice GDS is streamed from the same top DEF with those planes.
``make handoff-A`` and ``make handoff-B`` build one revision. Figures marked
as the hand-off of the third layout come from ``make handoff-A`` on the
layout rebuilt from the third layout's sources, whose top times as the third
layout record gives (setup +45.5 ps at SS, hold +8.0 ps at FF, by the flow's
timer).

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
  files. Read all three for a hierarchical netlist.
- The kit has one set of extraction rules, so each level has one extraction,
  and its three corner files are links to the same file. Read the top's SPEF
  at the top and each partition's under its instances, as our flat timing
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
  the constraints and give exactly the slack that the level's own SDC gives.
  In the hand-off of the third layout the timer holds 6,793 constraints in
  function mode and 6,795 in shift mode either way, and the worst setup slack
  over SS, TT and FF is +45.5 ps and +539.6 ps, the worst hold +7.9 ps;
- each pin order must equal its committed copy.

``make handoff-cases`` runs these checks on their bad inputs in
``tests/cases`` and passes only when each fails as it must.

``make handoff-timing-A`` (or ``-B``) times the slice flat from the handed-over
netlists, SPEF and standalone SDCs alone, read as above. On the hand-off of
the third layout every driver had its parasitics, and the worst slacks were:

====== ====== ========== ========== ================ ================
Mode   Corner Setup      Hold       Loop forward     Loop backward
                                    (setup, hold)    (setup, hold)
====== ====== ========== ========== ================ ================
func   SS     +45.9 ps   +31.3 ps   +441.7, +91.2 ps +271.7, +202.1 ps
func   FF     +291.0 ps  +7.8 ps    +646.1, +44.0 ps +549.1, +90.6 ps
shift  SS     +539.7 ps  +31.3 ps   \-               \-
shift  FF     +775.5 ps  +7.8 ps    \-               \-
====== ====== ========== ========== ================ ================

These rest on the layout's own extraction, and the port budgets count from
the top's register as the top's sign-off counts them. The third layout
record's flat timing, on sign-off's extraction of the same layouts and with
the budgets counted from the mean of every register of the flat slice, gives
+45.2 ps of setup at SS and +9.5 ps of hold at FF, with +438.8 ps and
+283.2 ps on the loop's two halves at SS. The worst hold at FF (+7.8 ps) runs
from ``egress_ready[12]`` into port group 3, whose registers sit later than
the top's reference register.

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
figures below are the earliest and latest rising edge at the registers with
the 5% derates. They come from the hand-off of the third layout: the views
are read at a 20 ps slew at the clock pin, the top's mean (that of the top's
own registers, which the port budgets count from) is taken with the SDC's
driver on the clock, and the top's tree delays from an ideal edge at the
pin.

======================================== ============= ============= =============
Insertion delay (ps)                     SS            TT            FF
======================================== ============= ============= =============
slice ``clk`` pin to registers (view)    314 to 377    252 to 303    217 to 266
slice ``clk`` pin, top's mean            345.0         271.2         233.1
slice ``ring_clk`` pin to registers      184 to 202    146 to 163    126 to 142
slice ``ring_clk`` pin, top's mean       222.1         172.0         145.9
top tree to port group 0 and 1 ``clk``   111 to 129    89 to 102     77 to 88
top tree to port group 2 and 3 ``clk``   121 to 139    98 to 113     86 to 99
top tree to planes ``clk``               233 to 267    186 to 213    163 to 185
port group ``clk`` pin to registers      205 to 255    164 to 203    140 to 176
planes ``clk`` pin to registers          98 to 112     76 to 89      64 to 77
======================================== ============= ============= =============

Flat timing across the hierarchy in the third layout record puts the 5,360
port registers of the four port groups at a mean clock arrival of 356.4 ps
at SS (349.7 to 363.1 ps by port group) and 245.1 ps at FF. They spread over
35.4 ps at SS and 24.2 ps at FF, each within 19.4 ps of the mean against the
30 ps window of ASAP7's port skew. Port groups 2 and 3 sit 13 ps later than 0
and 1 at SS.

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

Every budget counts from the clock arrival at one register of the top, the
one nearest the top's mean at SS, TT and FF (the table above). In the
standalone SDC this register is the ``-reference_pin`` of each delay
(``u_payload_stage.deliver_data_out[1042]$_DFF_P_/CLK`` for ``clk``,
``g_ring[2].u_ring_node.frame_out_data[26]$_SDFF_PP0_/CLK`` for
``ring_clk``). Measured from the clock pin, an input may therefore arrive
about 400 + 345 = 745 ps after the edge at SS. All inputs are driven by a
``BUFx2_ASAP7_75t_R``, all outputs see 4 fF, and the clock uncertainty is
30 ps for setup and 8 ps for hold.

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
budget on most ports. At SS with sharp edges, the view's setup of
``ingress_data[0]`` is about -80 ps against the ``clk`` pin, so data may come
up to about 1,080 ps after the edge, where the budget allows 745 ps. Time the
chip against the views, and hold the segmenters and reassembly logic to the
budgets, which are what sign-off closed the slice against.

Supply and static drop
======================

The slice's supplies are VDD and VSS on the M8 and M9 mesh, with M9 straps
1.8 um wide and 8.64 um apart. The chip's grid feeds it through bumps on a
25 um grid over the whole die, VDD and VSS alternating like the squares of a
chessboard, so each net has a bump every 50 um. Each bump has a 16 um pad and
feeds every M9 strap of its net under it. ``swf_slice_power.toml`` lists the
points (744 on VDD and 912 on VSS) as sign-off reads them, and
``flow/power_sources.py`` writes them from the top's final DEF.

The 3% static drop limit of each rail is shared as 2% for the top's grid and
1% inside each partition, since the drops add. From the third layout's
sign-off run:

========== =========== =========== =========== ================
Rail       Top         Port group  Planes      Top and worst
                                               partition
========== =========== =========== =========== ================
VDD        1.80%       0.68%       0.47%       2.48%
VSS        1.96%       0.68%       0.47%       2.64%
========== =========== =========== =========== ================

Sign-off counts each port group at the 48.3 mW of its own run, 38.8 mW of it
in the SRAMs, and the whole slice at 212.0 mW. The figures take ideal
supplies at the bumps, so the drop of the chip's own grid up to the bumps
adds to them.

Scan
====

The slice has full mux-D scan with 21 chains: chains 0 to 19 on ``clk``,
enabled by ``scan_en``, and chain 20 on ``ring_clk``, enabled by
``scan_en_ring``. Both enables are 0 in function mode. Chains 0 to 15 hold
3,193 to 3,194 flops (a port group's chain and one top register), chains 16
to 19 hold 1,387 to 1,388 (a planes chain and the top's registers), and chain
20 holds 1,071. ASAP7's scan flops have only an inverted output, so a chain
inverts its data when it holds an odd number of flops.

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
  north channel (255.5 to 264.4 um) holds ``clk``, ``rst_n``, ``ring_clk``,
  ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[31]`` to ``[0]``,
  ``ring_out_valid``, ``ring_out_data[31]`` to ``[0]``, ``scan_en``,
  ``scan_en_ring``, ``scan_in[20]`` to ``[0]`` and ``scan_out[20]``, and the
  south channel (155.5 to 157.4 um) ``scan_out[19]`` to ``[0]``.
- Supply pins are not listed, since they are the M9 straps in the LEF.

Revisions
=========

Revision B changes which input of a banyan element wins a conflict: in
revision A the upper input always wins, and in revision B the upper and the
lower input take turns, slot by slot, from one new register in each plane.
The specification gives the rule. For the chip:

- the ports, the pins and their positions, the outline, the LEF, the clocks,
  the budgets and the supply bumps are the same. ``make check-pin-orders-B``
  holds revision B's final DEFs to the same committed pin orders, and
  ``make handoff-B`` runs the same checks as revision A;
- the port groups and the top are the same databases and files, so only the
  planes' files differ, and with them the slice's timing views and GDS;
- each of the four planes' scan chains, and so each of the slice's chains 16
  to 19, holds one more flop in revision B (1,388 to 1,389).

Revision B's planes ECO had not been built when these notes were written, so
every figure above is revision A's. Before the change the loop keeps
+441.7 ps at SS on its forward half and +271.7 ps on its backward half
(hand-off of the third layout), against the 200 ps reserve that the change
needs on the forward half. ``make handoff-timing-B`` gives the figures after
it.

What is not signed off
======================

Every level of revision A passed the whole sign-off (SIGNOFF PASS) from a
clean checkout of commit 35e4f25, and the project's own scripts passed but
for one target (third layout record). Open, as ``signoff/pending`` and the
README list them:

- the planes' 54% utilization target, at 6.4%, because the 2,180 wires across
  the band's midline need a band 90 um high;
- eleven mutant survivors across the three draws, none of which changes an
  output of the slice;
- 201,266 placed cells against the plan's 119,000, most of them buffers that
  scan, the clock trees, hold and repair add;
- revision B, which is signed off by a run of its own, not made when these
  notes were written.

Not covered, so the chip team knows:

- the top's VSS drop keeps only 0.04 points of its 2% share;
- DRC ran on 80 to 420 windows of each die, not on all of them, and the kit
  has no LVS deck, so sign-off traces the GDS's metal and vias to the cells'
  pins and stops at the partitions' pins at the top;
- the SRAMs have no layout and a typical view only (see above);
- the slice's timing views leave out the exceptions between the two clocks
  (set with ``-to``), as the router warns. Those paths lie inside the slice,
  so no port arc rests on them;
- the flat timing figures rest on sign-off's own extraction of each level,
  and the SPEF handed over is the layout's own, from the same rules.
