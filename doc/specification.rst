==========================
Hermanus-SWF specification
==========================

The slice is one of eight identical slices of a 3.2 Tb/s switch's input-queued
cell fabric. It takes 64-byte cells from 16 ingress ports, queues them per
port, dispatches each port's head cells over four parallel banyan planes in
sequence, and merges the arrivals into 16 egress queues. Dispatch follows
Section 2.1 of "Implementation of the Memory/Space/Memory switching fabric"
(sequential dispatching with a route set-up phase and a transmission phase),
without its randomizer stage. The slice is built in ASAP7 for 1.0 GHz at the
SS corner (0.63 V, 100 C) with 5% OCV, and hold is also signed off at FF.

The port-level behaviour is defined here cycle by cycle. The Python reference
model in ``model/`` implements these rules, and the RTL must match it at every
port in every cycle. Ports and registers are listed in the interface notes.

Conventions
===========

- A cycle is one period of ``clk``. "In cycle c" means the value that a
  register holds during c. "At the end of c" means the rising edge that ends c.
  A valid/ready transfer happens in cycle c when both are high in c.
- ``t`` is the slot cycle, 0 to 17. The first cycle after a core reset is t = 0
  of slot 0.
- ``P`` is the number of planes (the parameter ``PLANES``). It is 4.
- Port ``i`` is an ingress port, port ``o`` an egress port, ``p`` a plane.

Cells, slots and rates
======================

A cell is 64 bytes, carried as eight 64-bit beats at each port and as sixteen
32-bit words on a plane. Word ``w`` of a cell is bits ``32(w mod 2)+31`` down to
``32(w mod 2)`` of beat ``w/2``. Word 0 is the header:

=========== ======== ==================================================
Bits        Field    Use
=========== ======== ==================================================
31          active   1 for a cell. A cell with this bit clear is discarded
                     at the ingress.
30 to 4     label    27 bits carried unchanged to the egress
3 to 0      dest     egress port
=========== ======== ==================================================

The cell leaves the egress exactly as it arrived, header included.

A slot is 18 cycles. A port accepts at most one cell a slot, which is 480
payload bits in 18 ns, or 26.67 Gb/s against the 25 Gb/s port share: a margin
of 6.7%. Sixteen ports of eight slices carry 3.41 Tb/s of payload. A plane link
moves 32 bits a cycle, so a cell occupies a plane for 16 cycles.

Plane count
-----------

With upper-input-wins and identical planes, port 15 is the lower input of
every element it enters. The reference model at three planes gives port 15
less than the port share under uniform traffic, so the slice has four planes.
The figures are in the runs table.

Slot timeline
=============

Plane ``p`` uses two cycles of each slot for its route set-up, and the planes
are staggered by two cycles, as consecutive banyans are offset by one set-up
phase in Section 3.3.1 of the reference.

============ ================================== ===================================
Cycle        Dispatcher of port i               Plane p
============ ================================== ===================================
t = 17       loads plane 0's attempt register   (previous slot)
             with the head cell's header
t = 2p       attempt register drives            forward path through four stages;
             ``dispatch_active`` and            the route state of every element
             ``dispatch_dest``; SRAM reads      and the activity at each output
             word 0 of the candidate            are registered at the end of 2p
t = 2p+1     registers the result at the end    egress-full gate, then the result
             of 2p+1, and loads plane p+1's     returns along the set path
             attempt register in the same edge  (``dispatch_result``); route state
                                                is copied to the data state at
                                                the end of 2p+1
2p+2 to      drives the 16 words of a           carries the words on the data
2p+17        successful cell on                 state, one cycle after the
             ``dispatch_data``                  dispatcher (top register stage)
2p+8         SRAM reads word 1 of that cell
============ ================================== ===================================

The result of one attempt and the launch of the next form a loop of two
cycles that crosses both partition boundaries with four stages each way. It is
the critical path of the slice.

Ingress
=======

