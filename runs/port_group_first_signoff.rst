=================================
First sign-off of the port group
=================================

The whole sign-off ran on the port group (``signoff run
signoff/swf_port_group.toml -j 5``, 49 minutes, from 10:33) on a copy of its
first routed layout taken at 10:33 (``-D layout=...``), so that the flow could
go on writing its own folder. The layout came from the flow in the working
tree of that hour, on the RTL of commit 7ce3f05. The SRAM timing rests on a
typical-only view, so its figures are estimates.

Timing, layout, decks, equivalence, power and IR passed. The verdicts::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  size         2 of 2 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    5 of 6 items passed, 91 s
    PASS  crossings    4 of 4 items passed, 300 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 731 s
    PASS  electrical   13 of 13 items passed, 738 s
    PASS  parasitics   3 of 3 items passed, 738 s
    PASS  corners      11 of 11 items passed, 741 s
    FAIL  slack        35 of 36 items passed, 742 s
    PASS  grid         7 of 7 items passed, 767 s
    PASS  routing      6 of 6 items passed, 919 s
    PASS  coverage     3 of 3 items passed, 1081 s
    PASS  rtl          6 of 6 items passed, 1547 s
    PASS  power        3 of 3 items passed, 1681 s
    PASS  bench        14 of 14 items passed, 1751 s
    PASS  macros       7 of 7 items passed, 1978 s
    PASS  ir           2 of 2 items passed, 2092 s
    PASS  exceptions   3 of 3 items passed, 2358 s
    PASS  constrained  19 of 19 items passed, 2359 s
    PASS  clocks       10 of 10 items passed, 2360 s
    PASS  sdc          22 of 22 items passed, 2361 s
    FAIL  gatesim      0 of 22 items passed, 2439 s
    PASS  drc          3 of 3 items passed, 2945 s
    FAIL  mutants      1 of 2 items passed, 2956 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL swf_port_group (not signed off): 23 passed; failed: mutants,
    gatesim, structure, slack, record

================================ ==========================================
Figure                           Value
================================ ==========================================
setup slack, func, SS            -0.18 ps, one endpoint
hold slack, FF                   +9.7 ps
setup slack, shift, SS           +3.51 ns
clock latency, SS                237 ps
clock skew                       25 ps
port skew                        13 ps
clock slew                       57 ps (limit 60)
utilization                      56.9% (target 56%)
placed cells                     41,253 and 8 SRAMs
power, static IR drop            48.4 mW, 0.70% (4.9 mV), budget 1%
router violations, DRC markers   0, 0 (38,133 stock markers not judged)
================================ ==========================================

Causes and fixes:

- Setup misses by 0.18 ps from ``dispatch_result[15]`` to the result register
  of local port 3, on the loop's backward half. It is left to the post-route
  repair of the next layout.
- Structure: the four scan outputs each kept an orphan net of the same name,
  driven by the buffered tie that held the unstitched output low. The stitch
  now removes the tie, its buffers and the net.
- Gate-level runs failed from the all-ones start on every run with
  ``egress_first on beat 1 of a cell``. The cause was the bench: its
  scoreboard kept beats that the netlist showed before the first reset had
  acted. The scoreboard is now cleared in every cycle of a reset, and the
  runs pass again on the RTL.
- The port group's own mutant draw caught 25 of 30 (bar 26). The three
  survivors sat in the disable logic of local ports 0, 2 and 3, while the
  bench disabled only ports at local place 1. The disable run now turns off
  one port at each local place, and each survivor fails it.
- No figures are recorded yet for the record check.
