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
The figures are in the runs table. Under a permutation, four planes can
still starve a port in revision A: with port i sending every cell to port
perm[i], perm = 9 2 3 14 13 5 7 4 8 10 6 0 12 11 1 15, port 10 wins the
stage-0 output that it shares with port 11 on all four planes of every slot,
so port 11 carries 6.7 Gb/s at 15 cells in 16 slots and none at one cell a
slot, while revision B carries every port at both loads.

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

Revision B priority
-------------------

Revision B is the next stepping. It changes only the element rule, so that
the upper and lower inputs take turns in winning conflicts. Each plane holds
one priority register, which is synchronously reset to 0 with the plane's
other registers and toggles at the end of every t = 2p in which the plane's
setup strobe is high. The planes leave a core reset in the same cycle as the
slot sequencer, which is t = 0 of slot 0 with plane 0's strobe already high,
so every plane sees exactly one strobe a slot and all four are in phase: in
slot n after a core reset the lower input has priority when n is odd. While
the register is 0 the element rule is revision A's table above. While it is
1 the table reads:

============================== ==========================================
Inputs                         Setting
============================== ==========================================
lower active                   the lower input takes the output it asks for
lower inactive, upper active   the upper input takes the output it asks for
both inactive                  the setting of the element's last attempt
============================== ==========================================

When both are active and ask for the same output, the lower input then wins
and the upper one goes the wrong way with its activity cleared. The output
activity, the route and data state, the result path and the egress-full gate
are those of revision A. In each element one 2:1 select in front of the
setting (``upper_decides``) picks which input's activity decides, so the
change adds one gate to each of the four stages on the forward half of the
loop. The priority register is a scan flop of the core clock on one of the
planes' chains (plane p on chain p), so each of those chains grows by one
flop. No port of any level changes.

Under a single hot spot the swap does not serve every ingress port. With
every port offering to one egress port, each plane is a fixed tournament in
which upper-input-wins ranks the ports in one strict order, and the swap gives
the reverse order in odd slots. The two ports at the head of either order win
plane 0 in turn and leave the ports in the middle of the order as starved as
revision A leaves the high-numbered ones. The hot-spot figures of both
revisions are in the runs, and a fairer rule would need more state than the
one register a plane that revision B allows.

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

A ring reset alone sets every enable to its reset value (1, or 0 in revision
A1), clears the ring's frames and its copies of the status registers, and
leaves the core running. If ``ring_rst_n`` is low at the end of ring cycle n,
the ring is in reset from n+2 and ``ring_out_valid`` is low from n+3. If it is
first seen high at the end of ring cycle m, frames offered in cycles n+2 to m+1
are lost and the first frame accepted is offered in m+2.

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