Each port has a 32-entry queue in one 64x256 SRAM. Entry ``e`` holds a cell in
SRAM words ``2e`` (beats 0 to 3) and ``2e+1`` (beats 4 to 7). The destination of
every queued cell is also held in flops, so the dispatcher never reads the
SRAM for a header. Every queued cell is active, because inactive cells are
never appended, so no activity bit is stored.

Framing
-------

- A cell is in progress once its first beat has been accepted and until its
  eighth beat is accepted.
- An accepted beat with ``ingress_first`` high always starts a new cell as its
  beat 0. A partial cell in progress is discarded, and its entry is reused.
- An accepted beat with ``ingress_first`` low is the next beat of the cell in
  progress. With no cell in progress it is dropped. After a core reset no cell
  is in progress, so beats are dropped until a flagged one arrives.
- A cell whose header has the active bit clear is received like any other
  cell, with the same ``ingress_ready`` behaviour and SRAM writes, but is not
  appended to the queue.

SRAM writes
-----------

Beats are collected in a 256-bit assembly register, four lanes of 64 bits.
When the fourth beat of a word is accepted at the end of cycle c, the word is
written in cycle c+1 if c+1 is a write cycle, and otherwise in cycle c+2.
Write cycles are the cycles that the dispatcher does not read in, every t
except 0, 2, 4, 6, 8, 10, 12 and 14. A cell is appended to the queue at the
end of the cycle in which its word 1 is written.

``ingress_ready``
-----------------

``ingress_ready[i]`` is computed from registers only. It is high in cycle c
unless one of these holds in c:

1. the core is in reset;
2. the assembly register holds a complete word that has not been written,
   and c is not a write cycle;
3. seven beats of the cell in progress have been accepted and the slot's
   admission credit is spent;
4. no cell is in progress and the queue holds 32 cells, or holds 31 cells
   while the eighth beat of a cell has been accepted and its word 1 is not yet
   written (active or not);
5. the port is disabled and no cell is in progress.

The admission credit is set at the end of every t = 17 and spent when an
eighth beat is accepted; an eighth beat accepted in t = 17 spends the
credit of the slot that is ending. It is set during a core reset, so slot 0
has a credit. So a port completes at most one cell a slot.

Rule 4 still holds in the cycle in which word 1 is written, and clears at the
end of it. Rule 5 uses the enable as the port group registered it at the end
of the cycle before (``port_enable`` is registered once in the port group,
without reset, so it follows the ring through a core reset).

Dispatcher
==========

Each port has one attempt register and one result register for each plane,
a 256-bit stream register for each plane, and a cursor.

1. In t = 17 the dispatcher takes ``n``, the number of cells queued in t = 17,
   at most P. A cell appended at the end of t = 17 waits for the next slot. These are the candidates for the slot. At the end of t = 17 it
   loads plane 0's attempt register with the head cell's header (active low
   when n is 0) and sets the cursor to 0.
2. In t = 2p the attempt register of plane p drives ``dispatch_active`` and
   ``dispatch_dest``. The register holds its value for the rest of the slot,
   and ``dispatch_dest`` is zero while ``dispatch_active`` is low. When it is active, the SRAM reads word 0 of candidate
   ``cursor`` in the same cycle.
3. At the end of t = 2p+1 the result register of plane p takes
   ``dispatch_result``. On success the cursor advances by one. Plane p+1's
   attempt register takes the header of candidate ``cursor`` (after the
   advance), active only if that candidate is below n. The stream register of
   plane p takes SRAM word 0 in the same edge.
4. A successful cell streams its 16 words on ``dispatch_data`` of plane p in
   cycles 2p+2 to 2p+17 with ``dispatch_valid`` high, word 0 first. The SRAM
   reads word 1 in cycle 2p+8, and the stream register takes it at the end of
   2p+9. ``dispatch_data`` is zero when ``dispatch_valid`` is low.
5. At the end of t = 15 the successful candidates leave the queue: the head
   moves on by the number of successes, and their entries are free.

A failed attempt of an active header raises ``status_fail`` for that port in
cycle 2p+2. A header that fails on every plane stays at the head, so the
order of a port's cells is kept.

A disabled port's queued cells are dispatched as usual. Only new cells are
refused at its ingress.

Planes
======

