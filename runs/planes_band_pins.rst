=========================================
Planes band with links crossed in the top
=========================================

In every plane the last stage exchanges the west and east ports, so about
2,180 wires cross the band's vertical midline, and the band study held the
band at 90 um for them. In this attempt the top carries part of that
crossing. Some delivery links of the planes get their pins on the other half
of the band's edge, so that the top's wire from the port group pin runs
across the midline in its channel and the band no longer needs to. The RTL and
the top's scripts are unchanged, and the top follows the new pins through
its own placement.

Estimate
========

Only a delivery link (``deliver_valid`` and ``deliver_data``, 33 wires) can
move without adding a crossing elsewhere. Each last-stage element drives one
west and one east port, so with both of its delivery pins on one half it
needs only the input from the other half to cross. The dispatch links enter
the first stage, whose elements stay within a half, and the loop's wires
(activity, destination and result) must stay short. The delivery words have a
full cycle from the planes' pins to the top's registers and another to the
port group, so a longer wire in the top costs no loop timing.

Each 9.96 um channel gives the global router, after its 25% adjustment,
about 165 horizontal tracks on M2, 155 on M4 and 95 to 105 on M6 (two to four
M6 straps cross the midline), about 420 in all and 255 of them on M4 and M6.
In the routed top of the third layout, 136 nets cross the midline in the south
channel and 150 in the north channel, and up to 200 near the corner where the
partitions' control pins are (x = 230 to 240 um). M2 also serves the pin
access of the payload registers, so it counts only as a reserve. A channel
can therefore take about 150 wires on M4 and M6 alone, and about 270 with
M2, which is four to eight links. The two channels together carry 264 to 462
wires.

The band's demand is not only at the midline. Timing-driven placement at
35% density packs every cell of the planes into about 100 um around the
midline, so the wire of each pin runs along the band into that cluster, and
every column from x = 200 to 290 um carries 2,050 to 2,500 nets. In the third
layout's global route 2,356 nets cross the midline and 2,469 the busiest
column beside it. The router sees about 38.6 horizontal tracks per um of
core, and the band study's 75 um band (72.8 um of core) overflowed by only 85
tracks with its busiest column at about 88% of them. At that fill, with 264
to 462 wires in the channels, the busiest column falls to 2,000 to 2,200
nets, which needs 59 to 65 um of core, a band of 61 to 67 um.

A band of 12.4 um (10.2 um of core) holds about 350 crossing nets at that
fill, so the channels would have to carry about 2,100, four times the 540
that they hold beside the register stage. The goal of 6,100 um2 for the planes is out
of reach this way.

Pins
====

``flow/pins.py`` takes crossed links as ``--cross PORT:PLANE`` (slice port
and plane) or as ``pins.crossed_links`` in the planes' settings. A crossed
link's delivery pins take the free places nearest the midline on the other
half of the same edge, two tracks between the pins already there, the pin
nearest the midline first so that the top's wires nest. ``--cross-at mirror``
puts them at the mirror image of their column instead, which was the first
try. Without crossed links the pin files of both partitions are the same,
byte for byte, as those of the third layout.

The crossed links are those of the ports next to the midline, 3 and 4 on the north
edge and 11 and 12 on the south edge, because their wires in the top are the
shortest (20 to 70 um). The twelve links of planes 0 to 2 of these four ports
are 396 wires, 198 in each channel, near the top of the estimate. Plane 3's
pins already stand within 15 um of the midline, so moving them relieves only
the band's middle 30 um, and the first try with planes 2 and 3 (eight links
at the mirror position) left the busiest columns 25 um either side of the
midline as full as before.

Planes
======

Every run took the planes from the netlist through the clock tree and its
repair to the global route, as the partition's own flow does, on three
threads. The nets are counted from the route guides across a vertical line,
on M2, M4 and M6.

============ ======== ============= ========= ========== ======================= ==========
Run          Band     Crossed       Midline   Busiest    Overflow (tracks):      Tightest
             (um)     links         nets      column     first, router, repair   gcell
