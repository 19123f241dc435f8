ECO 2: padding keys dropped at the contribution ports
=====================================================

``flow/eco2.tcl`` (``make build/eco2/scw_top/6_final.odb``) starts from the routed top of ECO 1
and writes ``build/eco2/scw_top``.

On the release 1.2 base, metal-only
-----------------------------------

The revision is now a metal-only change on ECO 1's layout, with every gate a spare picked by
query (``runs/spares.rst``). A spare counts as free only while its inputs are on a spare tie and
its output is open, so the spares that ECO 1 used are never taken again. Each port's padding
compare takes the key groups that stand on the way from its key pins to its skid buffer, and the
copies of the valid's gates ask for fast spares of their function. From the stage's log on
``3dd341b``::

    eco2: spare_keys0_g0_85 (NAND4xp75_ASAP7_75t_SL) is eco2_key_n0_0, 1.8 um from its pins
    eco2: spare_keys0_g1_107 (NAND2x1_ASAP7_75t_SL) is eco2_not_padding0, 7.2 um from its pins
    eco2: spare_west_g1_326 (AND3x1_ASAP7_75t_R) is eco2_copy0_0, 7.4 um from its pins
    eco2: spare_port0_g1_165 (NAND4xp75_ASAP7_75t_SL) is eco2_key_n1_0, 2.6 um from its pins
    eco2: spare_port0_g0_150 (NAND3x1_ASAP7_75t_SL) is eco2_copy1_0, 18.4 um from its pins
    eco2: 25 spares used, 107 nets touched
    eco2: routed SS setup 50.8 hold 11.6
    eco2: routed, scan_en free, FF setup -805.4 hold 3.5

Hold at FF then read 3.5 ps, under ECO 1's 5.1 ps, at eight data registers of the skid buffers
whose key bit wires the compare now taps. Each had more than 90 ps of setup, and took the nearest
spare delay cell in front of its ``D``::

    eco2: spare_west_g2_343 (HB1xp67_ASAP7_75t_R) delays u_skid0.main_data[202]$_DFFE_PP_/D, 1.3 um from it, setup 161.6 ps
    eco2: spare_router_g1_75 (HB1xp67_ASAP7_75t_R) delays u_skid1.main_data[73]$_DFFE_PP_/D, 4.3 um from it, setup 138.5 ps
    eco2: 8 ends under 5.0 ps, 8 of them behind a spare delay cell
    eco2: final SS setup 51.8 hold 11.7
    eco2: final FF setup 221.7 hold 4.9

The layout tool's own hold repair had first sized 823 buffers of the base into delay cells,
which would have broken the freeze, so the stage puts the delay cells in itself. The revision uses
33 spares and reroutes 130 nets. Sign-off's figures are in the release record
(``runs/release.rst``). The picture marks the spares used (``make runs/images/eco2_cells.png``).

.. image:: images/eco2_cells.png
   :alt: the west region's south part with the spares that ECO 2 used marked in red

The sections below record the revision on earlier bases.

On the release 1.1 base
-----------------------

The new base's synthesis formed "skid valid or accepted" for port 1 only, and port 0 takes the
accept through other gates, so the script stopped::

    eco2_nets: not found: port 0: 0 register gates take skid valid or accepted, 3 expected

The patch no longer looks for one net. ``flow/eco2_nets.py`` finds every gate between the port's
valid and the three control registers. Gates that feed only the registers take the valid with
padding keys taken out, in place. Gates that also feed the data enables are copied for the
registers' side, and the copies leave out the repeaters of the shared wire::

    eco2_nets: port 0: valid net520, 10 cone gates, 7 copied, registers on copies 0
    eco2_nets: port 1: valid net3193, 10 cone gates, 6 copied, registers on copies 0

On an earlier base, with the valid gated by an ``AND2`` at the cone's entry, port 0's registers
read -29.3 ps in the flow, and the copied repeaters held 88 ps of it. Without them and with the
padding compare as the third input of the first copied gate, that path read +28.5 ps. On the
release 1.1 base the flow reads +49.4 ps of setup at SS and +16.4 ps of hold, and flat timing
+10.0 ps and +3.1 ps. The frozen table keeps placement and the clock tree; ``signoff run --only
frozen`` passed with 29 cells added and none removed, resized or moved, and 113 nets rerouted.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

The record run of ``092bc8c`` found this revision's hold at FF 0.17 ps short at one end, in both
modes::

    fail hold/func/FF: -0.000174 ns (at least 0), contrib1_psum[42] to u_skid1.skid_data[42]$_DFFE_PP_/D; 1 of 21552 endpoints miss, by 0.000174 ns in all

