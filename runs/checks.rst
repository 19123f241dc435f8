Own checks on the final levels
==============================

These are the project's own checks, for what the sign-off command does not measure. The latest
figures come from the layouts that ``runs/signoff_final.rst`` signs off: the slice of commit
``2b75ab5`` and the top of commit ``413c1ac``.
Figures that rest on the SRAMs' typical-only views are estimates.

Scan shift
----------

``make scan-shift`` shifts a pattern through every chain of the routed netlists, the top with four
copies of the routed slice, with ``scan_en`` and ``scan_mode`` at 1 and both resets released::

    chain west_scan_in[0] -> east_scan_out[0]: intact, 1273 flops
    chain east_scan_ret_in[3] -> west_scan_ret_out[3]: intact, 1274 flops
    scan flops on the chains: 10185 of 10185 in the netlist
    chain scan_in[3] -> scan_out[3]: intact, 12149 flops
    chain scan_in[4] -> scan_out[4]: intact, 84 flops
    scan flops on the chains: 48665 of 48665 in the netlists

The top's core chains now run through the four slices first and then through the top's own flops
(1,960 or 1,961 a chain), and the fabric chain holds the 84 fabric flops. ``make
scan-shift-broken`` fails both broken copies of the slice as it must: a bypassed flop, which only
the flop count shows, and a scan input moved to its flop's D net (``the first bit comes out true
after 2117 stages, against the parity of 2117 inverting flops``).

Flat timing
-----------

``make flat-timing`` links the top's final netlist with four copies of the slice's, each with its
own SPEF, and times both modes at SS and FF. The same top is also timed against the slice's views.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup / TNS / hold (ps)
     - top on the slice views (ps)
   * - func, SS
     - +7.2 / 0 / +23.5
     - +14.3 / 0 / +36.2
   * - func, FF
     - +201.2 / 0 / +10.4
     - +200.0 / 0 / +11.4
   * - shift, SS
     - +3,229.4 / 0 / +23.5
     - +3,236.4 / 0 / +36.2
   * - shift, FF
     - +3,553.2 / 0 / +10.4
     - +3,552.0 / 0 / +14.0

Flat setup at SS is 7.1 ps worse than the top read through the views. In the flat run the port
budgets count from the mean arrival over every register of the strip, of which the slices hold
five in six, while the top alone counts from its own registers. Flat hold at FF is 1.0 ps worse
than the top's own, and no flat hold path, inside a slice or across the levels, has less than
+10.4 ps.

Before this run the shift mode failed its removal checks from the reset pins (-372.0 ps at SS,
``fabric_rst_n`` into ``u_fabric_reset_to_core.u_stage1``), and one run with the slices' clocks
20 ps after the top's missed flat setup by 2.0 ps at SS on the same skid buffer path
(``runs/signoff_first.rst``).

Four-state reset check
----------------------

``make x-check`` runs the top's unit testbench in the simulator in four states; its smoke run
fails when any control output is still unknown ten core cycles after both resets end. It passes on
the RTL. ``make x-check-broken`` drops the reset of the contribution skid buffers' control flops in
a copy and fails as it must (``control output unknown after reset at 20000``).

Targets
-------

``make check-targets-all`` holds the final levels to the targets that sign-off does not measure,
and ``make check-targets-cases`` (in CI) runs the same script on the made-up levels of
``tests/cases/targets``, where it fails each listed item. ``make check-targets-broken`` (in CI)
runs the floorplan check with the slice's signal layers raised to M7 and fails as it must
(``FAIL signal layers: settings route signals up to M7, target M6``).

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - target
     - result
     - verdict
   * - cells, slice
     - 37,953 placed (+40.6%), 24,900 synthesized (-7.8%), against about 27,000
     - missed
   * - cells, top
     - 35,166 placed (+95.4%), 23,780 synthesized (+32.1%), against about 18,000
     - missed
   * - cells, strip
     - 186,978 placed (+48.4%), 123,380 synthesized (-2.1%), against about 126,000
     - missed
   * - SLVT share
     - slice 10.5%, top 5.6%, strip 9.6%, at most 35%
     - met
   * - static drop per rail
     - VDD 0.71% + 1.71% = 2.42%, VSS 0.69% + 1.59% = 2.28%, at most 3%
     - met
   * - clock across the levels, SS
     - slices' mean register arrival +5.4 to +9.5 ps from the top's 394.0 ps, at most 46.85 ps;
       insertion 420.6 ps
     - met
   * - clock across the levels, FF
     - -7.6 to +6.5 ps from the top's 239.8 ps; insertion 260.2 ps
     - met
   * - slice utilization, aspect, channels
     - 45.9% at the floorplan, 4.93:1, three channels of 8.64 um
     - met

Cell counts are judged on the placed count at the final stage, which counts every kit cell but
taps and fill: port buffers, hold buffers, the clock trees and repair come on top of the
synthesized netlist.
