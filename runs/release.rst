============================================
Release 1.0 (commit f7ca2dd): both revisions
============================================

Release 1.0 is named by its commits: its figures come from the run of
commit f7ca2dd described below, and commit 4a58f39 landed the documents
that give them. The repository carries no tag. Release 1.0.1 (its own
record) changes the top's rows and hand-off checks and closes several of
the items listed at the end of this record.

The release layout of revision A closes the work that followed RTL freeze,
and revision B is built from it as the plane-only ECO. One ``make signoff``
from a clean checkout built and judged both. It started at commit 187d092
(``make -k -j 3 signoff LAYOUT_THREADS=4``, with each sign-off run as
``signoff run -j 4 --record`` under a lock, so that only one ran at a time).
While the port group's run went on, the top's structure check, run alone
on the finished top, failed only on the pending row of the undriven buffer
that the top no longer has. Commit f7ca2dd removed that row and the five rows
of revision B's register names, and the checkout was moved to it before the
planes' run began. After the partitions' runs had finished, make was stopped
and started again in the same checkout with those two runs marked done
(``-o signoff-swf_port_group -o signoff-swf_planes``) and with ten jobs for
each later sign-off run; nothing was built again. Commit f7ca2dd differs
from commit 187d092 only in ``signoff/pending``, and the rows it removed
belong to the top and to revision B's planes, so every stage and check
stands for commit f7ca2dd. The sign-off figures in ``runs/signoff.csv`` were
recorded by this run.

A first release run, at commit bfe1dc2, found two faults that this run shows
fixed: an undriven buffer at the top (fixed in commit f075590) and revision
B's register names (commit 4a9bb97). Its figures are replaced here.

What changed since the third layout
===================================

- The SRAMs of the port group are clocked 50 ps ahead of the registers that
  write them, each from a clock buffer of its own, so that their inputs need
  no hold buffers (cell counts record). The group is 1.968 um narrower to
  stay at 56%.
- The planes band is 72.024 um high instead of 90.024 um: placement regions
  hold the last stage's elements in stripes across the midline, the strap
  columns are kept free of cells, and the top's channels carry twelve
  delivery links across the midline (planes band records, floorplan notes).
- Synthesis keeps each banyan element a module, so that revision B's ECO
  finds each element's inputs as nets.
- The planes' ECO round keeps 15 ps of setup, because sign-off read the
  release band's forward path 10 ps below the router in the first run on it.
- Fill removes the hard placement blockages first. In the first run on the
  release band, the rows left open under the strap columns' blockages broke
  1,884 n-wells off from the taps, and sign-off's well check failed.
- Scan stitching follows the hold-sized buffers that timing-driven placement
  puts on a partition's scan output, and removes them with the plain buffers
  behind an old scan output. Without the first, one top chain was forked at
  its scan input; without the second, the first release run left one buffer
  (``rebuffer241``) without a driver, and the top failed its structure check.
- The ECO round runs when hold is within its margin, not only when it fails.
- Revision B's ECO plans in passes: where its check by simulation finds an
  element's setting wrong, that element (or the element feeding it) is
  changed at its upper activity in the next pass. On the release planes the
  first form was wrong for nine elements, whose netlist repair had merged
  across their borders. The ECO writes its new registers' names with the
  database's escaped brackets; the first release run's bare names left
  sign-off's power run without a net of that name.

Revision A
==========

========== ============ =========== =========== ====================== ======== ========== ======= ===========
Level      Verdict      Setup, SS   Hold, FF    Die (um)               Util.    Placed     IR drop Mutants
                                                                                cells              (control)
========== ============ =========== =========== ====================== ======== ========== ======= ===========
port group PASS         +9.5 ps     +12.3 ps    238.056 x 150.024      56.3%    35,940     0.89%   93% (90%)
planes     OPEN (1)     +9.2 ps     +12.1 ps    486.072 x 72.024       8.1%     22,582     0.71%   93% (85%)
top        OPEN (2)     +41.8 ps    +10.4 ps    492.024 x 401.976      92%      23,084     1.30%   93% (100%)
========== ============ =========== =========== ====================== ======== ========== ======= ===========

(1) Only the outline goal, die_area_um2 at most 6,100 um2, is open, and it is
listed after three attempts at the band (floorplan notes).

