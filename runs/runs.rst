====
Runs
====

Every run that decided something is listed here, newest last, with a record of
its own beside this file. Slack is at SS with 5% OCV and 30 ps setup
uncertainty unless the row says otherwise, and comes from the flow's own
timer; sign-off figures are marked as such. Hold is at FF. Area is standard
cells and macros of the level itself. A dash means the stage did not produce
the figure; in release 1.0.1's rows the overflow was not read. The commit is
that of the RTL; layout runs before the third layout used the flow as first
committed in df45864, and the third layout's and both releases' runs were made
from their commit as a whole, named in the row. Releases are named by commit;
the repository carries no tag.

============================== ============ ============== ========= ========= ======= ============= ===== ================ ========
Run                            Level        Stage reached  WNS (ps)  TNS (ps)  Hold    Overflow      DRC   Area (um2)       Commit
============================== ============ ============== ========= ========= ======= ============= ===== ================ ========
``plane_count``                model        3 and 4 planes \-        \-        \-      \-            \-    \-               9d28adf
``first_synthesis``            port group   synthesis      -45.4     -1,013    \-      \-            \-    26,541 cells     df45864
``first_synthesis``            planes       synthesis      +7.2      0         \-      \-            \-    12,034 cells     df45864
``first_synthesis``            top          synthesis      +18.2     0         \-      \-            \-    15,828 cells     df45864
``bench_and_mutants``          slice        RTL            \-        \-        \-      \-            \-    \-               c583634
``first_placement``            port group   detailed place +54.3     0         \-      \-            \-    54% of core      2806dc3
``first_placement``            planes       detailed place -11.9     -240.8    \-      \-            \-    5.5% of core     2806dc3
``first_placement``            top          detailed place -10.8     -20.1     \-      \-            \-    92% with blocks  2806dc3
``planes_band`` 7.6 um         planes       global route   -181      \-        \-      1,093,460     \-    86% of core      2806dc3
``planes_band`` 60 um          planes       global route   -2        \-        \-      3,873         \-    8% of core       2806dc3
``planes_band`` 75 um          planes       global route   -13       \-        \-      85            \-    6% of core       2806dc3
``planes_band`` 90 um          planes       global route   -12       \-        \-      4             \-    5.5% of core     2806dc3
``planes_first_signoff``       planes       sign-off       +42.2 (1) 0         +10.0   \-            0     2,748 + 0 macro  7ce3f05
``port_group_first_signoff``   port group   sign-off       -0.18 (1) -0.18     +9.7    \-            0     7,430 + 8 SRAMs  7ce3f05
``second_layout``              port group   sign-off (2)   -2.3 (1)  -3.1      +4.1    \-            0     \-               4629992
``second_layout``              planes       sign-off (2)   +19.5 (1) 0         +13.2   14 tracks     0     \-               4629992
``second_layout``              top          final layout   +19.6     0         +11.6   0             0     \-               4629992
``third_layout``               port group   sign-off       +14.0 (1) 0         +2.0    2 tracks      0     7,247 + 8 SRAMs  35e4f25
``third_layout``               planes       sign-off       +26.3 (1) 0         +9.6    12 tracks     0     2,648            35e4f25
``third_layout``               top          sign-off       +49.5 (1) 0         +5.7    2 tracks      0     3,417 + blocks   35e4f25
``third_layout`` flat timing   slice        flat, SS, FF   +45.2     0         +9.5    \-            \-    \-               35e4f25
``planes_band_regions`` 77.8   planes       detailed route +25.5     0         +12.1   15 tracks     0     7.5% of core     a6fc5ed
``planes_band_pins`` 72 um     planes       detailed route +23.4     0         +12.3   26 tracks     0     \-               a967bf2
``planes_band_pins`` 72 um     top          detailed route +42.8     0         +8.7    2 tracks      0     \-               a967bf2
``planes_band_pins`` 60 um     planes       detailed route +5.5      0         +14.3   572 tracks    0     \-               a967bf2
``planes_band_pins`` 54 um     planes       detailed route -8.2      \-        +10.8   1,570 tracks  0     \-               a967bf2
``cell_counts`` clock lead     port group   final layout   +9.2      0         +11.3   1 track       0     56.3% of core    32e8c54
``hotspot``                    slice        RTL, A and B   \-        \-        \-      \-            \-    \-               0ec376e
``survivors``                  slice        RTL stress     \-        \-        \-      \-            \-    \-               0524906
``release`` revision A         port group   sign-off       +9.5 (1)  0         +12.3   \-            0     7,047 + 8 SRAMs  f7ca2dd
``release`` revision A         planes       sign-off       +9.2 (1)  0         +12.1   24 tracks     0     2,640            f7ca2dd
``release`` revision A         top          sign-off       +41.8 (1) 0         +10.4   2 tracks      0     3,476 + blocks   f7ca2dd
``release`` revision B         planes       sign-off       +10.1 (1) 0         +12.1   \-            0     2,672            f7ca2dd
``release`` revision B         top          sign-off       +41.8 (1) 0         +10.4   \-            0     3,476 + blocks   f7ca2dd
``release`` flat timing        slice A      sign-off's RC  +45.8     0         +10.4   \-            \-    \-               f7ca2dd
``release`` flat timing        slice A, B   hand-off views +38.5     0         +11.0   \-            \-    \-               f7ca2dd
``survivors`` revision B       slice        RTL stress     \-        \-        \-      \-            \-    \-               01eb168
``release_1_0_1`` revision A   port group   sign-off       +9.5 (1)  0         +12.3   \-            0     7,047 + 8 SRAMs  d7b8810
``release_1_0_1`` revision A   planes       sign-off       +9.2 (1)  0         +12.1   \-            0     2,640            d7b8810
``release_1_0_1`` revision A   top          sign-off       +55.1 (1) 0         +6.9    \-            0     3,420 + blocks   d7b8810
``release_1_0_1`` revision B   planes       sign-off       +10.1 (1) 0         +12.1   \-            0     2,672            d7b8810
``release_1_0_1`` revision B   top          sign-off       +55.1 (1) 0         +6.9    \-            0     3,420 + blocks   d7b8810
``release_1_0_1`` flat timing  slice A      sign-off's RC  +44.4     0         +11.6   \-            \-    \-               d7b8810
``release_1_0_1`` flat timing  slice A, B   hand-off views +57.2     0         +8.4    \-            \-    \-               d7b8810
``grade_1100_first_placement`` port group   detailed place +42.9     0         \-      \-            \-    32,089 cells     0a00794
``grade_1100_first_placement`` planes       detailed place -83.0     -64,934   \-      \-            \-    23,153 cells     0a00794
``grade_1100_first_placement`` planes       final layout   +13.9     0         +10.1   \-            0     22,840 cells     debfbea
``grade_1100_first_placement`` port group   ir only        \-        \-        \-      \-            \-    1.06% to 0.33%   debfbea
``top_hold_buffers``           top          final layout   \-        \-        +11.0   \-            \-    23,084 cells     f7ca2dd
``release_1_1`` base, A and B  all levels   sign-off       (3)       \-        \-      \-            0     (3)              debfbea
``release_1_1`` grade          port group   sign-off       +10.3 (1) 0         +4.4    \-            0     7,172 + 8 SRAMs  debfbea
``release_1_1`` grade          planes       sign-off       +9.4 (1)  0         +9.9    \-            0     2,710            debfbea
``release_1_1`` grade          top          sign-off       +8.5 (1)  0         +10.0   \-            0     3,577 + blocks   debfbea
``release_1_1`` flat timing    slice grade  sign-off's RC  -2.7      -2.7      +9.9    \-            \-    \-               debfbea
``release_1_1`` flat timing    slice grade  hand-off views +10.5     0         +10.1   \-            \-    \-               c1d5f1d
``release_1_1_1`` base, A, B   all levels   sign-off       (3)       \-        \-      as 1.1 (4)    0     (3)              3a9dc79
``release_1_1_1`` grade        port group   sign-off       +10.3 (1) 0         +4.4    2 tracks      0     7,172 + 8 SRAMs  3a9dc79
``release_1_1_1`` grade        planes       sign-off       +9.4 (1)  0         +9.9    367 tracks    0     2,710            3a9dc79
``release_1_1_1`` grade        top          sign-off       +29.8 (1) 0         +6.3    1,135 tracks  0     3,344 + blocks   3a9dc79
``release_1_1_1`` flat timing  slice grade  sign-off's RC  +33.4     0         +6.3    \-            \-    \-               3a9dc79
``release_1_1_1`` flat timing  slice grade  hand-off views +26.0     0         +6.4    \-            \-    \-               3a9dc79
``release_1_2`` revision A     port group   sign-off       +7.7 (1)  0         +5.8    3 tracks      0     7,159 + 8 SRAMs  ab5455a
``release_1_2`` revision A     planes       sign-off       -2.6 (1)  -4.2      +12.2   422 tracks    0     2,517            ab5455a
``release_1_2`` revision A     top          sign-off       +25.0 (1) 0         +12.4   13 tracks     0     3,710 + blocks   ab5455a
``release_1_2`` revision B     planes       sign-off       -33.4 (1) -59.0     +12.4   \-            0     2,550            3a18041
``release_1_2`` revision A1    top          sign-off       +25.0 (1) 0         +12.4   \-            1     3,710 + blocks   e81fe7a
``release_1_2`` grade          port group   sign-off       +15.1 (1) 0         +9.7    2 tracks      0     7,224 + 8 SRAMs  ab5455a
``release_1_2`` grade          planes       sign-off       +11.1 (1) 0         +9.2    570 tracks    0     2,561            ab5455a
``release_1_2`` grade          top          sign-off       +28.6 (1) 0         +8.5    849 tracks    0     3,393 + blocks   ab5455a
``release_1_2`` flat timing    slice A      sign-off's RC  +31.0     0         +11.0   \-            \-    \-               3a18041
``release_1_2`` flat timing    slice grade  sign-off's RC  +25.2     0         +8.4    \-            \-    \-               3a18041
``release_1_2`` hand-off views slice A,B,A1 hand-off views +27.7     0         +11.0   \-            \-    \-               7898e4f
``release_1_2`` hand-off views slice grade  hand-off views +23.6     0         +8.2    \-            \-    \-               7898e4f
============================== ============ ============== ========= ========= ======= ============= ===== ================ ========