The core side keeps a core-running flag, which rises 68 clk cycles after the
edge at which ``rst_n`` is first seen high (four cycles to leave reset, then
64), so that the ring sees even a one-cycle reset, and which reaches the ring
domain through two flops. A copy is valid only if the ring saw the core
running when it was made. With the copies above, a read of a status
register is therefore answered as not available from 2.4 to 3.5 ring
cycles after ``rst_n`` falls until 9.7 to 15.8 ring cycles after it rises, at
a 1.0 ns ``clk`` and a 10 ns ``ring_clk`` (9.1 to 15.2 at the 1100 MHz
grade's 909 ps, with the same fall), and while a request has waited more
than 64 ring cycles (a stopped clk). The request is never abandoned, so the
four-phase order always holds.

Port enables are ring-domain registers and reach the core through two-flop
synchronizers without reset, whatever the core's reset. Node k makes a write
at the end of the ring cycle in which it takes the frame (X+k for a frame
offered in X), and ``ingress_ready`` and the egress use the new enable from
the third clk edge after that.

Revision A1 enables
-------------------

Revision A1 is a metal-only stepping of revision A that changes only the
reset value of each port's ENABLE, from 1 to 0. After every ring reset,
power-up included, each port is disabled and takes no cell from its upstream
link until software has brought that link up and written the port's ENABLE
to 1. Software must therefore write every port's enable after each ring reset.
The enables fall when the ring enters reset and reach the core through the
synchronizers above, so a ring reset during traffic disables every port as a
write of 0 would, with the same discard at the egress. Revisions A and B keep
the reset value 1.

Scan and clock gating
=====================

Every level has full mux-D scan. Chains never mix clocks, and each chain's
scan ports are timed against its own clock in shift mode. At the slice,
``scan_en`` enables the chains on ``clk`` and ``scan_en_ring`` the chain on
``ring_clk``, so that no scan enable crosses between the asynchronous clocks.
Both are held at 0 by case analysis in function mode. The chains are stitched after placement;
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
ring-clock registers. Each of chains 0 to 19 enters its partition first, and
the top's own registers follow the partition's segment, so that the chain ends
on a top register beside its scan output port. The top's registers are shared
so that the chains come out as equal as the partitions' segments allow. A port
group's chain is the longest segment (about 3,190 flops), so chains 0 to 15
take only their last register at the top, and chains 16 to 19 take the rest
(about 1,390 flops each with the planes' segment).

Size
====

The requirements estimate the slice at about 119,000 placed cells, for three
planes. At four planes the layout of release 1.0.1 places 188,506 cells, as
sign-off counts them (without taps, fill and SRAMs). Logic and registers are
those of the function, and the rest is what the layout adds for timing, test
and the clock. Each level is planned at its laid-out count by kind (cell counts
record, release 1.0.1 of commit d7b8810):

=============================== ========== ======= ======= ========
Kind                            Port group Planes  Top     Slice
=============================== ========== ======= ======= ========
Logic                           13,127     17,569  9,708   79,785
Registers (all scan flops)      12,771     389     6,247   57,720
Scan enable trees               189        2       85      843
Clock trees and clock gates     1,010      34      371     4,445
Hold buffers at SRAM inputs     0          0       0       0
Hold buffers at scan inputs     3,988      2       67      16,021
Other hold buffers              237        10      1,350   2,308
Setup, slew and load repair     3,549      1,092   2,135   17,423
Port buffers                    1,069      3,484   2,201   9,961
Planned placed cells            35,940     22,582  22,164  188,506
=============================== ========== ======= ======= ========

The slice column counts the port group four times. The kinds are there for
these reasons:

- Logic and registers implement the function at four planes, and the
  registers are the ones in the RTL, all of them mux-D scan flops. The planes
  keep each banyan element as a module of its own, for the next revision's
  ECO, so their logic is mapped element by element and repair rebuilds little
  of it.
- The scan multiplexer is inside each scan flop, so scan adds only the
  buffer trees of ``scan_en`` and ``scan_en_ring``, with at most 32 loads a
  buffer.
- Each tree buffer drives a cluster of up to 24 sinks, and the port groups'
  wide registers sit behind 168 clock gates each. Each SRAM has a clock
  buffer of its own, which clocks it 50 ps ahead of the registers that write
  it, so its inputs need no hold buffers.
- A scan flop's output reaches the next flop's ``SI`` over a short wire, and
  these shift paths are repaired for hold at FF with ``scan_en`` free.
- Most of the other hold buffers are the top's, on the paths from the port
  groups' ``dispatch_data`` pins into its payload register stage.
- Setup, slew and load repair buffer the long wires of the port groups and
  the top.
- Every switching port of every level has a buffer of its own, and the
  planes have 3,484 such ports.

Spare cells
-----------

Every routed level of revision A and of the 1100 MHz grade carries spare
clusters, so that a change found after the base masks can be built in metal
alone. A cluster is 15 RVT cells: two each of NAND2, NOR2 and INV, one each
of AND2, OR2, XOR2, AOI22, NAND4, NOR4 and BUFx4, one scan flip-flop
(SDFHx1) and one TIELO. Every gate input and the flip-flop's D are tied to
the cluster's TIELO, and the gate outputs are left open. A cluster takes
about 1.4 um2.

================== ======== ===================================================
Level              Clusters Placement
================== ======== ===================================================
``swf_port_group`` 52       10 um bins weighted by the first placement's cells
``swf_planes``     32       10 um bins weighted by the first placement's cells
``swf_slice``      30       20 um bins, 70% of the clusters weighted by the
                            ring, status and slot logic, the rest by all cells
================== ======== ===================================================

The counts are about 2% of each level's final placed cells. The clusters are
inserted after the first global placement and before the scan chains are
stitched, outside the SRAMs and partitions (with a 1.08 um margin), the
placement blockages and the regions. The gates and the tie of a cluster
stand in one row, FIRM and dont_touch. The flip-flop stands beside them and
is left free, because the tree builder stops on a dont_touch sink. It takes
the ungated clock of the nearest register's domain (``ring_clk`` beside the
ring nodes), joins that domain's scan chain, and is kept by name: the finish
stage fails if a spare cell is missing or an input has left its tie. Each tie
drives 30 inputs, within the flow's fanout limit of 32. The spares are added
after synthesis, so the synthesis cell counts leave them out and the placed
counts include them.

Timing budgets
==============

The slice is timed in three parts: the port groups, the planes and the top
between them. Each partition is closed alone against input and output delays on
its ports, and the top is closed against the partitions' timing views. The
delays below are those given to each level's constraints in ``constraints/``,
at the base's 1,000 ps. The constraints derive them from the period, and
section The 1100 MHz grade gives the rules and the grade's figures.

All budgets are for the SS corner with the clock uncertainty (30 ps for setup,
8 ps for hold) and 5% derates on cells and wires. The SRAMs have a typical
view only, so they are derated by 10%, and every SRAM figure is an estimate.
A delay counts from the mean clock arrival at the level's registers, as the
sign-off port budgets do, so the clock latency of a level cancels. The shares
of one path add up to the 1,000 ps period, and each level carries the
uncertainty inside its own share.

Dispatch loop
-------------

The attempt and its result form a loop of two cycles across both partition
boundaries. Each half of the loop is split as follows.

============================== ======== =========== ======== ===============
Half                           Port     Top wires   Planes   Reserve
                               group                         (revision B)
============================== ======== =========== ======== ===============
Forward, in t = 2p             200 ps   120 ps      480 ps   200 ps
Backward, in t = 2p+1          250 ps   120 ps      630 ps
============================== ======== =========== ======== ===============

- Forward, the attempt register of the port group drives ``dispatch_active``
  and ``dispatch_dest`` within 200 ps, so its output delay is 800 ps. The top's
  wires take 120 ps, which holds for the forward wiring of about 270 um that the
  floorplan keeps by placing the west-east exchange at the band's midline.
- The planes see the attempt 320 ps after the edge. The next revision adds one
  gate to each of the four stages, about 180 ps at SS, so 200 ps of the
  planes' 680 ps is kept free. The planes' input delay on ``dispatch_active`` and
  ``dispatch_dest`` is therefore 320 + 200 = 520 ps, and the four stages, the
  route state and the last-stage registers have 480 ps. Revision B spends the
  reserve: its planes take the attempt with an input delay of 320 ps, and the
  four stages with their priority gates have 680 ps.
- Backward, the planes have 630 ps from the last-stage register through the
  egress-full gate and the four stages to ``dispatch_result``, an output delay
  of 370 ps. With 120 ps of top wire the result reaches the port group 750 ps
  after the edge, which leaves 250 ps for the 2:1 select into the next attempt
  register.
- The port group's 250 ps include the hold padding on its result inputs at FF,
  which costs setup at SS. With 230 ps the routed port group missed by 3 ps
  while the planes kept more than 80 ps on this half, so 20 ps was moved from
  the planes' share to the port group's.

Payload and control
-------------------

Payload passes the top's register stage in both directions, so each of these
paths has a whole cycle between a partition and the top.

============================================ ============ =========== ==========
Path                                         Launched by  Captured by Delay
============================================ ============ =========== ==========
``dispatch_valid``, ``dispatch_data`` out    port group   top         600 ps
``dispatch_valid``, ``dispatch_data`` in     top          planes      200 ps
``deliver_valid``, ``deliver_data`` out      planes       top         250 ps
``deliver_valid``, ``deliver_data`` in       top          port group  250 ps
``deliver_free`` out                         port group   planes      300 ps
``deliver_free`` in                          port group   planes      300 ps
``slot_start``, ``plane_setup``,             top          partitions  300 ps
``port_enable``, ``rst_n`` in
``status_*`` out                             port group   top         300 ps
============================================ ============ =========== ==========

- The port group's stream register has 400 ps to ``dispatch_data``, since its
  SRAM read feeds the register and not the pin.
- The top's payload registers sit in the channels beside the buses, so 200 ps
  into the planes and 250 ps into the port groups cover a register's
  clock-to-output and the channel wire.
- ``deliver_free`` is registered at t = 11 and read in the planes' last stage
  several cycles later, but it is timed as a single cycle with 300 ps outside,
  like the other control signals between levels.

Slice ports
-----------

The budgets of the slice's own ports are the specification's. The ingress and
egress buses go straight from the pins to the port groups, whose port pins lie
on the outer edge next to the die's. The port groups therefore take the
slice's budget plus 50 ps for the top's wire and port buffer.

======================================= ============= =========== ============
Ports                                   Clock         Slice       Port group
======================================= ============= =========== ============
``ingress_valid``, ``ingress_first``,   clk           400 ps in   450 ps in
``ingress_data``, ``egress_ready``
``ingress_ready``, ``egress_valid``,    clk           450 ps out  500 ps out
``egress_first``, ``egress_data``
``ring_in_*``                           ring_clk      5 ns in
``ring_out_*``                          ring_clk      5 ns out
``scan_in``, ``scan_en``,               chain's clock 5 ns in     5.05 ns in
``scan_en_ring`` (shift)
``scan_out`` (shift)                    chain's clock 5 ns out    5.05 ns out
``scan_in`` (function)                  chain's clock 400 ps in   450 ps in
``scan_out`` (function)                 chain's clock 450 ps out  500 ps out
======================================= ============= =========== ============

- Chains 0 to 19 run on ``clk`` and chain 20 on ``ring_clk``. In function mode
  the ring chain keeps the 5 ns of the ring ports.
- In shift mode both clocks have a 10 ns period. ``scan_en`` is timed against
  ``clk`` and ``scan_en_ring`` against ``ring_clk``. With one enable for both,
  its 5 ns budget against either clock made a crossing into the other that no
  bound of one core period can hold. In function mode both are held at 0 by
  case analysis.
- ``rst_n`` and ``ring_rst_n`` are asynchronous and enter two-flop
  synchronizers, so they get a maximum delay of 1 ns and no hold check.

Clock crossings
---------------

Every path between ``ring_clk`` and ``clk`` ends in a two-flop synchronizer or
in data that a synchronized handshake qualifies. These are the enable
synchronizers, the request and acknowledge of the four-phase status copy with
its holding register and clear bits, and the reset synchronizers. Each such
path is bounded to one core period, which is the sign-off's longest allowed
maximum delay, without clock latency and without a hold check.

The 1100 MHz grade
==================

The grade is revision A built for a switch with 10% more capacity. Its core
clock is 1.1 GHz (909 ps), and every other target stands as in the base: SS at
0.63 V and 100 C with 5% OCV, hold at FF, 30 ps and 8 ps of uncertainty, the
ring and scan shift at 100 MHz with 5 ns ring budgets, SLVT at most 35% of
cells, and the utilization, channel, outline and IR-drop limits. The grade
takes the frozen RTL as it is, keeps the base's outlines, footprints and pin
orders, and has its own levels (``swf_port_group_1100``, ``swf_planes_1100``,
``swf_slice_1100``) with their own design files, sign-off configurations and
build folder. Revision B is not built for the grade.

Rates
-----

A slot is still 18 cycles, now 16.36 ns. A port accepts at most one cell a
slot, which is 480 payload bits in 16.36 ns, or 29.33 Gb/s against the grade's
27.5 Gb/s port share: a margin of 6.7%, as in the base. The bench runs with its
clock at 0.909 ns (``+period_ns=0.909``), and its workload run must report a
``port_gbps`` of at least 27.5.

Budgets
-------

Every SDC takes the core period from ``CORE_PERIOD_PS`` (1,000 ps when unset),
and every budget below is derived from it, so the base's constraints read
exactly as before. This was checked by writing out the constraints of each base
level and mode, as the router reads them, before and after the change: they
are identical, revision B's included.

The loop's two cycles shrink from 2,000 to 1,818 ps. Flat timing of the base
shows where the loss can go. The top's wires of the loop join facing pins
across the channels and take under 1 ps on both halves, against their 120 ps
share, while the partitions' shares are spent. So each partition keeps its
share of both halves in every grade, the reserve for the next revision keeps
its 200 ps, and the top's wires take the loss.

=================== ============ ========================== ============ =========
Half                Port group   Top wires                  Planes       Reserve
=================== ============ ========================== ============ =========
Forward             200 ps       period - 880 (120, 29 ps)  480 ps       200 ps
Backward            250 ps       period - 880 (120, 29 ps)  630 ps
=================== ============ ========================== ============ =========

- The port group's ``dispatch_active`` and ``dispatch_dest`` output delay is
  period - 200 (800, 709 ps), and its ``dispatch_result`` input delay is
  period - 250 (750, 659 ps).
- The planes' attempt input delay is period - 480 (520, 429 ps), and their
  ``dispatch_result`` output delay is period - 630 (370, 279 ps).

The payload through the planes runs from one of the top's registers to another
in one cycle. The top's side of that path took 389 ps at 1,000 ps in the base,
unrepaired, since it had 153 ps to spare, while the planes' side was within
15 ps of its budget. So the planes keep 550 ps in every grade, and the top's
registers and channel wires the rest, 4 to 5 between the two sides:
``dispatch_data`` in 200 and 160 ps, ``deliver_data`` out 250 and 199 ps.

The top closes the payload against the planes' timing views, which come from
the router's extraction of the planes. Sign-off's extraction reads the same
paths with more delay: on the twenty worst payload paths at SS, flat timing on
sign-off's extraction reads up to 17.4 ps less slack than the top's timing
against the views, 4.9 ps on average. The two extractions are different
engines on the same rules. On the planes alone, the router's present engine
reads the twenty worst payload arcs 0.1 to 16.1 ps faster than sign-off's,
and its older engines read from 7.4 ps slower to 7.6 ps faster, so neither
removes the gap path by path. The gap is therefore kept as margin. The top's setup repair keeps 20 ps in hand in the grade,
over the largest gap measured, so a payload path that the top closes against
the views also closes in flat timing.

The other paths keep their share of the cycle:

===================================================== ============ ======= =======
Budget                                                Rule         Base    Grade
===================================================== ============ ======= =======
Slice ingress in, egress out (the specification's)    40%, 45%     400,    364,
                                                                   450 ps  409 ps
Port group ingress and egress, scan in function mode  slice + 50   450,    414,
                                                      ps           500 ps  459 ps
Port group ``dispatch_data`` out                      60%          600 ps  545 ps
Port group ``deliver_data`` in                        25%          250 ps  227 ps
Control in, status and ``deliver_free`` out           30%          300 ps  273 ps
Resets and clock crossings, longest delay             100%         1.0 ns  909 ps
Scan in shift mode                                    fixed        5.05 ns 5.05 ns
===================================================== ============ ======= =======

The slice's ``egress_ready`` path leaves the least. At 909 ps with 364 ps
outside the slice, 515 ps remain for the top's port buffer and wire and the
port group's path to its registers. The base's top took 20 ps of its 50 ps
allowance, so the port group's 414 ps budget stands, and the margin must come
from inside the port group: its hold buffers at FF sat on the setup path from
``egress_ready`` (about 110 ps of them), so the grade repairs that cone as it
repairs the result window, with fast buffers only and a 2 ps hold margin.

Payload stage
-------------

Each register of the top's payload stage (``u_payload_stage``, 4,224 of them)
lies on one link, from the partition pin that feeds it to the partition pin
that it drives. At the top's first placement the flow moves each register
onto the straight line between those two pins, at the point where the setup
slacks of its two sides would balance at 1 ps per um of wire, and holds it
there while the rest of the top is placed. The side with more slack takes the
longer wire. The paths through the planes have least, so both sides of the
stage end at the planes' pins. The ``dispatch`` registers stand at the planes'
``dispatch_*`` pins, about 10 um from the port groups' pins that feed them,
and the ``deliver`` registers stand at the planes' ``deliver_*`` pins, with
the longer wire to the port groups. On the twelve crossed delivery links
that wire runs across the midline from the register to its port group.

Placed by wirelength alone, one register (``dispatch_valid_out[0]``) followed
its scan neighbour, the planes' ``scan_out[0]`` at the middle of the die, and
stood 207 um from the pin that it drives. That was the worst path of release
1.1.

The top's clock tree holds the stage's registers in one window. At the clock
tree stage, on its placement estimate, they must lie within 25 ps of each
other at SS and at FF, with their mean 256 ps after the mean of the port
groups' clock pins at SS and 175 ps after it at FF (within 10 ps), and the
stage fails otherwise. The hold of the ``dispatch_data`` paths into the stage
rests on that lead. The lead is stated rather than the tree's latency, which
moves with the placement: release 1.1.1's tree put the stage's mean at 426 ps
(SS) and 295 ps (FF) with these leads, and the same top with spare cells put
it about 35 ps earlier, with the port groups' pins earlier by about as much. On the
router's extraction of the final layout the window is 33 to 34 ps wide. Hold repair of the grade's top pads only the ends
that miss its 10 ps margin.

Threshold voltage
-----------------

The grade's SLVT plan is set from the worst paths by class at its first
placement and on its routes (first placement record of the grade), not as a
blanket swap. Repair may not pick SLVT, and the flow swaps only these cells:

- the dispatch loop's cells in both partitions, as in the base;
- the registers that end the loop in the planes, for their shorter setup
  (the forward half kept nothing on the routes without them);
- in the planes, the cells of each payload path that still misses by 10 ps
  after repair on the global routes;
- in the port group, the cells behind ``egress_ready`` and
  ``dispatch_result``, which take their hold repair from SLVT buffers.

The top may use SLVT anywhere, as in the base. The slice's share stays near a
tenth of its cells, against the 35% limit.

Power
-----

Dynamic power rises with the clock, about 10%, and the SLVT cells add
leakage. The SRAMs count 2.2 mW each for static IR drop, and the drop is still
shared as 1% for each partition and 2% for the top. The port group's drop was
0.89% in the base, which scales to about 0.98% before the added leakage, so
its grid is checked at the grade's first layout. The figures of each level
against the base are in the grade's release record.

Protocol models
===============

Dispatch is a protocol between the dispatchers, the planes and the egress
queues, and keeping cells owned, whole and in order through it is the main job
of the slice. It was checked before the RTL with two Murphi models in
``model/murphi``. The message model follows every message of the protocol at a
small size. The pipeline model follows one port's dispatcher and ingress queue
cycle by cycle over the slot. ``make model`` translates each model with rumur
(Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16``, and
runs it on four threads with a limit of 300 s. The target fails on an error, a
failed invariant, a deadlock, a liveness property that does not hold, a cover
that is never reached, or the time limit. It does not run in CI.

Both models leave fields undefined while they hold nothing (an empty channel, a
free entry, an idle attempt register), so that states differing only in stale
values are counted once.

Message model
-------------

The message model (``dispatch_msg.m``) has ingress queues, dispatchers, planes
with their egress-full gate, and egress queues, which act one step at a time in
any order and talk only through messages. Every receiver checks that it expects
the message in its present state, and an unexpected message is an error.

============================= ===================================================
Message                       Use
============================= ===================================================
attempt                       dispatcher to plane p: activity and destination of
                              the header for plane p
result                        plane p to dispatcher: success or failure, returned
                              along the set path
word 0, word 1                the two halves of a sent cell, carried on plane
                              p's data state to the egress port
mark                          plane p to an egress port that gets no cell from it
                              in this slot
free count                    egress port to the planes, once a slot
============================= ===================================================

The mark has no wire in the design. It stands for the fixed cycle, 2p+4, in
which word 0 of plane p would reach the egress port, so that the egress port
can take entries in plane order without a timeline.

A slot runs as follows in the model:

- A dispatcher takes as candidates the first PLANES cells of its queue and sends
  the head's header to plane 0.
- A plane sets up once it holds an attempt from every dispatcher and a free
  count from every egress port. The upper input wins a conflict and the loser is
  cleared. The gate clears an active header when the cells that earlier planes
  of the slot delivered to its output equal that output's free count. Results go
  back to the inputs, the plane's data state keeps the path of each success, and
  every egress port that gets no cell receives a mark.
- On success the dispatcher sends word 0 and sends the next candidate to the
  next plane. On failure it sends the same header again. After the last plane it
  reads word 1 of each sent cell in plane order, and then frees the sent
  entries.
- The egress port takes word 0 and marks in plane order, and word 0 takes the
  next entry. Word 1 commits the cell. After the last plane of a slot the port
  sends its free count, capped at FREE_CAP. The drain takes committed cells from
  the head whenever it likes.

================ ================ ====================
Size             Model            Design
================ ================ ====================
ingress ports    2                16
egress ports     2                16
planes           2                4
network          one 2x2 element  16x16, four stages
ingress queue    2                32
egress queue     2                32
free count cap   2                4
================ ================ ====================

Both ingress ports meet in the one element, so every pair of active headers
with one destination collides there, and two cells for one egress port can
meet the gate in one slot.

The model checks the following:

- Ownership. Every cell alive for an input and output has exactly one holder of
  its word 0 and exactly one holder of its word 1 (a queued entry, a sent entry
  still owed its word-1 read, a word on a plane, or an egress entry). This is an
  invariant over every state.
- Capacity. Word 0 never reaches a full egress queue.
- Order. Each cell carries the number of older cells of the same input and
  output that have not drained, and that number must be 0 when it drains.
- Deadlock. Some step always changes the state (rumur's deadlock check).
- Progress. From every state, some sequence of steps drains every cell (the
  liveness property "every cell can leave").

Timing facts taken from the timeline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model has no clock, so the few orderings that the design gets from its
timeline enter the model as conditions on a step. Each comes with the cycles
that justify it.

- A dispatcher frees its sent entries only after their word-1 reads, because
  the last read is at t = 14 and the free at the end of t = 15. The pipeline
  model checks this.
- Word-1 reads follow the slot's last result and come in plane order, because
  the read of plane p at t = 2p+8 follows the last result at t = 7.
- A plane sets up only when none of its words of the last slot is still on its
  way, because its data state is copied at the end of 2p+19, after the last word
  at 2p+18.
- An egress port sends its free count only after the last plane of the slot,
  because every cell of a slot takes its entry by the end of t = 10 and the
  count is registered at the end of t = 11.

Two choices only reduce the number of states. Cells arrive only between the
free and the next candidate snapshot, because an arrival changes nothing that
another step reads until the snapshot, so moving it there loses no outcome. The
pipeline model covers appends in every write cycle. The setting that an idle
element keeps from its last attempt is not modelled, because it steers only
inactive headers, whose result is 0 whatever path they take.

Pipeline model
--------------

The pipeline model (``dispatch_pipe.m``) is one port's ingress queue and
dispatcher with a stub for each plane, stepped one cycle at a time from t = 0 to
17 with four planes. It holds every table of the design that the protocol
reads or writes:

- the queue head and count, word 0 and word 1 of every entry, and the header
  flops;
- the candidate count n, the cursor, and the attempt, result and stream
  registers of each plane;
- the SRAM output register;
- the ingress assembly (beats of the cell in progress, a complete word not yet
  written, whether that word is still intact, and the admission credit).

In each cycle the upstream offers nothing, the next beat, or a flagged first
beat of an active or an inactive cell, and an active attempt succeeds or fails
at its plane stub. An unflagged beat with no cell in progress is dropped, which
the model counts as offering nothing. The only stalls are the ``ingress_ready``
rules 2 to 4 of the specification, and there is no bypass. Cells are numbered in
the order in which they will leave, relative to the next one to leave.

The model checks the following:

- Data. An ingress write never lands on a queued entry, or on an entry whose
  sent cell still has its word-1 read to come. An entry is never freed before
  that read. Word 0 read for plane p belongs to the cell whose header the
  attempt carried, and word 1 belongs to the same cell as word 0. A written
  word whose lane was overwritten before the write is marked as no cell, so
  reading it is an error. The SRAM never sees a read and a write in one cycle.
- Order. Word 0 of every successful attempt is the oldest cell that has not
  left.
- Count. The queued cells, a pending append and a cell in progress never need
  more than the depth.
- Streams. A plane whose result register holds a success always has a word in
  its stream register.
- Progress. From every state the queue can empty (the liveness property "queue
  can empty"). The clock always advances, so the model cannot deadlock.

The queue is cut from 32 entries to 8. The depth enters only the wrap of the
entry number and the full-queue rules, and eight entries let four candidates
leave in one slot with cells still queued behind them. The model also ran once
at 32 entries.

Decisions
^^^^^^^^^

The specification leaves some details open, and they are settled as follows.

- The header flops of an entry are written in the cycle in which its word 0 is
  written. A partial cell that is discarded, and a cell with the active bit
  clear, leave the entry empty.
- The admission credit is set after a core reset, so a cell can complete in
  slot 0.
- Plane 0's attempt register is inactive after a core reset.
- The dispatcher finds the entry for the word-1 read of plane p as the head plus
  the number of successes on planes 0 to p-1. The head must then stay until the
  last word-1 read, which the free at the end of t = 15 gives with one cycle to
  spare.

Results
-------

=================== ===================== ============ ============= ====== ========
Model               Size                  States       Rules fired   Time   Result
=================== ===================== ============ ============= ====== ========
message             as above              2,620,207    12,438,203    114 s  no error
pipeline            8 entries             389,010      1,557,324     7 s    no error
pipeline, once      32 entries            7,245,282    29,017,020    239 s  no error
message, once       revision B priority   5,240,414    24,876,406    289 s  no error
=================== ===================== ============ ============= ====== ========

Times are wall-clock on four threads, and two thirds or more of each is
rumur's single-threaded liveness pass. The two runs made once are not part of
``make model`` and were timed while other work shared the machine. The
revision B run swaps the priority of every element at the end of every slot,
and shows that the next stepping keeps ownership, capacity, order and
progress.

Neither model found a counterexample to the specification. Every cover is
reached, among them a header that fails every plane, a port sending a cell on
every plane, the gate refusing a header after a delivery in the same slot, a
full egress queue, a cell draining before its ingress entry is freed, an
append in the edge that frees entries, an append right after the candidate
snapshot, a word-1 read at t = 14, and both ``ingress_ready`` stalls.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Each check was seen to fail on a copy of a model with one rule broken. These
runs are not part of ``make model``.

================================================ ======== ==================================================
Broken rule                                      Model    First failure
================================================ ======== ==================================================
gate compares the free count with 0 only         message  egress queue overflow
dispatcher moves past a failed head              message  entry freed without being sent
egress takes word 0 in arrival order             message  cells of one input to one output left out of order
entries freed before the word-1 reads            message  entry freed before its word 1 was read
free count sent after plane 0                    message  free count written while the last one is unused
plane set up while its last words are on the way message  channel overflow
sent entry left as queued                        message  ownership invariant
egress port 1 never drains                       message  liveness "every cell can leave"
free count never sent                            message  deadlock
free at the end of t = 13                        pipeline entry freed before its word 1 was read
word-1 read at 2p+10                             pipeline entry freed before its word 1 was read
``ingress_ready`` rule 2 removed                 pipeline attempt loaded from an empty header
rule 4 without its pending-append clause         pipeline count invariant
cursor advanced on a failure                     pipeline cells leave out of order
word 1 read from the cursor's entry              pipeline word 1 belongs to another cell than word 0
stream register not loaded                       pipeline stream invariant
plane stub never succeeds                        pipeline liveness "queue can empty"
================================================ ======== ==================================================

Cases for the testbench
-----------------------

Each counterexample above becomes a directed case at full size. Ports 0 and 1
meet in the first stage for every destination, and port 0 is the upper input
there, so port 0 wins. Every cell carries its own label and payload, so a case
can see which cell arrived and whether its words 8 to 15 belong to it.

Several cases need more than one candidate at one ingress port, although a port
accepts one cell a slot. That backlog comes from holding the egress port of the
port's head full (its ``egress_ready`` low) while the cells behind it arrive,
and then letting that egress port drain one cell, so that its ``deliver_free``
is 1 at the next t = 11.

1. Gate after a delivery in the slot. Fill egress port 5 to 31 entries with
   ``egress_ready[5]`` low, so that ``deliver_free[5]`` is 1. Then give ingress
   ports 0 and 1 one cell each for port 5 in the same slot. Port 0's cell wins
   plane 0. Port 1's header is alone on plane 1 but fails at the gate, and fails
   on planes 2 and 3, with four ``status_fail`` pulses. The egress queue holds
   32 entries, and port 1's cell follows once the drain frees one.
2. Plane order at the egress. Ingress port 3 holds a head for egress port 9,
   which is full, and behind it three cells for egress port 5, which is empty.
   When port 9 frees one entry, the head leaves on plane 0 and the three cells
   on planes 1 to 3 in one slot. They reach port 5 at t = 6, 8 and 10 and leave
   it in that order.
3. A plane-3 cell at a full ingress queue. Ingress port 0 holds a head for
   egress port 1 and behind it cells for egress ports 3 and 7, which have room.
   Ingress port 1 holds 32 cells with its head for egress port 5. Egress ports 1
   and 5 are full and then each frees one entry, so that both show a
   ``deliver_free`` of one at the same t = 11. In the next slot port 0's three
   cells win planes 0 to 2, since all four destinations are odd, and port 1's
   head leaves on plane 3. It takes the last entry of egress port 5 at the end
   of t = 10, its word 1 is read at t = 14, and its ingress entry is freed at
   the end of t = 15. The case checks that ``deliver_free[5]`` registered at the
   end of t = 11 is 0, so that every attempt for port 5 fails in the next slot
   and the queue never exceeds 32 entries. It also offers the next cell at
   ingress port 1 from t = 16, which is written into the freed entry, and checks
   that the plane-3 cell arrives with all 16 words.
4. Data state held to the last word. One ingress port sends a cell to egress
   port 2 on plane 0 in one slot and a cell to egress port 9 on plane 0 in the
   next. Words 8 to 15 of the first cell arrive at port 2 unchanged.
5. A failed head holds its queue. Ingress port 1 queues a cell for egress port
   5, which is full, and then a cell for port 9, which is empty. The second cell
   waits until the first has left, and ``status_fail`` pulses four times a slot
   meanwhile.
6. Ready with 31 cells and a pending append. Hold ingress port 1's queue at 31
   cells behind a blocked head, accept the eighth beat of one more cell, and
   offer the next beat 0 in the next two cycles. ``ingress_ready[1]`` stays low
   until a free, and no cell is lost.
7. Ready for an unwritten word. Offer beats on every cycle from t = 2 with the
   queue empty. The fourth beat is accepted at the end of t = 5, so
   ``ingress_ready`` is low in t = 6, a read cycle, and high again in t = 7. The
   cell arrives whole.
8. Retry of a failed head. Ingress port 1 holds a cell A for egress port 5 and
   behind it a cell B for egress port 9. In the slot in which
   ``deliver_free[5]`` is 2, ingress port 0 also has one cell for port 5. Port
   0's cell wins plane 0, A leaves on plane 1 (word 0 at port 5 in t = 6), and B
   on plane 2 (word 0 at port 9 in t = 8).
9. Word 1 of the right entry. In case 8, words 8 to 15 of A and of B belong to
   their own cells.
10. Fixed priority can starve a port. Offer one cell a slot at ingress port 0
    for egress port 5, keep a backlog for port 5 at ingress port 1, and let port
    5 drain one cell a slot from a full queue. ``deliver_free[5]`` is then 1 in
    every slot. Port 0 takes that entry on plane 0, and port 1 fails every plane
    for as long as this lasts. This is the base behaviour that the hot-spot
    figures record. In the message model the head of the lower input was passed
    over in three slots running.
11. Revision B can still pass a port over. With the priority swapped every slot,
    the same happens when room appears at port 5 only in slots in which port 0
    has priority. The message model reached three slots running with revision B
    as well.
12. Drain free at t = 11. With egress port 5 full, let the drain read word 1 of
    its head cell in t = 11. Under the reading proposed below,
    ``deliver_free[5]`` registered at the end of that cycle is 0 and is 1 a slot
    later.
13. A cell in slot 0. Offer the eight beats of a flagged cell in t = 0 to 7 of
    the first slot after a core reset. Under the choice made above, all eight
    are accepted without a stall.

Findings on the specification
-----------------------------

- No counterexample was found to the dispatch rules, the egress-full gate, the
  free count, plane-order commit or the ingress stalls.
- The word-1 address sets how early the free may come. With the entry found
  from the head, as chosen above, the free must follow the last read at t = 14.
  With the entry number kept for each plane instead, data would be safe with an
  earlier free. The pipeline model ran at four entries with that change,
  without the free check, and with stale data left in freed entries. It found
  no overwrite with the free at the end of t = 9, 11, 13 or 15. With the free at
  the end of t = 8, a new cell's word 0 is written at t = 13 into the entry of a
  plane-3 cell whose word 1 is read at t = 14. A freed entry is first written
  in the fifth cycle after the free, because a new cell needs four beats before
  its word 0 is written, so the free at the end of t = 15 has six cycles to
  spare against overwriting.
- The specification does not say whether ``deliver_free``, registered at the end
  of t = 11, counts an entry freed by a drain read in that same cycle. The
  ports show the difference, since one more or one less cell is delivered in the
  next slot. This note proposes that it counts the occupancy held in t = 11, so that
  the entry counts as occupied, and that the specification says so (case 12).
- The specification leaves open the admission credit after a core reset (case
  13) and when the header flops are written. The choices made are listed above.
- Neither revision promises that a waiting head eventually leaves under
  sustained many-to-one traffic (cases 10 and 11). The table of meeting
  requests in the interface notes should say that a lower input can wait for as
  long as higher inputs keep the egress port's free entries taken.

What the models leave out
-------------------------

- The message model has two inputs on one element, so it leaves out headers
  that meet in later stages, misrouted headers passing later elements, the
  retained setting of idle elements, more than two planes and queues deeper
  than two. The pipeline model uses four planes and covers the slot's timing,
  but for one port.
- Cells arrive in the message model only between the free and the candidate
  snapshot, for the reason given above.
- The pipeline model's plane stubs decide results freely, so they stand for
  every outcome of the planes and the gate but check neither.
- The egress timeline (entries taken at 2p+4, commit at 2p+20, drain reads,
  ``deliver_free`` at t = 11) is modelled only as message order. Its cycle
  arithmetic is in the specification's egress section and is for the testbench
  to confirm.
- Neither model has core or ring resets, port enables, the disabled-port
  discard, ``status_fail`` or the status registers. A disabled ingress port
  looks to the dispatcher like an idle upstream, which the pipeline model
  covers.
- Payload is followed only as the identity of each cell's two halves.
