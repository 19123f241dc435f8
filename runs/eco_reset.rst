The slave's reset fix: a metal-only ECO on the base's and the grade's routed tops
=================================================================================

``flow/eco_reset.tcl`` (``make build/eco_reset/scw_top/6_final.odb``) starts from the base's
frozen routed top, release 1.2's layout in ``build/scw_top``, and writes ``build/eco_reset/scw_top``,
the base that sign-off, the own checks and the views take. ECO 1 now starts from it, and ECO 2
from ECO 1. The grade runs the same script on its own frozen top (``make
build/9600/eco_reset/scw_top/6_final.odb``). The frozen layouts are synthesized from the sources
with ``eco/eco_reset/rtl.patch`` reversed (``build/frozen/src`` and ``build/9600/frozen/src``).

The fault
---------

The slave's reset was ``fabric_rst && !transfer && state != ERROR_FIRST``. At the first
``fabric_clk`` edge of a fabric reset that cut an ERROR response the slave was in ERROR_FIRST, so
it was not reset and gave the response's second cycle (``ahb_hreadyout`` 1, ``ahb_hresp`` 1) in
reset. From an unknown start the reset term was itself unknown and never resolved. The
testbench's ``fabric_reset`` run holds the first case; on the old RTL it stops with::

    MISMATCH at 679000: hreadyout 1 hresp 1 at the first fabric edge in reset, which cut an ERROR response
    run fabric_reset ended at cycle 1972 with 1 mismatches

The second case shows in a four-state run of the frozen top's final netlist from unknown flops
(``make x-check-netlist-broken``), where the AHB outputs stay unknown after both resets and the
flush's line addresses follow::

    FAIL control output unknown after reset: ready 11, awvalid 0, wvalid 0, bready 1, done_ready 1, flush_done 0, hreadyout x, hresp x, hrdata xxxxxxxx at 20000

A reset released at the synchronizer's first stage
--------------------------------------------------

