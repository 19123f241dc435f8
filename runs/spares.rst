Spare cells and metal-only revisions
====================================

Release 1.2 lays both levels out again with the spare cells of the design specification (Spare
cells), and applies both revisions again as metal-only changes on the routed top. The RTL, the
revisions' patches, the testbench and the run list are those of release 1.1. The figures below
are the flow's own, from the layout that commit ``d23e893`` builds (``make
build/eco2/scw_top/6_final.odb`` in the working tree, 8 threads), unless they are named as
sign-off's. Sign-off's figures are in the release record (``runs/release.rst``).

Spares placed
-------------

``flow/spares.tcl`` places the groups after global placement, and legalisation keeps each
within a few um of its point. ``flow/cts.tcl`` gives each group's flops the leaf of the chain flop
of their clock nearest them once the tree is built::

    spares: router 2 groups of router, 84 cells
    spares: keys0 2 groups of keys, 22 cells
    spares: keys1 2 groups of keys, 22 cells
    spares: port0 3 groups of port, 60 cells
    spares: port1 3 groups of port, 60 cells
    spares: fabric 1 groups of grid, 22 cells
    spares: west 16 groups of grid, 352 cells
    spares: 622 spare cells on 112 ties
    cts: 4 spare flops of spare_router_g0 on clknet_leaf_159_core_clk
    cts: 4 spare flops of spare_router_g1 on clknet_leaf_163_core_clk
    cts: 1 spare flops of spare_fabric_g0 on clknet_leaf_0_fabric_clk

The slice places 12 groups of the grid mix, 264 cells on 48 ties. The pictures mark every spare
in red (``make runs/images/scw_top_spares.png runs/images/scw_slice_spares.png``).

.. image:: images/scw_top_spares.png
   :alt: the top's west region with its spare groups marked in red

.. image:: images/scw_slice_spares.png
   :alt: the slice with its twelve spare groups marked in red

.. list-table::
   :header-rows: 1

   * - flow figure, final stage
     - release 1.1 (``1ed0c7b``)
     - release 1.2 (``d23e893``)
   * - slice setup at SS, hold at SS and FF (ps)
     - +10.0, +4.8 and +5.2
     - +10.0, +5.1 and +5.2
   * - top setup at SS, hold at SS and FF with ``scan_en`` free (ps)
     - +72.9, +10.4 and +3.1
     - +70.1, +16.4 and +5.1
   * - slice leakage at SS after the power stage, all and standard cells (uW)
     - 800.9 and 156.3
     - 794.4 and 149.8
   * - top leakage at SS after the power stage, all and standard cells (uW)
     - 460.0 and 202.2
     - 436.8 and 179.0
   * - router violations after detailed routing, slice and top
     - 0 and 0
     - 0 and 0

The spares' own power on their routed wires (``make spare-power``) is small beside either level's.
The internal power is that of the spare flops' clock pins at the tool's default activity::

    spare_power: scw_slice TT: 312 cells, leakage 0.031 uW, internal 15.461 uW, switching 0.000 uW
    spare_power: scw_slice SS: 312 cells, leakage 0.349 uW, internal 12.214 uW, switching 0.000 uW
    spare_power: scw_top TT: 734 cells, leakage 2.086 uW, internal 31.372 uW, switching 0.000 uW
    spare_power: scw_top SS: 734 cells, leakage 11.476 uW, internal 24.742 uW, switching 0.000 uW

The strip's spares therefore leak 2.2 uW at TT and draw about 0.09 mW at their clock pins.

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
     - +70.1
     - +43.1
     - +9.6
   * - hold at FF with ``scan_en`` free (ps)
     - +5.1
     - +5.1
     - +5.1
   * - spares used
     -
     - 33 (4 flops)
     - 31 (4 delay cells)
   * - nets rerouted
     -
     - 58
     - 126
   * - cells added, moved, resized
     -
     - 0, 0, 0
     - 0, 0, 0

``make mask-layers REVISION=eco1`` and ``REVISION=eco2`` compare each revision's GDS with the
base's: the 810,412 cell placements of the top (cells, fill and taps) are the same, and only the
via placements and wires of M1 to M7 and V1 to V6 change. M1 changes only in the enclosures of
V1.

What failed on the way
----------------------

- The first router groups' flops took the leaves that the tree builder gave them, and each
  group's four fell on two leaves. The review (case 24) found it, and the flops now join a leaf
  after the tree is built, four to a leaf at the router.
- ECO 2's compare first took spares of the groups along the skid buffers, 44 to 82 um from the
  key bits, and the flow read -85 ps at ``u_skid0.skid_valid``. Groups at the key pins left the
  compare 100 um from port 0's skid buffer, behind weak gates (-52 ps). The key groups now stand
  on the way from the pins to the skid buffers, and a gate's place counts the whole of a narrow
  net that it reads. ECO 2 then read +43.2 ps before its hold repair.
- ECO 1 took an RVT ``XOR2`` of a grid group for the slice compare on the sends, and the flow read
  -1.2 ps. A spare of another flavor now counts 20 um farther, and ECO 1 read +43.1 ps.
- The layout tool's hold repair on ECO 2 sized 823 buffers of the base into delay cells, which
  the GDS comparison showed as changed cells. With every cell held it added nothing. Each end
  under the target now gets the nearest spare delay cell in front of its pin: four ends of the
  skid buffers' data registers, which took ECO 2 from +3.3 to +5.1 ps of hold and its setup from
  +43.2 to +9.6 ps, because one of them, ``u_skid1.main_data[103]``, lies on a send path.
- A trial of the base top that kept 60 ps through routing and 65 ps through the power stage, in
  place of 80 and 85 ps (a worktree of ``e3607bb`` with those two settings), read +61.5 ps, and
  ECO 1 on it -5.0 ps. The margin stays (design specification, Timing budget).
