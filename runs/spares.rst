Spare cells and metal-only revisions
====================================

Release 1.2 lays both levels out again with the spare cells of the design specification (Spare
cells), and applies both revisions again as metal-only changes on the routed top. The RTL, the
revisions' patches, the testbench and the run list are those of release 1.1. The figures below
are the flow's own, from the layout that commit ``3dd341b`` builds (``make
build/eco2/scw_top/6_final.odb``, 8 threads), unless they are named as sign-off's. Sign-off's
figures are in the release record (``runs/release.rst``).

Spares placed
-------------

``flow/spares.tcl`` places the groups after global placement, and legalisation keeps each
within a few um of its point. ``flow/cts.tcl`` moves each group's flops to the leaf of the
nearest chain flop of their clock on an ungated branch once the tree is built, or removes them
where that flop is more than 15 um away::

    spares: router 2 groups of router, 84 cells
    spares: keys0 2 groups of keys, 30 cells
    spares: keys1 2 groups of keys, 30 cells
    spares: port0 3 groups of port, 63 cells
    spares: port1 3 groups of port, 63 cells
    spares: fabric 1 groups of grid, 22 cells
    spares: west 16 groups of grid, 352 cells
    spares: 644 spare cells on 118 ties
    cts: 4 spare flops of spare_router_g0 on clknet_leaf_106_core_clk, 1.6 um from its nearest chain flop
    cts: 4 spare flops of spare_router_g1 on clknet_leaf_106_core_clk, 1.5 um from its nearest chain flop
    cts: 1 spare flops of spare_fabric_g0 on clknet_leaf_0_fabric_clk, 2.2 um from its nearest chain flop
    cts: 1 spare flops of spare_west_g0 removed, the nearest ungated chain flop of core_clk 42.0 um away

The top keeps 637 spare cells, 18 of them flops, on 118 ties, and the slice 258, 6 of them flops,
on 48 ties (design specification, Cell counts). The pictures mark every spare in red (``make
runs/images/scw_top_spares.png runs/images/scw_slice_spares.png``).

.. image:: images/scw_top_spares.png
   :alt: the top's west region with its spare groups marked in red

.. image:: images/scw_slice_spares.png
   :alt: the slice with its twelve spare groups marked in red

.. list-table::
   :header-rows: 1

   * - flow figure, final stage
     - release 1.1 (``1ed0c7b``)
     - release 1.2 (``3dd341b``)
   * - slice setup at SS, hold at SS and FF (ps)
     - +10.0, +4.8 and +5.2
     - +10.0, +5.8 and +5.5
   * - top setup at SS, hold at SS and FF with ``scan_en`` free (ps)
     - +72.9, +10.4 and +3.1
     - +73.7, +11.6 and +5.1
   * - slice leakage at SS after the power stage, all and standard cells (uW)
     - 800.9 and 156.3
     - 788.8 and 144.3
   * - top leakage at SS after the power stage, all and standard cells (uW)
     - 460.0 and 202.2
     - 437.4 and 179.6
   * - router violations after detailed routing, slice and top
     - 0 and 0
     - 0 and 0

The spares' own power on their routed wires (``make spare-power``) is small beside either level's.
The internal power is that of the spare flops' clock pins at the tool's default activity::

    spare_power: scw_slice TT: 306 cells, leakage 0.030 uW, internal 7.731 uW, switching 0.000 uW
    spare_power: scw_slice SS: 306 cells, leakage 0.332 uW, internal 6.098 uW, switching 0.000 uW
    spare_power: scw_top TT: 755 cells, leakage 2.947 uW, internal 22.384 uW, switching 0.000 uW
    spare_power: scw_top SS: 755 cells, leakage 16.760 uW, internal 17.647 uW, switching 0.000 uW

The strip's spares therefore leak 3.1 uW at TT and draw about 0.05 mW at their clock pins.

The revisions
-------------

