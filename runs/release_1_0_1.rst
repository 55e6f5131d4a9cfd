====================================================
Release 1.0.1 (commit d7b8810): hand-off corrections
====================================================

Release 1.0.1 corrects the hand-off of release 1.0 (commit f7ca2dd, release
1.0 record) where chip integration would have tripped over it. The RTL, the
partitions' layouts and revision B's ECO are those of release 1.0. The top
was placed, routed and signed off again, because its rows now start one row
inside the die, and revision B's slice was judged again against it.

Both revisions were built with one ``make -k -j 3 signoff LAYOUT_THREADS=4``
from a clean clone of commit d7b8810, with each sign-off run as ``signoff
run -j 6 --record`` under a lock, so that only one ran at a time. It took
137 minutes and ended with exit 0. ``make -k handoff HANDOFF_THREADS=4``,
``make -k -j 2 handoff-timing-A handoff-timing-B handoff-cases`` and ``make
-k layout-pictures cell-kinds`` followed on the same build, all with exit 0
(143 minutes in all). ``runs/signoff.csv`` was recorded by this run, and
``runs/pictures`` holds its pictures. The hand-off folders of this run
carry the integration notes of commit d7b8810; the notes with this run's
figures landed after it, and ``make handoff`` of a later commit copies
them in.

Two earlier starts do not count. A trial of commit 3e2dd02 showed that the
committed supply bumps no longer matched the top's moved straps (the
project's bump check failed, so the top was not signed off), and commit
47b3902 wrote them again. Its clone also lay where sign-off could not find
the locked limits, so its lock check did not apply. The first start of the
release run was stopped by mistake after 12 minutes; its build folder was
emptied and the run started again from the same clean clone.

What changed since release 1.0
==============================

