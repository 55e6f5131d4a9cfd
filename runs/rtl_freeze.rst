==========
RTL freeze
==========

The RTL is frozen at commit 35e4f25. Its last change gave the slice the ring
chain's scan enable, ``scan_en_ring``, which the top's whole sign-off run
asked for (the constrained check's unbounded crossings of ``scan_en``, in the
third layout record). The change before it, at commit 7ce3f05, made the
west-east exchange the last stage of every plane, after the first sign-off of
the planes.

From here on an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and names it in its commit.

The frozen RTL stands as follows:

=============================== =============================================
Item                            State at the freeze
=============================== =============================================
Bench runs                      11, all passing in the simulator and in
                                sign-off's Verilator runs
Coverage                        100% of lines and branches at every level
Mutants, all and control        port group 28 of 30 and 18 of 20, planes 28
                                and 17, top 28 and 20 (bars 26 and 14)
Mutant survivors                11 drawn over the three levels, none of which
                                changes an output of the slice (third layout
                                record)
Four-state run                  no unknown control output after reset, on the
                                RTL and on every level's netlists
=============================== =============================================

The figures are from the sign-off runs of the third layout record, on the
frozen RTL.
