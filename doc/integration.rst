Integration notes
=================

hopsack-scw is a hardened strip of about 807 x 168 um (an estimate until RTL
freeze) that stands between the sparse-convolution array to the south and the
feature-map buffer and NoC strip to the north. It holds four ``scw_slice``
partitions and the top ``scw_top``. These notes give what the chip must provide
at the block's boundary. The ports and registers are specified in the interface
specification (Interfaces).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - requirement
   * - ``core_clk``
     - 937 ps (1.067 GHz), the memory controller's clock, so flushed lines need
       no crossing. It enters at the middle of the north edge
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``, on the west edge
   * - ``core_rst_n``
     - active low, asserted asynchronously, released inside through a
       synchronizer. The AXI slave side must be reset with it, because a burst
       cut by the reset is never finished
   * - ``fabric_rst_n``
     - active low, asserted asynchronously, released inside through a
       synchronizer. From the first rising edge of ``fabric_clk`` after
       ``fabric_rst_n`` falls until it rises the slave performs no transfer and
       drives ``ahb_hreadyout`` high and ``ahb_hresp`` low, and the AHB master
       is expected to drive IDLE. A transfer may start in the first cycle after
       it rises. An ERROR response to a transfer that the slave took at the
       first or second rising edge of ``fabric_clk`` after a fabric reset ended
       finishes if the next fabric reset falls in its first cycle (Interfaces,
       section Resets at the ports)

Each reset may be applied alone, and each must be held for at least 8 cycles
of the slower clock with both clocks running, because the flops have
synchronous resets and each reset also clears the far end of the
configuration crossing. The handshake and sequencer outputs fall with
``core_rst_n`` without a clock edge and are low from power-up.

Contribution ports
------------------

The array drives ``contrib0_*`` and ``contrib1_*`` on the south edge of the
west region with 375 ps of input delay, and ``contrib*_ready`` leaves a
register with 375 ps of output delay. The array must treat a contribution as
taken only in a cycle in which its valid and ready are both high.

AXI4 write master
-----------------

The block writes only, on the north edge of the west region, with 470 ps of
input and output delay. It uses one AXI ID. The signals that it omits take
these values at the slave side:

.. list-table::
   :header-rows: 1

   * - signal
     - value
     - meaning
   * - AWID
     - 0
     - one ID for every write
   * - AWSIZE
     - 3'b110
     - 64 bytes a beat
   * - AWBURST
     - 2'b01
     - INCR
   * - AWLOCK
     - 0
     - normal access
   * - AWCACHE
     - 4'b0000
     - device, non-bufferable
   * - AWPROT
     - 3'b000
     - unprivileged, secure, data. The block makes no distinction of its own,
       so the system may tie another value
   * - AWQOS, AWREGION
     - 0
     - no QoS, one region
   * - WSTRB
     - all 64 bits 1
     - every byte written

The block has no read channels. BID is not used, and ``axi_bready`` is high
whenever the core is out of reset. A burst has one to four beats and never
crosses a 4 KB boundary.

Memory side
-----------

A full line (``axi_awuser`` = 0) is an ordinary write. A spill line
(``axi_awuser`` = 1) is a partial sum of a voxel that found no slot, and the
receiver must add it to the line in memory, lane by lane as INT32 with
saturation to -2^31 and 2^31-1, in the order in which the block issued the
lines. The block issues the spill lines of one voxel in the order of its
contributions, and the slave must apply them in that order, as AXI4 requires
for writes of one ID to one address. The
tile's region must be cleared before the tile's first contribution, so that
the spill lines of a voxel add up from zero. Within a tile a voxel gets either
one full line or only spill lines, never both.

The region of a tile is the set of line addresses that the tile registers and
the keys of the tile can give (Interfaces, section Dense address).

Software sequence
-----------------

For each tile, software clears the tile's region, and writes the tile
registers either while no tile is active or at any time during the previous
tile, since they take effect when the next tile begins. The array then sends the
tile's contributions, and the sequencer ends the tile with ``seq_done_valid``.
The block flushes every slot and pulses ``seq_flush_done`` once every write
of the tile has its B response, after which the ports reopen. Software reads
STATUS and clears AXI_ERROR when it is set.

Sequencer and configuration
---------------------------

The sequencer port stands on the west edge with 515 ps of input and output
delay. ``seq_idle`` rises a fixed number of cycles after the last write, which
the interface specification gives for each slice. The AHB-Lite slave stands on
the west edge with 1.1 ns of input and output delay, in a 256-byte region.
Accesses to core-side registers wait for the crossing, which stretches the
data phase of a core-side access by at most 8 ``fabric_clk`` cycles plus 6
``core_clk`` cycles.

Scan
----

Scan uses ASAP7's scan flops in full scan. In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 10 ns. ``scan_mode`` also makes
both reset synchronizers pass their pins, so the tester controls the resets
directly.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path
   * - 0 to 3
     - ``core_clk``
     - ``scan_in[i]``, west region, east through ``u_slice0`` to ``u_slice3``,
       the loop in the east margin, west through the slices, ``scan_out[i]``
   * - 4
     - ``fabric_clk``
     - fabric domain of the west region

