================
Mutant survivors
================

Sign-off's mutant check draws 50 mutants at each level and runs the slice's
bench on each. At the third layout eleven of them survived, and the third
layout record gave each a reason why no output of the slice changes. Those
reasons rested on miters and a stress run that were never committed. This
record takes each survivor again from sign-off's own list, applies it to a
copy of the slice RTL, and compares that copy with the slice at every port in
every cycle. All eleven agree with the slice in every run. None of them rests
on a proof.

Mutants
=======

The mutant check ran alone at each level, on the RTL of commit 3389e5e::

    signoff run signoff/LEVEL.toml --only mutants --out build/survivors/probe_LEVEL -j 2

=========== ====================================== =========== ====================
Level       Check's line                           Check time  Survivors
=========== ====================================== =========== ====================
port group  ``PASS  mutants  2 of 2 items passed`` 294 s       24, 28, 97, 104
planes      ``PASS  mutants  2 of 2 items passed`` 255 s       0, 10, 100, 103, 110
top         ``PASS  mutants  2 of 2 items passed`` 1,045 s     22, 25
=========== ====================================== =========== ====================

These are the eleven of the third layout record. Since then only the bench
has changed (a hot-spot share run), and the RTL from which the draw is taken
is the same. A bench run cannot catch a mutant that changes no port, so the
new run leaves the list as it is.

Sign-off flattens the level, mutates one bit in one instance, and for the
partitions runs the slice's bench with the mutated partition in place of
``u_port_group_0`` or ``u_planes`` only. ``mutants/mutants.csv`` names the
instance and the change. Where it names a loop variable (the planes' egress
counts) the port was found by reading the mutated netlist beside it. Each patch in
``tests/cases/survivors`` adds a parameter that turns the change on in exactly
that instance, so the other fifteen ports keep the unmutated logic.

=========== ==== ========================================= ================================================== ==================
Level       No.  Where in the slice                        Change                                             Patch
=========== ==== ========================================= ================================================== ==================
port group  24   port 3's dispatcher (``u_port_group_0``)  ``result[1]`` taken as 1 in plane 1's              ``port_group_24``
                                                           ``on_success``, which is then ``rst_n`` alone
port group  28   port 1's dispatcher (``u_port_group_0``)  ``entry_plus_one[3]`` inverted in the t = 17       ``port_group_28``
                                                           branch, where it otherwise holds
port group  97   port 0's dispatcher (``u_port_group_0``)  ``slot_phase[6]`` taken as 1 in plane 3's word 0   ``port_group_97``
                                                           read, which then follows ``attempt[3]`` alone
port group  104  port 1's dispatcher (``u_port_group_0``)  ``same_header`` loads in every cycle, not only     ``port_group_104``
                                                           at t = 0, 2 and 4
planes      0    plane 0, stage 3, element 0               ``route_cross`` loads at every setup, also with    ``planes_0``
                                                           both inputs inactive
planes      10   plane 1, stage 3, element 5               the same, from ``upper_input_active`` taken as 1   ``planes_10``
planes      100  ``u_planes``                              ``local_rst_n`` stuck at 1, so the planes never    ``planes_100``
                                                           reset
planes      103  egress port 1's count (``u_planes``)      bit 2 of ``egress_left`` inverted in every cycle   ``planes_103``
                                                           without ``slot_start``
planes      110  egress port 2's count (``u_planes``)      bit 2 of ``egress_left - 1`` stuck at 0            ``planes_110``
top         22   port 9's dispatcher (``u_port_group_2``)  plane 0's stream window open in t = 1 too          ``top_22``
top         25   port 1's dispatcher (``u_port_group_0``)  the cursor's reset lost                            ``top_25``
=========== ==== ========================================= ================================================== ==================

Ports are slice ports. The port groups' own draw names the local port,
which is the slice port in ``u_port_group_0``.

Stress run
==========

``make survivors`` builds the mutant copy of each case with the patch
applied and every module renamed, and simulates it beside the unmutated slice
in one testbench (``tests/survivors_stress_tb.sv``). Both copies take the same
inputs, and every output of the slice is compared in four states at each
falling edge of ``clk`` and ``ring_clk`` from cycle 8 of the opening reset
on. A run fails on any difference, and also on an unknown output of the
unmutated copy, since an unknown would compare equal in both.