Records, each under its own title beside this table:

- Plane count: the reference model at three and four planes, which set
  ``PLANES`` to 4.
- First synthesis: cell counts of every level and the planned size.
- Testbench, reference model, mutants: the bench, its comparison with the
  reference model, and the first mutant run.
- First placement: every level placed at full size, and the planes band at
  four heights.
- First sign-off of the planes: the whole sign-off run on the routed planes.
- First sign-off of the port group: the whole sign-off run on the routed port
  group.

- Second layout: every level rebuilt with the first runs' fixes, and the
  checks those fixes touch.
- Third layout: the loop budget moved, the top's chains, drop and scan
  enables mended, every level rebuilt from a clean checkout through the whole
  sign-off, the project's own scripts, flat timing and the mutant survivors.
- RTL freeze: the frozen RTL and what it stands on.
- Planes band regions and planes band pins: the second and third attempts
  at the band's height.
- Cell counts: every level's cells by kind, the SRAM clock lead, and the
  release layout's counts.
- Hot spot at overload: each ingress port's share in both revisions.
- Mutant survivors: the committed stress runs behind the survivors.
- Release 1.0 (commit f7ca2dd): the release layout of revision A, revision
  B's ECO, and the whole sign-off of both.
- Mutant survivors, section Revision B: revision B's survivors through the
  same stress runs.
