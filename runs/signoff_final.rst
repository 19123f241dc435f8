Sign-off of both levels after the clock and reset fixes
=======================================================

The slice was built from commit ``2b75ab5`` and the top from commit ``413c1ac``, whose only
layout change is the top's kept port nets, with ``make build/scw_slice/6_final.gds
build/scw_top/6_final.gds THREADS=8``, and both were streamed to GDS again without time stamps
(commit ``8a6fc6c``). The slice's layout is the same at both commits. Each level
was then signed off whole and recorded, slice first:
``signoff run signoff/scw_slice.toml --record --out build/signoff/scw_slice`` and
``signoff run signoff/scw_top.toml --record --out build/signoff/scw_top`` (21 min 4 s and 17 min
53 s, on commit ``35e1df6``, whose bench adds the scan-mode reset case). Both cover the ``func``
and ``shift`` modes at every corner. Slack, power and drop through the SRAMs rest on their
typical-only views and are estimates.

Results
-------

.. image:: images/scw_slice_final.png
   :alt: routed slice, accumulator SRAMs in the north corners and the tag SRAM on the south edge

The routed top is the picture in the README.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - ``scw_slice``
     - ``scw_top``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS / hold at FF
     - +1.6 ps / +9.7 ps
     - +15.4 ps / +11.5 ps
   * - clock skew / port skew / clock slew
     - 30.4 ps / 17.7 ps / 43.1 ps
     - 31.8 ps / 8.9 ps / 39.1 ps
   * - static drop, worst rail
     - 0.71% (4.95 mV), share 1%
     - 1.71% (11.99 mV), share 2%
   * - power, workload run
     - 57.2 mW
     - 259.6 mW with four slices
   * - synthesized cells / standard-cell area
     - 24,900 / 6,356 um2
     - 23,780 / 5,313 um2
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage
     - every line and branch
     - every line and branch, one exclusion

The slice's report lines::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 52321 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    SIGNOFF PASS scw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's report lines::

    PASS  electrical   13 of 13 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 22 of 30617 compare points rest on 20000 random cycles (u_flush.line_address_q[30], ...)
    PASS  mutants      2 of 2 items passed
            note: survivor 28 (all): rtl/scw_core_regs.sv:106: u_core_regs.spill_count[17] stuck at 0
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS scw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels therefore pass the sign-off command. The project's own target check still misses
the cell counts (``runs/checks.rst``), so the design as a whole is not signed off.

Surviving mutants
-----------------

Four mutants survive over both draws. ``spill_count[17]`` stuck at 0 needs 131,072 spill lines,
about 262,000 cycles at the measured spill rate, which no run of the bench's time budget reaches.
The slice's ``valid_q`` read at the wrong index (``scw_window.sv:63``), the window's reset value
(``scw_window.sv:94``) and an always-enabled tag read (``scw_tag_table.sv:82``) change no output
by the reasoning of the testbench's author: a stale window entry is always older than every
update since the reset and a new slot starts without a read, and the tag read data is used only
after a load, a hold or a drain request, each of which enables the read. No proof of that was
run.

All four were settled later, three by proof and one by a longer run (``runs/mutants.rst``).

How the misses of the first run were closed
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - miss (``runs/signoff_first.rst``)
     - fix
     - result
   * - slice setup -4.0 ps, port skew 54.5 ps
     - the weak tree buffers above late port registers sized up after detailed routing
     - setup +1.6 ps, hold +9.7 ps, clocks 10 of 10
   * - top equivalence and rtl, at the slices' scan inputs
     - the top's flops join each chain after the slices
     - equiv 6 of 6, rtl 7 of 7
   * - top gate-level simulation, at the first edge
     - slice reset registers cleared by the reset pin
     - gatesim 24 of 24
   * - top static drop 2.34%
     - M8 straps at 10.8 um
     - 1.71% (slice 0.71%, 2.42% added on VDD)
   * - top mutants not run (bench in change)
     - the finished bench, and a core reset in scan mode in the ``core_reset`` run
     - 29 of 30, control 19 of 20
   * - top port buffer of ``contrib1_valid`` (second top run)
     - the top's port nets kept after the port buffers go in
     - electrical 13 of 13

The rtl check at the top notes that 22 of its 30,617 compare points, in the flush unit's line
address registers, rest on 20,000 random cycles and not on a full proof; the check passes with
that note.

Not run
-------

No ECO was run, and the hand-off views were not collected (``make views``).