The stimulus changes every 200 to 4,200 cycles. Each phase draws, port by
port, the offered load, the egress drain rate (0% in one phase of six), the
share of inactive headers, cut cells and stray beats, and one destination
pattern for all ports: uniform, one hot spot, a fixed destination per port,
or a random subset. A core reset is drawn about every 3,000 cycles, half of
them 0 to 3 cycles long and the others 0 to 59 (a draw of 0 leaves ``rst_n``
high but is counted in the table below), and ring resets of 1 to 6 ring
cycles come about every 400 ring cycles. The ring carries reads and writes
of every register and of addresses above the map, and one enable write in six
clears an enable. Scan enables stay at 0, as sign-off holds them.

Each case has four runs of 2,000,000 cycles, seeds 1 to 4. Seeds 1 and 2
start every register and memory word of both copies at random, drawn apart
for each copy, seed 3 starts at zero and seed 4 in four states at unknown.
Top 25 leaves out the four-state run, for the reason in its own section
below. The ring clock runs at 10 ns, with its phase to ``clk`` set by the
seed.

A probe counts the cycles in which the register that the mutant changes
differs between the copies, which shows that the run reached the mutant's
effect. The unmutated case checks the bench itself: two identical copies
from starts drawn apart must agree.

=============== ===== ============ =========== ====== ============================= ===================
Case            Runs  Cycles       Cells       Core   Register probed, cycles       Result
                      compared     delivered   resets that differ
=============== ===== ============ =========== ====== ============================= ===================
unmutated       4     7,999,968    1,738,711   2,728  none                          equal in every run
port_group_24   4     7,999,968    1,738,711   2,728  ``result``: 0                 equal in every run
port_group_28   4     7,999,968    1,738,711   2,728  ``entry_plus_one``: 441,020   equal in every run
port_group_97   4     7,999,968    1,738,711   2,728  SRAM read data: 1,520,350     equal in every run
port_group_104  4     7,999,968    1,738,711   2,728  ``same_header``: 7,680        equal in every run
planes_0        4     7,999,968    1,738,711   2,728  ``route_cross``: 2,586,107    equal in every run
planes_10       4     7,999,968    1,738,711   2,728  ``route_cross``: 3,175,557    equal in every run
planes_100      4     7,999,968    1,738,711   2,728  ``egress_left``: 41,479       equal in every run
planes_103      4     7,999,968    1,738,711   2,728  ``egress_left``: 3,978,656    equal in every run
planes_110      4     7,999,968    1,738,711   2,728  ``egress_left``: 0            equal in every run
top_22          4     7,999,968    1,738,711   2,728  ``dispatch_valid``: 53,461    equal in every run
top_25          3     5,999,976    1,313,963   2,038  ``cursor``: 19,523            equal in every run
=============== ===== ============ =========== ====== ============================= ===================

The stimulus follows the seed and the unmutated copy's outputs only, so every
case saw the same traffic, and a copy that had differed would have failed at
its first difference. Planes 100 also changed the data state of plane 0's
first element in 94,834 cycles. For port group
24 and planes 110 the probed register never differed, because the condition
that the mutant changes never arose, which is their reason below.

In the four unmutated runs together the slice counted 17,704,389 failed
attempts, 49,372,630 port cycles with a full ingress queue, 609,536 free
counts below 4 at a slot start and 7,989,363 port cycles with the port
disabled. Each run had about 490 ring resets and 66,600 ring frames, and in
every run core resets began at all 18 slot cycles. ``make survivors
SURVIVORS_CPUS=12,14`` took 1,216 s on two CPUs, 35 to 68 s a run.

Bad inputs
==========

``make survivors-cases`` runs six mutants that sign-off's bench catches
through the same stress run, two from each draw, of which five are caught by
only one random run of the bench. A case passes only when a run ends with a
difference at a port, never on a crash. Every run of every case differed:

=============== ============================================================================ ================================
Case            Mutant, and the bench run that catches it                                    First difference, seed 3
=============== ============================================================================ ================================
port_group_26   port group 26: slice port 1's ``result[0]`` stuck at 1 (bench:               cycle 67, ``egress_valid[1]``
                ``core_reset``)
