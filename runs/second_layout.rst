=============
Second layout
=============

After the two first sign-off runs every level was rebuilt with the fixes that
they called for (commit 4629992): the stitch that removes the tied scan
outputs' orphan nets, and scan-enable nets named apart from their buffers.
The content stamps redid every stage from the scan stitch on. Both partitions
took about eight minutes together on four threads each, and the top five.

The checks that the fixes touch then ran on copies of the partitions'
layouts (``--only structure,equiv,rtl,crossings,slack,parasitics,electrical,routing,lvs``,
about 11 minutes each, side by side). Gate-level runs and mutants of the port
group were run again on the layout of the first run after the bench's fixes
(``--only gatesim,mutants``, 7 minutes). DRC, power and IR drop were not run
again.

=========== ======================================= ===================================
Level       Checks                                  Result
=========== ======================================= ===================================
port group  structure, equiv, rtl, crossings,       all pass but slack: setup -2.3 ps
            parasitics, electrical, routing, lvs,   on 2 of 27,822 endpoints, hold
            slack                                   +4.1 ps
port group  gatesim, mutants (first layout)         22 of 22 runs pass; mutants pass
                                                    (four survivors left)
planes      the same nine checks                    all pass; the rows that the name
                                                    clash had put in the pending list
                                                    are removed
=========== ======================================= ===================================

The port group's two failing endpoints are on the loop's backward half, from
``dispatch_result`` to a result register. There the window between setup at
SS and hold at FF is a few picoseconds wide, because 5% derates on a 250 ps
tree take about 40 ps at SS and 30 ps at FF. The planes keep +87 ps on the same
half, so the next step moves 20 ps of the backward budget from the planes to
the port group.

The top was routed on the new partition views. By the flow's own timer it
meets setup at SS by +19.6 ps in function mode and +549 ps in shift mode, and
hold at FF by +11.6 ps and +4.4 ps. Before the shift-mode exception on
``scan_en`` the shift setup missed by 7.8 ns. The top has had no sign-off run.

The four mutants that survive the port group's draw are an egress beat
compare that only shows when a re-enabled port's head sits on beat 1, a
result bit stuck in a stream enable, an entry bit inverted in a precomputed
SRAM address and a slot-phase bit in a read enable. Each needs a better test.
