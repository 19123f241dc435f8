Surviving mutants of the final sign-off
=======================================

The final sign-off of both levels left four mutants uncaught. Three were called unobservable by
reasoning, with no proof, and one needed more spill lines than any run wrote. Each now has a proof
or a directed test. The runs below used the sources of the commit that adds this record, on the
layouts of commits ``2b75ab5`` (slice) and ``413c1ac`` (top).

================================================  ============  ==========================================
mutant                                            draw          outcome
================================================  ============  ==========================================
``scw_window.sv:63``, entry 2 reads the valid     slice, all    proved equivalent under the constraints
bit of entry 0
``scw_window.sv:94``, the reset sets the valid    top, control  proved equivalent under the constraints
bit of the oldest entry
``scw_tag_table.sv:82``, tag read enabled in      slice,        proved equivalent under the constraints
every cycle                                       control
``scw_core_regs.sv:106``, ``spill_count[17]``     top, all      caught by the ``spill_storm`` run
stuck at 0
================================================  ============  ==========================================

Proofs
------

``make mutant-proofs`` applies each mutant as a sed script (``tests/formal/mutants/``) to a copy of
its module and compares the copy with the original module in a harness of two instances. Both
start from zeros and are compared from their first reset on, with the clock gates modelled as the
kit's latch and gate. After signal correspondence the proof is a search of the first 8 steps plus
induction over 2 steps, or property-directed reachability where induction does not close. A
counterexample or an undecided proof fails the target.

The harnesses state the constraints of the reasoning and nothing more:

* window: the held match (``held_select``, ``held_any``) is compared only for a query slot that was
  updated since the last reset, or is updated in that cycle. The read stage asks for the held
  match only for a contribution to a slot that is not new, and such a slot was allocated, and so
  updated, since the reset. One slot, free until the first reset, stands for every slot. Every
  other output is compared in every cycle.
* tag table: ``tag_read_data`` is compared in the cycle after a drain request, where the drain
  response register takes it, and ``out_way`` and ``out_new_slot`` only with ``out_valid``, as the
  read stage takes them. The tag word is also compared whenever the stage holds a contribution.
  Every other output is compared in every cycle.

Both harnesses carry invariants that close the induction, such as the equal tag memories of the
two copies or the place of the mutant's extra valid entry behind every pushed entry. They are part
of the property and are proved with it, so they add no assumption. A read past the six window
entries is taken as 0 in both copies, since no state reached from a reset makes one.

The team's equivalence checker was tried first on the window mutant at 63. It gave no answer
(exit 2) after 300 s with the unset registers fixed, and again after 600 s with them chosen after
the reset, each time on ``lost_update``, so the open tools stand in for this step.

``make mutant-proofs`` (4 min 30 s; it runs in CI and in ``make signoff``)::

    window_valid_index: proved by reachability
    window_reset_valid: proved by induction over 2 steps
    tag_read_enable: proved by induction over 2 steps

``make mutant-proofs-broken`` runs the same proofs on two mutants that the slice shows, entry 0
reading the valid bit of entry 2 and a held contribution that does not read its set again. Both
must fail with a counterexample, and do (2 min 24 s)::

    window_valid_index_observable: differs, asserted in frame 3
    tag_read_enable_observable: differs, asserted in frame 3

The sign-off command still lists the three as survivors, because its own replacement proof does
not decide them within its budget. The bars pass with them.

Spill counter
-------------

``spill_count[17]`` needs 131,072 spill lines, which the earlier record put at about 262,000
cycles and out of reach. All twelve runs of the bench were in use, so the ``spill_storm`` run was
extended rather than a run added. After its storm it fills one set in every slice and then offers
131,072 contributions to other voxels of those sets, port 0 to slices 0 and 1 and port 1 to
slices 2 and 3. The spill lines leave at one a cycle on W, and the run ends by reading SPILL_COUNT, which must hold
the storm's 240 plus 131,072::

    131072 spill lines in 131614 cycles

The mutant now fails that read in the top's draw::

    MISMATCH at 124923000: wide spill count SPILL_COUNT: offset 24 reads 000000f0, expected 000200f0

Results
-------