port_group_20   port group 20: ``slot_phase[17]`` inverted as slice port 0's ``attempt[0]``  cycle 946, ``ring_out_data``
                load condition (bench: ``random`` seed 1 only)
planes_19       planes 19: plane 0, stage 0, element 2 sets its route without its            cycle 405, ``egress_valid[12]``
                lower input (bench: ``random`` seed 2 only)
planes_104      planes 104: egress port 3's count-down condition inverted (bench:            cycle 12,746, ``egress_data``
                ``random`` seed 2 only)
top_24          top 24: ``next_header[2]`` of slice port 6 stuck at 1 (bench: ``random``     cycle 2,481, ``ingress_ready[7]``
                seed 1 only)
top_29          top 29: ``slot_phase[8]`` taken as 1 in slice port 11's plane 0 word 1       cycle 6,260, ``egress_data``
                read (bench: ``random`` seed 2 only)
=============== ============================================================================ ================================

The first differences of the other seeds came between cycle 67 and cycle
40,776. ``make survivors-cases SURVIVORS_CPUS=12,14`` took 53 s, since a run
ends after its tenth difference.

Proofs
======

A proof needs the whole slice, because every reason depends on all levels
leaving reset together and on the slot phase that the top hands out. At the
port group's or the planes' own pins the results and the slot phase are
free, and there the mutants do change outputs, which is why sign-off's own
proofs left them as survivors.

The equivalence checker was given the reference of the slice's RTL against the
synthesized mutant slice of ``port_group_24``, from a reset of 8 clock ticks
with every input free after it, registers free to pair, both clocks, and the
scan enables at 0. The first two attempts ran from a job written by hand in
``build/survivors/eqslice``, with a netlist of RVT cells only (137,216 cells,
57,656 of them registers). The third is ``make survivors-proof``, whose
wrapper (``tools/survivors_equivalence.py``) writes the same job with every
SS library of the kit (136,048 cells). None gave an answer:

=========================================== =========== ===========================
Attempt                                     Search      Verdict
=========================================== =========== ===========================
by hand, budget 1,500 s                     1,335 s     no answer (exit 2)
by hand, relaxed, budget 1,800 s            1,550 s     no answer (exit 2)
``make survivors-proof``, budget 1,800 s    1,478 s     no answer (exit 2), target
                                                        failed after 1,516 s
=========================================== =========== ===========================

The second attempt relaxed the start of unreset registers
(``unset_registers: chosen_after_reset``), as the first one's verdict
suggested. Each ended with no relation found between the registers:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at
   1335 s; no-proof no relation between the registers was found; the reset leaves registers unset, so
   it may hold with unset_registers: chosen_after_reset

The checker also compares the SRAMs at their pins, as it does every macro,
so it cannot prove port group 97, whose extra reads change those pins while
no register takes the data. On the bad input ``port_group_26`` (``make
survivors-proof-cases SURVIVOR_PROOF_BUDGET_S=900``) it found a difference in 79 s, at an
address pin of an SRAM:

.. code-block:: text

   Found difference for PO: $box.cell:fakeram7_64x256.addr_in[1] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The other ten survivors were not tried, since one attempt takes over 25
minutes and gave no answer. Every survivor therefore rests on the stress runs
alone. ``make survivors-proof`` fails while the checker gives no answer, and
``tests/survivors.py`` counts only the checker's exit 0 as a proof and only
its exit 1 as a difference.

Reasons
=======

Each reason below was read from the RTL and agrees with the probe figures
above.

- Port group 24. Plane 1's result for a port is high only in t = 3, the
  cycle after the planes' setup of plane 1, because each plane's last stage
  registers its arrivals only in the cycle after its setup. In t = 3 the load
  term is 1, so ``on_success`` is ``rst_n`` in both copies. The probe found
  the result register equal in every cycle.
- Port group 28. ``entry_plus_one`` is read only in t = 2, 4 and 6, through
  ``previous_success``, and is written again at the end of t = 0. The bit
  flipped at the end of t = 17 is overwritten before it is read.
