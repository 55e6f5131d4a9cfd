====================
Hot spot at overload
====================

Revision A resolves every conflict at a banyan element for the upper input.
Revision B swaps each plane's priority at every setup, so that the lower input
wins in the plane's odd-numbered attempts after a core reset (revision B
priority, in the specification). Both revisions were driven with a hot spot at
overload, in the testbench on the RTL and in the reference model, to record
which ingress ports get the bandwidth of the hot egress port.

Set-up
======

- Every ingress port offers cells back to back to egress port 5 from t = 0 of
  slot 2 after the core reset. A port completes at most one cell a slot
  (26.67 Gb/s), so 16 cells a slot are offered.
- ``egress_ready[5]`` is always high, so port 5 drains one beat a cycle, which
  is 2.25 cells a slot or 60 Gb/s of payload.
- A share is the number of cells of one ingress port that leave egress port 5
  in slots 64 to 563 (9,000 cycles), counted at beat 0, in Gb/s of payload (480
  bits a cell). By slot 64 the queues of the starved ports are full, and the
  free count of port 5 repeats every four slots.
- The testbench run ``+test=hotspot_share`` counts the shares at the ports and
  compares them with the counts of its own model, which also checks every port
  in every cycle. It fails unless port 5 presents a beat in every cycle of the
  window. The bench takes ``+revision=A`` (the default) or ``+revision=B``, and
  the bench patch for revision B (``eco/revision_b_bench.patch``) only makes B
  the default.
- ``python3 tests/hotspot_share.py`` offers the same traffic to the Python
  reference model and prints the same lines. For both revisions its FIGURE
  lines are identical to the bench's.

The runs were made on commit 551fe3f with the testbench and model changes
that come with this record. Revision B ran in a copy of the repository with
both revision-B patches applied::

    bash tools/bench.sh build/revb_bench/sim_a
    bash tools/model_compare.sh build/revb_bench/compare_a
    python3 tests/hotspot_share.py

    rsync -a --exclude build ./ build/revb_bench/repo/
    cd build/revb_bench/repo
    patch -p1 < eco/revision_b_rtl.patch
    patch -p1 < eco/revision_b_bench.patch
    bash tools/bench.sh ../sim_b
    bash tools/model_compare.sh ../compare_b

Shares
======

Gb/s of payload at egress port 5, by ingress port:

============ ========= ========= ========= =========
Ingress port A, bench  A, model  B, bench  B, model
============ ========= ========= ========= =========
0            26.67     26.67     26.67     26.67
1            26.67     26.67     0.00      0.00
2            6.67      6.67      0.00      0.00
3 to 13      0.00      0.00      0.00      0.00
14           0.00      0.00      6.67      6.67
15           0.00      0.00      26.67     26.67
total        60.00     60.00     60.00     60.00
============ ========= ========= ========= =========

The bench printed these cells in the 500 slots (the model printed the same)::

    revision A: 500 500 125 0 0 0 0 0 0 0 0 0 0 0 0 0
    revision B: 500 0 0 0 0 0 0 0 0 0 0 0 0 0 125 500

Both revisions keep port 5 busy in every cycle, and under uniform traffic the
workload run carries 26.67 Gb/s on every port in both (``bench_port_gbps``).

Revision A
----------

Headers for one output keep their link order through a plane, so where
several meet, the lowest-numbered port wins in every plane. The free count of
port 5 runs 2, 2, 3 and 2 over every four slots, which is the drain's nine
cells. Port 0 wins plane 0 in every slot and port 1 wins plane 1, each with the
one cell it completed in the slot before. Port 2 takes the third entry once in
four slots. Ports 3 to 15 never win. Their queues fill to 32 cells and their
``ingress_ready`` stays low, so the high-numbered ports are starved for as long
as the hot spot lasts.

Revision B
----------

Every plane sets up once a slot, so all four planes hold the same priority in
a slot: the upper input wins in even slots after the reset and the lower input
in odd ones. Port 0 wins in even slots and port 15 in odd ones, each with the
two cells it completed since its last win, so both carry their full rate.
In this run the slot with a free count of 3 is always odd, and its third entry
goes to port 14, the next port in the lower-first order. With the traffic
started one slot later (``--start-slot 3 --first-slot 65``) the model gives
that entry to port 1 instead, and ports 0 and 15 keep 26.67 Gb/s.

Revision B thus gives port 15 its full rate where revision A gave it nothing,
but it does not share the hot port. Ports 1 to 13 still get nothing, against
an even share of 3.75 Gb/s a port. This is the fixed winning order within a
slot that the design review expected to favor some ports under many-to-one
traffic.

Bench and model runs
====================

================================== ============================ ==============
Run                                Revision                     Result
================================== ============================ ==============
``tools/bench.sh``, 12 runs        A on the A RTL               12 passed
``tools/bench.sh``, 12 runs        B on the B RTL (copy)        12 passed
``tools/model_compare.sh``         A                            9 passed
``tools/model_compare.sh``         B (copy)                     9 passed
================================== ============================ ==============

