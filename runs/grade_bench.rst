Testbench of the speed grade 9600
=================================

The grade's testbench is the revised design's, with ``grade/9600/bench.patch`` applied after the
bench patches of both revisions (``make build/9600/src/applied``). The patch changes the one cycle
figure of the bench that the grade moves, and adds three sections that check the data stage, the
old-value choice two cycles ahead and the repeat stall (design specification, Speed grade 9600).
The runs below used commit ``d11140e``, whose grade RTL patch is that of ``1259e7c``, with the
bench patch that this record adds.

Changed figure
--------------

=============================================  ======  ======  ==========================================
check                                          base    grade   specification
=============================================  ======  ======  ==========================================
``latency``: ``seq_idle`` high from cycle      9+2k    10+2k   Speed grade 9600, Cycle figures at 833 ps
=============================================  ======  ======  ==========================================

The write that the run derives, the rise less the lag of 3+k, moves from 6+k to 7+k with it. Every
other exact cycle figure of the bench keeps its value, for the reasons that the same section gives:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure in the bench
     - why it stays
   * - ``latency``: lag 3+k after the write, bound of 10 cycles
     - busy chain and top registers unchanged
   * - ``latency``: 32 contributions to ``u_slice3`` in 31 cycles
     - credit loop unchanged, window never fills
   * - ``axi_backpressure``: flush of 512 lines within 576 cycles
     - drain read bypasses the read data register
   * - padding contribution: ``seq_idle`` high from cycle 2 or 3
     - top's ports and router unchanged
   * - ports open within 5 cycles, ``axi_bready`` within 4
     - reset synchronizers unchanged
   * - timed transfers of the saturation and revision cases
     - router, skid buffers and turns unchanged

The revision bench's ``RESET_CYCLES`` (22 core cycles) is not a figure of the specification and
stays. At 833 ps it holds ``core_rst_n`` low for 18.3 ns, short of the pin's 20 ns minimum
(Interfaces, Top-level ports); the base's own 4- and 6-cycle pulses were already shorter. The
grade's copy of ``tb/bench.mk`` is not read by make and keeps 0.937 ns. The sign-off command takes
the period from the design description, 0.833 ns.

Added checks
------------

The sign-off command takes at most 12 runs, and the base holds 12. A first version added three runs
of their own, and the design check failed::

    fail bench/runs: 15 runs (at most 12)

The checks are therefore sections added to existing runs by ``+grade=NAME,NAME``, as the revisions
add theirs by ``+eco1`` and ``+eco2``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - run line (both designs' plusargs)
     - sections
   * - ``+test=repeats +grade=repeat_stalls,repeat_window``
     - ``repeat_stalls``, ``repeat_window``
   * - ``+test=bank_conflict +eco1=stall_ties +eco2=padding_window +grade=read_register``
     - ``read_register``

The slice's description carries the same two lines without the revisions' sections.

Each section offers streams on one port, back to back, into ``u_slice3`` and then ``u_slice0``.
``scw_grade_slice`` in ``tb/scw_tb_pkg.sv`` steps the specification's rules for every such stream:
the skid buffer, the router's credits, the lanes, the input queue, the tag stage, the read stage's
choice and its two stalls, the data and add stages and the window's write-back. Each stream is
checked three ways:

- every transfer cycle against the rules. ``u_slice3``'s credit loop equals ``IN_DEPTH`` (design
  specification, Credit loop and input queue depth), so each stall cycle there delays the later
  transfers by one cycle.
  At ``u_slice0`` stalls do not reach the port
- the rise of ``seq_idle``, once, at the last write plus 3+k
- the sums, at the tile's flush, by the scoreboard

The window's choice between forwarding and a read is seen only through its effect on the bank's
write-back. Fourteen trailing contributions, alternating banks, follow every stream, so that each
stall before them shows in their transfers and the window holds none of the next stream's slots.

================  ==========================================================================
section           streams
================  ==========================================================================
repeat_stalls     A, d-1 other existing slots, A for d = 1 to 8, the others in A's bank and in
                  the other bank, A in bank 0 and in bank 1. The rules' outcome for the second A
                  is also checked against the repeat-stall table at ``FWD_DEPTH`` 2, 4 and 6
                  (Repeat stalls), 64 streams a run
repeat_window     A, ``FWD_DEPTH`` other slots of A's bank, A (design review, case G2), which
                  must take one repeat stall; the same with another slot of A's bank in place of
                  the second A, with no stall; the repeat with A new at the first; A in the
                  other bank; A, X, X, A in both banks; and the traces of the grade's pipeline
                  model against its two bad variants, each in a tile of its own
read_register     a run of one bank past the first full window, a bank 0 backlog followed by
                  reads that alternate banks, forwarded repeats between reads of their bank, and
                  a repeat stall followed by a full window
================  ==========================================================================

