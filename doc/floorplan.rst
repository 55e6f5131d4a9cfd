=========
Floorplan
=========

The slice is laid out as five hardened partitions under a thin top. Four
copies of the port group stand in two pairs, one north and one south of the
planes band, and the top's own cells fill the channels between them and a
narrow margin along each die edge. Every partition routes on M1 to M6 and
brings its supplies out on M6; the top routes up to M7 and carries power on
M7 straps under an M8 and M9 mesh.

The settings that the scripts read are in ``flow/settings/``, one file a
level, arranged by stage of the flow. The outline figures below come from the
first full-size placement of each level, and the results of the layouts are
at the end of these notes. Each stage of the flow saves its database, and is
redone only when the content of one of its inputs changes, not its date. The
make include keeps a stamp with the hashes of each stage's inputs.

Outline
=======

==================== =================== ======================= ==============
Level                Die (um)            Core (um)               Utilization
==================== =================== ======================= ==============
``swf_port_group``   238.056 x 150.024   235.872 x 147.690       54.8% placed
``swf_planes``       486.072 x 72.024    483.894 x 69.660        8.1% placed
``swf_slice``        492.024 x 401.976   491.454 x 401.220 (1)   92% with blocks
==================== =================== ======================= ==============

(1) From release 1.0.1 the top's rows start one row (0.27 um) inside the
die at every edge, so that no rail, strap or well of the top lies outside
it; release 1.0's core was 491.994 x 401.760 um.

Utilization counts cells, taps and macros over the core. The die is 1.22 to 1
and every partition edge lies on the 0.048 um grid of M4 and M5, so the band's
height differs from that of the first floorplan (90.024 um) by a whole number
of M4 tracks.

Port group size
---------------

The port group is sized from its synthesis. Its standard cells and taps take
5,360 um2 at the floorplan, and the scan flops, port buffers and placement
repair bring them to 6,500 um2. The eight SRAMs take 12,449 um2. The target is 54%
at the end of placement, because the clock tree and the hold buffers at the
SRAM inputs add about two points, so the port group needs about 35,100 um2 of
core to end at 56%. Once the SRAMs were clocked ahead of their writers (port
group clock trees, below), the hold buffers at their inputs went away, and
the group was made 1.968 um narrower to stay at 56% (cell counts record).

The height follows from the SRAM columns and the die's aspect. Each column
is 93.7 um high, and 147.7 um of core leaves 27 um above and below it for the
ingress, drain, dispatcher and egress registers. The width then gives the
area. Each of the four ports owns a quarter of it, about 60 um, which holds its
SRAM column (33.25 um), the row keep-out (1.08 um), the hold-buffer room
(3.46 um) and a logic strip of about 22 um.

Die size
--------

The die is two port groups and one channel wide, plus a margin of 2.976 um
at the east and west edges. It is two port groups, two channels and the band
high, plus a margin of 4.992 um at the north and south edges. The margins
hold the top's port buffers and let the top's wires reach each partition pin
straight from the die edge. Channels are 9.96 um, the largest width at or
under 10 um that keeps mirrored copies on the M4 and M5 tracks.

Port group
==========

SRAM columns
------------

Each port's two SRAMs stand in one column at the west end of its quarter,
centred in height. The ingress SRAM is the lower one and stands in MY, so its
pins face east to the port's logic and its read port lies at its south end,
toward the dispatcher. The egress SRAM stands above it in R180, so its pins
also face east and its read port lies at its north end, toward the drain
next to the cell ports. The scripts find the SRAMs by master name and take
the port and the queue from the instance name.

============ ============ ================ =================
Port         Column x     Ingress (MY) y   Egress (R180) y
============ ============ ================ =================
0            1.080        28.080           74.952
1            59.508       28.080           74.952
2            119.016      28.080           74.952
3            178.524      28.080           74.952
============ ============ ================ =================

Each SRAM is moved up by less than one track so that its M4 pins sit on M4
tracks. The egress SRAM is turned over, so it stands 0.072 um above the
ingress SRAM rather than abutting it.

Keep-outs and hold-buffer room
------------------------------

Rows stop 1.08 um short of an SRAM's sides and 0.54 um short of its ends.
Beside each pin edge a soft placement blockage keeps room for hold buffers,
which the SRAM inputs need at the fast corner (50 ps of hold against a flop's
clock-to-output). Five BUFx2 buffers are allowed for each of the 264 inputs at
60% fill over the SRAM's 46.8 um height, which gives a strip 3.456 um wide.
Global placement leaves the strip empty and later repair may fill it.

