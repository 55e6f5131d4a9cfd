=============================
First sign-off of the planes
=============================

The whole sign-off ran on the planes partition (``signoff run
signoff/swf_planes.toml -j 4``, 58 minutes, from 09:10) on its first routed
layout. The layout came from the flow in the working tree of that hour, whose
clock tree, routing and fill stages were committed later, on the RTL of
commit 7ce3f05.

Timing, layout and decks passed; every check that reads the final netlist
failed to start. The verdicts::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  parasitics   0 of 3 items passed
    PASS  slack        30 of 30 items passed
    FAIL  electrical   10 of 13 items passed
    PASS  corners      11 of 11 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL swf_planes (not signed off): 14 passed; failed: bench,
    coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, ir,
    parasitics, electrical, record

================================ ==========================================
Figure                           Value
================================ ==========================================
setup slack, func, SS            +42.2 ps
hold slack, func, FF             +10.0 ps
setup slack, shift, SS           +4.36 ns
clock latency, SS                119 ps
clock skew                       7.4 ps
port skew                        4.0 ps
clock slew                       18 ps
router violations, DRC markers   0, 0 (32,559 stock markers not judged)
wire length                      823 mm, 364,052 vias
placed cells                     25,405, utilization 6.7%
================================ ==========================================

Causes and fixes:

- The scan stitch named each scan-enable buffer and its output net alike.
  The netlist reader that sign-off uses merges the two, so it stopped on the
  final netlist, and every netlist check (rtl, equiv, structure, crossings,
  gatesim, power, ir) and the parasitics of those 13 nets failed. The stitch
  now names the nets apart.
- The planes are tested by the top's bench, whose port groups hold the SRAMs,
  and the configuration lacked the SRAM model. It is added.
- ``scan_en`` drives the first level of its tree straight from the port: 14
  buffer inputs reach 0.362 ns of slew against the 0.32 ns limit. One payload
  input, ``dispatch_data[844]``, has no input buffer. Both go back to the
  layout flow.
- No figures are recorded yet for the record check.

The forward half of the dispatch loop, which missed by 12 ps at placement,
met here with the 200 ps reserve for the next revision still held in the
planes' input budget.