Every gate, flop and delay cell of a revision is a spare. ``flow/eco.tcl`` picks each by query
and logs it with its distance, and the revision's frozen table keeps ports, pins, pin order,
outline, base layers and clock tree with no exception, with ``cells_added`` and ``cells_moved``
held at 0. ``runs/eco1.rst`` and ``runs/eco2.rst`` give each revision's spares and timing.

.. list-table::
   :header-rows: 1

   * - flow figure
     - base
     - ECO 1
     - ECO 2
   * - setup at SS (ps)
     - +73.7
     - +73.7
     - +51.8
   * - hold at FF with ``scan_en`` free (ps)
     - +5.1
     - +5.1
     - +4.9
   * - spares used
     -
     - 31 (4 flops)
     - 33 (8 delay cells)
   * - nets rerouted
     -
     - 55
     - 130
   * - cells added, moved, resized
     -
     - 0, 0, 0
     - 0, 0, 0

``make mask-layers REVISION=eco1`` and ``REVISION=eco2`` compare each revision's GDS with the
base's (the figures from the record run are in the integration notes, Revised design): the cell
placements of the top, fill and taps included, are the same, and only the via placements and the
wires of M1 to M7 and V1 to V6 change. M1 changes only in the enclosures of V1.

What failed on the way
----------------------

Each item was found in the flow's or sign-off's reports on a layout of this release, and the fix
went into the next build.

- The first router groups' flops took the leaves that the tree builder gave them, and each
  group's four fell on two leaves. The review (case 24) found it. Two slice flops had a leaf of
  their own (case 28).
- Moved after the tree to the leaf of the nearest ungated chain flop, four slice flops of the
  gated datapath shared a long leaf wire, and sign-off's clock check read 64.7 ps of slew at TT
  against 60 ps on three of them. A group more than 15 um from such a flop now keeps no flop.
- Clocked only after the tree, the spare flops had no clock at placement, and the early and
  structure checks failed on their clock pins. They now take their clock's port net until the tree
  is built, and a leaf buffer left without load goes.
- Sign-off's electrical check read 321.5 ps of slew at SS against 320 ps on ten scan-enable pins
  of the slice. The flow's repair holds ``scan_en`` at 0, which hides those slews. The routed
  stage now repairs slews with ``scan_en`` free, and the power stage keeps the scan-enable tree's
  buffers as routed. A first fix read the power stage's limits with ``scan_en`` free, and the
  stage then swapped 1,774 cells in place of 5,758, so slice leakage rose to 849.8 uW. It was
  taken out again.
- ECO 2's compare first took spares of the groups along the skid buffers, 44 to 82 um from the
  key bits (-85 ps at ``u_skid0.skid_valid``). Groups at the key pins left the compare 100 um
  from port 0's skid buffer (-52 ps). The key groups now stand on the way from the pins to the
  skid buffers, and a gate's place counts the whole of a narrow net that it reads. With RVT
  copies of the valid's gates, port 0's path through 13 gates still read -87 ps on one base. The
  key and port groups are now SLVT, and the copies ask for SLVT spares.
- ECO 1 took an RVT ``XOR2`` of a grid group for the slice compare on the sends (-1.2 ps). A spare
  of another flavor now counts 20 um farther.
- The layout tool's hold repair on ECO 2 sized 823 buffers of the base into delay cells, which
  the GDS comparison showed as changed cells, and with every cell held it added nothing. Each end
  under the target now gets the nearest spare delay cell in front of its pin, and only where its
  setup slack exceeds 90 ps, since one delay cell cost an end 63 ps and a buffer 18 um away 74 ps.
- The top's kept setup was tried at 60 and 65 ps (a worktree of ``e3607bb`` with those two
  settings), where ECO 1 read -5.0 ps, and at 80 and 85 ps, where it read -1.2 ps on one base.
  The top now keeps 90 and 95 ps (design specification, Timing budget).
