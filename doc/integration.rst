=================
Integration notes
=================

These notes are for the chip team that places the slice. The slice is one
hard block, ``swf_slice``, used eight times on the chip. Its ports and
registers are in the interface notes, its behaviour in the specification.

Hand-off views
==============

``make signoff`` rebuilds every level and writes these views of each level
under ``build/``:

================== ===================================================
View               Use
================== ===================================================
GDS                ``LEVEL/final.gds``, partitions merged into the top
LEF                ``LEVEL/abstract/LEVEL.lef``
Liberty            ``LEVEL/abstract/LEVEL_{SS,TT,FF}.lib``, one corner a
                   file, each written with only that corner loaded
netlist            ``LEVEL/final.v``
SPEF               ``LEVEL/final.spef``
SDC                ``constraints/swf_slice_func.sdc`` and
                   ``constraints/swf_slice_shift.sdc``
pin order          ``LEVEL/pin_order.csv``
================== ===================================================

Every timing figure that rests on the SRAMs is an estimate, because the
kit's SRAM has a typical view only. Sign-off derates it by 10%.

Clocks and resets
=================

- ``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
  other. In shift mode both have a 10 ns period.
- ``rst_n`` and ``ring_rst_n`` may change at any time; each is synchronized
  inside. Either reset may be asserted alone. The core needs ``clk`` running
  to enter and leave reset, and the ring needs ``ring_clk``.
- The port budgets count from the mean clock arrival at the port registers,
  so the chip's clock tree sees one latency for the whole block. The block's
  clock pin latency is in its Liberty views.

Ports and placement
===================

- Cell ports 0 to 7 are on the north edge and 8 to 15 on the south edge,
  each from west to east. Clocks, resets, the ring and scan are on the west
  edge.
- The segmenter and reassembly logic must sit next to the edges that they
  serve: the slice's input budget is 400 ps and its output budget 450 ps of
  the 1 ns cycle.
- After a core reset the ingress drops beats until one with ``ingress_first``
  arrives, so a segmenter that was not reset simply restarts at its next cell.
- Disable a port through its ENABLE register before its line card is removed.
  The slice then discards cells for that port, and other ports keep their
  throughput.

Power
=====

The block's supplies are VDD and VSS on the M8 and M9 mesh. The static IR
drop limit of 3% a rail is shared as 2% for the top's grid and 1% inside each
partition. The chip's grid feeds the mesh at the bump positions given to
sign-off as the block's power sources.

Scan
====

The block has full mux-D scan with 21 chains: 20 on ``clk`` and one on
``ring_clk``. Each chain's ports are timed against its own clock in shift
mode, with 5 ns budgets. ``scan_en`` enables chains 0 to 19 and
``scan_en_ring`` chain 20, each timed against its chain's clock, and both are 0
in function mode. The flip-flops of
ASAP7's scan cells have only an inverted output, so a chain inverts data when
it holds an odd number of flops.