Pin orders
----------

North pins sit on M5 and carry each port's cell interfaces. Port ``l`` has
the ``l``-th quarter of the edge, and its pins run west to east in this
order, every ninth track (0.432 um):

- ``ingress_valid[l]``, ``ingress_first[l]``, ``ingress_ready[l]``
- ``ingress_data[64l]`` to ``ingress_data[64l+63]``
- ``egress_valid[l]``, ``egress_first[l]``, ``egress_ready[l]``
- ``egress_data[64l]`` to ``egress_data[64l+63]``

South pins sit on M5 and carry the port's plane links, every fourth track
(0.192 um). For each plane ``p`` from 0 to 3 in turn, with link ``k = 4p+l``:

- ``dispatch_active[k]``, ``dispatch_dest[4k]`` to ``dispatch_dest[4k+3]``,
  ``dispatch_result[k]``, ``dispatch_valid[k]``
- ``dispatch_data[32k]`` to ``dispatch_data[32k+31]``
- ``deliver_valid[k]``, ``deliver_data[32k]`` to ``deliver_data[32k+31]``

and then ``deliver_free[3l]`` to ``deliver_free[3l+2]``.

East pins sit on M4, every second track from 2 um above the south corner:
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``slot_start``,
``port_enable``, ``status_fail``, ``status_ingress_depth`` and
``status_egress_depth``, each bus from bit 0. In every copy this corner faces
the crossing of the channels at the middle of the die.

The placement plan of every pin is written to
``build/swf_port_group/pin_order.csv``, and the pin orders read back from the
final layouts of every level are committed in ``doc/pin_orders/``.

Planes band
===========

Pins
----

Each link pin of the planes stands straight under or over the port group
pin that it joins, so the top's register stage for the payload sits in the
channel on a straight wire. Ports 0 to 7 arrive on the north edge and 8 to 15
on the south edge. Because the copies north and south of the band are
mirrored, a port's pins in copies 1 and 3 run east to west. The clock, reset,
scan, slot and setup pins sit on the north edge over the channel between
port groups 0 and 1.

Twelve delivery links are the exception (``pins.crossed_links`` in the
settings): those of planes 0 to 2 for ports 3, 4, 11 and 12 stand on the other
half of their edge, next to the midline, so that the top's channels carry
them across it (band height, below).

Midline
-------

With ports 0 to 7 along the north edge and 8 to 15 along the south edge, port
``n`` stands in column ``n mod 8``. Stage 2 of each plane resolves bit 3 and
pairs the north and south port of one column, and stage 3 resolves bit 2 and
pairs ports four columns apart, so every one of its elements spans the
vertical midline and ends the forward path in the arrival registers. The
forward path of an attempt runs from any port to the registers of stages 2
and 3 and the result runs back, at most about 245 um each way. With stage 2's
elements on the side of their own column, only the 16 links of stage 3 in
each plane need to cross the midline.

Timing-driven placement puts the registers of both stages (192 in all) within
about 45 um of the midline, with their logic around them. A trial also
held them in a fence on the midline. A strip 12 um wide cost the forward half
of the loop 22 ps at placement (-4.5 against +17.6 ps), and one 100 um wide
cost 59 ps. The planes therefore go without a fence. The routed forward half
has +27.6 ps at SS with the 200 ps reserve for the next revision kept in its
input delay.

Band height
-----------

The planes' cells take only about 1,400 um2 with their taps, so 54% would
make the band 7.6 um high (20 rows). The full planes partition was placed and
routed globally at that height and at three heights near the
architecture's estimate of 90 um:

============= ============= ============ =================== ================ ===========
Band (um)     Utilization   Placed WNS   Overflow (tracks)   Usage, worst     Busiest
              (placed)                                       layer            spot
============= ============= ============ =================== ================ ===========
7.584         86%           -181 ps      1,093,460           1023% (M6)       1160%
60.024        8%            -2 ps        3,873               67% (M6)         113%
75.024        6%            -13 ps       85                  59% (M6)         100%
90.024        5.5%          -12 ps       4                   55% (M6)         102%
============= ============= ============ =================== ================ ===========

