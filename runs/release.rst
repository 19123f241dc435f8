Release 1.0
===========

Two runs of ``make signoff``, each from a fresh clone with an empty build folder, rebuilt both
levels and both revisions from the RTL to GDS, ran the whole sign-off of every configuration one
after another, and then the project's own checks on the base and on each revision. The first
wrote the record (``runs/signoff.csv``), since the sign-off command takes ``--record`` and
``--release`` only in separate runs and a release compares its figures with the record. The
second applied the release bars on the commit that holds that record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - duration
     - exit
   * - record
     - ``e933225``
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 1 h 54 min
     - 0
   * - release
     - ``d7abe40``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 1 h 46 min
     - 0

``d7abe40`` differs from ``e933225`` only in a comment of the Makefile and in the record.

Record run
----------

The record run started at 03:48:45 and ended at 05:42:50 (6,845 s). The flow took 13 minutes
from the first synthesis to the fourth GDS; the four sign-off runs took 17, 22, 24 and 22
minutes; the own checks took the remaining 15.

Every database and view that sign-off reads came out byte for byte the same as the one that the
working tree had built before: ``6_final.def``, ``6_final.gds`` and ``6_final.v`` of both levels,
both revisions' DEF, GDS and netlists, the slice's Liberty views, LEF and SPEF, and the top's SPEF
(MD5 compared file by file). The flow runs each tool on four pinned threads, and the base rows of
the record did not change.

The run's lock check had nothing to compare in the clone's place, and was N/A; the release run
below compared the lock.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scw_slice``
     - ``scw_top``
     - ``scw_top_eco1``
     - ``scw_top_eco2``
   * - verdict
     - PASS, 27 checks
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup, worst of corners and modes (ps)
     - +1.6
     - +15.4
     - +15.7
     - +15.2
   * - hold, worst (ps)
     - +9.7
     - +11.5
     - +11.5
     - +11.5
   * - placed cells
     - 37,953
     - 35,166
     - 35,192
     - 35,220
   * - cells moved from the start (goal <= 703)
     - 
     - 
     - 0
     - 0
   * - standard-cell area (um2)
     - 6,356
     - 5,313
     - 5,317
     - 5,322
   * - power (mW)
     - 57.2
     - 259.6
     - 259.9
     - 259.9
   * - static drop (% of VDD)
     - 0.71
     - 1.71
     - 1.71
     - 1.71
   * - clock skew / port skew (ps)
     - 30.4 / 17.7
     - 31.8 / 8.9
     - 31.7 / 9.0
     - 31.7 / 9.0
   * - mutants caught, all / control (%)
     - 96.7 / 95.0
     - 100 / 95.0
     - 100 / 95.0
     - 100 / 95.0
   * - sustained rate / latency (cycles)
     - 1.581 / 9
     - 1.581 / 9
     - 1.778 / 9
     - 1.778 / 9

The mutant survivors are the three that ``make mutant-proofs`` proves equivalent
(``runs/mutants.rst``): ``scw_window.sv:63`` and ``scw_tag_table.sv:82`` in the slice's draw,
``scw_window.sv:94`` in each top's. Verdict lines::

    SIGNOFF PASS scw_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scw_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS scw_top_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The top's gate-level simulation, with the longer ``spill_storm``, passed 24 of 24 items in
398 s.

Own checks
~~~~~~~~~~

All passed, and each broken case failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO 1
     - ECO 2
   * - flat timing, func SS setup / FF hold (ps)
     - +7.2 / +10.4
     - +7.3 / +10.4
     - +6.4 / +10.4
   * - scan shift, top chains 0 to 4
     - 12,144, 12,144, 12,144, 12,149, 84 flops, intact
     - chain 0 12,148, intact
     - chain 0 12,148, intact
   * - four-state check
     - pass
     - pass
     - pass
   * - placed cells of the strip, on the plan of 187,200
     - 186,978 (-0.1%)
     - 187,004 (-0.1%)
     - 187,032 (-0.1%)
   * - SLVT share of the strip
     - 9.6%
     - 9.6%
     - 9.6%
   * - clock across levels, SS / FF (ps, limit 46.85)
     - +5.4 to +9.5 / -7.6 to +6.5
     - +5.4 to +9.5 / -7.6 to +6.5
     - +5.4 to +9.5 / -7.7 to +6.5
   * - static drop, slice + top, VDD / VSS
     - 2.42% / 2.28%
     - 2.42% / 2.28%
     - 2.42% / 2.28%

The base also ran the reset check, the target cases, the broken copies of the scan, four-state
and reset checks, and the mutant proofs (three proved, two observable mutants shown to differ).

Release run
-----------

The release run started at 05:59:48 on a fresh clone of ``d7abe40`` and ended at 07:46:07
(6,379 s). The flow took 10 minutes; the sign-off runs of the four configurations took 19, 21,
21 and 22 minutes; the own checks took 13. Each configuration gave SIGNOFF PASS under the release
bars, with nothing open. The lock check compared the locked limits, and the record check found
every recorded figure again. Its rebuilt databases were not compared file by file with the
record run's; the clone was removed after the run::

    SIGNOFF PASS scw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS scw_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS scw_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  lock         2 of 2 items passed, 0 s        (scw_slice and scw_top; 1 of 1 for each revision)
    PASS  record       18 of 18 items passed, 0 s      (scw_slice; 19 of 19 for each top)
    PASS  frozen       4 of 4 items passed, 200 s      (scw_top_eco1; 183 s for scw_top_eco2)