Each plane is a 16x16 banyan of 2x2 elements in four stages. Stages 0 to 3
resolve destination bits 0, 1, 3 and 2. The stage that resolves bit ``b`` pairs
link positions ``a`` and ``a + 2^b``, where bit b of ``a`` is 0. The element's
upper input is link ``a`` and its lower input is link ``a + 2^b``, and the same
holds for its outputs. An active header asks for the output whose bit b
equals its destination's bit b, so after stage 3 a successful header sits at
the link of its destination. Link n starts at port n. With ports 0 to 7 on the
north edge and 8 to 15 on the south, each from west to east, stage 2 exchanges
north and south (bit 3) and stage 3 exchanges the west ports (0 to 3 and 8 to
11) and the east ports (bit 2). Stage 3 therefore sits at the band's vertical
midline. Every link that port 15 uses has the stage's bit set, so port 15 is
the lower input of every element it enters.

Element rule, in the cycle of the plane's attempt:

============================== ==========================================
Inputs                         Setting
============================== ==========================================
upper active                   the upper input takes the output it asks for
upper inactive, lower active   the lower input takes the output it asks for
both inactive                  the setting of the element's last attempt
============================== ==========================================

The other input takes the other output. When both are active and ask for the
same output, the upper input wins and the lower one goes the wrong way with
its activity cleared. The setting of every element and the activity at every
output are registered at the end of t = 2p. A route state register resets to
straight (upper to upper), and loads only when an input is active.

Egress-full gate
----------------

Each egress port sends ``deliver_free``, its free entries capped at P, once a
slot. In t = 2p+1 the activity registered at output o is cleared when the
number of cells that planes 0 to p-1 delivered to o in this slot equals
``deliver_free[o]``. What is left is the result, and it returns through the
stored settings to the input that reached o. An input that lost a conflict
arrives at another output inactive, so its result is 0. Every result bit is
valid in t = 2p+1 and is zero in other cycles. The planes keep, for each egress
port, the entries left in the slot: loaded from ``deliver_free`` at the end of
t = 0 and counted down on each delivery. An inactive attempt always gets 0.

Data state
----------

At the end of t = 2p+1 each element copies its route state to its data state.
Words of plane p pass through the plane on the data state in cycles 2p+3 to
2p+18, with their valid bit beside them. The next copy, at the end of
t = 2p+19, comes after the last word.

Top register stage
------------------

``dispatch_data`` and ``dispatch_valid`` are registered once in the top
between the port groups and the planes, and ``deliver_data`` and
``deliver_valid`` once between the planes and the port groups. Word w of a cell
that plane p carries reaches its egress port on ``deliver_data`` in cycle
2p+4+w.

Egress
======

Each egress port has a 32-entry queue in one 64x256 SRAM, with the same entry
layout as the ingress.

1. Word 0 of a cell from plane p arrives in t = 2p+4. At the end of that cycle
   the cell takes the next free entry. Cells of one slot arrive in plane order,
   so they take entries, and later leave, in plane order.
2. A 256-bit assembly register for each plane collects the words. Word 0 of the
   entry is written in cycle 2p+12 and word 1 in 2p+20. The cell is committed,
   and may be read out, from the end of 2p+20.
3. At the end of every t = 11 the port registers
   ``deliver_free = min(P, 32 - occupied)``, where occupied counts entries taken
   and not yet freed, as held in t = 11. An entry freed at the end of t = 11
   counts from the next update. ``deliver_free`` is P after a core reset.
4. Egress SRAM writes fall on t = 0, 2, 4, 6, 8, 12, 14 and 16. The drain reads
   in the other cycles.

Drain
-----

The drain holds up to two 256-bit words. In a read cycle c it reads the next
word of the committed cells if the words it holds in c plus the words read and
not yet arrived are fewer than two. A word whose fourth beat leaves at the end
of c still counts as held in c. The word arrives at the end of c+1. The first
word held is presented four beats at a time, beat 0 first, on ``egress_data``
with ``egress_valid`` high, and ``egress_first`` high on beat 0 of each cell.
Beats advance when ``egress_ready`` is high. The word leaves the drain with its
fourth beat, and the entry is freed at the end of the cycle in which word 1 of
the cell is read. ``egress_data`` and ``egress_first`` are zero when
``egress_valid`` is low.