The busiest spot is the router's estimate of its gcell's demand against what
detailed routing can fill. At 7.6 um the 2,180 midline wires meet about 150
horizontal tracks on M4 and M6, and placement repair alone fills the rows to
86%. From 75 um up the overflow is a few gcells beside the midline, and the
third layout kept the band at 90 um.

Two more attempts, different in kind, followed (planes band records):

- Placement regions hold each last-stage element in a stripe across the
  midline, ordered so that the two stripes fed by one stage-2 element stand
  side by side, and blockages 0.3 um either side of each M5 strap pair keep
  cells out of the strap columns, which offer fewer tracks. The crossings then
  spread over the band's whole height, and a band of 77.76 um routed with 15
  tracks of global overflow, no violation after detailed routing and setup and
  hold met.
- The top's channels carry part of the crossing. The delivery pins of planes
  0 to 2 of ports 3, 4, 11 and 12 stand on the other half of the band's edge,
  next to the midline, so the top's wires carry these twelve links (396 wires)
  across the midline in the channels, and each last-stage element needs only
  its input from the other half to cross. Each channel then carries about 300
  nets across the midline, with M4 nearly full, so the channels take no more.
  A band of 72 um routed clean and met timing in both levels, 60 um kept only
  5.5 ps of setup and 54 um missed.

The release floorplan takes both: regions and strap keep-outs, twelve crossed
delivery links, and a band of 72.024 um, which leaves 24 tracks of global
overflow in the planes and 1 in the top, routes without violation at both
levels, and meets timing (results below). The band is 20% smaller than in the
third layout, and the 54% target stays a listed miss at 8.1%, since the lower
bound below puts the band at no less than 55 um.

Lower bound of the band height
------------------------------

The last stage of each plane resolves destination bit 2, so each of its
eight elements joins one west link (ports 0 to 3 and 8 to 11) with one east
link. The wires that must cross the vertical midline however the element is
placed are counted from the RTL (``swf_plane`` and ``swf_banyan_element``).
For each link and direction:

- 33 payload bits (32 data and the valid bit), because either output word can
  take either input word.
- 1 forward activity bit, since each output's activity depends on both
  inputs. The destinations need not cross, because the last stage's outputs
  never read them.
- 1 result bit, since each input's result is one of the two outputs'
  results.

That is 35 wires a link. With 16 links in each of 4 planes, the lower bound is
2,240 wires. The nets that reach both halves of every plane (clock, reset,
setup and transfer strobes, scan enable and the egress room flags) add to
this. In the placed layouts of the planes band regions record, 2,401 to 2,463
nets have pins on both sides of the midline.

The midline wires run on M2, M4 and M6, the horizontal layers. The pitches
come from the platform's track file and technology LEF:

======= ========= ================= ================ ===============
Layer   Pitch     Tracks per um     Less supplies    Router's share
======= ========= ================= ================ ===============
M2      7 a row   25.9              22.2             15.8
M4      0.048     20.8              20.4             15.2
M6      0.064     15.6              14.4             9.7
Sum                                 57.0             40.7
======= ========= ================= ================ ===============

- M2 has seven tracks in each 0.27 um row, and the rail of the M2 follow-pin
  grid takes one of them.
- The M6 straps stand in VDD and VSS pairs (0.288 um wide, 0.096 um apart)
  every 10.8 um. With the 0.072 um spacing of wide M6 metal, each pair takes
  13 to 14 of the 169 tracks in its 10.8 um. The M5 straps run vertically, but
  the via stacks from the M2 rails up to them take some M4 tracks in their
  columns.
- The router's share applies the layer adjustment of the settings (0.25 on
  M2 to M6). On M2 the router takes another 4% of the tracks for the cells'
  pins and obstructions, and on M6 another 7.5%, where the straps are the only
  shapes. The last two columns are the router's own resource report for the
  66.96 um band without regions (planes band regions record), divided by the
  band's height.

At 40.7 tracks per um, 2,240 wires need a band at least 55 um high, which is
27,000 um2 and 10.3% utilization for the planes' 2,648 um2 of cells (third
layout record). A gcell column under an M5 strap pair offers 22 tracks per
0.57 um instead of 24, so the bound there is 58 um, and 62 um for the 2,400
nets of a placed layout. Even with every track filled, which no router
reaches, the band would be 39 um high. The smallest band taken through
detailed routing so far, 77.76 um with the regions of the planes band regions
record, is 1.4 times the bound of 55 um.

