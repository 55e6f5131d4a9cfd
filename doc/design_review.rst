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