- Port group 97. The extra reads fall in even cycles up to t = 14, where the
  dispatcher owns the SRAM and no write waits. A stream register captures
  only in the cycle after a read that its own condition asked for, and that
  read is the same in both copies. The SRAM's read data differs often, as the
  probe shows, but no register takes it.
- Port group 104. ``same_header`` is read only by plane 1, 2 and 3's attempt
  registers in t = 1, 3 and 5. There it holds the value loaded at the end of
  t = 0, 2 and 4, as in the slice.
- Planes 0 and 10. An element whose inputs are both inactive at setup carries
  only inactive links. Its results come from outputs that no active header
  reached, which are 0 at the last stage, and the words that pass it later
  are all zero, so a changed route or data setting swaps zeros. The last word
  of a cell has left the plane before the next data state is copied, one
  cycle after setup.
- Planes 100. Every level takes the core reset from the top's register in the
  same cycle. While the reset lasts, the planes see inactive attempts, no
  valid words, ``slot_start`` high and free counts of 4, so their registers
  settle to values that the first slot either reloads (the counts, at t = 0)
  or never reads (the settings of idle elements, as for 0 and 10).
- Planes 103. Deliveries come only in t = 1, 3, 5 and 7. The bit flips in
  every cycle but t = 0, so it is flipped twice between two odd cycles and is
  right in each of them, and t = 0 reloads the count.
- Planes 110. A delivery needs ``egress_room``, so the count is at least 1,
  and it is at most 4, since every free count is capped at the plane count.
  ``egress_left - 1`` is then 0 to 3, whose bit 2 is 0 anyway. The probe found
  the counts equal in every cycle.
- Top 22. In t = 1 the result register still holds the previous slot's plane
  0 result, so the mutant sends one more word (the previous cell's stream
  word 1). It crosses plane 0 on the new data state and reaches an egress in
  t = 3, where it lands in held word 1 of plane 0. A cell that arrives in
  this slot overwrites that word in t = 5, and without one the assembly is
  never written.
- Top 25. The cursor is read only through ``same_active`` and
  ``next_active`` and the candidate index. The candidates reset to inactive,
  so no attempt is active whatever the cursor holds, and the cursor clears at
  the first t = 17. The probe found the cursor different in 17,254 cycles,
  each time during a reset and up to the next t = 17.

Top 25 in four states
=====================

From an unknown start the mutant's ``ingress_ready`` of port 1 is unknown in
cycle 60, where the slice's is 1 (``make survivors-four-state``, which
expects this difference, 4 s). The unreset cursor stays unknown through the
opening reset, so ``cursor_now < candidate_count`` is unknown although the
count is 0, and the unknown reaches the attempt registers and the ingress.
No value of the cursor changes an output, as the two-state runs show, so in
``make survivors`` this case runs from zero and random starts only.

The project's four-state reset check catches this mutant. On the RTL with
``top_25`` applied (``make survivors-xcheck``, 3 s) it failed with 14,862
unknown samples from cycle 70 on, and its bench sent no cell:

.. code-block:: text

   FAIL xcheck/rtl: exit 0, checked_cycles 708, unknown_samples 14862, cells_sent 0, cells_delivered 0, 1 s, log build/survivors/xcheck_top_25/run/rtl.log
     XCHECK cycle 70: port group 0 dispatch_active is unknown

On the unmutated RTL the same check passed (708 cycles, no unknown sample, 16
cells sent and delivered). Sign-off's bench runs in two states, so it cannot
catch the mutant, and the check is not one of the bench's runs.

No survivor turned out observable in two states, so no test was added to the
bench.

Revision B
==========

Revision B's release run (release 1.0 record) left four survivors in the
planes' draw, 0, 9, 103 and 110, and one in the slice's, 6. The planes'
four are the same changes as revision A's planes 0, 10, 103 and 110, at the
same places; the draw numbers differ because the ECO'd RTL does. Survivor 6
was new in revision B and rested on a reason only.

``make survivors`` and ``make survivors-cases`` now run revision B's cases
too (``tests/cases/survivors/survivors_revb.txt`` and ``killed_revb.txt``).
Both copies are built from the revision-B RTL, that is revision A's sources
with the ECO's patches from ``eco/`` applied, as the ECO's make rules apply
them, and each case patch is written against that RTL. The stimulus, seeds,
starts and comparison are those of revision A's stress run above.

