============
Third layout
============

The second layout left the port group 2.3 ps short on the loop's backward
half, and a read of the top's placed DEF showed that its chains through the
port groups were not chains at all. Both were fixed, every level was rebuilt
from synthesis in a clean checkout, and the whole sign-off ran on each. The top's
first run then failed on its static drop and on the scan enable's clock
crossings, which the sections on each mend, and a last clean run took every
level from an empty build folder through sign-off.

Loop budget
===========

The port group's two failing endpoints ran from ``dispatch_result`` to a
result register, through the 2:1 select and the SLVT hold buffers that the
result inputs need at FF. The planes kept more than 80 ps on the same half, so
20 ps of it was moved (commit 13853b4). The port group's result inputs now
arrive at 750 ps and the planes' result outputs leave at 370 ps, in the
specification's budget table, both levels' SDCs and their sign-off port
budgets.

Top scan chains
===============

The top's check of the floorplan stopped at the partitions' pins, and the scan
shift simulation had last run on a top from before the stitch of the second
layout. Tracing the top's placed DEF by hand showed that the scan input of
chain 12 drove both the scan input of port group 3 and a top register, while
port group 3's scan output drove nothing:

.. code-block:: text

   - net4049 ( rebuffer4066 Y ) ( u_payload_stage.deliver_data_out\[1168\]$_DFF_P_ SI ) ( u_port_group_3 scan_in[0] )
   - net271 ( u_port_group_3 scan_out[0] )

The stitch had started the top's segment on the partition's output net, which
kept the name of the scan output port after the port was moved to the chain's
last register. Repair after the stitch then put the segment's first load on
the port's net. The fix (commit d921ac4) gives the partition's output a net of
its own. The same commit shares the top's registers by segment length: each
partition's stitch writes its chains' lengths, and the top fills the chains
with the shortest segments first. The floorplan check now follows a top chain
through each partition's own chain, and fails on two new bad inputs.

=========== =============================== ===============================
Chain       Before (second layout)          After (this layout)
=========== =============================== ===============================
0 to 15     258 to 259 top flops, port      3,193 to 3,194 flops, the port
            group's segment cut off         group's segment and one top flop
16 to 19    the planes' segment and 259     1,387 to 1,388 flops, the planes'
            top flops                       segment and 1,290 top flops
20          1,071 ring flops                1,071 ring flops
=========== =============================== ===============================

The scan shift simulation (``make scan-shift``) then passed on all 21 chains
of the top, with all 57,720 scan flops of the slice on them, and on the four
chains of each partition.

Layout
======

Every level was built in a clean checkout on four threads a level. The
partitions' layouts were the same, DEF for DEF, in every rebuild of this
record, and since commit 141ca7b their GDS files are the same bytes too. The
top's synthesis never reads the partitions' views (commit bf50aba), because a
build that found them gave another netlist. Timing by the flow's own timer on
extracted wires, for the top as finally built (commit 35e4f25):

=========== ============ ============ ============ ============ ==========
Level       Setup, SS    Hold, FF     Shift setup  Shift hold   Overflow
                                      SS           FF           (tracks)
=========== ============ ============ ============ ============ ==========
port group  +12.5 ps     +9.9 ps      +3,321 ps    +2.8 ps      2
planes      +25.8 ps     +12.0 ps     +4,229 ps    +12.0 ps     12
top         +45.5 ps     +8.0 ps      +540 ps      +8.0 ps      2
=========== ============ ============ ============ ============ ==========

The port group's setup at SS went from -3.1 ps to +12.5 ps by the flow's
timer. Its shift-mode hold at FF keeps only 2.8 ps, from ``scan_en`` (held
from the mean clock arrival at its hold budget of 0 ps) to the scan enable of a
stream register whose clock arrives 27 ps after the mean.

The final layout of each level is pictured in ``runs/pictures`` as
``LEVEL_final.png``, drawn by ``flow/picture.tcl`` from the final DEF with the
supply nets hidden; the README's small picture of the top is the same script
at 480 pixels wide.

Top static drop
===============

The top's first whole run (commit fe2fea4) read 3.08% of drop on VDD and
3.68% on VSS, against the top grid's 2% share of the 3% limit:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.083 % (at most 2), 21.6 mV at u_port_group_3 (372.996, 80.139)
         fail drop/VSS: 3.6811 % (at most 2), 25.8 mV at u_port_group_2 (122.964, 80.523)

Sign-off counts each port group with the 48.3 mW of its own run, 38.8 mW of it
in the SRAMs, and the worst points were the four port groups. The largest
currents ran on M9 and M8. Of each net's 152 bumps, 40 fed nothing (336
points at three a strap), because the 16 um pad of a bump missed every strap
of its net where the mesh's 1.6 um straps stood 21.6 um apart. The fix
(commit df912e6) makes the M8 and M9 straps 1.8 um wide, under the kit's 2 um
limit, and 8.64 um apart, so that every pad lands on one or two straps of its
net. The bump points are written again from the new layout (744 on VDD and
912 on VSS, from 336 each).