The 54% target needs a band of about 12.4 um (6,100 um2). It offers 504
tracks of the router's share, or 707 tracks in all, against at least 2,240
wires, so the target is out by a factor of 4.4 in height. This follows from
the bisection of 16 ports and the wire count of a link, and no placement, pin
order or layer choice inside the band can change it.

Lower bound of the slice outline
================================

The band bound above holds for the present arrangement. This section asks whether
another arrangement of the five partitions could give a smaller slice. The
figures below are a bound derived by calculation from the design's own
numbers (the partition outlines and pin counts, the wire counts of the RTL
and the track densities of the band bound). No layout was built or run for
this section.

Rules
-----

An arrangement must keep these rules of the requirements and the
specification:

- The four port groups are copies of one layout, placed as R0, MY, MX and
  R180.
- Slice ports 0 to 7 are on the north edge and 8 to 15 on the south edge,
  each from west to east. Clocks, resets, ring and scan are on the west edge.
- Channels between partitions are at most 10 um (9.96 um here).
- The outline is about 1.2 to 1. The targets check (``make check-targets``)
  takes this as 1.1 to 1.3, wider than high.

None of the four orientations turns a port group, so every copy is 238.056 um
wide and 150.024 um high, with its 536 cell pins on the edge that faces north
or south and its 1,164 link pins on the opposite edge. The slice port budgets
of the specification leave 50 ps for the top's wire and port buffer, because
each copy's cell edge lies on the die edge. The R0 and MY copies therefore
stand in a row along the north edge and the MX and R180 copies in a row along
the south edge, their link edges face the middle of the die, and the planes
lie between the rows.

Cuts of the planes
------------------

Two cuts of the 16 ports bound the planes whatever their shape, since each
port's links enter and leave on its own side:

- The vertical cut separates the west ports (0 to 3 and 8 to 11) from the
  east ports. The last stage crosses it with at least 35 wires a link, 2,240
  in all, on M2, M4 and M6 at 40.7 tracks per um at the router's share (band
  bound above). The planes must be at least 55.0 um high.
- The horizontal cut separates the north ports from the south ports. Stage 2
  crosses it, because each of its elements pairs the north and south port of
  one column. A link there carries at least 36 wires (33 payload bits, the
  activity bit, destination bit 2 for the last stage and the result), 2,304
  in all. They run on M3 and M5, which have 27.8 and 20.8 tracks per um in the
  track file, or about 35 in all with the M5 straps and the router's 0.25
  adjustment taken off. The planes must be at least 65.8 um wide.
- The planes have 2,328 link pins facing each row of port groups and 16
  control pins. At every second track (0.096 um), the closest that the top's
  own pins stand, one row's link pins take 223.5 um of edge, and all 4,672
  pins take 448.5 um of perimeter even when spread over all four edges.

In the band the horizontal cut and the pins have 486 um, so only the height
binds.

Arrangements
------------

With the present port groups the slice is 492.024 um wide (two port groups,
one channel and the east and west margins). Without the planes it is
329.952 um high (two port groups, two channels and the north and south
margins). The table gives the smallest planes outline that the cuts and pins
allow and the slice outline that follows, not rounded to rows or tracks.

==== =========================== =================== ============= ========== ====== ========================
Case Arrangement                 Planes (um)         Slice (um)    Area (um2) Aspect Rule broken
==== =========================== =================== ============= ========== ====== ========================
a    present, band alone         486.1 x 55.0        492.0 x 385.0 189,400    1.28   none
a    present, channels help      486.1 x 45.3        492.0 x 375.3 184,600    1.31   outline
a    present, outline held       486.1 x 48.5        492.0 x 378.5 186,200    1.30   none
b    compact planes block        223.5 x 55.0        492.0 x 385.0 189,400    1.28   channels
c    pinwheel                    at most 78.1 x 78.1 404.0 x 408.0 164,800    0.99   orientation, port edges,
                                                                                     outline, link pins
d    four in a row               982.1 x 56.6        988.1 x 226.6 223,900    4.36   outline, port edges
e    planes between the columns  65.8 x 310.0        567.8 x 320.0 181,700    1.77   outline, link wires
f    four in a column            238.1 x 55.0        244.0 x 705.0 172,000    0.35   outline, port edges
==== =========================== =================== ============= ========== ====== ========================

