First whole sign-off of both levels
===================================

Both levels were built from commit ``2fdee50`` with ``make build/scw_slice/6_final.gds
build/scw_top/6_final.gds THREADS=8`` (4 min 18 s from the placed slice) on the slice outline of
160.704 x 159.84 um, and then signed off whole, one level at a time:
``signoff run signoff/scw_slice.toml --out build/signoff/scw_slice`` (17 min 32 s) and
``signoff run signoff/scw_top.toml --out build/signoff/scw_top`` (23 min 18 s). Both runs cover
the ``func`` and ``shift`` modes at every corner. Paths and power through the SRAMs rest on their
typical-only views, so slack, power and drop are estimates.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - passed
     - failed
   * - ``scw_slice``
     - 25 checks, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, drc,
       lvs, grid, ir (0.71% against its 1% share) and power (57.2 mW)
     - slack, clocks, record
   * - ``scw_top``
     - 23 checks, among them slack (setup +7.7 ps, hold +11.4 ps), clocks, crossings, drc,
       lvs and power (259.7 mW with the four slices)
     - mutants, gatesim, equiv, rtl, ir, levels, record

The slice's misses::

    fail setup/func/SS: -0.003995 ns (at least 0), west_lane0_psum[166] to u_lane0.psum_q[166]$_DFF_P_/D
    fail port_skew/func/SS/core_clk: 0.054468 ns (at most 0.04685), u_chains.drain_target_q[0]$_SDFF_PP0_/CLK at 0.2897, mean 0.2352; 35 of 1573 port registers over

The top's misses::

    fail macros: 4 of 6202 macro inputs differ from the synthesised netlist: u_slice0/west_scan_in[0], ...
    error registers: 82 of 7937 registers' next states are undecided, with differences elsewhere: u_flush.line_address_q[10], ...
    fail synth/test=workload: fails from seed1, seed3: %Error: scw_slice.sv:107: Assertion failed in scw_tb.dut.u_u_slice0
    fail drop/VDD: 2.3403 % (at most 2), 16.4 mV at u_slice2 (569.376, 79.197)
    fail drop/VSS: 2.1501 % (at most 2), 15.1 mV at u_slice2 (569.376, 78.813)
    fail scw_slice: build/signoff/scw_slice/report.json says FAIL

The top's mutant check did not run: the testbench's ``spill_storm`` run was being changed at the
time and failed with no mutant on. Neither level had a recorded row in ``runs/signoff.csv`` yet.

Port registers on a late branch
-------------------------------

The drain chain's registers (``u_drain.chain_*``, ``u_chains.drain_*``) and part of the lane 1
registers sit on a branch of the slice's tree made of three BUFx4 levels with output slews up to
77 ps, which the placement estimate balanced but the routed wires made 55 to 75 ps later than the
mean arrival::

    14.1 ... 314.2 ^ u_drain.chain_origin_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     21.4   77.6   59.3  207.8 ^ clkbuf_4_5_0_core_clk/Y (BUFx4_ASAP7_75t_L)

Their outputs then miss the 700 ps westward budget in the flow's own timing
(``west_drain_origin[2]``, -5.6 ps), and sign-off fails their skew. A skew bound of 50 ps on the
tree builder changed nothing, because the branch is balanced on the estimates. Three changes were
tried on copies of the slice database (``build/try_slice*``) and judged by
``signoff run signoff/scw_slice.toml -D stage=../try_sliceN/6_final --only slack,clocks``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - change
     - flow setup SS (ps)
     - sign-off
   * - none (the run above)
     - -5.6
     - setup -4.0 ps, port skew 54.5 ps
   * - late port registers moved up the tree after the clock tree and after each repair, on
       placement estimates (245 pins)
     - -36.3
     - not run
   * - late port registers moved up the tree on extracted wires after detailed routing, at most
       two levels and never past the mean (89 pins), then routed again
     - -4.0
     - slack PASS; clocks FAIL: port skew 75.1 ps, clock slew 83.4 ps at TT on 89 pins
   * - the weak buffers above late port registers sized up one step on extracted wires after
       detailed routing (6 buffers), then routed again
     - +1.7
     - slack PASS (setup +1.6 ps, hold +9.7 ps), clocks PASS

Moving pins on placement estimates moved registers that were not late once routed, and the
accumulate paths into the forwarding window lost 36 ps. Moving them after routing put them on
upper tree nets, whose loads then gave slow edges. Sizing up the weak buffers keeps the tree's
shape and speeds the whole late branch, so the route stage now does that. Each stage also reads
the constraints again once wires are known, because the port budgets count from the mean arrival
on those wires.

Other causes and fixes
----------------------

- Equivalence and the rtl check failed on the slices' scan inputs: the stitch put the top's own
  flops between ``scan_in`` and ``u_slice0``, where the RTL wires them straight through. The top's
  flops now join each core chain after the slices' return segment, so the slices' scan inputs
  stay on the scan input pins.
- Gate-level simulation of the top failed at the first clock edge from random starts: the top's
  slice reset registers were plain flops, so each slice spent that edge with an undefined reset
  and its lane assertion fired. Each slice reset register is now cleared by the reset pin itself
  (``scw_slice_reset``), and released one edge after the synchronizer as before.
- The project's check of the clock across the levels found the slices' registers 56 to 59 ps
  before the top's at SS (at most 46.85 ps), after the slice's tree had changed. The tree builder
  balances a slice's clock pin against the latest path of its view (309 ps) rather than the
  slice's mean register arrival (244 ps). The top now gives each slice's clock pin BUFx4 buffers
  until the slice's mean, which the slice's view stage writes, meets the top's within 15 ps.
- The top's static drop was 2.34% against its 2% share, at the slices' supply pins, with M8
  straps every 21.6 um. M8 now follows the M9 pitch of 10.8 um.
- The flat timing of the shift mode failed the removal checks from both reset pins; the shift
  constraints now bound the reset pins as the functional ones do (``runs/checks.rst``).

Not run
-------

The project's own checks on these layouts are in ``runs/checks.rst``. No ECO was run.
