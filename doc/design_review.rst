=============
Design review
=============

The plan was reviewed against the requirements before design work by
reviewers who had no part in it, working concrete cases through it and
recomputing its budgets. A second reading of the plan later added two cases
(S1 and S2). Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A row whose
cover is not yet run says so.

Ordinary operation
==================

==== ========================================== ======== ========================================== ===================================
ID   Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ===================================
O1   Port 15 is the lower input of every        serious  Four planes, unless the reference model    Plane-count runs of the reference
     element. At three planes it carried about           shows that three carry the port share on   model (runs, plane count); the
     0.80 cell a slot under uniform traffic at           every port.                                bench's workload figure
     the port share (21 Gb/s).                                                                      ``port_gbps``
O2   A short header queue leaves later headers  minor    The activity bit and destination of all    Ingress RTL; SRAM schedule in the
     only in SRAM word 0, so a backlog costs a           32 queued cells are held in flops.         specification
     third read per cell.
O3   The die height fitted neither band height. minor    Outline restated for four planes; band     Planes band study (runs)
                                                         height set by the routing runs.
==== ========================================== ======== ========================================== ===================================

Limits, errors and mode changes
===============================

==== ========================================== ======== ========================================== ===================================
ID   Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ===================================
L1   A core reset after three beats of a cell   serious  ``ingress_first`` and ``egress_first``;     Bench run ``core_reset``
     makes the fourth beat the header, and               beats after a reset are dropped until a
     every later cell stays misframed. The               flagged one.
     egress cuts cells the same way.
L2   A ring read during a core reset, or with   serious  Four-phase copy of the status registers,   Bench runs ``registers`` and ``ring_reset``
     clk stopped, stalls or returns stale data;          answered as not available during a core
     after a ring reset alone an old                     reset, before the first copy and after a
     acknowledge pairs with a new request.               64-cycle wait.
L3   A header with the activity bit clear       serious  The ingress discards such cells.           Bench runs ``framing`` and ``random``
     fails every plane and blocks its port.
L4   The next revision's extra gate in every    serious  The planes' forward budget keeps 200 ps    Planes' sign-off (+42 ps with the
     element adds 90 to 200 ps to the loop's             in reserve; the new flop is synchronously  reserve held); flat timing across
     forward half, and only the planes may               reset.                                     the levels not yet run
     change.
L5   The planes band needs 85 to 90 um at four  serious  Outline sized for four planes at about     Planes band study (runs)
     planes, more than the outline left.                 466 by 400 um; set at RTL freeze.
L6   With two entries free and planes 0 and 1   minor    The egress sends its free count capped at  Bench runs ``hotspot`` and
     delivering nothing, plane 2's cell was              P, and the planes subtract same-slot       ``full_queues``
     refused.                                            deliveries.
L7   The ring-clock scan chain was timed        minor    Each chain's scan ports are timed against  Shift-mode constraints; sign-off
     against clk.                                        its own clock.                             timing in shift mode
L8   The next revision still has a fixed        minor    Hot-spot throughput of both revisions goes Bench run ``hotspot`` (base only
     winning order in each slot, which can               into the hand-off.                         so far)
     favour some ports under many-to-one
     traffic.
S1   Disabling a port was undefined. If its     serious  A disabled port's egress discards queued   Bench run ``disable``
     egress stops draining, its queue fills,             and arriving cells, and its ingress stops
     every head cell for it fails on every               and restarts at cell boundaries.
     plane, and the whole slice blocks.
S2   A flagged beat in mid-cell did not         serious  An accepted flagged beat always starts a   Bench run ``framing``
     restart the cell, so a cell cut by the              new cell and discards a partial one.
     segmenter misframed the port for good.
==== ========================================== ======== ========================================== ===================================

Budgets
=======

==== ========================================== ======== ========================================== ===================================
ID   Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ===================================
B1   At 54% the band is about 20 um high and    serious  Three floorplans of the band are tried and Planes band study (runs)
     carries about 480 midline wires against             recorded before the utilization target is
     2,180 needed at four planes.                        listed as missed.
B2   Port 0 to port 15 with 460 um of wire      serious  Stage 3, the west-east exchange, sits at   Placed loop timing (runs)
     leaves about 100 ps on the loop's forward           the band's midline; SLVT is allowed on the
     half, less than the next revision needs.            loop.
B3   The egress budget appeared to lose the     serious  One latency for the port registers of all  Port group's clocks check (port
     clock latency; what remains is the skew of          four port groups; the top balances the     skew 13 ps); across the four
     port registers across four port groups.             partitions' clock pins.                    groups not yet run
B4   The SRAM's 55 ps derated hold fails every  minor    Hold buffers counted and given room at the Port group's sign-off (hold +9.7 ps
     SRAM input driven from a flop at FF.                SRAM pin edge.                             at FF)
