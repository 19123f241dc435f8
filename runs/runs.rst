Runs
====

Each row is one run of the flow on one level, with the commit of the flow and RTL it ran on
(a + marks uncommitted changes named in its record). Setup is at SS and hold at FF, in ps, from
the flow's own timing at the stage reached unless the column says sign-off. Overflow counts gcell
edges over their real capacity after global routing, and DRC the router's violations. Area is the
standard-cell area of the level in um2, without macros or fill. Paths through the SRAMs use their
typical-only views, so every slack is an estimate. ``runs/signoff.csv`` holds the main figures
of the last recorded sign-off of each level, written by the sign-off command's ``--record``. The
revisions' rows report the flow's timing of their final databases (``make timing-report``); their
global routing is incremental and keeps no overflow figure. The reset fix's rows (``runs/eco_reset.rst``) are the
ECO stage's final figures on the frozen tops, and their sign-off runs were made in the working tree. The clean clone's rows rebuilt every
database from an empty build folder, and each came out the same file as the one that the working
tree held before; its figures equal those of the ``2b75ab5`` and ``413c1ac`` rows and of the
revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 10 9 9 9 7 6 8 8

   * - run (record)
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - sign-off
   * - first placement (placement)
     - 30694fb
     - slice
     - placed
     - -21.3
     - -26.7
     - not run
     - 0
     - not run
     - not kept
     - not run
   * - first placement (placement)
     - 30694fb
     - top
     - placed
     - -119.7
     - -349.7
     - not run
     - 0
     - not run
     - not kept
     - not run
   * - new netlists (placement)
     - 9bb4726
     - slice
     - placed
     - 0 (+32.1)
     - 0
     - not run
     - 0
     - not run
     - not kept
     - early PARTIAL
   * - new netlists (placement)
     - 9bb4726
     - top
     - placed
     - 0 (+59.0)
     - 0
     - not run
     - 0
     - not run
     - not kept
     - early PARTIAL
   * - abstract cut back (routing)
     - ff391da+
     - slice
     - final
     - -16.2
     - not kept
     - +10.1
     - 0
     - 0
     - not kept
     - slack, electrical FAIL
   * - abstract cut back (routing)
     - ff391da+
     - top
     - final
     - +52.5
     - 0
     - +13.8
     - 0
     - 0
     - not kept
     - not run
   * - wider slice outline (signoff_first)
     - 2fdee50
     - slice
     - final
     - -5.6
     - -22.8
     - +10.1
     - 0
     - 0
     - 6,358
     - FAIL: slack (-4.0 ps), clocks (port skew 54.5 ps), record
   * - wider slice outline (signoff_first)
     - 2fdee50
     - top
     - final
     - +12.8
     - 0
     - +11.9
     - 0
     - 0
     - 5,527
     - FAIL: mutants, gatesim, equiv, rtl, ir (2.34%), levels, record
   * - port pins moved up the tree (signoff_first)
     - 89ccfcb
     - slice
     - final
     - -4.0
     - -4.0
     - +10.4
     - 0
     - 0
     - 6,358
     - FAIL: clocks (port skew 75.1 ps, clock slew 83.4 ps at TT), record
   * - slices' clocks aligned, grid, reset (signoff_first)
     - 89ccfcb
     - top
     - final
     - +11.3
     - 0
     - +11.2
     - 0
     - 0
     - not kept
     - not run; flat timing -2.0 ps at SS
   * - late branches sized up (signoff_final)
     - 2b75ab5
     - slice
     - final
     - +1.7
     - 0
     - +10.2
     - 0
     - 0
     - 6,356
     - PASS
   * - late branches sized up (signoff_final)
     - 2b75ab5
     - top
     - final
     - +13.0
     - 0
     - +11.0
     - 0
     - 0
     - 5,459
     - FAIL: electrical (port buffer of contrib1_valid)
   * - top port nets kept (signoff_final)
     - 413c1ac
     - top
     - final
     - +11.5
     - 0
     - +11.4
     - 0
     - 0
     - 5,313
     - PASS
   * - revision 1, round-robin turn flops (eco1)
     - cf8de07
     - top, ECO 1
     - final
     - +12.7
     - 0
     - +11.4
     - not kept
     - 0
     - 5,317
     - PASS (whole run on e933225)
   * - revision 2, padding drop at the port registers (eco2)
     - cf8de07
     - top, ECO 2
     - final
     - +12.2
     - 0
     - +11.4
     - not kept
     - 0
     - 5,322
     - PASS (whole run on e933225)
   * - clean clone, make signoff (release)
     - e933225
     - slice
     - final
     - +1.7
     - 0
     - +10.2
     - 0
     - 0
     - 6,356
     - PASS
   * - clean clone, make signoff (release)
     - e933225
     - top
     - final
     - +11.5
     - 0
     - +11.4
     - 0
     - 0
     - 5,313
     - PASS
   * - release 1.1 base, leaf stitch, hold budgets, Vt swap (area_recovery)
     - 092bc8c
     - slice
     - final
     - +9.7
     - 0
     - +5.2
     - 0
     - 0
     - 5,852
     - PASS (record run of 092bc8c)
   * - release 1.1 base, leaf stitch, hold budgets, Vt swap (area_recovery)
     - 092bc8c
     - top
     - final
     - +77.4
     - 0
     - +5.1
     - 0
     - 0
     - 4,878
     - PASS (record run of 092bc8c)
   * - release 1.1 revision 2, routed and timed at SS only (eco2)
     - 092bc8c
     - top, ECO 2
     - final
     - +49.4
     - 0
     - not run at FF
     - not kept
     - 0
     - not kept
     - FAIL: slack (hold -0.17 ps at FF, one end); run killed for memory after it
   * - release 1.1 revision 1 with FF hold kept at 5 ps (eco1)
     - bc25382
     - top, ECO 1
     - final
     - +50.3
     - 0
     - +5.1
     - not kept
     - 0
     - 4,893
     - PASS (record run of bc25382)
   * - release 1.1 revision 2 with FF hold kept at 5 ps (eco2)
     - bc25382
     - top, ECO 2
     - final
     - +35.9
     - 0
     - +5.1
     - not kept
     - 0
     - 4,900
     - PASS (record run of bc25382)
   * - release 1.2 base with spares (spares)
     - 3dd341b
     - slice
     - final
     - +10.0
     - 0
     - +5.5
     - 0
     - 0
     - 5,869
     - PASS (record run of 3dd341b)
   * - release 1.2 base with spares (spares)
     - 3dd341b
     - top
     - final
     - +73.7
     - 0
     - +5.1
     - 0
     - 0
     - 5,019
     - PASS (record run of 3dd341b)
   * - release 1.2 revision 1, metal-only on spares (eco1)
     - 3dd341b
     - top, ECO 1
     - final
     - +73.7
     - 0
     - +5.1
     - not kept
     - 0
     - not kept
     - PASS (record run of 3dd341b)
   * - release 1.2 revision 2, metal-only on spares (eco2)
     - 3dd341b
     - top, ECO 2
     - final
     - +51.8
     - 0
     - +4.9
     - not kept
     - 0
     - not kept
     - PASS (record run of 3dd341b)
   * - power attempt 2: tree without spare flops, delay-cell hold (area_recovery)
     - 149ca08
     - slice
     - final
     - +10.0
     - 0
     - +5.2
     - not kept
     - 0
     - not kept
     - power check only: 56.341 mW
   * - power attempt 2: tree without spare flops, delay-cell hold (area_recovery)
     - 149ca08
     - top
     - final
     - +72.5
     - 0
     - +5.1
     - not kept
     - 0
     - not kept
     - power check only: 255.47 mW with four slices
   * - power attempt 2, revision 1 (area_recovery)
     - 149ca08
     - top, ECO 1
     - final
     - +16.3
     - 0
     - +5.0
     - not kept
     - 0
     - not kept
     - not run
   * - power attempt 2, revision 2 (area_recovery)
     - 149ca08
     - top, ECO 2
     - final
     - -53.1
     - not kept
     - +2.7
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 1: revised RTL at 833 ps (grade_trial)
     - 9a62668
     - slice
     - final
     - -1.9
     - not kept
     - +5.2
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 1: revised RTL at 833 ps (grade_trial)
     - 9a62668
     - top
     - final
     - +4.7
     - not kept
     - +5.1
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 2: read data register (grade_trial)
     - 9a62668+
     - slice
     - final
     - -1.4
     - not kept
     - +5.4
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 2: read data register (grade_trial)
     - 9a62668+
     - top
     - final
     - -13.5
     - not kept
     - +5.1
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 3: W ring, tile base moved (grade_trial)
     - 1259e7c+
     - slice
     - final
     - -9.7
     - not kept
     - +5.8
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 3: W ring, tile base moved (grade_trial)
     - 1259e7c+
     - top
     - final
     - +17.9
     - not kept
     - +5.1
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 4: westward outputs 635 ps (grade_trial)
     - 1259e7c+
     - slice
     - final
     - -13.1
     - not kept
     - +5.4
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 5: westward outputs 615 ps (grade_trial)
     - 1259e7c+
     - slice
     - final
     - +10.0
     - not kept
     - +5.6
     - not kept
     - 0
     - not kept
     - sign-off +9.2 / +3.8, design failed on 15 bench runs
   * - grade trial 5 (grade_trial)
     - 1259e7c+
     - top
     - power stage stopped
     - +57.8 (routed)
     - not kept
     - +2.0 (routed)
     - not kept
     - 0
     - not kept
     - not run
   * - grade trial 6: top margins 20 / 20 ps (grade_trial)
     - d11140e+
     - top
     - final
     - +20.1
     - 0
     - +5.0
     - not kept
     - 0
     - not kept
     - see grade_signoff
   * - grade sign-off, --record (grade_signoff)
     - f80c729
     - slice
     - signed off
     - +9.2
     - 0
     - +3.8
     - 0
     - 0
     - 6316
     - sign-off PASS, 28 checks
   * - grade sign-off, --record (grade_signoff)
     - f80c729
     - top
     - signed off
     - +21.1
     - 0
     - +3.2
     - 0
     - 0
     - 5009
     - sign-off PASS, 29 checks
   * - slice sign-off with the reset fix's RTL, --record (eco_reset)
     - e431798
     - slice
     - signed off
     - +9.9
     - 0
     - +4.5
     - 0
     - 0
     - 5869
     - sign-off PASS, 28 checks
   * - reset fix on release 1.2's top (eco_reset)
     - e431798
     - top
     - final, ECO
     - +73.7
     - 0
     - +5.1
     - not kept
     - 0
     - 5019
     - sign-off PASS, 30 checks (+71.0 / +1.7)
   * - ECO 1 on the fixed base (eco_reset)
     - e431798
     - top
     - final, ECO
     - +73.7
     - 0
     - +5.1
     - not kept
     - 0
     - 5019
     - sign-off PASS, 30 checks (+71.0 / +1.7)
   * - ECO 2 on ECO 1 (eco_reset)
     - e431798
     - top
     - final, ECO
     - +54.7
     - 0
     - +5.4
     - not kept
     - 0
     - 5019
     - sign-off PASS, 30 checks (+59.8 / +1.7)
   * - grade slice sign-off with the reset fix's RTL, --record (eco_reset)
     - e431798
     - slice
     - signed off
     - +9.2
     - 0
     - +3.8
     - 0
     - 0
     - 6316
     - sign-off PASS, 28 checks
   * - reset fix on the grade's top (eco_reset)
     - e431798
     - top
     - final, ECO
     - +20.1
     - 0
     - +5.0
     - not kept
     - 0
     - 5008
     - sign-off PASS, 30 checks (+21.1 / +2.0)
