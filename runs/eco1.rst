ECO 1: per-slice round-robin on the routed top
==============================================

``flow/eco1.tcl`` (``make build/eco1/scw_top/6_final.odb``) starts from the routed top of the
base, ``build/scw_top/6_final.odb`` as make rebuilds it, and writes ``build/eco1/scw_top``. The
slices, macros, pins, outline and clock tree are untouched.

On the release 1.2 base, metal-only
-----------------------------------

The base of release 1.2 holds spare cells (design specification, Spare cells), and the revision
is now a metal-only change: every gate and flop is a spare, picked by query, and no cell is added
or moved (``runs/spares.rst``). The script is the same patch, with ``eco_gate`` noting each gate
and ``eco_finish`` giving it the nearest free spare of its function. Port 1's send stands at its
inverse on this base, so its last gate is an ``OA31``. From the stage's log on ``3dd341b``::

    eco1: spare flops spare_router_g0_1 spare_router_g0_0 spare_router_g1_42 spare_router_g0_2 on clknet_leaf_106_core_clk, the farthest 2.7 um away
    eco1: the turns take the reset from net1513, 16.3 um from the flops
    eco1: new flops join the chain after u_router.credit_count\[2\]\[2\]$_DFFE_PP_ on clknet_leaf_106_core_clk
    eco1: spare_router_g0_1 holds u_router.port1_turn[0]
    eco1: spare_router_g1_80 (AO31x2_ASAP7_75t_SL) is eco1_send0_n, 3.6 um from its pins
    eco1: spare_router_g1_81 (OA31x2_ASAP7_75t_SL) is eco1_send1_n, 3.8 um from its pins
    eco1: spare_west_g3_368 (OR2x2_ASAP7_75t_R) is eco1_turn_ready_n0, 21.8 um from its pins
    eco1: 31 spares used, 55 nets touched
    eco1: hold holds 5.0 ps, no repair
    eco1: final SS setup 73.7 hold 11.6
    eco1: final FF setup 221.5 hold 5.1

Twenty-nine spares come from the two router groups, all SLVT, within 7 um of their pins. Two
gates off the sends, a turn's ready ``OR2`` and a tie ``AND3``, took RVT spares of a grid group
about 21 um away. The four turn flops hold the router's register names in the resynthesized
revision and keep their spare names in the layout, which the ``equiv`` and ``rtl`` checks take as
renamed registers. The top's worst path lies elsewhere, so the flow's setup at SS stays at the
base's +73.7 ps. The picture marks the spares used (``make runs/images/eco1_cells.png``).

.. image:: images/eco1_cells.png
   :alt: the router's region with the spares that ECO 1 used marked in red

Sign-off's figures are in the release record (``runs/release.rst``). The sections below record
the revision on earlier bases.

On the release 1.1 base
-----------------------

The base of release 1.1 was laid out again, and its synthesis changed with the slice's new view.
The script found its nets by function again, but port 1's send now stands at its true polarity::

    eco1_nets: send0: 3 nets, roots [('_14218_', 0)]
    eco1_nets: send1: 3 nets, roots [('_14652_', 1)]

The script stopped there, since it expected the inverse. It now takes either polarity: with the
true one, the new send is the old send or the old send 0 with port 1 first, in one ``AO21`` behind
an inverter on the old send 0. An ``OR2`` behind a ``NOR3`` read -2.3 ps in the flow. Two more
changes had causes in the new base:

- The new base's paths through the sends to the skid buffers' data enables, which the patch
  lengthens by 55 to 70 ps, kept only what its repair and the power stage left them. The top now
  keeps 80 ps through routing and 85 ps through the power stage (``runs/area_recovery.rst``). With
  40 ps kept the flow read -4.1 ps, with 50 and 60 ps +3.4 ps, and with 65 and 70 ps +2.9 ps on the
  last base, where revision 2 then missed by 5.1 ps.
- The four turn gates took the reset from the synchronizer's own output, and those loads cost an
  AXI output 15 ps in flat timing (-5.5 ps). They now take it from the nearest net of the reset
  tree with the same polarity, and flat setup went from -5.5 to +7.2 ps on that base.

The turn flops join the chain after ``u_skid1.main_data[79]``, whose successor is on the same
clock leaf, ``clknet_leaf_93_core_clk``, so the chain keeps its order by leaf. The frozen table
now keeps placement and the clock tree, and the four turn flops stand under ``except`` as new
sinks of that leaf. ``signoff run --only frozen`` passed with 28 cells added and none removed,
resized or moved, and 56 nets rerouted. The flow reads +50.3 ps of setup at SS and +14.8 ps of
hold, and flat timing +10.0 ps of setup at SS and +2.6 ps of hold at FF.

