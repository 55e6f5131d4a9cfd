===================
Planes band regions
===================

The band study showed that from 75 um up the planes overflowed global
routing only in a few gcells beside the midline. The runs below tried to spread
the last stage's midline crossings over the band's whole height with placement
regions, and each fix drawn from a run's congestion map went into the next
run. Every run took the planes' netlist synthesized at commit 3389e5e through the flow up
to the global route after the clock tree and its repair, on three threads,
each in its own folder under ``build/band_regions/`` (rules in
``flow/band_regions.mk``, regions in ``flow/planes_regions.tcl``). The
overflow figures are the router's own, before and after the repair at global
route. The lower bound that these runs approach is derived in the floorplan
notes (lower bound of the band height): about 55 um for 2,240 wires at the
router's share of the tracks.

Last-stage stripes
==================

Each of the 32 last-stage elements (its two state registers, its two arrival
registers, the 66 output multiplexers that drive its plane outputs, and the
cells one step from its registers) was held in a stripe of its own, 24 um
wide across the midline, and the stripes shared the core's height. About
2,550 cells went into stripes. At first the elements with north outputs
filled the upper half and the others the lower half.

The stripes alone were worse than no regions at 66.96 um (705 tracks against
556). The map (``pictures/planes_band_regions_stripes_67um_congestion.png``)
showed the overflow in two columns at the stripes' west and east edges and in
the columns of the M5 straps. The placer closes every region to all other
cells, whatever the region's type, and port buffers, clock buffers and
repair buffers, which belong to no region, must stand outside. The cells of
stage 2 therefore piled up against the stripes' edges. Stage 2
pairs the north and south port of a column, so each of its elements fed one
stripe in the upper half and one in the lower half, and its wires ran the
band's height along those edges.

Slabs for whole planes
======================

Every stage carries about as many wires across a column of the band as the
last stage carries across the midline, because at any cut between the ports
and the middle each link passes its words inward and outward once. A trial gave
each plane a slab of a quarter of the core's height, with cells given to a
plane by their wiring to its registers and ports (11,497 cells, and 564
shared cells left free). That was
worse again at 66.96 um: 1,083 tracks, the overflow in plane 0's slab, and
-67 ps of setup at global route. The slabs were dropped.

Paired stripes
==============

The next order put the two stripes fed by one stage-2 element next to each
other and each plane's eight stripes in one block, so that the earlier stages
can sit level with the stripes that they feed without a slab. At 75.6 um
this gave 42 tracks against 51 with the first order. The map
(``pictures/planes_band_regions_paired_76um_congestion.png``) no longer shows
the stripes' edges. What was left sat in the gcell columns of the M5 straps,
at x = 194.8, 238.0, 248.8 and 270.4 um and near the north pins. Those gcells
have a capacity of 18 to 22 tracks, where an open gcell away from the straps
has 24. This is taken to be the via stacks from the M2 rails up to each strap
pair, which take M4 tracks in the strap's column:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:18 usage:20 congestion:1
     bbox = (194.9400, 74.1000) - (195.5100, 74.6700) on Layer -

Strap columns
=============

Every crossing wire passes through the strap columns near the midline, where
the cells' pin wiring then takes what the vias leave. The cells were kept out
of a column 0.3 um wider than each strap pair on either side, with a hard
blockage, or a soft one where a tap or end cap stands under it (2 of 46
columns). At 77.76 um this cut the overflow from 33 tracks to 7 with the
columns within 65 um of the midline blocked, and to 15 with all 46 columns
blocked. The difference between the two is within what two runs with nearly
the same settings give, since a few tracks in single gcells come and go with
the placement. The map
(``pictures/planes_band_regions_straps_78um_congestion.png``) shows a clean
midline and single gcells near the pins and in a few strap
columns.

Results
=======

=============================== ========= ============ ============ ============
Run (folder)                    Band (um) Overflow,    Overflow,    Setup at
                                          first route  after repair global route