While the port is disabled, ``egress_valid`` is low and the drain consumes one
beat a cycle as if ``egress_ready`` were high. Arriving cells are still
allocated, written and committed, and then drained without being presented,
so the port's free count keeps rising and no other port waits on it. After a
disabled cycle the drain goes on consuming beats until beat 0 of a cell is at
its head in a cycle in which the port is enabled; that beat is presented in
that cycle. The rest of a cell cut by a disable is discarded.

SRAM access schedule
====================

============ ======================================== =================
Queue        Accesses in a slot                        Cycles
============ ======================================== =================
ingress      reads: word 0 at t = 0, 2, 4, 6; word 1   up to 8 of 18
             at t = 8, 10, 12, 14
ingress      writes: two a cell, in write cycles       2 of 18
egress       writes at t = 0, 2, 4, 6, 8, 12, 14, 16   up to 8 of 18
egress       drain reads in the other ten cycles       up to 4.5 of 18
============ ======================================== =================

The single SRAM port never sees a read and a write in one cycle, because the
cycles are split by ``t``.

Clocks and resets
=================

============ ========= ============== =========== ================================
Clock        Port      Function mode  Shift mode  Registers
============ ========= ============== =========== ================================
core         clk       1.0 ns         10 ns       queues, dispatch, planes, port
                                                  status, payload stage
ring         ring_clk  10 ns          10 ns       ring nodes, ring controller
============ ========= ============== =========== ================================

The two clocks are asynchronous. ``rst_n`` and ``ring_rst_n`` are active low at
the pins and pass through a two-flop synchronizer in their own domain. The
synchronized core reset is registered once in the top and once more inside
each level, and then used as a synchronous reset, because ASAP7's scan flops
have no asynchronous reset.

Core reset timing: if ``rst_n`` is low at the end of cycle n, the core is in
reset in cycles n+4 and on. If it is first seen high again at the end of cycle
m, cycle m+4 is the first cycle out of reset. It is t = 0 of slot 0, and
``ingress_ready`` can be high in it.

A core reset alone empties every queue, drops cells in flight on the planes,
clears the failed-attempt counters and high-water marks, and returns the slot
sequence to t = 0. ``ingress_ready`` and ``egress_valid`` are low during it.
A cell cut at the egress by the reset is not completed; the next cell starts
with ``egress_first``. The ring keeps running and answers reads of core-domain
registers as not available.

A ring reset alone sets every enable to 1, clears the ring's frames and its
copies of the status registers, and leaves the core running. If
``ring_rst_n`` is low at the end of ring cycle n, the ring is in reset from
n+2 and ``ring_out_valid`` is low from n+3. If it is first seen high at the end
of ring cycle m, frames offered in cycles n+2 to m+1 are lost and the first
frame accepted is offered in m+2.

Register ring
=============

The ring runs on ``ring_clk`` through 16 daisy-chained nodes in the top, one
for each port. A frame entering on ``ring_in`` leaves on ``ring_out`` 16 ring
cycles later, after node 0 to node 15 have each held it for one cycle. The
frame format and the register map are in the interface notes.

Status values are counted in the core domain. A ring controller copies them
into the ring domain through a four-phase handshake: it raises a request,
the core side captures every counter and high-water mark into a holding
register and raises its acknowledge, the ring side copies the holding register
and lowers the request, and the core side lowers the acknowledge. A ring reset
alone can then never pair a new request with an old acknowledge. Write-to-clear
of a high-water mark travels with the request and is applied in the core
domain at the capture.

The ring raises a new request as soon as the last acknowledge has fallen, so
it copies about every 6 ring cycles (7 at most). The core's acknowledge resets
high, so a request left over from before a core reset is served only after
the ring has lowered it and asked again, and the holding register never
changes while the ring may copy it. A clear of a high-water mark restarts the
mark from the present depth; clears written while a request is out go with
the next request.