Revision 2 then missed hold at FF by 0.17 ps at sign-off (``runs/eco2.rst``), because neither
revision had been timed at the fast corner after its edits. Each revision now keeps the base's
routed hold margin of 5 ps at SS and FF on its extracted wires (``eco_hold``, called from
``eco_finish`` in ``flow/eco.tcl``). This revision's flow hold at FF was 1.5 ps after its incremental route, so
192 ``HB1xp67`` cells went in front of the contribution ports' skid registers, with every other
cell locked, and the flow read 5.1 ps. With ``signoff run --only slack,frozen`` on the change of
``bc25382`` before it was committed,
hold at FF read +4.0 ps (+3.1 ps before) and setup at SS +55.3 ps (+77.6 ps before, since the
delay cells also lie on the ports' setup paths), and the freeze passed with no cell moved. The
sections below record the revision on the release 1.0 base.

Patch
-----

In the frozen netlist every consumer of a send (skid buffer pop, lane targets, credits, transit
count) hangs below two nets, the inverse of port 0's send and the inverse of port 1's send.
``flow/eco1_nets.py`` finds them, port 1's valid and both heads' hashed slice bits by their
function of the registers::

    eco1_nets: send0: 2 nets, roots [('_14219_', 0)]
    eco1_nets: send1: 2 nets, roots [('_14653_', 0)]
    eco1_nets: valid1: 2 nets, roots [('_07894_', 0)]
    eco1_nets: low1: 2 nets, roots [('_14646_', 0)]

The script takes both nets from their drivers and drives them again through the round-robin
logic. The first attempt formed the tie from the old send, so five gates followed the router's
latest net, and setup at SS read -197.0 ps in the flow. The turn at port 1's slice and the slice
compare depend only on registers and on the slice bits, so they were moved ahead, and each send
now passes one gate more (``AO31``, ``OA31``). Fast cells on those few gates took the flow's
figure from -0.04 to +12.7 ps.

The four turn registers (``u_router.port1_turn[0..3]``, scan flops) stand in the room held beside
the router. They take the clock leaf ``clknet_leaf_35_core_clk`` and the scan enable of the
nearest core-domain flop, and join the top's part of chain 0 after
``u_skid0.main_data[378]``. Five spare gates (four ``XNOR2`` for the toggles, one ``NOR2``)
are used where they stand.

On that base the four turn registers stood in the held room at about (85, 44) um and the send
logic at about (118 to 126, 25 to 30) um, beside the spare row. Its picture is replaced by release
1.2's above.

Results
-------

Sign-off figures come from ``signoff run signoff/scw_top_eco1.toml --only logic,timing,layout,decks``
on the layout of this commit's scripts (the function checks need the revision's bench, run
separately). The base column is the base's recorded sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
   * - setup, func SS (ps)
     - +15.4
     - +15.7
   * - hold, func FF (ps)
     - +11.5
     - +11.5
   * - cells added / removed / resized / moved
     - 
     - 26 / 0 / 0 / 0
   * - nets rerouted
     - 
     - 57
   * - DRC
     - pass
     - pass (router: 19, 2, 1, 0 violations over its iterations)
   * - placed cells
     - 35,166
     - 35,192

The moved-cell goal is 703 (2% of the start's 35,172 placed cells); none moved, because every
old cell is locked while the new ones are legalised. ``make revision-compare REVISION=eco1``
simulates the patched layout and the resynthesized revision on 16,384 random and biased
patterns, and all 14,747 register inputs and outputs agree; sign-off's ``equiv`` and ``rtl``
prove it. Scan shift through chain 0 (12,148 flops, 4 more than the base) and flat timing (setup
+7.3 ps at SS, hold +10.4 ps at FF) pass with ``REVISION=eco1``.

Whole sign-off
--------------

The whole run of ``signoff/scw_top_eco1.toml`` with ``--record``, in the clean-clone run of
``make signoff`` on ``e933225`` (``runs/release.rst``), gave SIGNOFF PASS with 29 checks: the
figures above again, 0 cells moved, mutants 100% of all and 95% of control, coverage passing, and
the bench's sustained rate 1.778 with a latency of 9 cycles::

    figures: bench_sustained_rate=1.778 bench_write_latency_cycles=9 ... setup_slack_ns=0.015716 hold_slack_ns=0.011474
    SIGNOFF PASS scw_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