The reset synchronizer flops and the four slice reset registers are on no
chain, because ASAP7's scan flop has no asynchronous clear. ASAP7's scan flop
has only an inverting output, so the data inverts at every flop of a chain,
and the test patterns must allow for it. The chains are stitched by location in
the layout. In the base design chains 0 to 3 hold 12,144, 12,144, 12,144 and
12,149 flops and chain 4 holds 84 (``make scan-shift``). ECO 1 adds its four
turn registers to chain 0, which then holds 12,148, and ECO 2 adds none.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - edge
     - pins
     - layers
   * - south
     - ``contrib0_*``, ``contrib1_*`` (west region only)
     - M5 and M7
   * - north
     - ``axi_*`` (west region), ``core_clk`` (middle)
     - M5 and M7
   * - west
     - ``ahb_*``, ``seq_*``, ``scan_*``, ``fabric_clk``, both resets
     - M4 and M6
   * - east
     - none
     -

The block routes signals on M1 to M7, and the slices inside it on M1 to M6.
M8 and M9 carry the power grid and no signal.

Power
-----

The block's grid has M1 and M2 rails, M5 straps at a 2.16 um pitch and M6
straps at 5.4 um in each slice, whose supply pins are on M6, and M7 (10.8 um),
M8 (21.6 um) and M9 (10.8 um) straps at the top, whose supply pins are on M9.
It is fed from bumps on a 43.2 um square pitch, VDD and VSS alternating, in 4
rows of 19, each feeding the M9 straps of its net under it. The static IR drop
limit of 3% of the supply per rail is shared out between the levels, because
their drops add. A slice may drop 1% and the top 2%. Drop analysis takes 6 mW
for each 64x256 macro and 3 mW for each 64x64 macro (18 and 4 of them, 120 mW
in all). These macro figures are assumptions, and the macros have only an
abstract, typical-only model, so every power and drop figure for the block is
an estimate.

The placement flow's own grid analysis of the placed slice, with a guessed
input activity of 0.2 and the typical SRAM Liberty (38 mW), gave a static drop
of 0.50% at a 2.16 um M5 pitch against the slice's 1%. It is not the sign-off
figure, and the top's drop has not been estimated.
Speed grade 9600
----------------

The speed grade 9600 is the revised design (ECO 1 and ECO 2) built for a
``core_clk`` of 833 ps (1,200 MHz), the CK of an LPDDR5X-9600 controller, so
that flushed lines still need no crossing (design specification, Speed grade
9600). It is pin- and footprint-compatible with the base design: the same
outline of 827.712 x 167.94 um, the same ports, pin places, pin layers and
macro places, and the same grid and bump plan, so a chip floorplan made for
the base design takes the grade unchanged. ``make check-pins-9600`` compares
the grade's LEF with the base's pin by pin at both levels, and found no
difference in the layouts of the grade's record.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - grade 9600 against the base design
   * - ``core_clk``
     - 833 ps. ``fabric_clk`` stays 2.5 ns and the shift clocks 10 ns
   * - port budgets
     - the base's: 375 ps at ``contrib0_*`` and ``contrib1_*``, 470 ps at
       ``axi_*``, 515 ps at ``seq_*`` and 1.1 ns at ``ahb_*``, because the
       neighbours do not speed up with this block's clock, and the output
       promises of the Timing budget section
   * - latency
     - one cycle more in every slice: a lone contribution to slice k is
       written in cycle 7+k after its transfer, ``u_slice3`` in cycle 10, and
       ``seq_idle`` is high again from cycle 10+2k. Throughput, ordering and
       every other cycle figure of the interface specification are the
       revised design's
   * - function
     - the revised design's, with both differences from the base listed under
       Revised design
   * - drop analysis
     - 6.75 mW for each 64x256 macro and 3.38 mW for each 64x64 macro, the
       base's figures scaled with the clock; the same 1% and 2% shares
   * - views
     - ``make views-9600`` builds the same 17 views under ``build/views/9600``,
       timed with the grade's functional constraints
       (``constraints/scw_*_9600.func.sdc``) and the base's shift constraints

Hand-off views
--------------

