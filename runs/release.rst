=================================
Release 1.0: both revisions
=================================

The release layout of revision A closes the work that followed RTL freeze,
and revision B is built from it as the plane-only ECO. One ``make signoff``
from a clean checkout built and judged both (``make -k -j 3 signoff
LAYOUT_THREADS=4 SIGNOFF_RUN="signoff run -j 4 --record"``). It started at
commit f8b9bc9, and before it reached revision B the checkout was moved on to
commit bfe1dc2, which changes only the ECO's planning script
(``eco/revision_b.py``) and documents. Every file that the revision-A stages
read is the same in both commits, so the run stands for commit bfe1dc2. The
sign-off figures in ``runs/signoff.csv`` were recorded by that run.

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
  puts on a partition's scan output. Without that, one top chain was forked
  at its scan input in the release floorplan, which the scan shift run found.
- The ECO round runs when hold is within its margin, not only when it fails.
- Revision B's ECO plans in passes: where its check by simulation finds an
  element's setting wrong, that element (or the element feeding it) is
  changed at its upper activity in the next pass. On the release planes the
  first form was wrong for nine elements, whose netlist repair had merged
  across their borders.

Revision A
==========

========== ============ =========== =========== ====================== ======== ========== ======= ===========
Level      Verdict      Setup, SS   Hold, FF    Die (um)               Util.    Placed     IR drop Mutants
                                                                                cells              (control)
========== ============ =========== =========== ====================== ======== ========== ======= ===========
port group PASS         +9.5 ps     +12.3 ps    238.056 x 150.024      56.3%    35,940     0.89%   93% (90%)
planes     OPEN (1)     +9.2 ps     +12.1 ps    486.072 x 72.024       8.1%     22,582     0.71%   93% (85%)
top        FAIL (2)     +33.1 ps    +8.9 ps     492.024 x 401.976      92%      23,674     1.30%   passed
========== ============ =========== =========== ====================== ======== ========== ======= ===========

(1) Only the outline goal, die_area_um2 at most 6,100 um2, is open, and it is
listed after three attempts at the band (floorplan notes).

(2) The top failed one structure item (below) and passed the 24 other checks
that had finished: lock, size, design, placement, equivalence, RTL, parasitics,
electrical, slack, corners, crossings, routing, grid, bench, coverage, power,
gate-level simulation, exceptions, clocks, constrained, SDC, macros, IR drop
(VDD 1.03%, VSS 1.30% of the top's 2% share) and mutants. Its DRC had read
113 of 410 windows, and its levels, goals and record checks had not run,
when the run was stopped for the release; those are not recorded. The top's
IR drop adds to the port group's 0.89%, 2.19% in all against 3% a rail.

Against the third layout:

=================== ====================== ======================
Figure              Third layout           Release
=================== ====================== ======================
Slice die           495.96 x 419.976 um,   492.024 x 401.976 um,
                    208,291 um2            197,782 um2
Planes band         90.024 um high         72.024 um high
Placed cells        201,266                190,016
Port group setup,   +14.0, +2.0 ps         +9.5, +12.3 ps
hold
Planes setup, hold  +26.3, +9.6 ps         +9.2, +12.1 ps
Top setup, hold     +49.5, +5.7 ps         +33.1, +8.9 ps
Loop forward, SS    +438.8 ps              +407.6 ps
Top drop            1.96% (VSS)            1.30% (VSS)
=================== ====================== ======================

The top's one failed item is a buffer with no driver (``rebuffer241``),
left behind the port group's old scan output of chain 9. Timing-driven
placement had put a hold-sized buffer (HB) on that output, and stitching,
which then followed only plain buffers, cut the chain there. The scan shift
run of the first release attempt found the chain forked, and the fix made
stitching follow the HB buffer, but its cleanup of the old output still
removed only plain buffers. Commit f075590 removes both, and the top's
global placement then has no undriven input; sign-off has not been run on
it since.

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
Verdict                        OPEN                   FAIL (power, ir,
                                                      parasitics)
Setup SS, func (sign-off)      +9.2 ps (520 ps        +10.1 ps (320 ps
                               attempt budget)        attempt budget)
Hold FF                        +12.1 ps               +11.9 ps
Placed cells                   22,582                 22,864
Frozen table                   \-                     pass
ECO cells (goal at most 300)   \-                     282
Mutants (control)              93% (85%)              93% (90%)
Coverage, lines and branches   100%                   100%
Equivalence with the RTL       pass                   pass
============================== ====================== ======================

The failed checks share one cause. The ECO gave its new registers the names
of the register record with bare brackets, while the database holds every
other flat name with its brackets escaped. Sign-off's power run then found no
net of that name, and the 20 nets at the new registers read as partly
annotated. Commit 4a9bb97 escapes the names. A run of the ECO with that
commit in a clone of its own planned and routed the same 282 cells; sign-off
has not been run on it. The slice's sign-off run of revision B had not
finished when the session that made the release ended, so it is not
recorded.

Scripts on revision B, in a clone at the content of commit bfe1dc2, whose
final databases equal the release run's:

- scan shift through every chain: 6 of 6 planes items and 23 of 23 slice
  items, with the planes' chains at 98 and 99 flops and the top's chains 16
  to 19 at 1,388 and 1,389 (one more than revision A);
- four-state run on the patched RTL and revision B's netlists: 708 cycles,
  no unknown control output;
- equivalence of the ECO'd planes with the patched RTL: equivalent;
- pin orders of revision B's final DEFs: equal to the committed ones;
- hand-off views of revision B (``make handoff-B``) and flat timing on them
  (``make handoff-timing-B``): 39 of 39 items pass.

The path from the new priority registers was measured only by a query of
its own on an earlier trial of the ECO (+150.8 ps at SS), which no committed
script repeats.

Loop and hot spot
=================

Flat timing of the dispatch loop on the hand-off views, setup and hold:

=========== ================== ================== ================== ==================
Revision    Forward, SS        Backward, SS       Forward, FF        Backward, FF
=========== ================== ================== ================== ==================
A           +407.6, +116.5 ps  +260.7, +157.7 ps  +621.8, +61.5 ps   +549.9, +69.1 ps
B           +201.2, +118.9 ps  +256.1, +157.9 ps  +512.8, +64.2 ps   +549.2, +69.2 ps
=========== ================== ================== ================== ==================

The hot-spot shares of both revisions are in the hot spot record; the
release run's bench printed the same figures for revision A.

What failed or went unchecked
=============================

- The top of revision A failed its structure check, and revision B's planes
  their power, drop and parasitics checks, for the causes above; both fixes
  wait for a sign-off run.
- The slice of revision B was not signed off: its run waits for the top's,
  which had not finished.
- The project's flat timing and target scripts of revision A read the top's
  sign-off report, which the stopped run did not write, so they did not run
  in the release run. The scan shift run through every chain (6, 6 and 23
  items) and the four-state run (3 items) of revision A passed on the release
  run's layouts, and so did the pin orders of both revisions; the loop figures
  above come from flat timing of the hand-off views.
- No run was made with ``--release``, which would fail on the open items.