====== ================ ================ =================
Rail   1.6 um, 21.6 um  1.8 um, 8.64 um  Summed with the
                                         port group's 0.68%
====== ================ ================ =================
VDD    3.08%            1.80%            2.48%
VSS    3.68%            1.96%            2.64%
====== ================ ================ =================

The second column is from the top's second whole run (commit 738c8ff), whose
only open item was the scan enable below. VSS keeps 0.04 points of its 2%
share, which is little.

Scan enable
===========

The same runs failed the constrained check in shift mode:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk to ring_clk: no bound on the paths to
         g_ring[0].u_ring_node.frame_out_data[0]$_SDFF_PP0_/SE, ... and 1069 more;
         ring_clk to clk: no bound on the paths to core_reset_n$_DFF_P_/SE, ... and 5179 more

``scan_en`` drove the scan flops of both clocks and carried the 5 ns scan
budget against each. Each pairing across the asynchronous clocks is then a
crossing, and sign-off wants every crossing bounded by a maximum delay of at
most 1 ns, which a 5 ns input delay cannot meet. The SDC had cut those
pairings, which sign-off counts as unbounded. A trial timed ``scan_en`` as
an asynchronous input bounded to 1 ns from its pin, like the resets. That
missed by 2.2 ns at SS: the top's enable tree took 1.85 ns to the port group's
pin, and the port group's view asked 1.37 ns more, both built for the 5 ns
budget.

The fix (commit 35e4f25) gives the ring chain its own enable,
``scan_en_ring``, timed against ``ring_clk``, while ``scan_en`` serves chains
0 to 19 on ``clk``. The RTL declares the port, the stitch moves the ring
registers' scan enables to it and builds a buffer tree for each enable,
function mode holds both at 0, and the flow leaves both free for hold repair.
The floorplan check now follows each enable to exactly its clock's scan flops
(5,176 from ``scan_en`` and 1,071 from ``scan_en_ring`` at the top), and the
scan shift run drives both. On the rebuilt top, sign-off's constrained, sdc,
exceptions, clocks, slack, crossings, equiv, rtl, structure, design and bench
checks passed before the last clean run.

Sign-off
========

``make signoff`` then rebuilt every level from an empty build folder in a
clean checkout of commit 35e4f25, ran the sign-off command on each with ten
jobs, and ran the project's scripts. It took 44 minutes and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS swf_port_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS swf_planes: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS swf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

No item failed, so no level has a pending row of sign-off's own. The
partitions' figures are the same as in their first whole runs on this
layout (commit fe2fea4). ``runs/signoff.csv`` holds the figures that
``signoff run --record`` wrote in this run.

=================== ============== ============== ==============
Figure              Port group     Planes         Top
=================== ============== ============== ==============
Setup slack         +14.0 ps       +26.3 ps       +49.5 ps
Hold slack          +2.0 ps        +9.6 ps        +5.7 ps
Die (um)            240.0 x 150.0  490.0 x 90.0   496.0 x 420.0
Cell area (um2)     7,247          2,648          3,417
Macro area (um2)    12,449         0              188,150
Utilization         56.4%          6.4%           92.1%
Placed cells        38,775         23,899         22,267
Cells at synthesis  26,451         12,062         16,039
Power               48.3 mW        6.6 mW         212.0 mW
Static drop         0.68%          0.47%          1.96%
DRC violations      0              0              0
Mutants, all and    93.3%, 90%     93.3%, 85%     93.3%, 100%
control
=================== ============== ============== ==============

