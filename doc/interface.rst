================================
Hermanus-SWF ports and registers
================================

The slice ``swf_slice`` has 16 cell ingress ports, 16 cell egress ports, a
register ring on its own clock, and scan. Timing rules that these notes do not
repeat are in the specification. Port ``k`` of a bus is at bits ``64k+63`` to
``64k`` of a data bus and at bit ``k`` of a one-bit-per-port bus.

Top-level ports
===============

================= ===== ====== ======= =======================================
Port              Dir   Width  Clock   Use
================= ===== ====== ======= =======================================
clk               in    1              core clock, 1.0 GHz
rst_n             in    1      async   core reset, active low
ring_clk          in    1              ring clock, 100 MHz
ring_rst_n        in    1      async   ring reset, active low
ingress_valid     in    16     clk     a beat is offered
ingress_ready     out   16     clk     the beat is accepted in this cycle
ingress_first     in    16     clk     the beat is beat 0 of a cell
ingress_data      in    1024   clk     beat, 64 bits a port
egress_valid      out   16     clk     a beat is presented
egress_ready      in    16     clk     the beat is taken in this cycle
egress_first      out   16     clk     the beat is beat 0 of a cell
egress_data       out   1024   clk     beat, 64 bits a port
ring_in_valid     in    1      ring    a frame is on ring_in_data
ring_in_data      in    32     ring    frame
ring_out_valid    out   1      ring    a frame is on ring_out_data
ring_out_data     out   32     ring    frame
scan_en           in    1      clk     shift enable of chains 0 to 19, 0 in function mode
scan_en_ring      in    1      ring    shift enable of chain 20, 0 in function mode
scan_in           in    21             chains 0 to 19 on clk, 20 on ring_clk
scan_out          out   21             as scan_in
================= ===== ====== ======= =======================================

Both cell interfaces transfer when valid and ready are high at a rising edge
of ``clk``. The slice holds ``egress_valid``, ``egress_first`` and
``egress_data`` until the beat is taken, except that a core reset or a
disabled port withdraws them. ``egress_data`` and ``egress_first`` are zero
while ``egress_valid`` is low. The ingress side may change or withdraw an
offered beat at any time; only accepted beats count.

Ports 0 to 7 are on the north edge and 8 to 15 on the south edge, each from
west to east. Clocks, resets, the ring and scan are on the west edge.

Ingress
-------

- The ingress accepts at most one complete cell a slot. ``ingress_ready`` is a
  function of registers only; the rules are in the specification.
- ``ingress_first`` high on an accepted beat starts a new cell and discards a
  partial one. Unflagged beats with no cell in progress are dropped.
- A cell whose active bit (header bit 31) is clear is accepted and discarded.
- While the port is disabled it finishes the cell in progress, also one that
  a flagged beat restarts, and then holds ``ingress_ready`` low.

Egress
------

- Cells leave in the order of their arrival at the egress queue. Cells from
  one ingress port to one egress port leave in the order they were accepted.
- While the port is disabled, ``egress_valid`` is low and its queued and
  arriving cells are discarded.
- ``egress_valid``, ``egress_first`` and ``egress_data`` are driven from
  registers.

Where requests meet
===================

================================= ===============================================
Case                              Outcome
================================= ===============================================
Two active headers at one         Revision A: the upper input (lower link
element ask for one output        number) wins. Revision B: the upper input wins
                                  in a plane's even-numbered attempts after a
                                  core reset (0, 2, ...) and the lower input in
                                  its odd-numbered ones. The losing header is
                                  misrouted with its activity cleared and fails
                                  on that plane. It tries the next plane with
                                  the same header.
Two ports that meet on one        Revision A and A1 can starve the lower one
element output on every plane     (specification, Plane count, which gives
(a permutation)                   the permutation and its figures). Revision
                                  B carries every port.
Several cells for one egress      Planes deliver in plane order. At most
port in one slot                  ``deliver_free`` cells are delivered; the rest
                                  fail at the last stage and retry.
Cells from several ingress ports  Within one plane the element rule decides.
for one egress port               Across planes and slots the order of arrival
                                  at the egress queue is kept at the egress port.