The path is a contribution port, whose minimum input delay is 0, through its port buffer and an
``AO32`` to a skid register. Nothing on it was edited. Two things moved it from the base's
+1.8 ps: the incremental route changed the wires around it, and the port budgets' reference
register, the register nearest the mean clock arrival, was another one (clock arrival 213.2 ps
against the capture's 247.2 ps). The revisions had been routed and timed at SS alone, so nothing
had looked at FF after their edits. The router's extraction also reads this net at 9.79 fF where
sign-off's reads 8.50 fF, so the flow saw +3.5 ps where sign-off saw -0.2 ps.

``eco_hold``, called from ``eco_finish`` in ``flow/eco.tcl``, now times each revision at SS and FF on its extracted wires,
with ``scan_en`` free as the base's routed repair does, and where hold at either corner is under
the base's routed margin of 5 ps, it inserts delay buffers with every placed cell locked, and
routes the split nets again. Revision 1 took 192 ``HB1xp67`` cells and this revision 21, all in
front of the skid registers of the contribution ports (eco1: routed FF hold 1.5 ps, then 5.1 ps;
eco2: 1.8 ps, then 5.1 ps in the flow). With ``signoff run --only slack,frozen`` on the change of
``bc25382`` before it was committed, hold at FF read +4.0 ps and setup at SS +46.1 ps, and the freeze passed with no cell moved. The
sections below record the revision on the release 1.0 base.

Where the compare goes
----------------------

The top's least slack at sign-off is not on the router's send path but from a port's valid to
the 832 data enables of its skid buffer (+15.4 ps at SS). The send path has about 104 ps. A drop
at the router would have needed a new pop for each skid buffer beside the send, and in the frozen
netlist one net serves both, so its loads would have had to be split between the skid buffer and
the router. The compare was therefore placed at the port registers, as the revision's RTL states
(``eco/eco2/rtl.patch``): a padding transfer completes its handshake and is never stored, so
only the valid, skid and ready registers of each skid buffer change, and the data registers
still load on every handshake.

Patch
-----

Each skid buffer forms "skid valid or accepted" once, for its three control registers and for
its data enables. ``flow/eco2_nets.py`` finds that net at the gate in front of each control
register, past the hold buffers::

    eco2_nets: port 0: {'held_n': '_07899_', 'valid': 'net496', 'ready': '_14183_'}, moves ['{_45527_ A1 1}', '{_45544_ B 1}', '{_45543_ A2 0}']
    eco2_nets: port 1: {'held_n': '_07901_', 'valid': 'net498', 'ready': '_14181_'}, moves ['{_45535_ A1 1}', '{_45546_ B 1}', '{_45545_ A2 0}']

Those three pins move to a new net, "skid valid or kept". A first try copied the cones of the six
registers from the resynthesized revision; its 32-bit compare of slow cells read -266.1 ps, since
the keys arrive 375 ps into the cycle. The compare is now a three-level tree of fast cells, and
it joins in the last new gate. A second try took the accept from the frozen accept net, which
heads the port-to-enable path, and its two new loads cost 5 ps there (+7.2 ps in the flow); the
accept is now formed again from its terms, and the flow reads +12.2 ps.

Results
-------

Sign-off figures come from ``signoff run signoff/scw_top_eco2.toml --only logic,timing,layout,decks``.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - setup, func SS (ps)
     - +15.7
     - +15.2
   * - hold, func FF (ps)
     - +11.5
     - +11.5
   * - cells added / removed / resized / moved
     - 26 / 0 / 0 / 0
     - 28 / 0 / 0 / 0
   * - nets rerouted
     - 57
     - 126
   * - DRC
     - pass
     - pass
   * - placed cells
     - 35,192
     - 35,220

No flop was added, and no spare gate fitted the compare tree. The patched layout agrees with the
resynthesized revision at all 14,747 register inputs and outputs in ``make revision-compare
REVISION=eco2``; sign-off's ``equiv`` and ``rtl`` prove it. Scan shift and flat timing (setup
+6.4 ps at SS, hold +10.4 ps at FF) pass with ``REVISION=eco2``. The random patterns hit a
padding key only in their biased half, so that comparison is a screen and the proof is
sign-off's.

Whole sign-off
--------------

The whole run of ``signoff/scw_top_eco2.toml`` with ``--record``, in the clean-clone run of
``make signoff`` on ``e933225`` (``runs/release.rst``), gave SIGNOFF PASS with 29 checks: the
figures above again, 0 cells moved, mutants 100% of all and 95% of control, coverage passing, and
the bench's sustained rate 1.778 with a latency of 9 cycles::

    figures: bench_sustained_rate=1.778 bench_write_latency_cycles=9 ... setup_slack_ns=0.01522 hold_slack_ns=0.011474
    SIGNOFF PASS scw_top_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