B5   The port group outline gave 58%, not 56%.  minor    Outline set from the first synthesis.      Floorplan check script
==== ========================================== ======== ========================================== ===================================

Revision B
==========

The priority swap of revision B changes the architecture, so its plan was
reviewed the same way against the requirements alone. Each row gives the
case worked through, its severity, the fix or the reason for none, and the
run that covers it.

==== ========================================== ======== ========================================== ===================================
ID   Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ===================================
R1   Every ingress port offers to one egress    serious  None within the change that the            Bench run ``hotspot_share`` in both
     port at overload. Each plane is then a              requirements allow, which is one register  revisions, against the reference
     fixed tournament, and swapping every                a plane. A 4-bit slot count shared by the  model (runs, hot spot at overload):
     element reverses its order, so revision B           planes, with stage s swapped by bit s,     revision A gives ports 0, 1 and 2
     has two winning orders. Ports 0 and 15              served every port in the review's slot     26.67, 26.67 and 6.67 Gb/s and
     take planes 0 and 1 in turn, and the ports          model. It needs the customer's approval    revision B gives ports 0, 14 and
     in the middle of either order starve as             and is not built. The specification says   15 26.67, 6.67 and 26.67 Gb/s; the
     in revision A.                                      that revision B does not serve every port  other 13 ports get nothing in
                                                         under a single hot spot.                   either revision
R2   If the planes left reset a cycle after the moderate The RTL resets the planes' local register  Bench runs ``core_reset`` and
     slot sequencer, plane 0's first strobe              and the sequencer from the same register   ``hotspot_share`` in revision B,
     would fall in reset, its register would             stage, so both leave reset in t = 0 of     compared cycle for cycle at every
     miss one toggle, and plane 0 would run in           slot 0 and plane 0's first strobe toggles  port with a model whose four
     the opposite phase from the others.                 it. The specification now states the       registers toggle once a slot from
                                                         phase by slot: the lower input has         slot 0
                                                         priority in odd slots in every plane.
R3   The ECO's cell count was not shown, and    moderate The ECO stage counts added, removed and    ECO stage counts; revision B
     one 2:1 select an element with buffers for          moved cells against the revision-A         sign-off goal ``eco_cells`` at
     a 32-load net comes near 300 cells.                 database and fails above 300; the          most 300
                                                         revision-B configurations hold it as a
                                                         goal.
R4   The new register drives 32 elements across minor    Place it at its plane's elements and       Flat timing of revision B, paths
     the band; its path to the last-stage                buffer its net; quote the loop's slack as  from the priority registers listed
     registers may become the worst forward              the worse of the dispatcher's path and     beside the dispatcher's
     path.                                               the register's path. No multicycle path.
R5   Four more gates on the forward half at SS  none     None needed: about 44 ps a gate, 175 ps    Flat timing of the loop in both
     with 4 fF loads.                                    for four, within the 200 ps kept.          revisions
R6   Hold on the forward half at FF.            none     None needed: the change only lengthens     Flat timing at FF in both revisions
                                                         paths, and new paths start at a register.
R7   First slot and unknowns after a reset.     none     None needed: the register resets to 0      Four-state run of revision B
                                                         with the plane, two edges after rst_n.
R8   Scan shift and capture.                    none     None needed: the register is a scan flop;  Scan shift run through every chain
                                                         each of its chains grows by one.           of revision B
R9   Equivalence of the patched netlist.        none     None needed: the four registers toggle in  Equivalence of revision B's netlist
                                                         different cycles and can't be merged.      with the patched RTL
R10  The payload must follow the registered     none     None needed: the data state copies the     Bench, both revisions
     route, not the live decision.                       route state register.
==== ========================================== ======== ========================================== ===================================

On the layout of release 1.0.1 (release 1.0.1 record) the ECO added 282
cells and moved none (R3), the forward half kept +208.7 ps at SS and +58.1
ps of hold at FF in revision B on the hand-off views (R4 to R6), and the
four-state run, the scan shift run through every chain and the equivalence
of the ECO'd planes passed (R7 to R9). The path from the priority registers
(R4) keeps +59.8 ps of setup at SS and +40.7 ps of hold at FF, as revision
B's flat timing reports it on sign-off's extraction and on the hand-off
views.

The 1100 MHz grade
==================

The grade's plan and limits were read against the base's records for budget
faults (G1 to G3), the grade's first layouts added two more (G4, G5), and
release 1.1 three (G6 to G8).

==== ========================================== ======== ========================================== ===================================
ID   Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ===================================
G1   The grade inherits the base's outline      serious  No goal eased. The grade keeps the base's  The grade's sign-off and its rows
     misses: the planes' 6,100 um2 and the               outlines and starts OPEN on those rows,    in signoff/pending (release 1.1
     slice's 170,000 um2 goals and the planes'           whose reasons cite the base's three        record)
     54% utilization are out of reach at any             attempts and its bound; the README says
     clock (about 186,200 um2 at best,                   the grade is not signed off.
     floorplan notes).