- In case a, with the band alone carrying the 2,240 wires, it is at least
  55.0 um high and the slice 189,400 um2. In the release layout the top's
  channels carry 396 of them (the twelve crossed delivery links), and the
  record of the planes band with links crossed in the top found the channels
  full at that. The band could then be 45.3 um, but the slice would be 1.31
  to 1. The outline rule holds it at 378.480 um high (1.30 to 1), a band of
  48.528 um and 186,221 um2.
- In case b, a compact block takes both cuts inside it. The cuts alone allow
  65.8 x 55.0 um (3,600 um2 for the planes' 2,648 um2 of cells), and a row's
  link pins on each of its north and south edges make it 223.5 x 55.0 um.
  The rows of port groups still stand apart by its height and two channels,
  so the slice is as high as in case a and no smaller. Beside the block the
  north and south copies face each other across 75.0 um.
- In case c, a pinwheel needs two of the copies turned by a quarter, since
  each copy's long side abuts the next copy's short side. The turned copies
  would bring their ports out on the west and east edges. With 9.96 um
  channels the copies enclose a square of 98.0 um, which leaves the planes at
  most 78.1 x 78.1 um. That meets both cuts, but its 312 um of perimeter
  would hold the 4,672 pins only 0.067 um apart. Also, 150 um of each copy's
  link edge faces the next copy, so about 730 of its 1,164 link wires would
  run along a 9.96 um channel that offers about 420 tracks.
- In case d, four copies side by side with the band under them must all be
  R0 or MY, which puts ports 8 to 15 on the north edge. The vertical cut then
  separates ports 0 to 7 from 8 to 15 and is crossed by stage 2, so the band
  needs 56.6 um for 2,304 wires.
- In case e, the planes stand in the vertical channel between the west and
  east pairs. They are 310 um high and at least 65.8 um wide for the
  north-south cut. The link edges face the horizontal channel, so each pair's
  2,328 link wires would run along it to the planes against about 420 tracks.
- In case f, four copies in a column leave the two middle copies without a
  die edge for their ports.

Against the goal
----------------

The slice's outline goal of 170,000 um2 is about the die that port groups at
56% and a band at 54% (12.4 um) give. At 492.024 um wide it allows 345.5 um of
height, a band of 15.6 um, and the outline would be 1.42 to 1, outside the
outline rule. The band, both channels and both edge margins would then offer
45.5 um of height across the die's vertical midline for the 2,240 planes
wires and the top's own 210 to 290 crossing nets. That is 54 to 56 tracks
per um, against 40.7 at the router's share and 57.0 with every track filled.
The channels hold the payload registers and have twice the band's strap
density, so even the last figure is generous. Over the port groups the top
routes signals only on M7, which runs north and south, so no wire crosses
the midline there.

A narrower port group of the same area (35,714 um2) makes the slice narrower
and the band smaller. With the band at 45.3 um and the outline at 1.1 to 1,
the best is a group of about 216 x 166 um and a slice of 447.2 x 406.5 um,
181,800 um2. The goal would need a group of about 208 x 171 um and a band of
at most 20.2 um, while with every track of the band filled and the channels'
396 wires the band is still at least 32.4 um. Such a group was not checked
against its SRAM columns and pin orders.

Also not counted are the wires that the top could take around a port group, up
a vertical channel or over a port group on M7 into an edge margin, and back.
Each takes two tracks of a 9.96 um vertical channel, where the ring, status
and slot logic stand, or about 300 um of M7 and a margin track beside the
port buffers. Even 400 such wires would leave the band near 35 um, and the
outline rule would still hold the slice at 186,221 um2 with the present port
groups.

The smallest slice under these rules is therefore the present arrangement at
492.024 x 378.480 um, 186,221 um2 at 1.30 to 1, with a band of 48.5 um and
the top's channels carrying 396 of the midline wires as they do now. That
is 9.5% over the 170,000 um2 goal and 5.8% under the release die of
197,782 um2. It is set by the west-east cut of the planes, whose 2,240 wires
keep the band at 45.3 um or more, and then by the outline rule. The bound is
not a routed result. The routed bands reach 60 um with 5.5 ps of planes
setup left, and the band at 54 um missed setup by 8.2 ps (planes band
records). Only the pinwheel comes under the goal, and it breaks the
orientation, port edge and outline rules.

Top
===

============================ =================== =============
Instance                     Position (um)       Orientation
============================ =================== =============
``u_port_group_0``           2.976, 264.960      R0
``u_port_group_1``           252.960, 264.960    MY
``u_planes``                 2.976, 164.976      R0
``u_port_group_2``           2.976, 4.992        MX
``u_port_group_3``           252.960, 4.992      R180
============================ =================== =============

The top's payload registers stand in the two channels that the plane links
cross, and the ring, status and slot logic gathers near the crossing of the
channels, where the partitions' control pins are.

In the 1100 MHz grade the flow places each payload register on its link at
the top's first placement and holds it there while the rest is placed
(specification, section The 1100 MHz grade). Both sides of the stage then
stand at the planes' pins, in the rows next to the planes' edges. The
deliver registers of the twelve crossed links stand at the midline, beside
the ring and status logic, and their wires cross to the port groups. This
crowds the channels' crossing: the grade's top ends its first global route
with 915 tracks over the adjusted capacity on 850 gcell edges (2 edges short
of tracks), where release 1.1's top ended with 25 on 22. Sign-off's routing
and DRC checks pass on the routed top (release 1.1.1 record).

Each ingress and egress port of the slice takes the x of the partition pin
that it joins, on the nearer die edge, so both edges read in port order from
west to east. The clocks, resets, ring and scan ports enter on the west edge
inside the north channel first and then the south channel, on every second M4
track.

Power grid
==========

================= ======= ============ ============ ==============
Level             Layer   Width (um)   Pitch (um)   Use
================= ======= ============ ============ ==============
port group        M1, M2  0.018        row          rails
port group        M5      0.120        5.4          straps
port group        M6      0.288        5.4          straps, pins
planes            M5      0.120        10.8         straps
planes            M6      0.288        10.8         straps, pins
top               M5, M6  as above     5.4          channel straps
top               M7      0.544        10.8         straps
top               M8, M9  1.800        8.64         mesh, M9 pins
================= ======= ============ ============ ==============

The SRAMs carry their supplies on M4 bars across the whole macro, and the M5
straps take them up wherever they cross. The planes grid is half as dense as
the port group's, because the band is wire-bound and draws little current.
At the top, M7 straps join the partitions' M6 pins wherever they cross, with
via cuts 0.34 um apart across the strap and 0.08 um along it, and the M8 to M9 vias use a cut pitch
of 0.114 um, since pdngen's default arrays break the kit's spacing rules
above M6. The mesh carries the four port groups' current from the bumps to
the M7 straps, and M9 is the most resistive layer of the stack. Its straps
and M8's are 1.8 um wide, close to the kit's 2 um limit, and 8.64 um apart,
so one or two straps of each net lie under every 16 um bump pad. With 1.6 um
straps 21.6 um apart the top's grid dropped 3.1% on VDD and 3.7% on VSS in
the sign-off run on the third layout, against its 2% share.

The 1100 MHz grade keeps every outline, footprint and grid of the base but
one: its port groups have their M5 straps 2.7 um apart. With the SRAMs at
2.2 mW the base's grid dropped 1.06% on VSS, against the port group's 1%
share, at the clock buffers where each SRAM column's two SRAMs meet and the
rails end at the SRAM halo. At half the pitch a strap pair stands within
1.35 um of every rail end, and the drop fell to 0.33% (grade's first placement
record). The strap pairs (0.312 um with their gap) now cover 11.6% of M5
instead of 5.8%, and the port group still routes without a violation.

Scan
====

Flops are swapped for the kit's scan flops right after the floorplan, and
chains are stitched by location after a first global placement. Each chain
ends on the register of its clock nearest its scan output port, and a
synchronizer's first stage is never taken for that place. The rest of the
clock's registers are shared out in strips of the die by x, and each chain
runs through its strip in bands of 10 um, starting with the band nearest the
point where the chain enters. ``scan_en`` drives a buffer tree built by
location with at most 32 loads a buffer.

At the top, a chain that passes through a partition enters the partition
first. The top's scan input port drives the partition's scan input, and the
top's own segment starts at the partition's scan output and ends on a top
register beside the scan output port on the west edge. The partition's output
gets a net of its own at stitching, since on the net named after the port it
lost its loads to the port's net in repair. Each partition's stitching writes
its chains' lengths, and the top shares its registers so that the chains come
out as equal as the partitions' segments allow. The port groups' segments are
the longest, so their chains take only their last register at the top, and the
planes' four chains take the rest. The ring chain has no partition.

============ ================= ========================================
Level        Chains            Scan flops a chain
============ ================= ========================================
port group   4 on clk          3,192 to 3,193
planes       4 on clk          97 to 98
top          16 on clk         a port group's segment and 1 top register
top          4 on clk          the planes' segment and about 1,290 top
                               registers, about 1,390 in all
top          1 on ring_clk     1,071
============ ================= ========================================

Clock trees
===========

Each level builds its own tree on ``clk`` (and the top also on ``ring_clk``)
after detailed placement. The buffers are SLVT BUFx12 cells, and the wires
are estimated as M5 (19 ohm/um), not by the platform's clock value of
51 ohm/um. The tree's skew limit is 25 ps (20 ps in the planes), so that the
port registers stay within ASAP7's port-skew window of the mean arrival. A
short tree also matters for its own sake, since the 5% derates on a tree of
latency L cost every path that enters or leaves a level about 0.1 L. The port
budgets count from one register's late arrival and end at another's early
one.

Each partition's tree is built to a stated insertion delay, the mean clock
arrival at its registers at SS. The clock stage fails if the tree comes out
more than 20 ps away from it, since the top balances the partitions' clock
pins by the latency that their timing views give.

================ ============ ================= ================= ==========
Level            Stated, SS   After the tree,   Routed, SS / FF   Tree skew
                              SS / FF
================ ============ ================= ================= ==========
port group       257 ps       275.8 / 183.5 ps  252.8 / 167.8 ps  21.5 ps
planes           124 ps       116.8 / 70.2 ps   121.1 / 72.5 ps   10.2 ps
top, clk         none         392.7 / 269.8 ps  365.3 / 248.6 ps  21.9 ps
top, ring_clk    none         226.4 / 154.2 ps  210.1 / 142.2 ps  9.7 ps
================ ============ ================= ================= ==========

The stated figures are those of the flow's settings, which the clock stage
holds within 20 ps. The other figures are the layouts of release 1.2, as the
clock stage and the last stage of the routed database (after its ECO round)
measure them: the mean arrival at each level's own registers, and the tree
skew as the tree builder reports it before routing (release 1.2 record,
section Hand-off figures). The top's tree reaches the port groups' clock pins
after 112 to 138 ps at SS and the planes' after 242 to 278 ps, and the views
add their routed insertion delay to that, so the partitions' registers and
the top's own meet within the top's skew.

All four port groups are copies of one layout, so their port registers share
one latency, and the top's tree delivers the clock to the four clock pins at
one time. The SRAMs' clock pins are taken off the clock before the tree is
built and then joined to the leaf net whose driver stands nearest each SRAM,
12 to 19 um away, among the leaves that the SRAM's own clock net grew into
through the tree's buffers. Leaves behind a clock gate are never taken, since
an SRAM there would be clocked only while the gate is open. The tree builder
would otherwise give the SRAMs a macro tree of their own, with an arrival
that it does not set against the registers'.

Note that an SRAM clocked before the registers that write it captures
earlier, which eases hold at its inputs and costs setup there, while the
read path, which starts at the SRAM's clock, gains what the write path
loses. On the register leaf the SRAMs are clocked 10 to 22 ps after the
registers' mean arrival, so almost every SRAM input needs hold buffers at
FF against the SRAM's 50 ps hold (3,981 buffers on 2,074 of a port group's
2,112 SRAM inputs, in the cell counts record). With ``clock.sram_lead``
set, each SRAM instead gets a BUFx12 of its own beside its clock pin, fed
from the lowest tree net that brings the pin at least that lead ahead of the
registers' mean at FF. The buffer keeps the SRAM's load off the upper nets,
which would otherwise slow every register below them. The release layout
sets a lead of 50 ps, which takes every hold buffer off the SRAM inputs and
keeps setup met at them (cell counts record).