============ ======== ============= ========= ========== ======================= ==========
base66       66.024   none          2,385     2,475      24,866, 1,326, 625      104%
cross8_66    66.024   8, mirror     2,111     2,300      29,546, 946, 311        103%
cross12_66   66.024   12            1,979     2,201      9,373, 976, 632         110%
cross12_69   69.024   12            1,943     2,184      36,558, 503, 210        102%
base72       72.024   none          2,391     2,508      24,888, 796, 436        104%
cross12_72   72.024   12            1,995     2,201      4,710, 22, 26           100%
cross12_72r  72.294   12            2,001     2,194      21,978, 38, 28          99%
cross12_75   75.024   12            1,989     2,190      27,923, 633, 265        105%
base78       78.024   none          2,387     2,479      4,273, 58, 58           100%
cross12_78   78.024   12            2,007     2,253      26,551, 931, 584        107%
base84       84.024   none          2,391     2,497      33,905, 537, 397        105%
third layout 90.024   none          2,356     2,469      3,798, 12, 10           101%
============ ======== ============= ========= ========== ======================= ==========

The crossed links take 380 to 410 nets off the midline and 230 to 310 off the
busiest column at every height, close to the 396 wires moved. The overflow
does not follow the height. The router stops once every gcell edge over its
adjusted capacity still has a free track, and where its first
routes overflow by more than about 20,000 tracks it stops with several hundred
left, at any height from 66 to 84 um. Base84 ended with 397 tracks and base78
with 58, so the overflow of a single run cannot rank two floorplans here. The
net counts do. At the fill of the band study, the busiest column's 2,200
nets instead of 2,480 are worth about 8 um of band height.

The overflow after repair sits in the cell cluster, 20 to 35 um either side
of the midline, and all of it is horizontal (``planes_band_pins_base66.png``
and ``planes_band_pins_cross12_66.png`` in ``runs/pictures``, drawn by
``flow/congestion_map.py``). At 72 um both crossed runs converged
(``planes_band_pins_cross12_72.png``) and base72 did not
(``planes_band_pins_base72.png``).

Detailed routing
================

Since the overflow could not rank the heights, the planes went through
detailed routing at 66, 60, 54 and 48 um. Every one but base48 ended with no
violation:

============ ======== ========== =================== =========== ========== ==========
Run          Band     Crossed    Overflow after      Violations, Passes     Final
             (um)     links      repair (tracks)     first pass             violations
============ ======== ========== =================== =========== ========== ==========
third layout 90.024   none       10                  2,679       7          0
cross12_72   72.024   12         26                  2,434       7          0
base66       66.024   none       625                 2,522       7          0
cross8_66    66.024   8, mirror  311                 2,454       7          0
cross12_66   66.024   12         632                 2,362       7          0
base60       60.024   none       2,523               2,460       7          0
cross12_60   60.024   12         572                 2,466       7          0
base54       54.024   none       17,020              4,966       10         0
cross12_54   54.024   12         1,570               3,732       6          0
cross12_48   48.024   12         12,830              4,579       8          0
base48       48.024   none       59,954              14,231      11         18, stopped
============ ======== ========== =================== =========== ========== ==========

The detailed router fills the tracks that the global router's 25%
adjustment holds back, so the band routes well below the height that the
band study took. At 54 um the crossed links make the difference plain: the
global route keeps 1,570 tracks over instead of 17,020, and the detailed
router starts from 3,732 violations instead of 4,966 and needs six passes
instead of ten, the last four of base54 on a single violation. At 48 um the
crossed links route from 12,830 tracks over, and without them the global
route keeps 59,954 and the detailed router still had 18 violations after
eleven passes, when the run was stopped.

Top
===

The top was placed and routed on the views of its planes, with the third
layout's port groups. Nets crossing the midline (x = 247.98 um) in each
channel, from the top's route guides, and the top's global route:

============== ======= ======= ========== ========== ========
Top on         South   North   Overflow   After      Tightest
               channel channel (tracks)   repair     gcell
============== ======= ======= ========== ========== ========
third layout   136     150     0          0          79%
cross8_66      254     251     0          0          93%
cross12_72     302     306     1          2          91%
cross12_60     306     303     7          5          93%
cross12_54     302     340     3          5          97%
============== ======= ======= ========== ========== ========

In cross12_72, M2, M4 and M6 carry 88, 138 and 76 of the south channel's
302 nets and 90, 136 and 80 of the north channel's 306, against 35, 72 and
29 and 40, 74 and 36 in the third layout. At x = 244 um, 4 um west of the
midline, the channels carry 341 and 348 nets, with M4 at 140 to 150 of its
155 tracks. That is the top's limit, as estimated: the channels hold 198
crossed wires each next to their own, and more links would overflow them.
The tightest gcell of the top lies in the north channel at the midline in
every run. The routed channel
at the midline is drawn in ``planes_band_pins_top_90.png`` (third layout)
and ``planes_band_pins_top_72.png`` (cross12_72).

