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
level, arranged by stage of the flow. The figures below come from the first
full-size placement of each level.

Outline
=======

==================== =================== ======================= ==============
Level                Die (um)            Core (um)               Utilization
==================== =================== ======================= ==============
``swf_port_group``   240.024 x 150.024   237.816 x 147.690       54.0% placed
``swf_planes``       490.008 x 90.024    487.836 x 87.750        5.5% placed
``swf_slice``        495.960 x 419.976   495.936 x 419.850       92% with blocks
==================== =================== ======================= ==============

Utilization counts cells, taps and macros over the core. The die is 1.18 to 1
and every partition edge lies on the 0.048 um grid of M4 and M5.

Port group size
---------------

We sized the port group from its synthesis. Its standard cells and taps take
5,360 um2 at the floorplan, and the scan flops, port buffers and placement
repair bring them to 6,500 um2. The eight SRAMs take 12,449 um2. We aim at 54%
at the end of placement, because the clock tree and the hold buffers at the
SRAM inputs add about two points, so the port group needs about 35,100 um2 of
core to end at 56%.

The height follows from the SRAM columns and the die's aspect. Each column
is 93.7 um high, and 147.7 um of core leaves 27 um above and below it for the
ingress, drain, dispatcher and egress registers. The width then gives the
area. Each of the four ports owns a quarter of it, 60 um, which holds its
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
1            59.994       28.080           74.952
2            119.988      28.080           74.952
3            180.036      28.080           74.952
============ ============ ================ =================

Each SRAM is moved up by less than one track so that its M4 pins sit on M4
tracks. The egress SRAM is turned over, so it stands 0.072 um above the
ingress SRAM rather than abutting it.

Keep-outs and hold-buffer room
------------------------------

Rows stop 1.08 um short of an SRAM's sides and 0.54 um short of its ends.
Beside each pin edge a soft placement blockage keeps room for hold buffers,
which the SRAM inputs need at the fast corner (50 ps of hold against a flop's
clock-to-output). We allow five BUFx2 buffers for each of the 264 inputs at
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

The full list with positions is written to ``build/swf_port_group/pin_order.csv``.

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

Midline strip
-------------

With ports 0 to 7 along the north edge and 8 to 15 along the south edge, port
``n`` stands in column ``n mod 8``. Stage 2 of each plane pairs ports four
columns apart, so every one of its elements spans the vertical midline, and
stage 3 pairs the north and south port of one column and ends the forward
path in the arrival registers. The registers of both stages (192 in all) are
held in a region 12 um wide centred on the midline, and their logic follows
them. The forward path of an attempt then runs from any port to the midline
and the result runs back, at most about 245 um each way. With stage 3's
elements on the side of their own column, only the 16 links of stage 2 in each
plane need to cross the midline.

Band height
-----------

The planes' cells take only about 1,400 um2 with their taps, so 54% would
make the band 7.6 um high (20 rows). We placed the full planes partition and
routed it globally at that height and at three heights near the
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
86%. From 75 um up the overflow is a few gcells beside the midline strip. We
keep the band at 90 um, which leaves 4 tracks of overflow in one spot, and the
54% target stays a listed miss at 5.5%. Each height's placement picture with
the overflow markers, and a map of the overflowing gcells, are in
``build/planes_study/``.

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
top               M8, M9  1.600        21.6         mesh, M9 pins
================= ======= ============ ============ ==============

The SRAMs carry their supplies on M4 bars across the whole macro, and the M5
straps take them up wherever they cross. The planes grid is half as dense as
the port group's, because the band is wire-bound and draws little current.
At the top, M7 straps join the partitions' M6 pins wherever they cross, with
via cuts 0.34 um apart across the strap and 0.08 um along it, and the M8 to M9 vias use a cut pitch
of 0.114 um, since pdngen's default arrays break the kit's spacing rules
above M6.

Scan
====

Flops are swapped for the kit's scan flops right after the floorplan, and
chains are stitched by location after a first global placement. Each chain
takes an equal share of its clock's registers in a strip of the die, climbs
the west half of the strip and comes back down its east half, so that it
starts and ends near its scan ports. A synchronizer's first stage never ends
a chain. ``scan_en`` drives a buffer tree built by location with at most 32
loads a buffer.

============ ================= ===================================
Level        Chains            Registers a chain
============ ================= ===================================
port group   4 on clk          3,192 to 3,193
planes       4 on clk          97 to 98
top          20 on clk         258 to 259, ahead of a partition
top          1 on ring_clk     1,071
============ ================= ===================================