Ingress write and dispatcher      Never in one cycle: the dispatcher reads only
read on one SRAM                  at even t up to 14. A write waits one cycle at
                                  most, and ``ingress_ready`` is low meanwhile.
Egress write and drain read       Never in one cycle: writes fall on fixed
                                  cycles of t and the drain reads in the others.
Ring read during a core reset     Status registers answer not available;
                                  enables answer normally.
Ring write of an enable during a  Takes effect in the ring domain at once. It
core reset                        reaches the core as any enable write does
                                  (specification, Register ring) and is used
                                  from the first cycle out of reset.
Port disabled with cells queued   Its ingress queue is still dispatched. Its
                                  ingress holds ``ingress_ready`` low once no
                                  cell is in progress. Its egress discards
                                  queued and arriving cells.
Ring reset alone                  Enables return to their reset value, which is 0
                                  in revision A1. Frames in flight are lost.
Core reset alone                  All queues empty, counters and high-water
                                  marks clear; ring frames keep flowing.
================================= ===============================================

Register ring
=============

Frames enter on ``ring_in`` and leave on ``ring_out`` 16 ``ring_clk`` cycles
later, one frame a cycle at most. A frame is valid only with its valid bit.

======== ======== =================================================
Bits     Field    Use
======== ======== =================================================
31       write    1 for a write, 0 for a read
30 to 29 status   0 on entry. On exit: 0 no register at the address,
                  1 done, 2 not available, 3 refused
28 to 24 zero
23 to 16 address  register address
15 to 0  data     write data on entry; read data on exit (zero unless
                  the status is 1)
======== ======== =================================================

Port k's registers are at address ``4k+r``. Addresses 64 and above answer
status 0 and pass unchanged.

=== =============== ====== ===== ========== ======== ===========================================
r   Name            Access Width Reset A, B Reset A1 Meaning
=== =============== ====== ===== ========== ======== ===========================================
0   ENABLE          RW     1     1 (ring)   0 (ring) port enable; bits 15 to 1 read 0
1   FAIL_COUNT      RO     16    0 (core)   0 (core) failed attempts of the port's headers,
                                                     wrapping; a write is refused
2   INGRESS_HWM     RO/W1C 6     0 (core)   0 (core) most cells in the ingress queue since it
                                                     was last cleared; a write clears it
3   EGRESS_HWM      RO/W1C 6     0 (core)   0 (core) most occupied egress entries since it
                                                     was last cleared; a write clears it
=== =============== ====== ===== ========== ======== ===========================================

Answers:

=============================== ========= ==========================================
Access                          Status    Data on exit
=============================== ========= ==========================================
ENABLE read or write            1         read: the enable; write: the write data
FAIL_COUNT write                3         0
high-water mark write           1, or 2   the write data (0 with status 2). A write
                                when not  answered 1 clears the mark, whatever its
                                available data. A write answered 2 is not applied.
status read, not available      2         0
address 64 and above            0         the frame passes unchanged
=============================== ========= ==========================================

Status reads return the value at the last completed copy, which is at most
about 12 ring cycles old while the core is running. A clear is applied at
the capture of the first request raised from the write on, and that copy
shows the mark restarted from the depth at the capture; a read before it can
still return the old value.

Revisions
=========

Revision B differs from revision A only in which header wins a conflict at a
banyan element (see where requests meet). It has the same ports, the same
ring registers with the same addresses and reset values, and the same slot
timing. Its planes hold one more register each, the priority register, which
no port or ring register shows. A core reset sets it to 0, so both revisions
behave alike in the first slot after a core reset. Under traffic that never
makes two headers meet on one element output in a plane's odd-numbered
attempts, the two revisions give the same outputs cycle for cycle.

Revision A1 is a metal-only stepping of revision A. It differs only in the
reset value of ENABLE, which is 0, so every port is disabled after a ring
reset, power-up included. Software must write ENABLE to 1 for each port after
every ring reset, once the port's upstream link is up, and until then the port
takes no cell. Revision B keeps revision A's enables.