The own checks printed the same lines as in the record run: flat timing, every scan chain intact,
the target checks and the mutant proofs, and every broken case failing. ``make signoff`` exited
0. Release 1.0 is therefore commit ``d7abe40``.

Not run
-------

The release bars were applied by the sign-off command as it stands; no configuration lists a
fault, so no release-only fault ran.

Release 1.1, record run
-----------------------

A clean clone of ``092bc8c`` ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. It rebuilt
both levels and both revisions to GDS, then signed off each configuration in turn:

::

    SIGNOFF PASS scw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scw_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    FAIL  slack        40 of 42 items passed, 236 s
            fail hold/func/FF: -0.000174 ns (at least 0), contrib1_psum[42] to u_skid1.skid_data[42]$_DFFE_PP_/D; 1 of 21552 endpoints miss, by 0.000174 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - ``scw_slice``
     - ``scw_top``
     - ``scw_top_eco1``
   * - setup at SS (ps)
     - +13.3
     - +74.1
     - +77.6
   * - hold at FF (ps)
     - +3.7
     - +1.8
     - +3.1
   * - power, workload at TT (mW)
     - 56.42 (57.24 in release 1.0)
     - 255.65 (259.6)
     - 255.89
   * - leakage (mW)
     - 0.665 (0.698)
     - 0.2905 (0.291)
     - 0.2902
   * - static drop (%)
     - 0.71
     - 1.69
     - 1.69

Revision 2's run was killed for memory after its slack check, because a test run of CI had been
started beside it, so its other checks did not finish and its figures are not recorded. Its
slack check found hold missed by 0.17 ps at one endpoint, which ``signoff/pending`` then listed, and the
release run was not started. The project's own checks then ran in the same clone: all passed on
the base and revision 1, and revision 2's target check failed only for want of sign-off's drop
figure. The record's figures for the other three configurations are in ``runs/signoff.csv``, where
revision 2's rows are still those of release 1.0.

Release 1.1, record run after the revisions' hold repair
--------------------------------------------------------

Revision 2's miss came from the revisions being routed and timed at SS alone. ``bc25382`` times
each revision at SS and FF on its extracted wires after its edits and repairs hold to the base's
routed margin of 5 ps (``runs/eco2.rst``, Hold at the fast corner). The base's flow did not
change, and a clean clone of ``bc25382`` rebuilt the base's DEF and GDS byte for byte as the
working tree had, and the revisions' DEF too.

A clean clone of ``bc25382`` ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from 18:44 to
20:28 (1 h 44 min), with nothing else running beside it. ``make`` exited 0::

    SIGNOFF PASS scw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scw_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS scw_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``scw_slice``
     - ``scw_top``
     - ``scw_top_eco1``
     - ``scw_top_eco2``
   * - setup at SS (ps)
     - +13.3
     - +74.1
     - +55.3
     - +46.1
   * - hold at FF (ps)
     - +3.7
     - +1.8
     - +4.0
     - +4.0
   * - power, workload at TT (mW)
     - 56.42 (57.24 in release 1.0)
     - 255.65 (259.6)
     - 255.90
     - 255.94
   * - leakage (mW)
     - 0.665 (0.698)
     - 0.2905 (0.291)
     - 0.2902
     - 0.2904
   * - static drop, VDD (%)
     - 0.71
     - 1.69
     - 1.69
     - 1.69
   * - cell area (um2)
     - 5,852
     - 4,878
     - 4,893
     - 4,900
   * - cells moved / added by the revision
     - 
     - 
     - 0 / 220
     - 0 / 50
   * - sustained rate, latency (cycles)
     - 1.581, 9
     - 1.581, 9
     - 1.778, 9
     - 1.778, 9

The top's ``rtl`` check now rests 31 of 30,617 compare points on random cycles (22 in release
1.0), and the revisions' 39 of 30,629 (34), all in ``u_flush.line_address_q``. The own checks all
passed. Flat timing, in ps, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - design
     - func setup at SS
     - func hold at FF
     - shift setup at SS
     - shift hold at FF
   * - base
     - +10.0
     - +5.1
     - +3122.8
     - +5.2
   * - revision 1
     - +10.0
     - +5.1
     - +3123.1
     - +5.2
   * - revision 2
     - +10.0
     - +5.1
     - +3123.0
     - +5.2

Every scan chain was intact on the base and on both revisions (48,669 scan flops). The target
check gave 156,464 placed cells for the strip with revision 2 (156,194 for the base; target
165,000), SLVT 3.5% of the cells, drop 2.40% on VDD and 2.26% on VSS with the slice's added, and
the five levels' clocks within 9.0 ps of each other at SS and 9.7 ps at FF (at most 20; 9.0 and 9.6 ps
with revision 2).


