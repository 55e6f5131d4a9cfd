===========================================
Top hold buffers, release 1.0 against 1.0.1
===========================================

Between release 1.0 (commit f7ca2dd) and release 1.0.1 (commit d7b8810) the
top's placed cells fell from 23,084 to 22,164 and its hold at FF from
+10.4 ps to +6.9 ps. The only intended change to the top was that its rows
start one row inside the die. This record traces the difference in the base and
in the 1100 MHz grade.

Release 1.0's top was rebuilt from a clean checkout of f7ca2dd (23,084 placed
cells, every row of the cell kinds as in the cell counts record) and compared
it with the release 1.0.1 build. The partition views and DEFs of both are
byte for byte the same, and the top's settings differ only in
``core_margin`` (0 and 0.27 um). Hold buffers were counted from the DEFs by
the stage at which they first appear, and classed by the path they pad.

========================================= ============= =============
Figure                                    Release 1.0   Release 1.0.1
========================================= ============= =============
Placed cells, top                         23,084        22,164
Hold buffers                              2,333         1,417
- at the clock tree stage                 36            29
- at global route                         2,297         909
- at the ECO round                        0 (not run)   479
``dispatch_data`` into the payload stage  2,274         1,268
Scan chains, register to ``SI``           59            67
Top inputs into ``ingress_*``             0             77
Ring scan enable                          0             5
Median hold of the 2,048 payload stage    28.1 ps       38.4 ps
ends before repair, FF
Median clock at those registers, FF       282.1 ps      273.3 ps
Clock at the port groups' pins, FF        93.9 ps       95.8 ps
Hold, FF, router / sign-off               +11.0, +10.4  +7.8, +6.9
========================================= ============= =============

Cause
=====

- Nearly every hold buffer of the top pads a path from a port group's
  ``dispatch_data`` pin into the payload stage's register. Those paths already
  meet the 10 ps margin, and the router's repair also pads ends that meet it
  narrowly. The port groups' clock pins are clocked about 185 ps ahead of
  these registers by design, so these paths sit close to the margin.
- The top's clock tree of release 1.0.1 reaches the payload stage's registers
  8.8 ps earlier (median), because its branch assignment changed at levels 4
  to 6, while the port groups' pins are clocked 1.9 ps later. Hold on these
  paths rose by about 10 ps, and global route repair padded 360 ends instead
  of 748 (909 buffers instead of 2,297). The arc, the wires and the register
  places did not change (median move 1.1 um).
- Swapping only these slacks between the two layouts and repeating global
  route repair moved release 1.0 from 2,288 to 1,059 buffers and release
  1.0.1 from 903 to 1,941, so 75 to 89% of the difference follows them.
- Release 1.0.1 also ran an ECO round, because repair at placement had sized
  the ring's scan enable root up, which left its hold at -22.3 ps on the
  routes. That round added 479 buffers, 378 of them again on the payload
  stage's inputs.
- The sign-off hold fell for the same reason. Port input delays count from
  the registers' mean clock arrival, which fell 9.8 ps, while the port groups'
  pins did not, so the ``egress_ready`` hold at the port groups went from
  17.2 to 7.9 ps on the routes.

The rows themselves are not the cause. With only the placer's seed changed,
the top at margin 0 gave 2,333, 1,640 and 1,351 hold buffers, and at 0.27 um
1,417 and 2,074, with 96 to 97% on the payload stage's inputs each time. The
one-row shift moved the placement and the tree, and the count moved within
that spread.

The 1100 MHz grade
==================

The grade's first top (built at 909 ps with the base's top settings) has
3,502 hold buffers, 3,437 of them (98%) on the same paths. Before repair those
ends have a median hold of 32.9 ps, and the payload stage's registers are
clocked at 282.6 ps against 95.1 ps at the port groups' pins, as in release
1.0. The cause is the same.

What was not done
=================

No sign-off run was made on the rebuilt release 1.0 top, so its +10.4 ps is
the release 1.0 record's. The router's exact padding rule was inferred from
its log, and the remaining 11 to 25% of the difference is not explained. The
scripts that counted and replayed the buffers were working scripts and were
not kept in the project.