=============================== ========= ============ ============ ============
no regions (plain_h66.96)       66.96     1,257        556          -17.0 ps
stripes (h66.96, first order)   66.96     1,440        705          -7.0 ps
slabs (slabs_h66.96)            66.96     2,264        1,083        -67.2 ps
stripes (h60.48, first order)   60.48     4,335        4,028        -15.3 ps
stripes (h75.6, first order)    75.6      63           51           -7.8 ps
paired stripes (h75.6)          75.6      61           42           -3.4 ps
paired stripes (h77.76)         77.76     38           33           +5.1 ps
no regions (plain_h77.76)       77.76     669          303          -6.7 ps
stripes, all straps             73.44     77           43           -14.7 ps
(straps_h73.44)
stripes, middle straps (1)      77.76     11           7            +4.4 ps
stripes, all straps             77.76     16           15           +0.7 ps
(straps_h77.76)
paired stripes (h82.08)         82.08     8            4            +8.5 ps
stripes, all straps             82.08     17           8            +7.6 ps
(straps_h82.08)
stripes, all straps             84.24     23           16           -4.5 ps
(straps_h84.24)
=============================== ========= ============ ============ ============

(1) The rules of ``straps_h77.76`` with ``regions.strap_span`` at 130 um.
``make band-regions-routed`` rebuilds every other row but the first-order
ones.

The runs marked "first order" were made with the first order of the stripes,
which the script no longer has. No height up to 84.24 um reached zero
overflow. From 77.76 um up with the strap columns blocked, the midline is
clear, and what is left (7 to 16 tracks) sits in single gcells at the north
and south pins, mostly in strap columns there. At 73.44 um the stripes' edges
and the strap columns near the top overflow again (43 tracks). The release floorplan at
90.024 um has 10 tracks after repair in the same flow and netlist. Every
overflow above, as there, lies within the 25% that the layer adjustment holds
back, and the router reports free tracks in every gcell concerned.

The band of 77.76 um with the stripes and all strap columns blocked was
carried through detailed routing, the post-route repair and fill
(``make band-regions-layout``, folder ``straps_h77.76``). Timing is the
flow's own, on extracted wires, one session for each mode and corner:

=================== ================= ==================
Figure              Release, 90.024   Regions, 77.76
=================== ================= ==================
Die (um2)           44,112            38,103
Utilization         6.4%              7.5%
Placed cells        23,899            23,298
Cell area (um2)     2,648             2,669
Overflow, after     10 tracks         15 tracks
repair
Router violations   0                 0
Setup, SS, func     +25.8 ps          +25.5 ps
Setup, FF, func     +177.6 ps         +190.1 ps
Hold, SS, func      +32.4 ps          +34.4 ps
Hold, FF, func      +12.0 ps          +12.1 ps
Setup, SS, shift    +4,229 ps         +4,152 ps
Hold, FF, shift     +12.0 ps          +12.1 ps
Clock latency, SS   115.7 ps          130.3 ps
=================== ================= ==================

Cells and area leave out taps and fill (from the final DEF), and utilization
counts taps over the core. The release column is the planes' own layout
built from the same netlist. The mean clock arrival at SS after the tree was
123.6 ps against 109.8 ps in the release layout, most likely because the
stripes' registers are clocked from buffers that must stand outside the
stripes.

To take this band as the release floorplan, the planes' settings would change
as follows, and the top would be rebuilt on the new view (its die then 495.96
x 407.71 um, 1.22 to 1):

- ``floorplan.height = 77.76``
- ``regions.last_stage = true``, ``regions.strap_keepout = 0.3`` and
  ``regions.strap_span = 490.0``
- ``clock.insertion_delay = 124.0``, the mean arrival after the tree in this
  run

With every region setting off, the planes at 90.024 um gave the same global
and detailed placement, DEF for DEF, as the release layout, so the call in
the global placement stage changes nothing unless a region setting is on.

What was not run
================

- Sign-off was not run on the 77.76 um band, and the top was not rebuilt on
  it, so the slice's die and the top's channels were not checked.
- The mean clock arrival at SS after the tree is 10.6 ps above the stated
  113 ps, inside the clock stage's 20 ps, and 130.3 ps when routed. The
  partitions' views and the top's balance were not redone for it.
- No run reached zero overflow at global route. Runs with nearly the same
  settings differ by about ten tracks.
- The band's pins were not changed. The last single gcells over capacity sit
  at the north pins of ports 1 and 2 (x = 109 to 142 um).