After the tree, the flow reads the SDC again with the tree marked as built,
so that the port budgets count from the registers' mean clock arrival, and
then repairs setup and hold on both corners at once (SS and FF) and legalizes.
Function mode is timed with ``scan_en`` left free in the flow, so that the
shift paths between scan flops get hold repair too.

Thresholds and hold
===================

SLVT cells are kept for the dispatch loop. The flow finds the loop's cells
from its ports (the cells that the loop's inputs drive and the cells that
drive its outputs, up to the registers) and swaps them to SLVT before and
after each setup repair, while repair itself may not pick SLVT anywhere
else. The planes' loop has about 3,700 cells and the port group's about 270.

The result inputs of the port group (``dispatch_result``) arrive 750 ps into
the cycle and may change at its start, so their paths have a narrow window
between setup at SS and hold at FF. The 5% derates on the 250 ps tree take
about 40 ps of it at SS and 30 ps at FF, since the budget counts from one
register's late clock and ends at another's early one. RVT and LVT cells are
about three times slower at SS than at FF, and SLVT cells about twice. The
hold repair of the whole level therefore leaves these paths alone, and they
are padded with SLVT buffers only, to a margin of 2 ps, which is enough here
because in the slice the earliest result comes through the planes' registers
and the top's wires. The post-route ECO round takes out those buffers again
where an end behind them misses setup and hold stays met without them. What
is left of the window is a few picoseconds on each side (see the results).

