===============
First placement
===============

Every level was taken at full size through the floorplan, power grid, scan
swap, global placement with chain stitching, and detailed placement
(``make layout-placed``, 264 s from clean on four threads, 1.2 GB at most),
with the flow of commit df45864 on the RTL of commit 2806dc3, whose planes
still resolved destination bit 3 in their last stage. The top was placed on abstracts of the placed
partitions. Timing is the flow's own, at SS with scan flops, clock gates, 5%
OCV and 30 ps uncertainty, and with ideal clocks.

========== =================== =========== ========= ========= ======
Level      Die (um)            Utilization WNS (ps)  TNS (ps)  SLVT
========== =================== =========== ========= ========= ======
port group 240.024 x 150.024   54.0%       +54.3     0         6.1%
planes     490.008 x 90.024    5.5%        -11.9     -240.8    62.9%
top        495.960 x 419.976   92% (1)     -10.8     -20.1     2.5%
========== =================== =========== ========= ========= ======

(1) Counting the partitions as blocks.

- The port group meets with margin. It is placed at 54% so that the clock
  tree and the hold buffers at the SRAM inputs bring it near the 56% target.
- The planes miss on the forward half of the dispatch loop, from
  ``dispatch_active`` to the registers of the last two stages. Their input
  budget holds the 200 ps that the next revision needs, so the base itself
  closes this half in 480 ps. Placement repair turned most of the payload
  multiplexers to SLVT, which is why the planes alone are at 62.9% SLVT. Over
  the whole slice the share is about 9%, under the 35% limit.
- The top's three failing endpoints are ``scan_out`` ports in function mode,
  reached from the last flop of a chain in a far port group. The fix is to
  end every chain on a top flop near its pin.
- The top's chain 11 ended on the first stage of an enable synchronizer,
  which the chain rules forbid. It is being restitched.

Planes band
===========

About 2,180 wires of the four planes cross the band's vertical midline. Global
routing of the planes ran at four band heights, with the same pins
and stage order:

=========== =========== ========= =================== ===============
Band (um)   Utilization WNS (ps)  Overflow (tracks)   Busiest gcell
=========== =========== ========= =================== ===============
7.584 (1)   86%         -181      1,093,460           1160%
60.024      8%          -2        3,873               113%
75.024      6%          -13       85                  100%
90.024      5.5%        -12       4                   102%
=========== =========== ========= =================== ===============

(1) The height that 54% gives for 12,000 cells.

At 7.6 um about 150 horizontal tracks meet 2,180 crossing wires, and global
routing cannot converge. From 75 um the overflow is small, and at 90 um only
four tracks remain over, which detailed routing can absorb. The band stays
at 90 um. The planes' 54% utilization target is therefore missed at 5.5%, and
stands in the pending list with this cause: the band's height is set by the
wires that cross its midline, not by its cells. Pictures of the two ends are
in ``pictures/``, with the congestion map of each of the four heights
(``planes_band_*_congestion.png``, written by ``flow/congestion_map.py`` from
the global route of that height). Each map marks the gcells over capacity.
At 7.6 um nearly the whole band is over, at 60 um the middle fifth of the
band where the planes' last stages cross, at 75 um a short column at the
midline and a few gcells at the pins, and at 90 um four gcells.