(2) Open are the top's outline goal (197,782 um2 against at most 170,000)
and its levels check, which reads the planes' run as OPEN. The 27 other
checks passed, DRC among them (the deck on 410 of the die's 2,050 windows,
0 violations; 279,796 markers lie in the 13 rules that sign-off does not
judge), and the drop (VDD 1.03%, VSS 1.30% of the top's 2% share).

The slice places 189,426 cells (cell counts record). The top's own drop adds to the port group's
0.89%, 2.19% in all against 3% a rail (target script).

Against the third layout:

=================== ====================== ======================
Figure              Third layout           Release
=================== ====================== ======================
Slice die           495.96 x 419.976 um,   492.024 x 401.976 um,
                    208,291 um2            197,782 um2
Planes band         90.024 um high         72.024 um high
Placed cells        201,266                189,426
Port group setup,   +14.0, +2.0 ps         +9.5, +12.3 ps
hold
Planes setup, hold  +26.3, +9.6 ps         +9.2, +12.1 ps
Top setup, hold     +49.5, +5.7 ps         +41.8, +10.4 ps
Loop forward, SS    +438.8 ps              +422.0 ps
Top drop            1.96% (VSS)            1.30% (VSS)
=================== ====================== ======================

The project's scripts on revision A, in the same run:

- scan shift through every chain: 6 of 6 port group items, 6 of 6 planes
  items and 23 of 23 slice items (21 chains, 57,720 flops);
- four-state run on the RTL, the synthesized netlists and the layout's
  netlists: 3 of 3 items, 708 cycles, no unknown control output;
- flat timing on sign-off's netlists and parasitics: 42 of 42 items;
- targets that sign-off does not measure: 10 items pass, and the planes'
  utilization is the listed miss (8.1% against 54%). Channels are 9.960 um,
  the outline 1.22 to 1, SLVT 5.0% of the slice's cells, and the port
  registers' clock insertion 368.8 ps at SS with 21.6 ps of skew;
- pin orders of both revisions' final DEFs equal the committed ones.

Revision B
==========

The ECO took the release planes' final database and, in 7 passes of its
planning script, changed 119 elements by the decision gate and 9 elements at
their upper activity, where repair had merged their logic across element
borders and the check by simulation found the first form wrong. It added
282 cells (4 priority registers, 8 toggle and reset gates, 200 priority
gates, 2 copies, 12 inverters, 20 tree cells and 36 cells at the upper
activity), moved none and removed none, and routed 728 nets again.

============================== ====================== ======================
Check                          Revision A planes      Revision B planes
============================== ====================== ======================
Verdict                        OPEN (outline goal)    OPEN (outline goal)
Setup SS, func (sign-off)      +9.2 ps (520 ps        +10.1 ps (320 ps
                               attempt budget)        attempt budget)
Hold FF                        +12.1 ps               +12.1 ps
Placed cells                   22,582                 22,864
IR drop                        0.71%                  0.60%
Frozen table                   \-                     pass
ECO cells (goal at most 300)   \-                     282
Mutants (control)              93% (85%)              93% (90%)
Coverage, lines and branches   100%                   100%
Equivalence with the RTL       pass                   pass
============================== ====================== ======================

The slice of revision B is revision A's top and port groups as routed, with
the revision-B planes; only its GDS is streamed again. Its sign-off run is
OPEN on the same two items as revision A's top: the outline goal and the
levels check, which reads the revision-B planes' run as OPEN. Its 28 other
checks passed:

- frozen table against the top's database before fill: 26 of 26 items, no
  change to ports, netlist, clock tree, placement, pins, pin order, outline
  or any layer from M1 to M9;
- the 300-cell goal at the slice: 0 cells added or moved at the top;
- setup +41.8 ps and hold +10.4 ps, as at revision A's top, whose worst
  paths (into port group 1 and along the payload stage's scan chain) do not
  touch the planes;
- DRC on 410 of 2,050 windows with 0 violations, drop VDD 1.03% and VSS
  1.30%, power 214.4 mW;
- mutants 90% (27 of 30) and control 100%. The survivors are 22 and 25 of
  revision A's draw and a new one, 6: ``top_reset_n`` taken as 1 in the
  reset of the slot sequencer's ``plane_setup``. Revision A's run proved the
  same change equivalent; in revision B the proof stopped at its time limit
  without an answer and the bench did not tell it apart. Sign-off's mutated
  netlist of this run gates its select bit into the register that loads
  ``slot_cycle_next == 6``, which is ``plane_setup[3]``. By reasoning the
  change is then equivalent: in reset the counter holds 0, so the register
  loads 0, its reset value; and a pulse loaded in the first cycle of reset,
  from the count the reset caught, reaches the planes in a cycle in which
  their own reset, released and asserted in the same cycles as the
  sequencer's, holds the priority registers. Every other reader of the
  strobe is as in revision A, whose proof covered it. No proof of revision B
  confirms this, and no test can catch an equivalent change.

The project's scripts on revision B, in the same run:

- scan shift through every chain: 6 of 6 planes items (chains of 98 and 99
  flops) and 23 of 23 slice items (chains 16 to 19 at 1,388 and 1,389, one
  more than revision A);
- four-state run on the patched RTL and revision B's netlists: 2 of 2 items,
  708 cycles, no unknown control output;
- flat timing on the router's extraction: 39 of 39 items, the loop figures
  below;
- equivalence of the ECO'd planes: in the planes' sign-off run, the final
  netlist proved equal to the synthesized patched netlist and that to the
  patched RTL (5 of 5 items each, 393 registers and 2,176 outputs);
- pin orders of revision B's final DEFs: equal to the committed ones.

The planes of revision B keep four mutant survivors (0, 9, 103 and 110 of
their draw), against five in revision A's planes; the draw differs because
the RTL does.

Loop and hot spot
=================

Flat timing of the dispatch loop on the hand-off views (``make
handoff-timing-A`` and ``-B`` on this run's databases), setup and hold:

=========== ================== ================== ================== ==================
Revision    Forward, SS        Backward, SS       Forward, FF        Backward, FF
=========== ================== ================== ================== ==================
A           +419.6, +104.0 ps  +247.5, +171.0 ps  +631.2, +52.0 ps   +540.8, +79.1 ps
B           +213.9, +106.4 ps  +242.9, +171.2 ps  +522.4, +55.1 ps   +540.1, +79.2 ps
=========== ================== ================== ================== ==================

Flat timing of revision A on sign-off's own extraction gives +422.0 and
+261.1 ps of setup at SS and +46.8 and +79.9 ps of hold at FF on the forward
and backward halves. Revision B's gates cost the forward half 205.7 ps at SS
against the 200 ps that revision A kept for them; the planes' attempt budget
was cut from 520 to 320 ps to match, and both revisions meet it.

The hot-spot shares of both revisions are in the hot spot record, and this
run's bench printed the same figures for both (``runs/signoff.csv``):
ports 0, 1 and 2 at 26.67, 26.67 and 6.67 Gb/s in revision A, ports 0, 14
and 15 at 26.67, 6.67 and 26.67 Gb/s in revision B, and no other port served.

Verdict lines and excerpts
==========================

.. code-block:: text

   SIGNOFF PASS swf_port_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_planes (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_slice (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN swf_planes_revb (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN swf_slice_revb (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

From the reports (``report.json`` of each run), the open items and the
figures that close the rest:

.. code-block:: text

   swf_planes      goals  die_area_um2  fail  35009 (at most 6100)                       [open: listed]
   swf_slice       goals  die_area_um2  fail  1.9778e+05 (at most 1.7e+05)               [open: listed]
   swf_slice       levels swf_planes    fail  build/signoff/swf_planes/report.json says OPEN
   swf_slice       slack  setup/func/SS pass  0.041815 ns, egress_ready[7] to u_port_group_1/egress_ready[0]
   swf_slice       slack  hold/func/FF  pass  0.010428 ns, u_payload_stage.dispatch_data_out[1837] to [1838]/SI
   swf_slice       ir     drop/VSS      pass  1.2974 % (at most 2), 9.08 mV at u_port_group_0
   swf_slice       drc    deck          pass  ran 258 rules on 410 of the die's 2050 windows
   swf_planes_revb goals  eco_cells     pass  282 (at most 300)
   swf_planes_revb frozen placement     pass  0 changes
   swf_slice_revb  frozen netlist       pass  0 changes
   swf_slice_revb  goals  eco_cells     pass  0 (at most 300)

What failed or went unchecked
=============================

- Both revisions stay OPEN: the planes' outline goal and utilization and the
  slice's outline goal are listed misses (floorplan notes), and each top's
  levels check reads the planes as OPEN.
- Revision B's slice keeps a mutant survivor (6), on ``plane_setup[3]``,
  that revision A's run proved equivalent and revision B's proof could not
  decide; it is equivalent by the reasoning above, which nothing proves.
- The path from the new priority registers is judged inside the planes'
  sign-off run, with every other path of revision B's planes. Its own slack
  was measured only by a query of its own on an earlier trial of the ECO
  (+150.8 ps at SS), which no committed script repeats.
- The top's M9 straps reach 9 nm below the die's south edge (integration
  notes).
- No run was made with ``--release``, which would fail on the open items.