``signoff run signoff/scw_slice.toml --only bench,coverage,mutants --out build/signoff/mut-slice``
and ``signoff run signoff/scw_top.toml --only bench,coverage,mutants --out build/signoff/mut-top``:

========================  ===================  ===================  ===================  ===================
figure                    slice, before        slice, after         top, before          top, after
========================  ===================  ===================  ===================  ===================
mutants, all              29 of 30             29 of 30             29 of 30             30 of 30
mutants, control          19 of 20             19 of 20             19 of 20             19 of 20
survivors                 1, 106               1, 106 (proved)      28, 95               95 (proved)
coverage                  every line, branch   every line, branch   one exclusion        one exclusion
RTL simulation, 12 runs   0.34 s               1.92 s               0.42 s               1.96 s
========================  ===================  ===================  ===================  ===================

::

    PASS  bench        15 of 15 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 192 s
    SIGNOFF PARTIAL scw_slice (not signed off): 3 passed

    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     4 of 4 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 435 s
    SIGNOFF PARTIAL scw_top (not signed off): 3 passed

Gate-level simulation
---------------------

``signoff run signoff/scw_slice.toml --only gatesim --out build/signoff/gs-slice`` ran the longer
``spill_storm`` on the slice netlists from their four starts: 24 of 24 items passed in 389 s. One
start of ``spill_storm`` took 34 s of the simulator's time::

    tile 2 flushed at cycle 133284: 131080 contributions, 8 full lines, 131072 spill lines
    131072 spill lines in 131614 cycles
    run spill_storm ended at cycle 133362 with 0 mismatches

Not checked
-----------

The top's gate-level simulation with the longer run was left to the whole sign-off run of the top.
The proofs hold the constraints above and do not prove that the slice keeps them.

Speed grade 9600
----------------

The sign-off of the grade 9600 left four survivors within its bars. ``make mutant-proofs-9600``
proves them in the same way on the grade's sources (``build/9600/src``, the base with both revisions
and the grade's patches), built from the commit that adds this section. Each sed script was checked
to change exactly one line of the grade's file, and the target checks this again on every run.

================================================  ============  ==========================================
mutant                                            draw          outcome
================================================  ============  ==========================================
``scw_window.sv:79``, entry 2 reads the valid     slice, all    proved equivalent under the constraints,
bit of entry 0                                                  by reachability
``scw_window.sv:124``, the reset sets the valid   top           proved equivalent under the constraints,
bit of the oldest entry                                         by induction over 2 steps
``scw_axi_writer.sv:91``, head copy 15 of the W   top           differs, asserted in frame 5, so it stays
ring left out of the reset                                      a survivor
``scw_tag_table.sv:82``, tag read enabled in      slice,        the file and its proof's sources equal the
every cycle                                       control       base's, proved by ``make mutant-proofs``
================================================  ============  ==========================================

The grade's window adds the data stage's contribution (``pending``, ``pending_slot``) and the
``unwritten_match`` output. Its harness keeps the base's constraint and invariants, with the held
match (``held_select``, ``held_any``) compared also for a query slot that is pending in that cycle,
because the data stage holds only contributions whose slot was allocated in the read stage.
``unwritten_match``, ``lost_update`` and every other output are compared in every cycle.

The W ring's harness holds every reset for at least two cycles, drives ``core_rst_n_sync`` as the
inverse of the core reset, as the top does, and pushes only into room that the writer shows. The write
data is compared only with ``axi_wvalid``, as a slave reads it. Every other output is compared in
every cycle. The mutant differs under these constraints. After a reset of two cycles one beat is
pushed, and in the next cycle lane 15 of ``axi_wdata`` reads 0 in the mutant, whose copy 15 keeps the
head it held before the reset (000 from power-up in the proof). The copy rotates with every pop, so
it never rejoins the other copies, and the reasoning that it differs only until the first pop does
not hold. The mutant needs a test that checks lane 15 of the W data after a reset that follows
traffic. Why the bench does not catch it was not examined.

``make mutant-proofs-9600`` (3 min 36 s) therefore fails::

    tag_read_enable: the grade's tag table and the files of its proof equal the base's, proved by mutant-proofs
    window_9600_valid_index: proved by reachability
    window_9600_reset_valid: proved by induction over 2 steps
    w_head_reset: differs, asserted in frame 5

