===========
Cell counts
===========

The slice places 201,266 cells, against about 119,000 in the requirements'
estimate for three planes and 133,905 in the synthesized netlists. This record
counts every level's final cells by kind to see where the growth comes from,
and tries one change that takes out its largest single kind, the hold buffers at
the SRAM inputs.

Counts by kind
==============

``make cell-kinds`` runs ``tests/cell_kinds.py`` on each level's final DEF.
It sorts every cell by its master, and the cells that the flow adds by the
name that each step gives them: ``clkbuf_`` for the tree builder, ``hold``
for hold repair, ``rebuffer``, ``load_slew``, ``max_cap`` and ``wire`` for
setup, slew, load and wire repair, ``remap`` for the cones that setup repair
rebuilds, ``input`` and ``output`` for the port buffers, and ``scan_enable``
and ``scan_en_ring`` for the scan enable trees. A hold buffer counts at the
SRAM inputs when every pin at the end of its chain is an SRAM input, and at
the scan inputs when every end is a scan flop's ``SI``. The script fails on a
master or a name that it does not know, and ``make cell-kinds-cases`` shows
it failing on a two-bit flop of the kit (``tests/cases/cell_kinds_unknown_master.def``):

.. code-block:: text

   FAIL cell_kinds/swf_port_group/masters: unknown master DFFHQNV2Xx1_ASAP7_75t_R
   (instance g_port[0].u_ingress.assembly[1]$_DFFE_PP_)

The counts are from the final DEFs of a build of every level from synthesis
at commit 3389e5e on four threads. They match the third layout's sign-off
figures (38,775, 23,899 and 22,267 placed cells), and the port group rebuilt
on three threads gave the same DEF. Placed cells are counted as sign-off
counts them, without taps, fill, decaps and macros.

======================================== ================= ========== ========= =========
Kind                                     swf_port_group x4 swf_planes swf_slice slice
======================================== ================= ========== ========= =========
logic from synthesis                                11,836      5,569     9,696    62,609
logic rebuilt by setup repair                        1,068      6,904        61    11,237
registers, scan flops                               12,771        389     6,247    57,720
registers, other flops and latches                       0          0         0         0
scan enable buffer trees                               204          7        91       914
clock tree buffers and inverters                       797         36       393     3,617
clock gates                                            168          0         0       672
hold buffers at SRAM inputs                          3,981          0         0    15,924
hold buffers at scan inputs                          3,089          2        35    12,393
hold buffers elsewhere                                 255          4     1,759     2,783
repair buffers (setup, slew, load, wire)             3,497      7,397     1,784    23,169
port buffers                                         1,109      3,591     2,201    10,228
placed cells                                        38,775     23,899    22,267   201,266
taps and row ends                                    4,100      3,756     9,258    29,414
filler cells                                       501,055  1,379,067   475,551 3,858,838
SRAM macros                                              8          0         0        32
partition instances                                      0          0         5         5
======================================== ================= ========== ========= =========

- Every register is a mux-D scan flop, 57,720 in all, and the multiplexer is
  inside the flop. Scan adds no cells beyond the enable trees.
- No tie cell is left in any final layout, and no level has decaps.
- At synthesis the port group had 13,511 logic cells, 12,771 flops, 168
  clock gates and one tie cell (26,451), the planes 11,672, 389 and one
  (12,062), and the top 9,791, 6,247 and one (16,039). Logic and registers
  hardly change in layout, so the growth of 67,361 cells is the kinds that
  the layout adds: hold buffers 31,100 (46%), repair buffers 23,169, port
  buffers 10,228, clock trees 3,617 and scan enable trees 914.
- The name ``rebuffer`` comes both from the placer's timing-driven repair
  pass and from setup repair, while ``load_slew``, ``max_cap`` and ``wire``
  come only from the repair of slew, load and long wires. The setup and slew
  shares of the repair buffers can't be told apart from the final DEF, so the
  table gives them together.
- Hold repair also sizes buffers of other kinds to its hold cells (HB). In
  the port group 849 port and repair buffers are HB cells. They stay under
  their own kind, since the DEF does not tell whether hold repair or setup
  repair chose them.

Of the port group's growth of 12,324 cells, the hold buffers at the SRAM
inputs are the largest kind (3,981, 32%), ahead of the repair buffers
(3,497) and the hold buffers on the scan shift paths (3,089). Nearly all of
the SRAM ones pad ``wd_in`` (3,930), and the rest ``addr_in`` (42),
``we_in`` (5) and ``ce_in`` (4).

SRAM clock lead
===============

