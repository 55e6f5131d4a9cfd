Protocol models
===============

Dispatch is a protocol between the dispatchers, the planes and the egress
queues, and keeping cells owned, whole and in order through it is the main job
of the slice. We checked it before the RTL with two Murphi models in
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
leave in one slot with cells still queued behind them. We ran the model once
at 32 entries as well.

Decisions
^^^^^^^^^

The specification leaves some details open, and we chose as follows.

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
accepts one cell a slot. We get that backlog by holding the egress port of the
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
  earlier free. We ran the pipeline model at four entries with that change,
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
  next slot. We propose that it counts the occupancy held in t = 11, so that
  the entry counts as occupied, and that the specification says so (case 12).
- The specification leaves open the admission credit after a core reset (case
  13) and when the header flops are written. Our choices are listed above.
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
