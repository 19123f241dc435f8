Routing, fill and final views of both levels
============================================

Both levels were routed with ``make build/<level>/6_final.odb THREADS=6`` after the clock tree
stage (``runs/clock_tree.rst``), the top against the views of the routed slice. Global routing
uses M2 to M6 at the slice and M2 to M7 at the top, with a layer adjustment of 0.25. Repair after
global routing and after detailed routing runs at SS and FF in one session. Timing in this record
is the flow's own, on its extraction with the platform's rules, except where the sign-off
command is named. Paths through the SRAMs rest on their typical-only views, so those figures are
estimates.

Start of detailed routing
-------------------------

The route stage stops before detailed routing when setup at global routing, after repair there,
misses by more than 60 ps. On the first slice run it stopped so::

    Error: route.tcl, 57 route: setup misses by 62.6 ps at global route, beyond the -60.0 ps at which detailed routing starts

Both failing endpoints were the lane clock gate enables of ``runs/clock_tree.rst``. Once late
gates took the fastest gate cell, the slice reached detailed routing with a miss of 15.8 ps.

Hold on extracted wires
-----------------------

The first detailed route met hold on the estimates, but the final extraction missed it at the
lane inputs::

    u_lane0.psum_q[129]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  115.48   99.06  -16.42 (VIOLATED)

Routed clock wires had made the lane registers later than the estimate, against input ports with
a minimum delay of 0. The route stage now runs ``repair_routed_timing`` after detailed routing,
which repairs on extracted wires, routes again and keeps only rounds that gain. Hold came back
to +12.2 ps at FF. A second pass then frees ``scan_en`` and repairs shift hold only where it
misses, which no run has needed yet.

The final stage first reported the same slacks as placement. ``extract_parasitics`` hands nothing
to the timer by itself, so the final stage now reads back the SPEF that it writes.

Shorts at the slice's north pins
--------------------------------

The first routed top left 31 router violations, all shorts at the slices' north edge::

    violation type: Short
        srcs: net:clknet_leaf_0_core_clk inst:u_slice0
        bbox = (224.4960, 159.7560) - (224.5200, 159.8510) on Layer M5
    [WARNING DRT-9910] 31 violations are left after 4 rounds; this layout does not close.

The slice abstract blocks every occupied layer over the die, but its blockage ran from -0.023 to
159.863 um because the slice's M5 supply straps end 23 nm past the die at the edge rails. That
band covered the four M5 pins on the north edge (``core_clk``, ``core_rst``, ``scan_en``,
``scan_mode``), which stop at the edge, so the top's wires could not reach them without a short.
The abstract is now cut back to the die, and the 868 supply shapes that stand past it are
blocked one by one. The top then routed with no violation.

Slews at sign-off
-----------------

``signoff run signoff/scw_slice.toml -D stage=6_final --only slack,electrical,clocks --out
build/signoff/route-slice`` on the routed slice failed two items::

    fail slew/func/SS: 20 pins over; worst rebuffer138/A 0.3525 ns (at most 0.32), rebuffer184/A 0.352 ns (at most 0.32)
    fail setup/func/SS: -0.016398 ns (at least 0), west_lane0_target[2] to u_lane0.u_data_gate.u_icg/ENA; 2 of 19410 endpoints miss, by 0.02619 ns in all

The flow's own extraction had no pin over its limit. The 20 pins sit on two nets where a repair
inverter (INVx1) drives seven others, and the sign-off extraction reads them about 10% heavier.
Repair at global routing and after detailed routing now keeps 15% of each slew limit and 10% of
each load limit in hand. The setup miss is the lane gate enable, 0.1 ps from the flow's own
-16.2 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slice setup SS / hold FF (ps)
     - top setup SS / hold FF (ps)
     - router violations (slice / top)
     - sign-off
   * - first route, stopped at global route
     - -62.6 / +8.7 at global route
     - not run
     - not run
     - not run
   * - detailed route, no routed repair
     - +42.8 / -16.4, read without parasitics
     - not run
     - 0 / not run
     - not run
   * - routed repair, SPEF read back
     - -5.4 / +12.2
     - +34.8 / +12.0
     - 0 / 31
     - not run
   * - abstract cut back to the die
     - -16.2 / +10.1
     - +52.5 / +13.8
     - 0 / 0
     - slice: slack and electrical FAIL

The slice's lane gate enables miss by a different amount in each run (5.4, 32.9 and 16.2 ps),
because the enable's wire and buffering move with each placement. Everything else in the slice
has at least 15 ps to spare at SS.