- Release 1.0.1 (commit d7b8810): the top's rows inside its die, the
  hand-off's shape check, revision B's priority path and ECO counts, and the
  whole sign-off of both revisions again.

- 1100 MHz grade, first placement: the grade's levels placed and laid out
  at 909 ps, the budgets re-derived from flat timing, the threshold plan by
  class, the ``egress_ready`` path and the port group's drop.
- Top hold buffers: why the top lost 924 hold buffers between releases 1.0
  and 1.0.1, and that the grade's top has the same cause.
- Release 1.1 (commit debfbea): the 1100 MHz grade through the whole
  sign-off beside both revisions of the base, and the grade against the
  base.
- Release 1.1.1 (commit 3a9dc79): the grade's top with its payload stage
  placed by its links, its clock window and hold repair, the views' gap,
  the global-route overflow of every level and the grade's mutant survivors.
- Release 1.2 (commit ab5455a, with runs on the same build at 3a18041 and
  e81fe7a): spare cells at every level of both grades, revision B on the
  planes with spares, revision A1 built from spares, and each level against
  release 1.1.1; section Hand-off figures: the release's layouts rebuilt
  from commit 7898e4f for the hand-off figures of the integration notes.

(1) Sign-off's own figure. (2) Only the checks named in the record. (3) Every
figure as in release 1.0.1's rows, from the same layouts. (4) Tracks over the
adjusted capacity after repair on the routes, none short of tracks: port
group 1, planes 281, top 2 (release 1.1.1 record).