The fakeram7_64x256 Liberty, which the flow reads at every corner, gives
every input a hold of 50 ps and a setup of 50 ps against ``clk``, and
``rd_out`` 218 ps after it. The flow hangs each SRAM's clock pin on the
register leaf nearest it, and there the SRAMs are clocked 10 to 22 ps after
the registers' mean arrival, at SS and at FF alike. An earlier capture clock
eases hold at the SRAM inputs and costs setup there, and the read path gains
what the write path loses, so the SRAMs were clocked about the hold time ahead.

The change (``flow/cts.tcl``, under the new setting ``clock.sram_lead``,
0 by default) gives each SRAM a BUFx12 of its own beside its clock pin and
feeds it from the lowest net of the tree that brings the pin at least the
lead ahead of the registers' mean at FF. Two earlier forms failed:

- Moving the clock pins themselves up the tree put each SRAM's 25 fF and its
  wire on an upper net. That slowed every register below, and the clock
  stage stopped on its insertion check:

  .. code-block:: text

     Error: cts.tcl, 173 cts: insertion delay 285.7 ps at SS, stated 257.0 ps within 20.0 ps

- With the buffer fed from the tap nearest the clock lead, one SRAM of the narrow
  outline below came out 29 ps ahead and 191 hold buffers came back at its
  inputs. The tap is now the first one that reaches the clock lead.

Each trial was built from the same netlist in ``build/sram_clock/TRIAL``
(``make LAYOUT_THREADS=3 sram-clock-lead0 sram-clock-lead50``). Timing is the
flow's own: the stage logs, the final reports, and a separate timing session
on each stage's database with sign-off's function-mode constraints (placement
estimates after the tree, global-route estimates, extracted wires at the end)
for the SRAM pins. The SRAM pin figures are the worst over all eight SRAMs,
and rest on the SRAM's typical view, so they are estimates.

========================================== ============ ============
Figure                                     Lead 0       Lead 50 ps
========================================== ============ ============
SRAM clock ahead of registers, FF (final)  -9.7 to      +47.5 to
                                           -20.1 ps     +74.0 ps
SRAM clock ahead of registers, SS (final)  -9.6 to      +76.8 to
                                           -22.2 ps     +113.5 ps
Hold buffers after the tree                5,132        1,133
  of them at SRAM inputs                   3,956        0
Hold buffers after global route and final  7,325        3,224
  of them at SRAM inputs                   3,981        0
Setup at SRAM inputs, SS, after the tree   +16.1 ps     +81.4 ps
Setup at SRAM inputs, SS, global route     +104.2 ps    +118.3 ps
Setup at SRAM inputs, SS, final            +118.4 ps    +160.7 ps
Setup from SRAM outputs, SS, final         +545.9 ps    +644.3 ps
Hold at SRAM inputs, FF, final             +20.7 ps     +26.6 ps
Setup, SS, function mode (final)           +12.5 ps     +6.6 ps
Hold, FF, function mode (final)            +9.9 ps      +9.1 ps
Hold, FF, shift mode (final)               +2.8 ps      +2.1 ps
Clock tree buffers                         797          805
Placed cells                               38,775       34,571
Cell area                                  7,247 um2    6,930 um2
Utilization                                56.4%        55.5%
Router violations                          0            0
========================================== ============ ============

Setup stays met at every path in both modes and at both corners, and the
setup at the SRAM inputs gains, since the hold buffers left those paths. The
worst path of the level is not an SRAM path. It is the loop's backward half
from ``dispatch_result`` into a result register, through the SLVT hold
padding of the window inputs, which kept 6.6 ps against 12.5 ps. The shift
mode's worst hold runs from ``scan_en`` to a stream register's scan enable in
port 3's dispatcher both times (2.8 and 2.1 ps).

Outline at 56%
--------------

With the clock lead the port group's cells, taps and SRAMs take 19,499 um2, which
at 56% needs 34,820 um2 of core. The core height stays at 147.69 um for the
SRAM columns, so the core narrows to 4,366 sites (235.76 um), a die 237.96 um
wide. Cells rise in a denser core, so 4,368 sites were tried, a die of
238.056 x 150.024 um (35,714 um2, under the 36,100 um2 goal):

=================================== =============== =============== ===============
Figure                              Lead 0          Lead 50 ps      Lead 50 ps,
                                                                    narrow
=================================== =============== =============== ===============
Die (um)                            240.024 x       240.024 x       238.056 x
                                    150.024         150.024         150.024
Die area (um2)                      36,009          36,009          35,714
Core (um)                           237.816 x       237.816 x       235.872 x
                                    147.690         147.690         147.690
Placed cells                        38,775          34,571          35,940
Hold buffers, SRAM / scan / other   3,981 / 3,089   0 / 2,978       0 / 3,988
                                    / 255           / 246           / 237