Release 1.1, release run
------------------------

A clean clone of ``9babc8f``, which differs from ``bc25382`` only in the record and in run
records, ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` from 20:38 to 22:23
(1 h 45 min), alone on the machine. ``make`` exited 0::

    SIGNOFF PASS scw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS scw_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS scw_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  lock         3 of 3 items passed, 0 s       (scw_slice and scw_top; 2 of 2 for each revision)
    PASS  record       18 of 18 items passed, 0 s     (scw_slice; 19 of 19 for each top)
    PASS  frozen       7 of 7 items passed, 191 s     (scw_top_eco1; 6 of 6 in 187 s for scw_top_eco2)

The own checks printed the same figures as in the record run, and every broken case failed as
it should. Release 1.1 is therefore commit ``9babc8f``. No configuration lists a fault, so no
release-only fault ran.


Release 1.2, record run
-----------------------

A clean clone of ``3dd341b`` ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from 03:51
to 05:39 (1 h 48 min). A CI run of the same commit ran beside it for its first ten minutes, and the
working tree's pictures and views later.
``make`` exited 0::

    SIGNOFF PASS scw_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scw_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS scw_top_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Both revisions' freezes kept ports, pins, pin order, outline, base layers and clock tree with no
exception::

    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, base_layers 0 changes, clock_tree 0 changes
    scw_top_eco1: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 56
    scw_top_eco2: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 134

.. list-table::
   :header-rows: 1

   * - figure
     - ``scw_slice``
     - ``scw_top``
     - ``scw_top_eco1``
     - ``scw_top_eco2``
   * - setup at SS (ps)
     - +9.9
     - +71.0
     - +71.0
     - +61.4
   * - hold, worst corner (ps)
     - +4.5 (SS)
     - +1.7 (FF)
     - +1.7 (FF)
     - +1.7 (FF)
   * - power with the workload at TT, leakage (mW)
     - 56.435, 0.662
     - 255.94, 0.285
     - 256.18, 0.284
     - 256.21, 0.284
   * - cell area (um2)
     - 5,868.8
     - 5,019.3
     -
     -
   * - sustained rate, latency (cycles)
     - 1.581, 9
     - 1.581, 9
     - 1.778, 9
     - 1.778, 9

The top's worst setup path runs between two slices' drain ports, which neither revision touches,
so ECO 1 keeps the base's +71.0 ps. ECO 2's worst is its own compare, ``contrib0_key[7]`` to
``u_skid0.main_valid``. The worst hold of the three tops, +1.7 ps at FF, is the flush unit's path
into a staging SRAM's data input. The top's ``rtl`` check rests 23 of 30,617 compare points on
random cycles and the revisions' 37 of 30,629, all in ``u_flush.line_address_q``.

The own checks all passed. Every scan chain was intact on the base and on both revisions (48,665
scan flops on the base's chains, the unused spare flops left out). Flat timing, worst over modes
and corners: base +10.0 ps setup at func SS and +4.9 ps hold at func FF, ECO 1 +10.0 and +5.0 ps,
ECO 2 +10.0 and +4.6 ps. The target check gave 158,746 placed cells for the strip (target 165,000),
the same with either revision, SLVT 2.8% of the cells, drop 2.40% on VDD and 2.26% on VSS with the
slice's added, and the five levels' clocks within 7.6 ps of each other at SS and 4.6 ps at FF.

Power with the workload is over release 1.1's at both levels, by 0.015 mW a slice and 0.29 mW at
the top with its four slices, while leakage is lower at both. The statement of this release allows
the spares' own leakage, 0.00003 mW a slice and 0.003 mW in the strip, which does not cover it
(README, Open; ``runs/area_recovery.rst``, Power against release 1.1).


Release 1.2, release run
------------------------

A clean clone of ``25ac753``, which holds the record above and differs from ``3dd341b`` only in
run records, documents and one procedure of the revision stage that leaves its layouts byte for
byte the same, ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` from 06:03 to 07:44
(1 h 40 min; its largest process held 13.8 GB). Power trials on copies of the layout ran beside it on
two to three threads. ``make`` exited 0::

    SIGNOFF PASS scw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS scw_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS scw_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  lock         3 of 3 items passed, 0 s       (scw_slice and scw_top; 2 of 2 for each revision)
    PASS  record       18 of 18 items passed, 0 s     (scw_slice; 19 of 19 for each top)
    PASS  frozen       6 of 6 items passed, 192 s     (scw_top_eco1; 6 of 6 in 187 s for scw_top_eco2)

Both levels' and both revisions' DEF and GDS came out byte for byte the same as the record run's
(MD5 compared). The own checks all passed with the record run's figures (flat timing at func:
setup +10.0 ps at SS, hold +9.7 ps at SS and +4.9 ps at FF), and every broken case failed as it
should. Release 1.2 is therefore commit ``25ac753``. No configuration lists a fault, so no
release-only fault ran. It misses one target of its statement, workload power, by 0.015 mW a
slice and 0.29 mW at the top with four slices; three attempts to close it are in
``runs/area_recovery.rst`` (Power against release 1.1).