The core side keeps a core-running flag, which stays low for 64 clk cycles
after a core reset, so that the ring sees even a one-cycle reset. A copy is
valid only if the ring saw the core running when it was made. A read of a
status register is answered as not available from about 2 ring cycles after
``rst_n`` falls until 12 to 14 ring cycles after it rises, and while a request
has waited more than 64 ring cycles (a stopped clk). The request is never
abandoned, so the four-phase order always holds.

Port enables are ring-domain registers and reach the core through two-flop
synchronizers without reset, so a write takes effect in the core two to three
clk cycles after it, whatever the core's reset.

Scan and clock gating
=====================

Every level has full mux-D scan. Chains never mix clocks, and each chain's
scan ports are timed against its own clock in shift mode. ``scan_en`` is held at
0 by case analysis in function mode. The chains are stitched after placement;
the RTL declares the ports and ties the outputs low.

Clock gates sit behind ``swf_clock_gate``, with ``scan_en`` on the test enable.
The wide registers are gated: the ingress assembly registers, the dispatcher
stream registers, the egress assembly registers and the drain words.

Levels and partition ports
==========================

========== ================ ========= ===========================================
Level      Module           Instances Contents
========== ================ ========= ===========================================
top        swf_slice        1         payload register stage both ways, slot
                                      sequencer, ring nodes and controller, port
                                      status, reset synchronizers, enable
                                      synchronizers
port group swf_port_group   4         four ports, each with ingress queue,
                                      dispatcher and egress queue, 8 SRAMs
planes     swf_planes       1         P banyan planes of 32 elements each, the
                                      egress-full gates
========== ================ ========= ===========================================

The four port groups are identical and take no parameter override. Port group
g sits in the floorplan as R0, MY, MX and R180 for g = 0 to 3. The top connects
local port l of group g to slice port ``4g+l`` for g = 0 and 2, and to
``4g+3-l`` for g = 1 and 3, so that both die edges read in port order from
west to east.

Port group ports (local ports l = 0 to 3; bus index ``4p+l`` for plane p):

===================== ====== ========== ==========================================
Port                  Dir    Width      Use
===================== ====== ========== ==========================================
clk, rst_n            in     1          core clock, synchronous reset from the top
scan_en               in     1
scan_in, scan_out     in/out 4          chains
slot_start            in     1          high in t = 0
port_enable           in     4          synchronized enables
ingress_*, egress_*   mixed  4 ports    as at the top
dispatch_active       out    4P         attempt, valid in t = 2p
dispatch_dest         out    16P        4 bits an attempt, bits ``4(4p+l)+3:4(4p+l)``
dispatch_result       in     4P         result, valid in t = 2p+1
dispatch_valid        out    4P         word valid
dispatch_data         out    128P       32 bits a link
deliver_valid         in     4P         word valid
deliver_data          in     128P       32 bits a link
deliver_free          out    12         3 bits an egress port, updated at t = 11
status_fail           out    4          one failed attempt, a pulse
status_ingress_depth  out    24         6 bits a port, cells queued
status_egress_depth   out    24         6 bits a port, entries occupied
===================== ====== ========== ==========================================

Planes ports (slice port n = 0 to 15; bus index ``16p+n``):

===================== ====== ========== ==========================================
Port                  Dir    Width      Use
===================== ====== ========== ==========================================
clk, rst_n            in     1
scan_en               in     1
scan_in, scan_out     in/out 4          chains
slot_start            in     1          high in t = 0
plane_setup           in     P          bit p high in t = 2p
dispatch_active       in     16P
dispatch_dest         in     64P
dispatch_result       out    16P
dispatch_valid        in     16P        from the top register stage
dispatch_data         in     512P
deliver_valid         out    16P        to the top register stage
deliver_data          out    512P
deliver_free          in     48         3 bits an egress port
===================== ====== ========== ==========================================

The top's chains 0 to 15 pass through chain ``c mod 4`` of port group ``c/4``,
and chains 16 to 19 through chain ``c-16`` of the planes. Chain 20 holds the
ring-clock registers. The top's own registers are stitched in front of the
partitions' chains.
