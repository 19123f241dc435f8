Trial netlists of the speed grade 9600
======================================

The grade was synthesized at 833 ps from its first netlist and laid out on the base's floorplan
by the base's scripts (``make build/9600/scw_top/6_final.def``): the same outlines, pins and pin
order, macro places and orientations, grid and spare plan, all found by the scripts' own
queries. No macro moved. Each run took both levels from synthesis through routing, the power
stage and the final database in 6 to 10 minutes at 8 to 10 threads. The figures are the flow's
own timing at SS (setup) and FF (hold) with both corners loaded, through the SRAMs' typical-only
views, so they are estimates. Where a path is quoted with one corner loaded, the record says so.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - run
     - change
     - slice placed
     - slice final
     - top placed
     - top final
   * - 1, revised RTL
     - base with both revisions, no read data register, slice budgets 620 / 205 / 200 / 625 ps
     - +26.0
     - -1.9 / +5.2
     - +16.0
     - +4.7 / +5.1
   * - 2, grade RTL
     - read data register, repeat stall
     - not kept
     - -1.4 / +5.4
     - not kept
     - -13.5 / +5.1
   * - 3
     - W queue as a ring, tile base added in the stage before; eastward outputs 225 ps,
       westward outputs 645 ps
     - +21.9
     - -9.7 / +5.8
     - +41.6
     - +17.9 / +5.1
   * - 4
     - westward outputs 635 ps, inputs 210 ps
     - not kept
     - -13.1 / +5.4
     - not run
     - not run
   * - 5
     - westward outputs 615 ps, inputs 230 ps
     - not kept
     - +10.0 / +5.6
     - not kept
     - stopped in the power stage
   * - 6
     - the grade's top keeps 20 ps after routing and in the power stage
     - as run 5
     - as run 5
     - as run 5
     - +20.1 / +5.0

Placed timing is with ideal clocks. The final columns give setup at SS and then hold at FF.

The revised RTL at 833 ps
-------------------------

Run 1 laid out the revised design unchanged at 833 ps, to see which paths the shorter period
reaches before the grade's RTL changes anything. Both levels met at placement, and the routed
slice missed only on its westward outputs, whose trial budget of 625 ps left 180 ps inside. The
accumulate itself, from the SRAM output through the select and the saturating add, met after
routing, so the read data register buys margin for the clock tree and the sign-off extraction
rather than rescuing a failing path. The specification takes it anyway (Speed grade 9600,
Pipeline with the read data register), because the Latency bound section names it as the
fallback at this period.

The W queue and the address sum
-------------------------------

With the grade's RTL the top missed by 13.5 ps. One corner loaded at SS::

    group: axi_in         slack -14.3  axi_wready -> u_axi_writer.w_entry[1][505]$_DFFE_PP_/D
    group: flush_address  slack  -5.7  u_core_regs.active_base[3]$_DFFE_PP_/QN -> u_flush.line_address_q[32]$_DFF_P_/D

The W queue shifted its three entries toward the pins, so ``axi_wready`` selected the next value
and enabled the load of all 1,542 entry bits, within the 335 ps that its 470 ps budget leaves
inside. The queue is now a ring: entries stay where they are written, a one-hot head picks the
entry at the pins, kept once for each lane and once for the flags, and ``axi_wready`` reaches only
the head and the count. The address sum added the tile base, which comes from the registers
across the west region, to five products in the last address stage. The base is now added to
the column in the stage before, beside the multipliers. Neither change moves a cycle, and the
revised bench passed all 19 of its runs on the new RTL (``signoff run signoff/scw_top_9600.toml
--only lock,design,bench,coverage,mutants``). A scratch run of the top alone with these two
changes, on run 2's slice views, reached +65.6 ps at SS after routing.

Westward slice outputs
----------------------

The slice's westward outputs come from the drain chain and credit registers at the west edge.
With one corner loaded at SS in run 4::

    u_drain.chain_line_q[195]$_DFF_P_/CLK   clock network delay (propagated)   280.3
    u_drain.chain_line_q[195]$_DFF_P_/QN    72.1   352.3
    rebuffer8746/Y    (BUFx6f)              25.8   378.2
    rebuffer8376/Y    (INVx8)               14.1   392.3
    output7083/Y      (BUFx12f)             26.5   418.7
    west_drain_line[195] (out)                     421.9
    reference register clock, early, with reconvergence pessimism   238.9
    output external delay                                           -635.0
    slack (VIOLATED)                                                -13.0