The first trial took a reset from the synchronizer's first stage, asserted with the pin and
released at the first edge after its rise, and kept the exemptions for the edge after that. The
crossing check of the synthesized top (``make crossings-top``) refused it, because a reset
synchronizer's first stage may feed nothing but the second::

    fail reset/core_rst_n: fabric_rst_n to u_fabric_reset_sync.u_stage1: stage 1 of 2 (u_fabric_reset_sync.u_stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_ahb_slave.hrdata_q[0], u_ahb_slave.hrdata_q[10], u_ahb_slave.hrdata_q[11] and 35 more

and the bench's ``fabric_reset`` run then failed ``ID read in the first cycle after the fabric
reset``: the first stage's output is still high at the first edge after the pin's rise, so the
transfer that the interface lets a master start in that cycle was lost. Every view of the pin
that the crossing check allows is two edges late, so no reset can tell an edge with the pin low
from the two edges after its rise.

The design
----------

The slave's reset is now ``fabric_rst && !transfer && (window_idle_q || state != ERROR_FIRST)``,
where ``window_idle_q`` loads ``!(fabric_rst && transfer)`` at every edge and has no reset
(``doc/plan.rst``, Resets). It is low only at the edge after the slave took a transfer under
``fabric_rst``, so only there does the reset spare an ERROR response already begun, and the response
to a transfer in the first cycle after the rise runs on as before. With the master driving IDLE
while the pin is low, the slave is reset at every edge of a fabric reset, whatever its state, and
from an unknown start from the second edge. The exception is the first edge of a reset that falls in
the first cycle of an ERROR response to a transfer taken under the previous reset, where the
response finishes (``doc/interface.rst``, Resets at the ports). On the RTL all twelve runs of the
bench pass, the crossing check of the synthesized top passes (8 of 8 items), and the RTL four-state
and reset checks pass.

A first form, ``fabric_rst && !transfer && window_idle_q``, also passed the bench, but it changes
the old reset in states other than ERROR_FIRST, where synthesis of the grade's frozen top had
folded ``fabric_rst`` into the next state of CORE_WAIT. The ECO's net finder found 34 of the
grade's slave registers that no gate could mend, so the RTL keeps the old reset outside
ERROR_FIRST and changes it only there.

The base's ECO
--------------

The frozen top forms the old reset's inverse in one OR3 from the synchronizer's output, the
transfer and the ERROR_FIRST decode, found by function (``flow/eco_reset_nets.py``). The script
takes the spare flop of the slave's group for ``window_idle_q``, a spare inverter and NAND2 for its
input, and a spare AND2 of the decode and the flop's QN for the OR3's pin that held the decode.

Synthesis had also formed ``u_ahb_slave.state[1]``'s next state from ERROR_FIRST, the step to
ERROR_SECOND, without the old reset's net, since that reset never acted there, so the OR3 alone
left it unreset. The sign-off equivalence check of a first run of the ECO found it
(``1 of 7938 registers' next states differ from the synthesised netlist:
u_ahb_slave.state[1]``). The net finder now evaluates the frozen netlist with the OR3's output
driven as the patch drives it, compares every register input and output with the synthesis of the
fixed RTL on 16,384 random patterns, and gives each slave register that differs a gate with the
new reset in front of its D, here one AND2::

    eco_reset_nets: u_ahb_slave.state[1]$_DFFE_PP_ takes its next state without the reset, and gets a gate to 0 in front of its D
    eco_reset_nets: with 1 gates the patched netlist equals the reference at every other register and output

The new flop joins the fabric chain after a flop of its leaf, behind that link's hold buffers,
since every link on the leaf has them. From the stage's log::

    eco_reset: the old reset's inverse is _24086_ from _40469_ (OR3x1_ASAP7_75t_R), the decode on pin C
    eco_reset: start hold 5.1 ps with scan_en free
    eco_reset: spare flops spare_fabric_g0_270 on clknet_leaf_0_fabric_clk, the farthest 15.2 um away
    eco_reset: new flops join the chain after u_ahb_slave.hrdata_q\[6\]$_DFFE_PP_ on clknet_leaf_0_fabric_clk, after its hold buffers
    eco_reset: spare_fabric_g0_275 (INVx2_ASAP7_75t_R) is eco_reset_fabric_rst, 18.8 um from its pins
    eco_reset: spare_fabric_g0_271 (NAND2x1_ASAP7_75t_R) is eco_reset_window_idle, 13.3 um from its pins
    eco_reset: spare_fabric_g0_279 (AND2x2_ASAP7_75t_R) is eco_reset_spared, 14.5 um from its pins
    eco_reset: spare_west_g4_389 (AND2x2_ASAP7_75t_R) is eco_reset_clear0, 30.6 um from its pins
    eco_reset: routed FF setup 221.5 hold -40.0

``fabric_clk`` has 75 ps of hold uncertainty, so the new flop's input from the AHB ports, and the
chain link out of it, each needed more than one delay cell. The hold repair now runs up to four
rounds, one more spare delay cell in front of every end still under the target in each, and takes
a spare buffer where no delay cell is in reach (neither changed either revision, which need no
hold repair). Two rounds did it::

    eco_reset: spare_fabric_g0_277 (HB1xp67_ASAP7_75t_R) delays spare_fabric_g0_270/D, 3.0 um from it, setup 1167.6 ps
    eco_reset: spare_fabric_g0_278 (HB1xp67_ASAP7_75t_R) delays u_ahb_slave.hrdata_q[7]$_DFFE_PP_/SI, 6.6 um from it, setup 2291.5 ps
    eco_reset: round 1, 2 ends under 5.0 ps, 2 of them behind a spare delay cell
    eco_reset: spare_west_g8_475 (HB1xp67_ASAP7_75t_R) delays spare_fabric_g0_270/D, 29.0 um from it, setup 1127.4 ps
    eco_reset: spare_west_g8_476 (HB1xp67_ASAP7_75t_R) delays u_ahb_slave.hrdata_q[7]$_DFFE_PP_/SI, 33.0 um from it, setup 2253.5 ps
    eco_reset: round 2, 2 ends under 5.0 ps, 2 of them behind a spare delay cell
    eco_reset: final SS setup 73.7 hold 11.6
    eco_reset: final FF setup 221.5 hold 5.1
    eco_reset: nets rerouted: 21

Nine spares, 21 nets rerouted. The same random-pattern comparison of the final netlist, with the
spare flop named as the RTL's register, against the synthesis of the fixed RTL::

    eco_nets: 14744 endpoints compared, 0 differ, 0 missing in the patched netlist

``make mask-layers REVISION=eco_reset`` against the frozen GDS::

    mask_layers: 808598 cell placements the same
    mask_layers: layers that change: M2 drawing, M1 drawing, V1 drawing, M3 drawing, V2 drawing, M4 drawing, V3 drawing, M5 drawing, V4 drawing, M6 drawing, V5 drawing, M7 drawing, V6 drawing

The frozen top that make builds from the reversed sources is the same file, DEF and netlist,
as the one that commit ``71ddef7`` builds, which is release 1.2's layout. The picture marks the
spares used (``make runs/images/eco_reset_cells.png``): the slave's group at the west edge and
two grid groups east of it.

.. image:: images/eco_reset_cells.png
   :alt: the west edge of the top by the AHB pins, with the spares of the fix marked

A new layout of the base's top, from the first trial's RTL, was tried before the ECO. ECO 1 on it
missed setup at SS by 58.3 ps, from ``u_skid0.main_data[405]`` through a full adder and ECO 1's
send gate to ``u_skid0.main_data[350]``, where ECO 1 on release 1.2's layout keeps +71.0 ps at
sign-off, so the base keeps its frozen layout.

The revisions on the fixed base
-------------------------------

ECO 1 picks the same 31 spares as on release 1.2 and touches 55 nets; its flow figures are the
same (``eco1: final SS setup 73.7 hold 11.6``, FF hold 5.1, no hold repair). ECO 2 picks the same
spares, but its routed hold at FF reads 5.4 ps, where on release 1.2's base it read 3.5 ps and
took eight delay cells, so it now takes none::

    eco2: 25 spares used, 107 nets touched
    eco2: routed FF setup 223.8 hold 5.4
    eco2: hold holds 5.0 ps, no repair
    eco2: final SS setup 54.7 hold 15.4

Rebuilt with the final scripts, the three tops came out the same files as before their sign-off.

The grade's ECO
---------------

The grade's top was first laid out anew from its fixed sources. Its power stage left the port
registers 25.7 ps from the mean clock arrival, over the 20 ps that the levels' hold budgets allow,
and its leakage rose from 381 to 529 uW, so the grade too keeps its frozen layout: the one that
``71ddef7`` builds, the same DEF, netlist and synthesis. The script finds the same OR3, gates the
same state bit and takes the same nine spares::

    eco_reset: the old reset's inverse is _24759_ from _39714_ (OR3x1_ASAP7_75t_R), the decode on pin C
    eco_reset: new flops join the chain after u_crossing.wdata_q\[17\]$_DFFE_PP_ on clknet_leaf_0_fabric_clk, after its hold buffers
    eco_reset: routed FF setup 146.7 hold -37.1
    eco_reset: round 2, 2 ends under 5.0 ps, 2 of them behind a spare delay cell
    eco_reset: final SS setup 20.1 hold 19.4
    eco_reset: final FF setup 146.7 hold 5.0
    eco_reset: nets rerouted: 21

and its final netlist compares equal with the synthesis of the grade's fixed sources::

    eco_nets: 14824 endpoints compared, 0 differ, 0 missing in the patched netlist

Own checks
----------

``make x-check-netlist`` runs the top's unit testbench in four states on the final netlists of
the top and four slices from unknown flops. It passes on the base, on both revisions
(``REVISION=eco1``, ``eco2``) and on the grade (``GRADE=9600``), and fails on the frozen top as
above. Its smoke run does not cut an ERROR response with a reset, so it would not have found the
unreset ``state[1]``; the bench's ``fabric_reset`` run does that on the RTL, and sign-off's
equivalence and gate-level checks on the netlists. Flat timing: base +10.0 ps setup at func SS
and +5.0 ps hold at func FF, ECO 1 +10.0 and +4.9 ps, ECO 2 +10.0 and +3.6 ps, grade +10.0 and
+5.2 ps. Scan shift passes through every chain of the base, both revisions and the grade (52,330
scan flops at the grade's top with its slices).

Sign-off
--------

Each configuration ran once with ``--record`` in the working tree at ``e431798``, one at a time,
on the layouts above (``signoff run signoff/NAME.toml --record --out build/signoff/NAME``). The
slices' layouts are release 1.2's and the grade's, unchanged; their runs take the fixed RTL in the
bench. From the base top's run::

    PASS  crossings    6 of 6 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  frozen       6 of 6 items passed, 184 s
    PASS  bench        16 of 16 items passed, 196 s
    PASS  gatesim      24 of 24 items passed, 450 s
    PASS  rtl          7 of 7 items passed, 498 s
            note: not a full proof: 15 of 30620 compare points rest on 20000 random cycles (u_flush.line_address_q[28], u_flush.product_y_high_q[19], u_flush.product_y_high_q[20] and 12 more)
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS scw_top: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold, worst corner (ps)
     - power / leakage (mW)
     - cells added / moved, nets rerouted
   * - ``scw_slice``
     - PASS, 28 checks
     - +9.9 / +4.5 (SS)
     - 56.435 / 0.662
     -
   * - ``scw_top``
     - PASS, 30 checks
     - +71.0 / +1.7 (FF)
     - 255.94 / 0.285
     - 0 / 0, 22
   * - ``scw_top_eco1``
     - PASS, 30 checks
     - +71.0 / +1.7 (FF)
     - 256.18 / 0.284
     - 0 / 0, 56
   * - ``scw_top_eco2``
     - PASS, 30 checks
     - +59.8 / +1.7 (FF)
     - 256.21 / 0.284
     - 0 / 0, 110
   * - ``scw_slice_9600``
     - PASS, 28 checks
     - +9.2 / +3.8 (FF)
     - 64.82 / 0.666
     -
   * - ``scw_top_9600``
     - PASS, 30 checks
     - +21.1 / +2.0 (FF)
     - 293.22 / 0.274
     - 0 / 0, 23

The grade's top lost 1.2 ps of hold at FF against its sign-off before the fix (+3.2 ps), on
``contrib0_psum[233]`` to ``u_skid0.skid_data[233]``, a port path that the fix does not touch. Its
``rtl`` check rests 64 of 30,860 compare points, the flush unit's address sum, on 20,000 random
cycles, the base's 15 of 30,620 and the revisions' 17 of 30,632. ``make check-targets-all`` passed
on the base, on both revisions and on the grade, with every figure of the README's tables, and
``make views`` built and checked the 17 views of each of the four designs.