The views are built with ``make views``, in one folder for each design under
``build/views``. The folder ``base`` holds the base design, ``eco1`` the base
design with ECO 1, and ``eco2`` the revised design, which carries both ECOs.
``make views-base``, ``make views-eco1`` and ``make views-eco2`` build one
folder each. The revisions change only the top, so the three folders share the
slice's netlist and parasitics and the constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - view
     - file
     - corners or modes
     - use
   * - GDS
     - ``scw_top.gds``
     - none
     - layout of the top with the four routed slices and the kit's cells
       merged in. The SRAM cells (``fakeram7_64x256``, ``fakeregfile_64x64``)
       are empty, because the kit has no layout for them
   * - LEF
     - ``scw_top.lef``
     - none
     - abstract for chip floorplanning and routing, with the outline, the pins
       and blockages over the layers that the block occupies
   * - Liberty
     - ``scw_top_SS.lib``, ``scw_top_TT.lib``, ``scw_top_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), functional
       mode
     - timing model for chip timing, from the routed top on its extracted
       wires with the clock tree propagated
   * - netlist
     - ``scw_top.v``, ``scw_slice.v``
     - none
     - gate-level netlists of the top, which instantiates ``scw_slice`` four
       times, and of the slice, for simulation, equivalence and flat timing
   * - SPEF
     - ``scw_top_SS.spef``, ``scw_top_TT.spef``, ``scw_top_FF.spef`` and the
       same for ``scw_slice``
     - SS, TT, FF
     - extracted parasitics of each netlist, for flat timing
   * - SDC
     - ``scw_top.func.sdc``, ``scw_top.shift.sdc``, ``scw_slice.func.sdc``,
       ``scw_slice.shift.sdc``
     - functional, scan shift
     - constraints of each level and mode, with which the views were timed

The Liberty models the functional mode only. Timing in shift mode is run on
the netlists and parasitics with the shift constraints. The platform has one
set of extraction rules, so the three SPEF files of a level hold the same
values and the corners differ only in their cell libraries. The SRAM Liberty is
typical only and serves every corner, so the SS and FF timing of paths through
the macros is an estimate.

``make views-base`` and the other two targets fail when a view is missing or
empty, or lacks its content: the top structure and a closing ENDLIB in the
GDS, the macro in the LEF, the library of its corner and the cell in the
Liberty, the module in a netlist, the design and at least one ``*D_NET`` in a
SPEF, or a clock in an SDC. ``make views-broken`` runs the same check on a copy
of the base views in which seven views are spoilt, one of each kind, and
passes only when the check fails on those seven and no others.

``make views`` built the views of the base, both revisions and the speed grade
from the layouts with the reset fix (commit ``e431798``), and all 17 of each
design passed the check. ``make views-broken`` passed.

Revised design
~~~~~~~~~~~~~~

The revised design is the base design with ECO 1 and ECO 2, given in the
design specification (Revisions). Both revisions freeze the ports, the pins and
the outline and change only the top's router, so an integrator sees these
differences from the base design:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - revised design against the base design
   * - LEF
     - the same pins, outline and abstract
   * - SDC
     - the same files
   * - Liberty
     - new models. The timing of paths through the contribution ports may
       differ slightly, because the revisions wire spare cells behind those
       ports
   * - GDS
     - new metal and vias only. Every cell, fill and tap stands as in the
       base, and only the masks below change
   * - top netlist, top SPEF
     - new, from the revised top's database. The spare cells that a revision
       uses keep their names (``spare_*``)
   * - slice netlist and SPEF
     - the same, because the slices are frozen

The function differs in two ways, which a chip testbench written for the base
design must allow for:

- When both contribution ports target one slice in the same cycle, the base
  design always sends port 0 first. The revised design keeps a round-robin
  state for each slice, and the port that lost the last such tie at that slice
  goes first (ECO 1). The two ports' contributions can therefore be taken in a
  different order.
- A contribution whose key is 32'hFFFF_FFFF (the padding key) completes its
  handshake at its port and is then dropped, so it spends no credit, takes no
  slot and gives no line (ECO 2). The base design handles that key like any
  other.

The views in ``eco1`` carry the first change only.

Reset fix
~~~~~~~~~

Every design carries the slave's reset fix (design specification, Resets), which
release 1.2 lacks: the slave now resets at every ``fabric_clk`` edge while
``fabric_rst_n`` is low, also when the reset cuts an ERROR response, and leaves
an unknown start at the second edge. The one exception is a reset that falls
in the first cycle of an ERROR response to a transfer taken at the first or
second edge after the previous fabric reset, which lets that response finish
(Interfaces, section Resets at the ports). It is a metal-only change on release
1.2's top, and on the speed grade's top, that wires nine spare cells by the AHB pins,
so against release 1.2 the LEF, SDC and slice views are the same, the top's
netlist, SPEF and Liberty are new, and the top's GDS changes in M1 to M7 and V1
to V6 only (``make mask-layers REVISION=eco_reset``).

Both revisions are metal-only changes on spare cells that the base places
(design specification, Spare cells), so a later stepping that takes them
changes only the masks of the top's routing. ``make mask-layers
REVISION=eco1`` and ``REVISION=eco2`` compare each revision's GDS with the
base's layer by layer (``flow/mask_layers.py``). The cell placements of the
top, its fill and taps included, are the same in all three, and the slices
are the same cell.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - masks
     - revised design (ECO 1 + ECO 2) and intermediate design (ECO 1) against
       the base design
   * - M2 to M7 and V1 to V6
     - change, in the top's own wiring only
   * - M1
     - changes only in the enclosures of V1, which the via cells carry
   * - every layer below M1 (well, fin, gate, active, implants, LIG, LISD, V0),
       M8, M9 and V7, V8
     - the same
