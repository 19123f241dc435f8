Own checks on the placed and final levels
=========================================

The project's own checks were run on the slice placed at 07:20 and routed at 07:23, and on the
top placed at 07:24 and routed at 07:24 (build/<level>/2_place.* and 6_final.*), through the
targets of tests/checks.mk. Timing figures rest on the SRAMs' typical-only views and are estimates.

Scan shift
----------

Every chain shifts a pattern intact at both stages. ``make scan-shift-slice scan-shift-top
CHECK_STAGE=2_place`` took 1.8 s and 4.9 s::

    chain west_scan_in[0] -> east_scan_out[0]: intact, 1273 flops
    chain east_scan_ret_in[3] -> west_scan_ret_out[3]: intact, 1274 flops
    scan flops on the chains: 10185 of 10185 in the netlist
    chain scan_in[3] -> scan_out[3]: intact, 12150 flops
    chain scan_in[4] -> scan_out[4]: intact, 84 flops
    scan flops on the chains: 48669 of 48669 in the netlists

The final netlists of 07:09 (slice) and 07:01 (top), with their clock trees, passed the same run
in 1.3 s and 11.6 s. ``make scan-shift-broken CHECK_STAGE=2_place`` (3.2 s) fails both broken
copies as it must: a bypassed flop (``the chains hold 10184 flops, the netlist 10185``) and a scan
input moved to its flop's D net (``the first bit comes out inverted after 1454 stages``).

Flat timing
-----------

``make flat-timing`` took 45 s on the final levels and 22 s on the placed ones (placement
estimates, ideal clocks).

.. list-table::
   :header-rows: 1

   * - stage, mode, corner
     - flat WNS / TNS / hold (ps)
     - top against the slice view (ps)
   * - final, func, SS
     - 7.7 / 0.0 / 29.9
     - 9.6 / 0.0 / 29.9
   * - final, func, FF
     - 213.7 / 0.0 / 11.2
     - 215.2 / 0.0 / 11.2
   * - final, shift, SS
     - 3508.6 / 0.0 / -325.2
     - 3511.0 / 0.0 / -325.2
   * - final, shift, FF
     - 3731.5 / 0.0 / -205.8
     - 3732.6 / 0.0 / -205.8
   * - placed, func, SS
     - 46.4 / 0.0 / -18.8
     - 58.2 / 0.0 / -18.8

The shift-mode misses are removal checks from ``fabric_rst_n``, constrained on ``fabric_clk``,
to ``u_fabric_reset_to_core.u_stage1`` and ``u_stage2`` on ``core_clk``. The functional SDC
removes that check on the reset pins and the shift SDC does not, so the check fails until the
shift constraints are decided. Hold at placement is before hold repair.

Targets
-------

``make check-targets-all`` (6 s) on the final levels, with the flat timing above:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - cells, slice
     - 38,547 placed (+43%), 24,900 synthesized, against about 27,000: missed
   * - cells, top
     - 36,005 placed (+100%), 23,596 synthesized, against about 18,000: missed
   * - cells, design
     - 190,193 placed (+51%), 123,196 synthesized, against about 126,000: missed
   * - SLVT share
     - slice 9.7%, top 3.2%, design 8.4%, at most 35%
   * - clock across levels
     - slice means -9.5 to +9.3 ps from the top's (SS), -6.2 to +7.7 ps (FF), at most 46.85 ps;
       insertion 456.1 ps (SS), 271.3 ps (FF)
   * - IR drop per rail
     - no figure: no sign-off ir run at either level

Counts are judged on placed cells within 10%. The slice's utilization at the floorplan read 0.474
against 0.46 +/- 0.01 in the floorplan check, because the slice was resynthesized at the deeper
forwarding window on the old outline. ``make check-targets-cases`` (0.5 s) runs the target check
on the made-up levels in tests/cases/targets and sees each item fail once.

Not run
-------

No static drop figure exists yet, so the IR item cannot pass. The shift and flat runs above were
not repeated on the netlists written after 07:24.
