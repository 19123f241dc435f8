Sign-off of the speed grade 9600
================================

Both grade configurations were signed off in the working tree, slice first, with ``signoff run
signoff/scw_slice_9600.toml --record`` and ``signoff run signoff/scw_top_9600.toml --record``, on
the layouts of run 6 of the trial (``runs/grade_trial.rst``) and the grade's bench patch of
``99be933``. The layouts are those that ``f80c729`` builds. The ``--record`` runs wrote the rows of
``scw_slice_9600`` and ``scw_top_9600`` in ``runs/signoff.csv``, so their ``record`` check is not
applicable. Each ran alone on the machine: the slice's in 39 min, the top's in 21 min.

::

    SIGNOFF PASS scw_slice_9600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scw_top_9600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``scw_slice_9600``
     - ``scw_top_9600``
   * - setup, worst corner (SS)
     - +9.2 ps
     - +21.1 ps
   * - hold, worst corner (FF)
     - +3.8 ps
     - +3.2 ps
   * - static drop, VDD
     - 0.80%
     - 1.94%
   * - power with the workload at TT, 1,200 MHz
     - 64.82 mW (leakage 0.666 mW)
     - 293.22 mW with four slices (the top's own leakage 0.274 mW)
   * - synthesized cells
     - 26,788
     - 23,066
   * - bench, coverage, mutants
     - 15 of 15 runs, pass, pass
     - 16 of 16 runs, pass, pass

The bench figures are the revised design's but one: a sustained rate of 1.778 contributions a
cycle, a write latency of 10 cycles at the bound, and 536 cycles to flush a full table (1,626 with
AXI stalled). The top's drop of 1.94% is within its 2% share, as the design review's estimate of
1.93% foresaw (Design review, case G5), so the grid was kept as the base's.

A first run of the top, in the working tree beside a CI run in a clean clone, was stopped by the
machine's memory limit after 7 minutes and was not counted. An earlier run of the slice passed
every check but ``design``, whose bench then had 15 runs against the command's limit of 12, and
``record``, before the grade had a row.

Own checks
----------

On the same layouts, ``make flat-timing GRADE=9600`` read setup +10.0 ps at SS and hold +5.2 ps at
FF in the functional mode, and ``make check-targets-all GRADE=9600`` passed::

    PASS SLVT share design: 5,194 of 167,174 cells with four slices, 0.031, at most 0.35
    PASS IR drop VDD: slice 0.80% + top 1.94% = 2.73%, at most 3.0%
    PASS IR drop VSS: slice 0.77% + top 1.80% = 2.58%, at most 3.0%
    PASS clock across levels SS: ... 20.0 ps between the earliest and latest level, at most 20.0
    PASS clock across levels FF: ... 13.7 ps between the earliest and latest level, at most 20.0
    PASS cells design: 167,174 placed at 6_final, +6.1% on the plan of 157,500 (within 10%)

``make scan-shift``, ``x-check``, ``reset-check`` with ``GRADE=9600`` passed and their broken
cases failed as they should, and ``make check-pins-9600`` found 0 of 2,834 slice pins and 0 of
1,510 top pins different from the base's, with the moved pin of its broken case found.

What is open
------------

The clock across the levels stands at the plan's bound of 20 ps at SS, with ``u_slice0`` 19.5 ps
after the top's mean, so it has no margin left. ``make mutant-proofs-9600`` fails on the W ring's
head copy 15 (``runs/mutants.rst``, Speed grade 9600), an observable mutant that the grade's bench
does not yet reach. ``make views-9600`` has not been run on these layouts. Release 1.3, the
clean-clone record and release runs of all six configurations, has not been run.