Routed layouts
==============

Cross12_72, cross12_60 and cross12_54 were taken through detailed routing,
the post-route ECO round, fill and the flow's timing reports, for the planes
and then for the top on their views. Timing is the flow's own on extracted
wires, one session for each mode and corner.

========================= ============== ============== ============== ==============
Figure                    Third layout   Cross12_72     Cross12_60     Cross12_54
========================= ============== ============== ============== ==============
Band (um)                 90.024         72.024         60.024         54.024
Planes die area (um2)     44,113         35,293         29,412         26,472
Planes utilization        6.4%           8.1%           9.4%           10.3%
Slice die (um)            495.960 x      495.960 x      495.960 x      495.960 x
                          419.976        401.976        389.976        383.976
Slice die area (um2)      208,290        199,364        193,412        190,437
Planes cells              23,899         24,370         22,689         22,113
Overflow, planes / top    10 / 0         26 / 2         572 / 5        1,570 / 5
Router DRC, planes / top  0 / 0          0 / 0          0 / 0          0 / 0
Planes setup, SS          +25.8 ps       +23.4 ps       +5.5 ps        -8.2 ps
Planes hold, FF           +12.0 ps       +12.3 ps       +14.3 ps       +10.8 ps
Top setup, SS             +45.5 ps       +42.8 ps       +52.2 ps       +49.0 ps
Top hold, FF              +8.0 ps        +8.7 ps        +11.8 ps       +11.9 ps
========================= ============== ============== ============== ==============

Setup is function mode, and hold is the worse of the two modes, which are
equal here. Shift mode keeps more than 4 ns of setup in the planes and 460 ps
at the top in every run. Utilization is the design area over the core as the
repair reports it. TNS is 0 except in the planes of cross12_54, where three
payload paths miss by 8.2, 3.5 and 1.2 ps (TNS -12.9 ps), each from a
``dispatch_data`` pin through four stages to a ``deliver_data`` pin of a far
column, none of them on a crossed link:

.. code-block:: text

   Startpoint: dispatch_data[1287] (input port clocked by clk)
   Endpoint: deliver_data[1319] (output port clocked by clk)
    127.3  825.5 v output9299/Y (BUFx3_ASAP7_75t_L)
           -8.2   slack (VIOLATED)

The lower band spreads the cell cluster along the band, and the payload
words between far columns run longer through it. The slice's outline is
1.18 to 1 at 90 um, 1.23 at 72 um, 1.27 at 60 um and 1.29 at 54 um.

Band height
===========

With the twelve crossed links the band is 72 um high and the slice's die
drops from 208,290 to 199,364 um2 (4.3%), with the global route of both
levels as close to clean as that of the third layout and 23 ps of planes
setup kept. The band still detail-routes and meets timing at 60 um, with
only 5.5 ps of setup left in the planes' payload paths, and misses setup at
54 um. No height from 54 to 90 um gave a global route with no overflow at
all in the planes, the third layout's 90 um included.

The crossed links are a share of the midline crossing, about 17% of it, and
the top's channels can take no more. The planes' area goal needs a band of
12.4 um, and neither the channels nor the detailed router come near it.

What was not run or stays open
==============================

- Each height was run once. The flow has no seed, so the spread of the
  overflow is seen only across heights (cross12 at 72.024 and 72.294 um gave
  26 and 28 tracks).
- Of the partition views, only the planes' LEF and timing views that the
  top reads were written. GDS, sign-off, flat timing, the scan shift
  simulation and the floorplan check were not run on any of these layouts,
  and the top's supply bumps were not written again for its smaller die.
- The tops were built from a copy of the third layout's port group views and
  synthesized netlists, taken at the start of these runs.
- The runs used the working tree of this date, in which the band region
  settings of another floorplan attempt are present and off. Base66 run
  again after those settings came in gave the same global route.
- Without crossed links the planes were routed at 66, 60 and 54 um but not
  timed, and base48 was stopped unfinished.
- The planes stay at 8.1% (72 um) or 9.4% (60 um) against their 54% target,
  and at 35,293 or 29,412 um2 against the 6,100 um2 goal.