G2   The top's egress_ready path keeps +55.1 ps serious  The top's port buffer and wire took 20 ps  The slice's setup at SS; the top's
     at 1.0 GHz, so about +0.1 ps at 909 ps              of their 50 ps, so the port group's 414 ps ten worst port paths in the grade's
     with 364 ps outside the slice.                      budget stands. Its hold buffers at FF sat  first placement record and the
                                                         on the setup path (about 110 ps); the      release 1.1 record
                                                         grade repairs the egress_ready cone with
                                                         fast buffers only.
G3   The port group's static drop, 0.89% at 2.0 serious  The first whole run read 1.06% on VSS at   The port group's ir check and the
     mW a SRAM, comes near its 1% share at 2.2           the SRAM clock buffers. The grade halves   summed drop of the targets script
     mW and 10% more power.                              the M5 strap pitch inside the same         (release 1.1 record)
                                                         footprint (0.33%).
G4   The payload crosses the planes between two serious  Budgets from flat timing: the planes keep  The planes' and the slice's setup
     top registers; at 909 ps with every budget          550 ps of the cycle in every grade, the    at SS; flat timing of the grade
     scaled, the planes have 470 ps for about            top's registers and wires (389 ps of 450
     505 ps of path.                                     ps used in the base) take the loss.
G5   The planes' forward half, whose budget is  moderate The 190 registers that end the loop take   The planes' setup at SS (release
     unchanged, kept nothing on the routes and           SLVT; payload cells go to SLVT only on     1.1 record)
     read 7 ps short at sign-off.                        paths that still miss by 10 ps.
G6   The top's payload register                 serious  Each payload register is placed on the     Flat timing of the grade, payload
     dispatch_valid_out[0] stood 207 um from             line between its two partition pins, where class at SS and FF, and the
     the planes' pin that it drives, pulled              the slacks of its two sides balance, and   placement listing and top picture
     there by its scan neighbour, and flat               held while the top is placed               (release 1.1.1 record)
     timing on sign-off's extraction missed by           (specification, The 1100 MHz grade).
     2.7 ps (release 1.1).
G7   The top's tree sets the payload stage's    serious  The clock tree stage holds the stage in a  The clock tree stage's window
     latency against the port groups' clock              25 ps window at a stated lead over the     check; hold buffers by path and the
     pins, on which the hold of the paths into           port groups' clock pins at SS and FF and   top's hold at FF (release 1.1.1
     the stage rests; release 1.1's top padded           fails otherwise; hold repair pads only the record). The lead replaced the
     them with 3,706 hold buffers.                       ends under its margin.                     stated latency in release 1.2
G8   The planes' views read the payload paths   moderate The gap is kept as margin: the top's setup The views' gap on the twenty worst
     up to 17.4 ps faster than sign-off's                repair keeps 20 ps in hand, over the       payload paths at SS (release 1.1.1
     extraction does.                                    largest gap measured.                      record)
==== ========================================== ======== ========================================== ===================================

Spare cells and revision A1
===========================

The plan for spare cells and the first metal-only stepping was read against
the specification, the interface notes, the sign-off configurations, the scan
and floorplan scripts and the release 1.1.1 record.

==== ========================================== ======== ========================================== ===================================
ID   Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ===================================
S1   A dont_touch spare flip-flop would stop    serious  Only the spare gates and ties are          The port group's clock tree stage
     the clock tree stage of every level.                dont_touch. The flip-flops are left free   with spares, then every level's
                                                         and kept by name, and the finish stage     (release 1.2 record)
                                                         fails if one is missing.
S2   Spare flip-flops off the scan chains would serious  The spare register is the kit's scan flop  The floorplan check's scan counts
     fail the full-scan checks.                          with D tied low, on its domain's clock,    and the scan shift run of every
                                                         stitched into a chain like any other.      level (release 1.2 record)
S3   A saturating FAIL_COUNT needed 80          serious  A1's change is the enables' reset value,   A1's record lists each spare used
     four-input gates against 60 in the top's            two spare cells a ring node.               by cell, instance and distance
     clusters.                                                                                      (release 1.2 record)
S4   A saturating FAIL_COUNT would stick at     serious  FAIL_COUNT keeps its wrap. A1 changes only The interface notes' register map
     65,535 and hide new failures.                       the enables' reset value.                  by revision, and A1's bench case
S5   The router's incremental mode also moves   serious  A1's nets are routed in a session that     A1's sign-off (frozen, with M5 to
     neighbours and clock trunks, so the top's           holds every other net and are spliced      M9 and V4 to V9 held) and its hold
     clock wiring would change unseen.                   into revision A's DEF. M5 to M9 and their  at FF (release 1.2 record)
                                                         vias are held.
==== ========================================== ======== ========================================== ===================================
