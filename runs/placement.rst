First placement of both levels
==============================

Both levels were placed with ``make place-slice`` and ``make place-top`` on the first
synthesized netlists (slice 25,053 cells, top 21,539 cells, later 24,911 and 21,704), with scan
flops swapped in at the floorplan and the chains stitched after global placement. Timing is at SS with ideal clocks and
placement estimates, through SRAM views that are typical only, so every figure here is an estimate.

Slow ports between slices
-------------------------

The first top placement missed by 119.7 ps on the westward drain hops, for example::

    1   18.9  332.2  449.9  449.9 ^ u_slice2/west_drain_line[124] (scw_slice)
    1   28.7  237.1   96.7  645.0 ^ rebuffer1085/Y (BUFx2_ASAP7_75t_R)
                            -119.7   slack (VIOLATED)

The slice drove its output pins from the drain register's inverter, which met its own 4 fF load
but gave a 332 ps slew into the channel, and the top's repair then put two buffers on an 8.64 um
hop, in the spine because the channels have no rows. The placement now buffers every switching
port of both levels (``buffer_ports`` with BUFx4, and ``insert_buffer`` on ``scan_en`` and
``scan_mode``, which are under case analysis), and the top keeps the 4,246 nets that join only
slice pins as plain wires (dont_touch). The hops then met with 260 ps or more.

Legalization after repair
-------------------------

With port buffers the slice missed by 21.7 ps on ``west_drain_line`` outputs after detailed
placement, although repair had reached 16.5 ps: legalization moved the buffers of pins over the
bank 0 macros up to 43 um. A second ``repair_timing -setup`` on the legal rows, followed by
``detailed_placement``, closed the slice at placement.

Supplies of late cells
----------------------

``signoff run signoff/scw_top.toml -D stage=2_place --only macros,grid,placement`` failed
``grid``: ``84 supply pins are on no net of their kind ... spare_0/VDD, spare_0/VSS``. The
placement now runs ``global_connect`` before it writes its database, and the check passes.

Slice supply drop
-----------------

A static drop estimate on the placed slice (``analyze_power_grid -net VDD`` after
``set_power_activity -input -activity 0.2``, Liberty power with 38 mW in all, fed at the M6 supply
pins) found the tag SRAM at 2.19% with M5 straps every 5.4 um, against the slice's 1% share of the
drop. The 8.36 um wide macro took its current from one or two M5 straps. The straps now stand
every 2.16 um at both levels, which leaves four VDD straps over the tag SRAM.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - worst VDD drop
     - worst node
   * - 5.4 um
     - 2.19%
     - ``u_tags.u_tags.u_macro``
   * - 2.7 um
     - 0.75%
     - ``u_tags.u_tags.u_macro``
   * - 2.16 um
     - 0.50%
     - input queue cells at (55.7, 40.8)

This estimate rests on a guessed activity and on the SRAMs' typical Liberty, which gives the tag
SRAM 5.9 mW where the specification takes 3 mW. The sign-off drop check, on the final netlist with
the workload's activity, has not been run, and neither has any drop analysis of the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slice WNS / TNS (ps)
     - top WNS / TNS (ps)
     - overflow
     - grid (top)
   * - no port buffers
     - -21.3 / -26.7
     - -119.7 / -349.7
     - none
     - not run
   * - port buffers, hops kept as wires
     - -21.7 / -43.4
     - 0 / 0 (worst +57)
     - none
     - FAIL
   * - second repair, global_connect
     - 0 / 0 (worst +7.0)
     - 0 / 0 (worst +38.8)
     - none
     - PASS
   * - M5 straps every 2.16 um
     - 0 / 0 (worst +6.9)
     - 0 / 0 (worst +43.5)
     - none
     - PASS
   * - same flow, new netlists (slice 24,911 cells, top 21,704)
     - 0 / 0 (worst +32.1)
     - 0 / 0 (worst +59.0)
     - none
     - PASS

The first two top runs used an earlier top netlist, and the last row comes from the netlists that
synthesis wrote after a change of constraints. In that run the slice holds 33,771 cells at 0.456
utilization at the floorplan and 0.476 placed, with 3.5% SLVT cells, and its worst path runs from
a drain chain register to ``west_drain_line[147]``; in the run before, it ran from an accumulator
SRAM through the window select and a saturating adder into
``u_accumulate.u_window.g_entry[0].entry_line_q`` (+6.9 ps). The top holds 30,175 cells with 2.9%
SLVT, its worst path ends at ``u_flush.line_address_q``, the worst hop between slices has 277 ps to
spare and the router reaches ``u_slice0`` with 350 ps. The global routing probe leaves 190 gcell
edges in the slice and 15 at the top over the 25% adjusted capacity, every one with free tracks.

``signoff run --early`` passed at both levels on the placed DEFs (lock, taps, sdc, constrained,
exceptions), and the equivalence checker found the placed, stitched slice netlist equal to the RTL.
Not run: hold, clock tree, routing, extraction and the sign-off drop check. The top's equivalence job
differs at ``u_slice0.west_scan_in``, which the stitch drives by design, and waits for a job that
leaves those box pins out.