=============== ===== ============ =========== ====== ============================= ===================
Case            Runs  Cycles       Cells       Core   Register probed, cycles       Result
                      compared     delivered   resets that differ
=============== ===== ============ =========== ====== ============================= ===================
unmutated       4     7,999,968    1,760,901   2,688  none                          equal in every run
planes_revb_0   4     7,999,968    1,760,901   2,688  ``route_cross``: 2,406,769    equal in every run
planes_revb_9   4     7,999,968    1,760,901   2,688  ``route_cross``: 2,926,021    equal in every run
planes_revb_103 4     7,999,968    1,760,901   2,688  ``egress_left``: 3,978,395    equal in every run
planes_revb_110 4     7,999,968    1,760,901   2,688  ``egress_left``: 0            equal in every run
=============== ===== ============ =========== ====== ============================= ===================

``make survivors-revb SURVIVORS_CPUS=6,7,8,9,10,11,12,13`` ran these 20
runs, 18 to 23 s each, on the RTL of commit 9485d9f. The reasons of
revision A's planes 0 and 10, 103 and 110 above hold unchanged in revision
B: the ECO changes which input decides an element's setting in a conflict,
and an element with both inputs inactive still carries only inactive links,
whichever setting it takes; the egress counts are not touched by the ECO.

=============== ============================================================================ ================================
Case            Mutant                                                                       First difference, by seed
=============== ============================================================================ ================================
planes_revb_2   revision B planes 2: plane 0's ``priority_lower`` never toggles              cycle 85 in every seed
planes_revb_21  revision B planes 21: plane 1, stage 1, element 7 takes the other input's    cycles 105 to 3,939
                decision (``upper_decides`` inverted)
top_revb_6      revision B slice 6: ``plane_setup[3]`` loses its reset                       cycles 25,873 to 714,909
=============== ============================================================================ ================================

``make survivors-revb-cases`` ran these three in 12 runs, and every run
differed at a port, as the cases expect. The first two are bad inputs that
sign-off's bench catches.

Survivor 6 of the slice is not equivalent. The release 1.0 record reasoned
that in reset the slot counter holds 0, so the register loads its reset
value anyway. A reset of one cycle does not hold the counter: taken when the
next slot cycle is 6 (t = 5), it lets the unreset ``plane_setup[3]`` load 1,
and plane 3 then sees a setup strobe in the first cycle after the reset,
when the planes have left their own reset. Plane 3's priority register then
toggles once more than the other planes' and runs out of phase with the
reference for the rest of the run. The stress run draws resets of 0 to 3
cycles at random times, so it met this case in each seed; sign-off's bench
took its core resets at fixed times, none of them one cycle long at t = 5,
and missed it.

The bench's ``core_reset`` run now also takes a one-cycle core reset in each
of the slot's 18 cycles, each followed by a hot spot so that every plane
decides a conflict in every slot (commit ebf21c8). On the revision-B RTL
with the survivor-6 patch applied, that run failed at cycle 1,445 on egress
port 5; on the unmutated RTL of both revisions it passed.

``make survivors-revb-top-6`` gave the equivalence checker the revision-B
slice's reference against the synthesized mutant slice of ``top_revb_6``,
from the same reset and constants as revision A's proofs, with one thread, a
time budget of 1,800 s and a memory budget of 6 GB. It gave no answer (exit
2) after 733 s, when the memory budget ran out; its last lines are in the
tools notes, section Log excerpts. The target fails, as it must, since only
a named difference counts for this case. The stress runs and the bench
decide the case without it: the mutant differs.

What was not run
================

- No survivor is proved. Three attempts of the checker on port group 24 gave
  no answer, and the other ten were not tried. Of revision B's, the checker
  was not tried on the four planes survivors, which rest on the stress runs
  and the reasons above.
- The ring clock runs at exactly ten times the core period in every run, with
  one phase between the clocks for each seed. All eleven mutants sit in the
  core domain.
- Scan mode and a stopped core clock were not run.
- The patches were checked against sign-off's descriptions and its mutated
  netlists by reading, not by an equivalence proof between the two.