Cell area (um2)                     7,247           6,930           7,047
Utilization                         56.4%           55.5%           56.3%
Setup, SS, function mode            +12.5 ps        +6.6 ps         +9.2 ps
Hold, FF, function mode             +9.9 ps         +9.1 ps         +11.3 ps
Hold, FF, shift mode                +2.8 ps         +2.1 ps         +11.3 ps
Setup at SRAM inputs, SS            +118.4 ps       +160.7 ps       +165.7 ps
Setup from SRAM outputs, SS         +545.9 ps       +644.3 ps       +664.0 ps
SRAM clock ahead, FF                -9.7 to -20.1   +47.5 to +74.0  +55.2 to +72.1
Overflow after global route         2 tracks        2 tracks        1 track
Router violations                   0               0               0
=================================== =============== =============== ===============

The narrow outline meets 56% with room (56.3%), and its timing is met in
both modes at both corners. The denser core takes about a thousand more hold
buffers on the scan shift paths, and the post-route round ran on it, which
is where its shift-mode hold rose to 11.3 ps. The floorplan check
(``tests/check_floorplan.py``) passes on its placed DEF with the width and
lead set in a copy of the settings. The port group is then 35,940 cells, and
the slice about 189,900 (184,450 with the clock lead at the present outline).

Taking the change means these settings:

- ``clock.sram_lead = 50.0`` in the port group's settings;
- ``floorplan.width = 238.056`` there, and the planes band 3.936 um narrower
  (``floorplan.width = 486.072`` in the planes' settings), since the top
  requires the band to span both port groups and the channel. The top's die
  then becomes 492.024 x 419.976 um (1.17 to 1).

What was run and what was not
=============================

- The cell counts ran on the final DEFs named above. The split of the
  repair buffers into setup and slew repair, and of the HB-sized buffers
  into hold and setup repair, is not made, for the reasons above.
- The trials ran on the port group alone. No sign-off check was run on them,
  the top was not rebuilt on their views, and flat timing was not run. A
  narrower port group also narrows the top's die and the planes band, which
  follow its width.

Release layout
==============

The release layout took the clock lead at 50 ps and the narrow outline, together
with the planes band of 72.024 um and the kept element borders of the planes
(floorplan notes). ``make cell-kinds`` on the final DEFs of the release run
(commit f7ca2dd, release record):

======================================== ================= ========== ========= =========
Kind                                     swf_port_group x4 swf_planes swf_slice slice
======================================== ================= ========== ========= =========
logic from synthesis                                12,065     17,406     9,315    74,981
logic rebuilt by setup repair                        1,062        163       367     4,778
registers, scan flops                               12,771        389     6,247    57,720
scan enable buffer trees                               189          2        93       851
clock tree buffers and inverters                       842         34       381     3,783
clock gates                                            168          0         0       672
hold buffers at SRAM inputs                              0          0         0         0
hold buffers at scan inputs                          3,988          2        59    16,013
hold buffers elsewhere                                 237         10     2,274     3,232
repair buffers (setup, slew, load, wire)             3,549      1,092     2,147    17,435
port buffers                                         1,069      3,484     2,201     9,961
placed cells                                        35,940     22,582    23,084   189,426
======================================== ================= ========== ========= =========

Against the third layout the slice lost 11,840 cells. The port groups lost
the 15,924 hold buffers at their SRAM inputs and gained 3,596 on their scan
shift paths in the denser core. The planes' logic is mapped element by
element now, which leaves setup repair little to rebuild (163 cells against
6,904) and cuts their repair buffers from 7,397 to 1,092, but maps 11,837
more cells in synthesis. The specification's size section plans each level
at these counts.

The first release run, at commit f8b9bc9, placed 590 more cells at the top
(23,674), 569 of them hold buffers. Its scan stitching had left one buffer
without a driver behind an old scan output, and the fixed stitching of
commit f075590 gives the counts above.

Release 1.0.1
=============

``make cell-kinds`` on the final DEFs of release 1.0.1 (commit d7b8810,
release 1.0.1 record) gives the port group's and the planes' columns of the
release layout unchanged. The top, placed and routed again with its rows one
row inside the die, changed as follows:

======================================== ============ ==============
Kind, top (``swf_slice``)                Release 1.0  Release 1.0.1
======================================== ============ ==============
logic from synthesis                     9,315        9,239
logic rebuilt by setup repair            367          469
scan enable buffer trees                 93           85
clock tree buffers and inverters         381          371
hold buffers at scan inputs              59           67
hold buffers elsewhere                   2,274        1,350
repair buffers (setup, slew, load, wire) 2,147        2,135
placed cells                             23,084       22,164
placed cells, whole slice                189,426      188,506
======================================== ============ ==============

Hold repair at the top placed 924 fewer buffers than in release 1.0, and the
top's hold at FF came out 3.5 ps lower (+6.9 ps, release 1.0.1 record). Why
the new placement needed fewer of them was not traced.