The traced ``hotspot_share`` run agreed with the Python model in every cycle
for both revisions (14,233 cycles for A, 14,243 for B). The bench names its
revision on a ``revision`` line before the trace, and the replay takes the
model's revision from it.

Sign-off's checks ``lock,design,bench`` (``-j 2``) ran as follows. The
design file does not list ``+test=hotspot_share`` yet, so sign-off also ran on copies
whose design file adds it as the twelfth run. In the copies, sign-off found no
locked limits to compare with, so lock was not applicable.

========================== ============= ===== ====== ===== ==============
Where                      Bench runs    lock  design bench Simulation
========================== ============= ===== ====== ===== ==============
repository, revision A     11            PASS  PASS   PASS  5.6 s
copy, revision B           11            N/A   PASS   PASS  6.4 s
copy, revision A           12            N/A   PASS   PASS  7.6 s
copy, revision B           12            N/A   PASS   PASS  7.8 s
========================== ============= ===== ====== ===== ==============

Every run gave ``bench_port_gbps`` 26.67. With the twelfth run, sign-off also
reported ``bench_hotspot_share_port_15_gbps`` 0 for revision A and 26.67 for
revision B, and ``bench_hotspot_share_total_gbps`` 60 for both.

Checks seen to fail
===================

- The revision-A bench (this repository) on the revision-B RTL (a copy with
  only the RTL patch) failed all 12 runs. The first mismatch came in cycle 117,
  t = 5 of slot 2, when the first cell routed in slot 1, the first slot with
  the priority swapped, reached the egress::

      ERROR cycle 117: egress 0: valid 1 first 1 data a8d8eb8980000660, model 1 1 c41a9b9280000050 (t 5)

- The revision-B bench (a copy with only the bench patch) on the revision-A
  RTL failed all 12 runs, also from cycle 117.
- The share comparison fails by itself as well. Its errors fell beyond the 40
  that the bench prints, so they were read once in a scratch copy with the print
  limit raised::

      ERROR cycle 10227: hot spot share: ingress 1 has 500 cells at egress 5, model 87

- The revision-B trace of ``hotspot_share``, replayed without its revision
  line on the revision-A model, failed in 14,040 of 14,243 cycles from cycle
  153. ``tests/test_model.py`` replays ``tests/cases/trace_four_ports.txt`` on
  revision B and expects it to fail.
- ``tests/cases/bench_runs_revision_b.txt`` lists every bench run with
  ``+revision=B``, and ``bench_runs_revision_a.txt`` with ``+revision=A``. Each
  must fail on the other revision's RTL, and each failed all 12 runs there
  (``bash tools/bench.sh build/revb_bench/sim_a_rtl_revision_b_runs
  tests/cases/bench_runs_revision_b.txt`` in the repository, and the other in
  the revision-B copy).

A permutation
=============

A permutation offers no egress port more than one port's cells, yet
revision A can still leave a port without service. Ingress port i sends every
cell to egress port perm[i], perm = 9 2 3 14 13 5 7 4 8 10 6 0 12 11 1 15,
with ``egress_ready`` high on every port and every port enabled. The
reference model (``model.traffic.run``) was run on commit 7898e4f for 300
slots at one cell a slot, counting each port's accepted cells in slots 100
to 299, and for 1,700 slots at 15 cells in 16 slots, every port skipping
the same slot of 16, counting slots 100 to 1,699:

=========================== =============== ===============
Load                        Revision A      Revision B
=========================== =============== ===============
One cell a slot, 26.67 Gb/s port 11: 0 of   every port 200
                            200 cells;      of 200
                            the others 200
15 in 16 slots, 25 Gb/s     port 11: 6.67   every port 25.0
                            Gb/s; the       Gb/s
                            others 25.0
=========================== =============== ===============

Port 10 (to 6) and port 11 (to 0) meet at one stage-0 element and ask for
its output 0. A hook on the model's plane attempt counted both active in all
800 attempts of the last 200 slots at one cell a slot, so port 10, the upper
input, won every one; where port 10 itself then fails or succeeds further on
was not traced. At 15 in 16
slots port 11 gets one cell in four slots, and its source held 1,139 cells
that the ingress had not taken by the end of the run; how port 10 leaves it
those slots was not traced. Revision B's swapped priority lets port 11 win
in the odd-numbered attempts. The requirements set
upper-input-wins, identical planes and no randomizer stage for the base, so
this is documented in the specification (Plane count), the interface notes
(Where requests meet), the integration notes and the README, and the RTL is
unchanged. The testbench was not run on this traffic.

What was not run
================

- Sign-off's coverage, mutants and gate-level checks were not run with the
  new run or on revision B. The revision-B planes netlist does not exist yet.
- Only egress port 5 and full-rate draining were measured. A hot port that
  drains more slowly, or hot spots on several ports at once, were not tried.