Setup is the worst over modes and corners, which is function mode at SS at
every level. The worst hold is in shift mode at FF in the port group (a
stream register's scan enable) and at FF in both modes at the top. The
top's power counts each partition with its own run. The kit has no LVS deck,
so sign-off's LVS traces the GDS's metal and vias to the cells' pins, and at
the top it stops at the partitions' pins.

Project scripts
===============

The same ``make signoff`` ran the project's scripts on the signed-off
netlists and parasitics:

- Scan shift: all 4 chains of each partition and all 21 of the top shift a
  pattern through, 57,720 scan flops with none wrong or unknown.
- Four-state run: no control output is unknown after reset, on the RTL, the
  synthesized netlists and the final netlists (708 cycles, 16 cells sent and
  delivered).
- Flat timing across the hierarchy, every level's final netlist with each
  instance's parasitics, at SS and FF in both modes:

  ====== ====== =========== =========== ================= =================
  Mode   Corner Setup       Hold        Loop forward      Loop backward
                                        (setup, hold)     (setup, hold)
  ====== ====== =========== =========== ================= =================
  func   SS     +45.2 ps    +31.4 ps    +438.8, +86.7 ps  +283.2, +196.4 ps
  func   FF     +285.4 ps   +9.5 ps     +638.7, +40.7 ps  +552.8, +88.0 ps
  shift  SS     +547.0 ps   +31.4 ps    \-                \-
  shift  FF     +778.4 ps   +9.5 ps     \-                \-
  ====== ====== =========== =========== ================= =================

  The forward half of the dispatch loop keeps 438.8 ps at SS, more than the
  200 ps that the next revision needs.
- Targets: the port groups at 56.4% against 56%, the planes at 6.4% against
  54% (pending), six channels of 9.96 um against 10 um, the die at 495.96 x
  419.98 um (1.18 to 1), every pin on its side, 5.2% SLVT cells, and the drop
  summed over the levels at 2.64% against 3%.
- Port registers: the 5,360 port registers of the four port groups have a
  mean insertion delay of 356.4 ps at SS (349.7 to 363.1 ps by port group)
  and 245.1 ps at FF. They spread over 35.4 ps at SS and 24.2 ps at FF, each
  within 19.4 ps of the mean against a window of 30 ps. Port groups 2 and 3
  sit 13 ps later than 0 and 1 at SS.

The design review's runs are in the bench that every level's sign-off ran:
the core reset alone in mid-cell with ring reads during it (``core_reset``),
the ring reset alone with the status registers read around it
(``ring_reset``), and cells with the activity bit clear (``framing``). All
eleven runs passed at every level, and on the synthesized and final netlists
in sign-off's gate runs.

Outline
=======

The port group's core at 56.4% is the one its 56% target gives, and its die
is 240.0 x 150.0 um (36,009 um2). The planes hold 2,648 um2 of cells, which
at 54% would need a band 10.1 um high across the 487.8 um core. In the band
study of the first placement, a 7.6 um band overflowed by 1,093,460 tracks
at global route, 60 um by 3,873 and 75 um by 85 (first placement record).
The band is 90 um high, the smallest height that has been taken
through detailed routing, and overflows by 12 tracks at its last global route
with no violation after detailed routing. The slice's die is 495.96 x
419.98 um (0.208 mm2), 1.18 to 1. With a 10.1 um band it would be 495.96 x
340.0 um (0.169 mm2), 1.46 to 1.

What was not run or stays open
==============================

- The planes' 54% utilization target (pending, as above).
- The eleven mutant survivors below.
- The top's VSS drop of 1.96% keeps 0.04 points of its share.
- The port group's shift-mode hold of +2.0 ps at FF is thin, though flat
  timing reads the slice's worst hold at +9.5 ps.
- DRC ran on 80 to 420 windows of each die (sign-off's draw), not on all of
  them.

Mutant survivors
================

The status snapshot and the disable sweep added to the bench (commit 857e49e)
caught the top's survivor 108 (the port status capture inverted) and the port
group's 14 (an egress beat counter bit stuck in its cell start). Eleven
survivors are left over the three draws, and every level still passes both
bars. None of them changes an output of the slice. The port group and planes
draws judge them at their own pins, where the slot phase and the plane results
are free, while in the slice every level takes the core reset from one
register and the slot phase is the same everywhere.

=========== ==== ============================================ =========================================
Draw        No.  Mutant                                       Why no output of the slice changes
=========== ==== ============================================ =========================================
port group  24   dispatcher ``result[1]`` stuck at 1 in the   a plane's result is high only in
                 success load                                 t = 2p+1, where the load reads it anyway
port group  28   ``entry_plus_one[3]`` inverted               read only in t = 2, 4 and 6, and rewritten
                                                              at the end of t = 0
port group  97   ``slot_phase[6]`` stuck at 1 in the word 0   extra SRAM reads in even cycles, whose data
                 read                                         no register captures
port group  104  ``precompute_cycle`` stuck at 1              ``same_header`` loads every cycle, but is
                                                              read only right after t = 0, 2 and 4
planes      0    stage 3 element's route load without an      an idle element carries only zeros and the
            10   active input                                 result of an idle output
planes      100  the planes' local reset stuck inactive       every level leaves reset in the same cycle,
                                                              and the first slot reloads the counts
planes      103  ``egress_left`` bit 2 inverted outside t = 0 two flips cancel in the odd cycles, the only
                                                              ones that deliver
planes      110  ``egress_left - 1`` bit 2 stuck at 0         the count is 1 to 4 at every delivery
top         22   a stream window's slot phase stuck at 1      one stale plane 0 word reaches an egress in
                                                              t = 3, which a real word overwrites before
                                                              any write
top         25   the dispatcher cursor's reset lost           the candidates reset to inactive, and the
                                                              cursor clears at the first t = 17
=========== ==== ============================================ =========================================

What was run for these reasons: the planes' five were each run through all
eleven bench runs with port traces, and through a stress run of core resets
at every slot cycle, and every trace equalled the run without the mutant (the
local reset's mutant changed planes outputs in 145 cycles, none of them read).
The port group's four and the top's 25 were proved with the model checker on
a miter of the dispatcher, whose slot phase steps as in the slice and whose
results come only in t = 2p+1, and the top's 22 on a miter of the egress with
an extra plane 0 word in t = 3 (19 minutes); moving that word to t = 5 made the
proof fail, as it must. Neither miter, nor the stress run, is in the
repository, so these proofs are reasoning that no committed run supports. The
reasons hold only while the levels share one reset and one slot phase, which
a bench of a partition alone would not give. The survivors record replaces
them with committed stress runs of the whole slice (``make survivors``), in
which no survivor changed a port in 6 to 8 million cycles, and says that none of
them is proved.
