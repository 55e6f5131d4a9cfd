===============
First synthesis
===============

Every level was synthesized at full size from the RTL at commit df45864, at
the SS corner against each level's function-mode constraints, with ideal clocks
and 90 ps of setup uncertainty in place of the 30 ps that sign-off uses. The
extra margin is the synthesis script's, and keeps room for the wires that
placement adds. Each level took under a minute on four threads
(``make synth-LEVEL``).

========== =========== =========== ============== ====== ====== ========
Level      Cells       Flip-flops  Planned (lock) SLVT   WNS    TNS
========== =========== =========== ============== ====== ====== ========
port group 26,541      12,771      44,000         11.1%  -45 ps -1,013 ps
planes     12,034      389         44,000         4.2%   +7 ps  0
top        15,828      6,247       18,000         0.4%   +18 ps 0
========== =========== =========== ============== ====== ====== ========

The slack is the synthesis estimate with the 90 ps margin; at 30 ps every
level meets. The port group holds eight SRAM macros, not counted above.

The slice is therefore about 134,000 cells before the clock trees, hold
buffers and repair: four port groups at 26,500, the planes at 12,000 and the
top at 15,800. The plan expected about 28,000, 29,000 and 11,000 at four
planes. The port groups are close to it. The planes are much smaller because
they hold only the route and data state of 256 elements and the arrival
registers, while the payload crosses them as plain multiplexers. The top is
larger because its payload register stage alone is 4,224 flip-flops, and the
ring keeps a ring-domain copy of all 448 status bits. No logic was added or
removed to reach a size. The planned sizes in the limits stay as they are,
and every level is well under 1.5 times its planned size.