Hold repair keeps 10 ps in hand after the tree and at global routing, since
flat timing reads a partition's hold a few picoseconds worse than it reads
alone, and 5 ps in the post-route ECO round, where each buffer costs wires
that are routed again.

Routing and views
=================

The partitions route signals on M2 to M6, with clocks on M4 to M6, and the
top on M2 to M7. After global routing, setup and hold are repaired on the
routed estimates and the touched nets are routed again. Detailed routing
follows, and then a post-route ECO round on the extracted wires, which
repairs what still misses (or comes within 5 ps of setup), routes the
changed nets again and keeps the cells that it did not change in place.
The ECO is ``flow/eco.tcl``, a script on the routed database. It also times
the hold of ``scan_en`` as the shift constraints give it, which the
function-mode constraints of the earlier stages leave untimed.
Every gap in the rows is then filled with filler cells of the neighbouring
threshold, and the taps stay.

The final DEF is streamed to GDS by KLayout with the platform's layer map,
and the kit's cells and the partitions' layouts stay instances. The kit has
no layout for fakeram7_64x256, which stays an empty cell. Each partition
then writes its LEF abstract and one Liberty view for each of SS, TT and FF,
each in a session with that corner alone, from its SDC without the driving
cells and with ``scan_en`` free, so that the top can also time its chains
through the partition.