The data path is 141 ps, and the register was clocked 41 ps after the reference, the port
register tolerance of 25 ps plus the tree's 5% OCV. Repair cannot shorten a path that is a
clock-to-output and a port buffer. The hop's 20 ps of clock offset (Design review, case G6) was
therefore moved from the driver to the receiver, whose path crosses the slice with buffers to
spend: westward outputs 615 ps (190 ps inside) and inputs 230 ps (575 ps inside), and run 5's
slice met with +10.0 ps.

The top's setup margin
----------------------

In run 5 the top reached +57.8 ps after routing, while its repair aimed for the base's 90 ps,
and the power stage then stopped::

    Error: power.tcl, 401 power: after the swaps 10 paths are below their floors, or slews or loads are past their limits

The base top keeps 90 ps after routing and 95 ps in the power stage because ECO 1 adds up to
83 ps on the router's send paths (Timing budget). The grade's RTL already holds both revisions,
so its top needs margin for the sign-off extraction and for flat timing only, and keeps it in
the grade's own settings (``grade/9600/settings.tcl``), which the flow reads after its own when
``GRADE_SETTINGS`` names them.

With 20 ps after routing and a floor of 25 ps, and again with a floor of 10 ps, the power stage
stopped with 6 paths below their floors. They were hold paths from the contribution inputs into
the skid registers at FF, for example ``contrib0_psum[208]`` to ``u_skid0.skid_data[208]`` at
5.02 ps against a start of 5.1 ps. Once the stage reads the constraints again, so that the port
budgets follow the mean register arrival of the new flavors, every port path moves with that
mean, and no swap on the path explains the move. The stage then sent back every swap, 5,490 of
them, and still failed. It now lets each path lose as much as the mean arrival moved
(``flow/power.tcl``). The base's power stages found no failing path at that point, so their
layouts are unchanged. With a floor of 10 ps the top ended at +10.2 ps, but flat timing across
the five levels then read -1.0 ps at SS on ``axi_bready``, whose reference register there is
a slice's, about 11 ps earlier than the top's own::

    Startpoint: u_core_reset_sync.u_stage2 ... Endpoint: axi_bready (output port clocked by core_clk)
       1156.1 ^ u_slice3/u_accumulate.u_window.g_entry[1].entry_line_q[365]$_DFF_P_/CLK
     -470.0  686.1   output external delay
         -1.0   slack (VIOLATED)

The floor is therefore 20 ps, as the routed margin, and run 6 ended at +20.1 ps with 126.6 uW of
standard-cell leakage at SS, against 113.4 uW at a floor of 10 ps and 289.3 uW before the stage.

Utilization
-----------

The grade's slice has 26,203 cells and 11,081 registers after synthesis, 1,009 cells and 896
registers more than the revised RTL at 833 ps. In the base's outline it stands at 47.3% at the
floorplan and 49.4% placed (``make check-targets-9600``), against the base's 46%, with no padding
and no cut.

The base and both revisions
---------------------------

The grade changed shared files: the rule that builds a revision's sources (``eco/eco.mk``), the
flow's settings, which now read a grade's own after them, the power stage's port check and the
timing report's constraints. The base's two levels and both revisions were built again from
synthesis with the flow of ``d11140e`` (``make build/eco2/scw_top/6_final.gds
build/eco1/scw_top/6_final.gds build/scw_top/6_final.gds build/scw_slice/6_final.gds
build/eco1/scw_top/synth.v build/eco2/scw_top/synth.v``, 11 min 28 s at six threads). Each of
the 16 DEF, GDS, final and synthesized netlists came out byte for byte the same as the file of
release 1.2's release run of ``25ac753``.

What was not run
----------------

The slice's unit testbench and the window's formal harness were written for the base's window
ports and do not run on the grade. The base's mutant proofs cover the base's survivors only.