The streams of ``read_register`` hold a bank conflict while the read data register holds the
word for the add, a write-back to a bank in the cycle its output enters the register, and both
stalls while the register is full. The pipeline model's traces (``BAD_BASE_OLD_VALUE``: voxels
0 1 0 0 1 0 0 0 0; ``BAD_DATA_STALL``: 0 1 1 1 0 0 0 0 0, two new voxels of one set) come from
one run each of ``model/murphi/slice_pipeline_9600.m`` with rumur, ``TILE_END`` and
``CHECK_LIVENESS`` false, which failed as expected ("add from the read data register misses a
younger update", "read data register loads an SRAM output that is not valid"). The model as planned
passed at its own sizes (533,669 states, 41 s). These model runs are not part of ``make model``.

The stepped rules give every entry of the repeat-stall table at ``FWD_DEPTH`` 2, 4 and 6, so the
table agrees with the stall rules as written. The monitor also counts the rises of ``seq_idle``.

Results
-------

Verilator 5.046, built from ``build/9600/src`` as ``tb/bench.mk`` builds, with one make job a
depth, and every line of the top's plusargs with ``+period_ns=0.833``:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - run
     - depth 6
     - depth 4
     - depth 2
   * - ``workload``
     - pass
     - pass
     - pass
   * - ``latency``
     - pass
     - pass
     - pass
   * - ``repeats +grade=repeat_stalls,repeat_window``
     - pass
     - pass
     - pass
   * - ``bank_conflict +eco1 +eco2 +grade=read_register``
     - pass
     - pass
     - pass
   * - the other eight lines
     - pass
     - pass
     - pass

At every depth the figures were the same::

    FIGURE sustained_rate 1.778
    accepted 2048 contributions in cycles 179 to 1330
    FIGURE write_latency_cycles 10
    FIGURE flush_cycles 536
    FIGURE flush_cycles_stalled 1642

The sustained rate meets the 1.5 contributions a cycle. The write latency is 10 cycles, at the
bound. The stalled flush takes 1,626 cycles under the sign-off command's seed 1. Every transfer
cycle and every ``seq_idle`` rise of the three sections matched the rules at all three depths, for
example at depth 6::

    u_slice3 ABCDEFGA: 22 transfers in cycles 0 to 22, seq_idle high from cycle 46
    u_slice3 ABCDEFGA at FWD_DEPTH 6: 1r S, table 1r S

``signoff run --only lock,design,bench,coverage,mutants`` at depth 6:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - ``scw_top_9600``
     - ``scw_slice_9600``
   * - lock
     - pass
     - pass
   * - design
     - pass, 12 runs
     - pass, 12 runs
   * - bench
     - pass, 16 of 16
     - pass, 15 of 15
   * - coverage
     - lines 604 of 604, branches 333 of 333
     - lines 236 of 236, branches 139 of 139
   * - mutants, all
     - 96.7 %, 29 of 30
     - 96.7 %, 29 of 30 (2 proved equivalent)
   * - mutants, control
     - 90 %, 18 of 20
     - 95 %, 19 of 20

Checks seen to fail
-------------------

With the rules stepped one window entry too deep and the lag taken one cycle longer, the three
sections failed (40, 17 and 14 mismatches), for example::

    MISMATCH at 239000: u_slice3 ABCDEFGA: transfer 19 in cycle 20, the pipeline rules give 19
    MISMATCH at 239000: bench: u_slice3 ABCDEFGA: the pipeline rules give F, not one repeat stall

With the depth 4 table taken at depth 6, ``repeat_stalls`` failed 32 times::

    MISMATCH at 2008000: bench: u_slice3 ABCDEA: the pipeline rules give F, the repeat-stall table 1r S

The sign-off command's slice mutants 30 (read advance stuck at 1), 94 (window-full stall removed) and
96 (read stage never valid) pass the ``repeats`` run alone and fail it with the grade's sections,
on transfer cycles and ``seq_idle`` first::

    MISMATCH at 2147000: u_slice3 ABCDEFGHA: transfer 20 in cycle 21, the pipeline rules give 22

Surviving mutants
-----------------

No test was added for the five survivors, because none of them can be seen at the ports under the
specification's clocks and resets. None has a proof yet.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - why no run catches it
   * - top 11, ``scw_axi_writer.sv:91``, one head copy of the W queue shifts on a pop in reset
     - the copy shifts instead of resetting only in the first reset cycle, and the next reset cycle sets it. Every reset lasts more than one cycle
   * - top 95, ``scw_window.sv:124``, entry 0 valid after reset
     - a stale entry is older than every update since the reset, and a slot's first contribution after it is new, so no choice uses it
   * - top 105, ``scw_cfg_crossing.sv:101``, an AHB access ends when the request rises, before the acknowledge
     - at 833 ps the core end has taken the read data before the next fabric edge. With ``core_clk`` at 1.0 ns the ``ahb`` run fails 27 times, at 0.937 ns it passes
   * - slice 1, ``scw_window.sv:79``, entry 2 matches with entry 0's valid bit
     - entry 2 differs only while it is still empty after a reset, as for top 95
   * - slice 106, ``scw_tag_table.sv:82``, tag read enabled in every cycle
     - the base's mutant of the same file, proved equivalent by ``make mutant-proofs``

The base's window mutants were proved equivalent by ``make mutant-proofs`` (``runs/mutants.rst``).
Its harness holds the base's window and has not been run on the grade's.

Not run
-------

- the gate-level bench, the activity and power checks and every other sign-off check. The
  workload run gives the activity, which the power check reads
- depths 3 and 5, for which the specification has no repeat-stall table
- stall counts at ``u_slice0``, which the port does not show, and the choice between forwarding
  and a read, which shows only through its effect on the write-back