The supply bumps for sign-off's static drop analysis stand on a 25 um grid
over the top, VDD and VSS alternating, so each net has a bump every 50 um.
``flow/power_sources.py`` writes, for each bump, points on the M9 stripes of
its net under its 16 um pad, as sign-off's ``power.sources``.

Results
=======

Every level now runs from its netlist to a filled, routed layout with its
GDS, and each partition also to its LEF abstract and its three timing views.
The top was built on the partitions' final views. Timing is the flow's own,
on extracted wires, one session for each mode and corner as sign-off reads
it, for the layouts of commit 35e4f25 (third layout record). The setup
figures are for function mode, where the clock is fastest.

================ =========== =========== ========= =========== ========== ===========
Level            Setup, SS   Hold, FF    Overflow  Router DRC  Cells      Utilization
================ =========== =========== ========= =========== ========== ===========
port group       +12.5 ps    +9.9 ps     2 tracks  0           38,775     56.4%
planes           +25.8 ps    +12.0 ps    12 tracks 0           23,899     6.4%
top              +45.5 ps    +8.0 ps     2 tracks  0           22,710     92% with blocks
================ =========== =========== ========= =========== ========== ===========

- The overflow is that of the global route after its repair. Detailed routing
  and the ECO round left no violation at any level.
- Setup TNS and hold TNS are 0 at every level in both modes. The port group's
  hold in shift mode keeps only 2.8 ps, from ``scan_en`` to a stream
  register's scan enable.
- Cell counts leave out taps and fill, and come from sign-off's placement
  figures. SLVT cells are 4.9% of the whole slice.

Each level took a few minutes on 4 threads. The port group's stages from
global placement to fill took 25, 12, 42, 52, 21, 32 and 9 s, with at most
1.4 GB, and its GDS about two minutes. The planes took 21, 20, 67, 57, 35,
10 and 14 s (1.7 GB), the top 19, 10, 46, 26, 18, 27 and 7 s (2.2 GB). The
GDS files are 94 MB, 146 MB and 302 MB. Pictures of each final layout are
written to ``build/LEVEL/pictures/final.png``.