- The top's rows, and with them its rails, power grid and cell wells, start
  0.27 um (one row) inside the die at every edge (``core_margin`` in the
  top's floorplan settings). Release 1.0 put the core on the die's edge, so
  the M9 straps reached 9 nm and the abstract's obstructions 23 nm below the
  south edge. The core is 491.454 x 401.220 um inside the unchanged
  492.024 x 401.976 um die.
- ``make handoff`` checks that every shape of each level's LEF, DEF and GDS
  lies inside that level's die (``flow/die_shapes.py``), for both
  revisions; ``make handoff-cases`` shows it failing on a shrunken LEF and a
  moved DEF die.
- The committed supply bumps (``signoff/swf_slice_power.toml``) were
  written again from the new top, 912 points on each rail as before.
- The bench's core reset run takes a one-cycle reset in each cycle of the
  slot (mutant survivors record, section Revision B).
- Revision B's flat timing judges the path from the four new priority
  registers, at SS and FF, on the router's extraction, on sign-off's
  extraction (``flat-timing-revb-signoff``, part of ``make signoff``) and on
  the hand-off views.
- ``make eco-route-changes`` counts which nets revision B's ECO routed again
  and which others the router moved (``eco/route_changes.py``).
- The slice's pending outline rows cite the floorplan notes' lower bound
  (section Lower bound of the slice outline).

Verdicts
========

========== ================================ ================================
Level      Release 1.0 (f7ca2dd)            Release 1.0.1 (d7b8810)
========== ================================ ================================
port group PASS, 28 passed                  PASS, 28 passed
planes A   OPEN on goals, 26 passed         OPEN on goals, 26 passed
top A      OPEN on levels, goals; 27 passed OPEN on levels, goals; 27 passed
planes B   OPEN on goals, 27 passed         OPEN on goals, 27 passed
slice B    OPEN on levels, goals; 28 passed OPEN on levels, goals; 28 passed
========== ================================ ================================

.. code-block:: text

   SIGNOFF PASS swf_port_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_planes (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_slice (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN swf_planes_revb (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_slice_revb (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The open items are the listed rows of ``signoff/pending`` only: the outline
goals of the planes and the slice, and the top's levels check, which reads
the planes' OPEN run. The partitions' figures equal release 1.0's to the
last digit, since their inputs did not change.

What moved
==========

=============================== ======================= =======================
Figure                          Release 1.0             Release 1.0.1
=============================== ======================= =======================
Top LEF, lowest shape           y = -0.023 um           y = 0 (inside the die)
Shapes outside any die          top LEF, DEF and GDS    none (9 of 9 items per
                                                        revision)
Top core area                   197,664 um2             197,181 um2
Top setup, SS (sign-off)        +41.8 ps                +55.1 ps
Top hold, FF (sign-off)         +10.4 ps                +6.9 ps
Top drop, VDD and VSS           1.03%, 1.30%            1.13%, 1.21%
Top placed cells                23,084                  22,164
Slice placed cells, A           189,426                 188,506
Top power (sign-off)            214.3 mW                214.2 mW
DRC, 410 of 2,050 windows       0 (279,796 markers in   0 (280,153 markers in
                                unjudged rules)         unjudged rules)
Loop forward, SS, hand-off A    +419.6 ps               +413.4 ps
Loop forward, SS, hand-off B    +213.9 ps               +208.7 ps
Loop forward, SS, sign-off RC A +422.0 ps               +411.9 ps
Slice B mutants (control)       90% (100%)              93% (100%)
=============================== ======================= =======================

The top's worst setup path still runs from ``egress_ready[0]`` into port
group 0. Its worst hold path at FF now runs from ``egress_ready[15]`` into
port group 3 (+6.9 ps) instead of along the payload stage's scan chain
(+10.4 ps), after the top was placed and routed again with one row fewer at
each edge. Both revisions' slices read the same top
figures, since revision B keeps the top as routed.

From the top's report (``report.json``):

.. code-block:: text

   swf_slice  slack setup/func/SS pass  0.055127 ns (at least 0), egress_ready[0] to u_port_group_0/egress_ready[0]
   swf_slice  slack hold/func/FF  pass  0.006865 ns (at least 0), egress_ready[15] to u_port_group_3/egress_ready[0]
   swf_slice  ir    drop/VDD      pass  1.1349 % (at most 2), 7.94 mV at u_port_group_3 (370.032, 80.139)
   swf_slice  ir    drop/VSS      pass  1.2053 % (at most 2), 8.44 mV at u_port_group_0 (121.992, 321.453)
   swf_slice  drc   deck          pass  ran 258 rules
   swf_slice  goals die_area_um2  fail  1.9778e+05 (at most 1.7e+05) [open: listed]

Revision B
==========

The planes' ECO is release 1.0's: 282 cells added, none moved or removed,
setup +10.1 ps and hold +12.1 ps at sign-off, drop 0.60%. Revision B's slice
passed its frozen table against the new top, 26 of 26 items, with no change
to ports, netlist, clock tree, placement, pins, pin order, outline or any
layer from M1 to M9.

Routing counts. The ECO's own count is 728 nets, the nets that it destroyed
and routed again: 282 new nets and 446 existing nets that gained or lost a
pin. Sign-off's ``nets_rerouted`` is 874, every net whose wires differ from
the start layout. ``make eco-route-changes`` on this run's DEFs (the
start and final DEFs of revision B's planes) shows where the 146 come from: the detailed router also moved the wires of 154 nets that
the ECO did not touch, as it cleared room for the new wires, so 882 nets
changed in all; 8 of the 282 new nets have one pin and no wires, which
sign-off does not count (882 - 8 = 874).

Those 8 nets are a weakness of the ECO found here. Each is the output of an
``_n`` copy of an element's priority gate (an AO21x2) that the plan adds but
that drives nothing, because that element needs only the true polarity. The
8 cells do no harm to function or timing, but they are dead and count
against the 300-cell goal; without them the ECO would be 274 cells. The ECO
was left as it is in this release.

Priority path. The path from the four priority registers to the elements'
route settings, as revision B's flat timing now reports it (setup, hold):

====================== ================== ==================
Timing                 SS                 FF
====================== ================== ==================
Router's extraction    +57.7, +99.5 ps    +436.4, +40.0 ps
Sign-off's extraction  +59.8, +100.8 ps   +443.6, +40.7 ps
Hand-off views         +59.8, +100.8 ps   +443.6, +40.7 ps
====================== ================== ==================

The worst path in each runs from plane 2's ``priority_lower`` to
``route_cross`` of its stage 3, element 5. The +150.8 ps of the release 1.0
record came from a query on an earlier trial of the ECO and does not stand.
In the release ECO the legalizer moved plane 2's priority register, the
start of this path, 15.3 um to find a free site (the ECO's log).

Mutants. Sign-off's draw at revision B's slice now leaves only 22 and 25,
as at revision A; 6 (the reset of ``plane_setup[3]``) was caught by the
bench's core reset run. Revision B's planes keep 0, 9, 103 and 110, which
the stress runs show equal to the planes (mutant survivors record, section
Revision B).

The project's scripts
=====================

All passed in the same run:

============================= ============= ================
Script                        Revision A    Revision B
============================= ============= ================
Scan shift, every chain       6, 6 and 23   6 and 23 items
                              items
Four-state run                3 items       2 items
Flat timing, router's RC      \-            46 items
Flat timing, sign-off's RC    42 items      43 items
Targets and drop              10 items      \-
Pin orders                    3 levels      3 levels
Hand-off flat timing          39 items      43 items
Hand-off shape check          9 items       9 items
============================= ============= ================

What failed or went unchecked
=============================

- Both revisions stay OPEN on the listed rows: the planes' outline goal and
  utilization, the slice's outline goal (at least about 186,200 um2 under
  the specification's rules, floorplan notes) and each top's levels check.
- Revision B's ECO leaves 8 cells with unloaded outputs (above).
- The equivalence checker gave no answer on revision B's top survivor 6
  (it ran out of its memory budget); the stress runs and the bench show
  the mutant different. Revision B's four planes survivors and revision A's
  eleven rest on stress runs and reasons, not on proofs.
- The global-route overflow of this run was not read.
- No run was made with ``--release``, which would fail on the open items.