In an earlier run of the single targets, four at a time, the two window proofs took 107 s and
105 s and the W ring proof 5 s. ``make mutant-proof-tag_read_enable`` on the base's sources, run beside
the two targets, gave ``proved by induction over 2 steps`` in 223 s.

``make mutant-proofs-9600-broken`` (1 min 45 s) runs the proofs on entry 0 reading the valid bit of
entry 2 and on head copy 15 reset to the second entry. Both fail, as they must::

    window_9600_valid_index_observable: differs, asserted in frame 3
    w_head_reset_observable: differs, asserted in frame 5

Neither target runs in CI or in ``make signoff``. The proofs hold the constraints above and do not
prove that the slice and the top keep them.

A fifth survivor of the top's draw, ``scw_cfg_crossing.sv:101`` (``acknowledge_seen`` stuck at 1,
so an AHB access ends before the acknowledge), has no proof and no test: the ``ahb`` run catches it
with ``core_clk`` at 1.0 ns, where the core end takes the read data after the next fabric edge,
but passes at 0.937 and 0.833 ns, and the grade's bench runs at 0.833 ns only. It is listed in the
README as open, with the W ring's copy.

Flush barrier opened by the credits
-----------------------------------

A one-line fault joins the barrier's credit term with OR (``rtl/scw_top.sv``,
``pipeline_quiet``)::

    assign pipeline_quiet = !top_busy && !chain_busy[0] || credits_full;

All twelve runs of the bench pass with it, in a build of the bench on a copy of the RTL with the
fault, made for this record. With it, the barrier counts its four quiet cycles as soon as every
credit is back, while the slice that took the last contributions can still hold them in its
pipeline and forwarding window. Drain requests then read lines before their last write-back. The
bench is locked, so the test is a run of the top's unit testbench (``tests/unit/scw_top_unit_tb.sv``,
run ``barrier``), which runs the top with its four slices. It ends a tile with 48 hits, back to back
on port 0, to sixteen slots in the even sets 0 to 14 of ``u_slice0``, from set 14 down to set 0.
Sixteen slots are more than the window holds, so every hit reads bank 0 and the write-backs wait
for the reads. The drain starts at set 0. The run checks every flushed line against the sum of its
contributions. It also checks that port 0's last eight transfers took at least twelve cycles: the
credits held port 0 back, so the slice still had a backlog when the tile ended.

``make barrier-check`` runs it on the RTL, and ``make barrier-check-broken`` on a copy of
``scw_top.sv`` with the fault, which must fail on the lines of set 0. CI runs both on the base and
the grade, and the first on both revisions, each on its patched sources. Results at the commit
that adds this section::

    barrier-check                 flush of 16 keys took 556 cycles
                                  48 hits in 71 cycles, the last eight in 15
    barrier-check-broken          FAIL line for key 00200800 wrong at 260000
                                  FAIL line for key 00200900 wrong at 261000
    barrier-check REVISION=eco1   flush of 16 keys took 556 cycles
                                  48 hits in 71 cycles, the last eight in 15
    barrier-check REVISION=eco2   flush of 16 keys took 556 cycles
                                  48 hits in 71 cycles, the last eight in 15
    barrier-check GRADE=9600      flush of 16 keys took 557 cycles
                                  48 hits in 70 cycles, the last eight in 14
    barrier-check-broken GRADE=9600
                                  FAIL line for key 00200800 wrong at 259000
                                  FAIL line for key 00200900 wrong at 260000

Keys ``00200800`` and ``00200900`` are ways 0 and 1 of set 0. The broken run also fails on both
revisions' sources, as it must (run by hand, not in CI). The run's own checks were each seen to
fail once, on a copy outside the repository:

* sixteen slots in sets 15 to 0, one a set, so that the reads alternate banks: ``48 hits in 48
  cycles, the last eight in 8`` and ``FAIL port 0's last eight transfers took 8 cycles, so u_slice0
  held no backlog``
* every key given the line of set 0's way 0: ``FAIL keys 0020143f and 0020153f share the line at
  0132bf5400``
* the flush unit dropping every answer from set 2: ``FAIL key 00200c09 never written`` and ``FAIL
  14 full lines and 0 spill lines, expected 16 and 0``
