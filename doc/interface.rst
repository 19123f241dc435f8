Interfaces
==========

hopsack-scw accumulates partial sums from two contribution ports into four
slices and writes one line per voxel over AXI4 when the sequencer ends a tile.
This document gives what is seen at the ports of ``scw_top`` and ``scw_slice``
and in the register map for the base design, and the section Revisions gives
what the two revisions change. The speed grade 9600 is the revised design at a
core clock of 833 ps, and its write and ``seq_idle`` cycles are given beside
the base's under Idle and latency. The pipeline behind the ports and the
derivation of every size are in the design specification.

Conventions
-----------

Every signal is synchronous to ``core_clk`` unless the tables say otherwise.
A transfer takes place in a cycle in which valid and ready are both high at the
rising edge that ends the cycle. Cycle numbers count rising edges of
``core_clk``, and cycle 0 is the cycle of the event named. A key is a packed
voxel key with fields x = key[11:0], y = key[23:12] and z = key[31:24]. The hash
is h = key ^ (key >> 10) ^ (key >> 20). It selects slice h[1:0] and set
h[7:2], and h[31:8] is the 24-bit tag. Its inverse is
key = h ^ (h >> 10) ^ (h >> 30).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937 ps (833 ps in the speed grade 9600)
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, active low, asserted asynchronously, released through a
       synchronizer. It must be held low for at least 8 ``fabric_clk`` cycles
       (20 ns) with both clocks running. A pulse narrower than the minimum
       pulse width of the flops that the pin clears and sets, at most 321 ps in
       ASAP7's views at their 320 ps slew limit, may reset some of them and not
       others
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - none
     - fabric reset, active low, asserted asynchronously, released through a
       synchronizer. The minimum low time and pulse width are those of
       ``core_rst_n``
   * - ``scan_en``
     - in
     - 1
     - none
     - scan enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - none
     - test mode, 0 in functional mode. It bypasses the reset synchronizers
       and the slice reset registers, so every reset follows its pin
   * - ``scan_in``
     - in
     - 5
     - per chain
     - chains 0 to 3 (``core_clk``), chain 4 (``fabric_clk``)
   * - ``scan_out``
     - out
     - 5
     - per chain
     - chain outputs, 0 in the RTL until the chains are stitched
   * - ``contrib0_valid``
     - in
     - 1
     - core
     - port 0 offers a contribution
   * - ``contrib0_ready``
     - out
     - 1
     - core
     - port 0 accepts. Driven from a register and forced low while the core is
       in reset
   * - ``contrib0_key``
     - in
     - 32
     - core
     - packed voxel key
   * - ``contrib0_psum``
     - in
     - 384
     - core
     - sixteen signed 24-bit partial sums, lane i in [24i+23:24i]
   * - ``contrib1_*``
     -
     -
     - core
     - port 1, the same four signals as port 0
   * - ``axi_awvalid``
     - out
     - 1
     - core
     - write address valid
   * - ``axi_awready``
     - in
     - 1
     - core
     - write address ready
   * - ``axi_awaddr``
     - out
     - 40
     - core
     - byte address of the first beat, 64-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - core
     - beats minus one, 0 to 3
   * - ``axi_awuser``
     - out
     - 1
     - core
     - 1 for a spill line, 0 for a full line
   * - ``axi_wvalid``
     - out
     - 1
     - core
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - core
     - write data ready
   * - ``axi_wdata``
     - out
     - 512
     - core
     - sixteen INT32 lanes, lane i in [32i+31:32i]
   * - ``axi_wlast``
     - out
     - 1
     - core
     - last beat of a burst
   * - ``axi_bvalid``
     - in
     - 1
     - core
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - core
     - high while the core is out of reset (Resets at the ports)
   * - ``axi_bresp``
     - in
     - 2
     - core
     - SLVERR or DECERR sets STATUS.AXI_ERROR
   * - ``seq_done_valid``
     - in
     - 1
     - core
     - the sequencer ends the tile
   * - ``seq_done_ready``
     - out
     - 1
     - core
     - tile-done accepted
   * - ``seq_flush_done``
     - out
     - 1
     - core
     - one-cycle pulse when the flush is complete
   * - ``seq_idle``
     - out
     - 1
     - core
     - high when every accepted contribution has been written (with the lag
       given below)
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fabric
     - byte address inside the block's 256-byte region
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 1 = ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data

Contribution ports
------------------

Each port accepts at most one contribution a cycle. ``contrib*_ready`` comes
from the port's two-entry skid buffer and is high while the buffer has room, the
core is out of reset and no tile-done has been accepted whose flush is still
running. A port may hold ``contrib*_valid`` high with ready low. It may also
lower valid, or change the key and partial sums, while ready is low. The base
design never drops an accepted contribution except by a core reset. The
revised design also drops a contribution with the padding key (Revisions).

A contribution's sixteen partial sums are sign-extended to 32 bits and added
to its voxel's accumulators with saturation to the range -2^31 to 2^31-1.
Contributions to one voxel are added in the order in which the router sends
them. The router sends at most one contribution to each slice in a cycle. In
the base design port 0 goes first when both port heads target the same slice.
With ECO 1 a turn kept for each slice decides (Revisions).

AXI4 write port
---------------

The block writes lines of 64 bytes, one beat each, in INCR bursts of one to
four beats at consecutive line addresses that never cross a 4 KB boundary.
Every beat has all 64 byte strobes. ``axi_awuser`` applies to every beat of its
burst. A full line (0) carries the final sum of one slot, and a spill line (1)
carries one contribution's partial sums. Spill lines and full lines are never
in one burst. How lines are grouped into bursts, and whether a burst's W beats
come before, with or after its AW transfer, is free within these rules and
AXI4's. The order of lines is given under Requests that meet. Every write uses
one ID, and at most 255 bursts are without a B response at any time. The
signals that the block omits, and their values, are listed in the integration
notes.

``axi_bready`` is high from the cycle in which the contribution ports first
open after a core reset until the next core reset. A B response with
``axi_bresp[1]`` = 1 sets STATUS.AXI_ERROR and changes nothing else.

Sequencer port
--------------

``seq_done_ready`` is high while the core is out of reset and no flush is
running. The tile-done transfer ends the tile, and every contribution accepted
in the same cycle or earlier belongs to it. ``seq_done_ready``,
``contrib0_ready`` and ``contrib1_ready`` are low from the cycle after the
tile-done transfer to the cycle before ``seq_flush_done``, and are high again
in the cycle of the pulse unless a skid buffer is full or the core is in
reset. A contribution accepted in the cycle of the pulse belongs to the next
tile.

The flush writes one full line for every slot that holds a voxel and none for
an empty slot. ``seq_flush_done`` pulses for one cycle after the B responses
of all of the tile's lines, spill lines included, have been accepted. A tile
that writes no line, because it has no contribution or, in the revised design,
only padding contributions, is still drained slot by slot, and
``seq_flush_done`` pulses once the drain ends, with no B response to wait for.
Without backpressure full lines leave on W at one a cycle but for a gap of two
cycles at each change of slice, so a full table's 512 lines take 518 cycles,
and an empty tile's ``seq_flush_done`` pulses in cycle 529 after a tile-done
transfer taken while the block is idle.

``seq_idle`` is a register output. It is low from the cycle after any
contribution transfer until every accepted contribution has been written, and
then rises after a fixed lag. A contribution is written in the cycle in which
its slice writes its sum into the accumulator SRAM, or, for a spill, in the
cycle in which its line is transferred on W. ``seq_idle`` rises 3 cycles after
the W transfer of a lone spill line. It is low while the core is in reset. A
padding contribution of the revised design is covered under Revisions.

Idle and latency
----------------

For a lone contribution to slice k with no other traffic, accepted in cycle 0,
the slice writes it in cycle 6+k, and ``seq_idle`` is high again from cycle
9+2k on. The lag from the write to the rise is therefore 3+k cycles. In the
speed grade 9600 a register on the accumulator read data moves the write to
cycle 7+k and the rise to cycle 10+2k, and the lag stays 3+k cycles (Design
specification, section Speed grade 9600).

.. list-table::
   :header-rows: 1

   * - slice
     - write cycle
     - ``seq_idle`` high from cycle
     - lag after the write
     - write cycle, grade 9600
     - ``seq_idle`` high from cycle, grade 9600
   * - ``u_slice0``
     - 6
     - 9
     - 3
     - 7
     - 10
   * - ``u_slice1``
     - 7
     - 11
     - 4
     - 8
     - 12
   * - ``u_slice2``
     - 8
     - 13
     - 5
     - 9
     - 14
   * - ``u_slice3``
     - 9
     - 15
     - 6
     - 10
     - 16

The bound that verification checks is 10 cycles from the port transfer to the
write, without contention. It is measured as the cycle in which ``seq_idle``
rises, less the lag of the slice, less the cycle of the transfer.

Register map
------------

The AHB-Lite slave runs on ``fabric_clk``. A transfer is taken in its address
phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and
write data is taken in the data phase. The slave takes word accesses only. An
access to an unmapped offset, with a size other than word, or with
``ahb_haddr[1:0]`` not zero gets an ERROR response, which takes two cycles:
``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. A write to a
read-only register is ignored and gets OKAY. IDLE and BUSY transfers get a
zero-wait OKAY. Registers on the core side are reached through the crossing,
so the data phase of such an access is stretched (``ahb_hreadyout`` low) until
the core side answers.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 8 56

   * - offset
     - name
     - access
     - side
     - content
   * - 0x00
     - ID
     - RO
     - fabric
     - 32'h5343_5701, OKAY even while the core is in reset
   * - 0x04
     - STATUS
     - RO, bit 0 W1C
     - core
     - [0] AXI_ERROR, [1] TILE_ACTIVE, [2] FLUSHING, others 0
   * - 0x08
     - TILE_BASE_LO
     - RW
     - core, pending
     - [31:6] base address bits 31:6, [5:0] read 0
   * - 0x0C
     - TILE_BASE_HI
     - RW
     - core, pending
     - [7:0] base address bits 39:32, others read 0
   * - 0x10
     - TILE_ORIGIN
     - RW
     - core, pending
     - {z0[7:0], y0[11:0], x0[11:0]}, packed like a key
   * - 0x14
     - Y_STRIDE
     - RW
     - core, pending
     - [31:6] byte stride between rows of y, [5:0] read 0
   * - 0x18
     - Z_STRIDE
     - RW
     - core, pending
     - [31:6] byte stride between planes of z, [5:0] read 0
   * - 0x20
     - CONTRIB_COUNT
     - RO
     - core
     - contributions accepted at both ports since the core reset, wraps
   * - 0x24
     - SPILL_COUNT
     - RO
     - core
     - spill lines transferred on W since the core reset, wraps
   * - 0x28
     - LINE_COUNT
     - RO
     - core
     - full lines transferred on W since the core reset, wraps

Every core-side register resets to 0 with ``core_rst_n``. A read returns the
value in the core cycle in which the request is taken. CONTRIB_COUNT includes a
port transfer, and SPILL_COUNT and LINE_COUNT a W transfer, from the second
cycle after it. AXI_ERROR is set by an error response and cleared by a write
with bit 0 set. AXI_ERROR is set from the second cycle after the B transfer of
an error response, so a clear taken in the cycle of that B transfer or the next
leaves it set. An access that gets ERROR has no effect. The crossing stretches
the data phase of a core-side access by at most 8 ``fabric_clk`` cycles plus 6
``core_clk`` cycles. TILE_ACTIVE and FLUSHING read as the tile state below.

Tile registers
--------------

The five tile registers (TILE_BASE_LO, TILE_BASE_HI, TILE_ORIGIN, Y_STRIDE and
Z_STRIDE) are held twice in the core domain. AHB writes and reads
reach the pending set. The active set, which every address computation uses,
takes the pending values at the end of every cycle in which no tile is active,
and holds while a tile is active.

A tile becomes active at the end of the cycle in which its first contribution
is accepted, or of a tile-done transfer when no contribution was accepted
before it. It stays active through the flush and is inactive in the cycle in
which ``seq_flush_done`` pulses. FLUSHING is set from the cycle after the
tile-done transfer to the cycle before that pulse.

A write that has completed on AHB before the cycle in which a tile's first
contribution is accepted is used by that tile. A write that completes while a
tile is active is used by the next tile, and never by lines of the tile that is
running, spill lines included. Software therefore writes the next tile's values
at any time during the current tile. A write in progress in the cycle in which a
tile becomes active may land in either tile, so software that needs all five
words to agree finishes them before the tile's first contribution, or during
the previous tile.

Dense address
-------------

A line's address is computed from the voxel's key (x, y, z) and the active
tile registers, with BASE = {TILE_BASE_HI[7:0], TILE_BASE_LO[31:6], 6'b0} and
x0, y0 and z0 from TILE_ORIGIN::

  line = BASE[39:6] + (x - x0) + (y - y0) * Y_STRIDE[31:6] + (z - z0) * Z_STRIDE[31:6]

The differences are taken as unsigned 12-, 12- and 8-bit values, the sum is
taken modulo 2^34, and ``axi_awaddr`` = {line, 6'b0}. Where the strides let two
voxels of one tile share a line, the content of that line is not specified.

Resets at the ports
-------------------

Each reset acts on the logic of its own domain, and both of them clear both
ends of the configuration crossing. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - ``core_rst_n`` asserted
     - ``fabric_rst_n`` asserted
   * - contribution ports
     - ready falls with the reset, without a clock edge. Accepted contributions
       that are not yet written are lost and belong to no tile
     - no effect
   * - AXI4
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall with the reset.
       A burst in progress is cut, so the slave side must be reset with
       ``core_rst_n``
     - no effect
   * - sequencer
     - ``seq_done_ready``, ``seq_flush_done`` and ``seq_idle`` fall with the
       reset. A tile or flush in progress is abandoned
     - no effect
   * - AHB, ID register
     - OKAY
     - from the first rising edge of ``fabric_clk`` after ``fabric_rst_n``
       falls until it rises, no transfer is performed, ``ahb_hreadyout`` is
       high and ``ahb_hresp`` low. The master must drive IDLE. If the reset
       falls in the first cycle of an ERROR response to a transfer that the
       slave took at the first or second rising edge of ``fabric_clk`` after
       the previous fabric reset ended, that response finishes at the first
       edge, and 1 and 0 follow from the second
   * - AHB, core-side registers
     - ERROR, also for an access already waiting in its data phase
     - not sampled. An access in progress is abandoned

A core reset clears every slot, the pipelines, the credits, the flush and
staging state, the AXI writer, STATUS, the counters and both tile register
sets. SRAM contents are not cleared, and no output depends on them until a slot
has been written again. A fabric reset clears the AHB slave and the crossing,
and leaves the core domain and its traffic running. A core-side write that is
in the crossing when ``fabric_rst_n`` is asserted is applied once or not at
all. A write in the crossing when ``core_rst_n`` is asserted never lands after
the reset, so every core-side register reads 0 after a core reset until it is
written again.

For the AHB port a fabric reset ends when ``fabric_rst_n`` rises. A transfer
whose address phase lies in the first ``fabric_clk`` cycle after that is
served: an ID read gets OKAY with the ID, an illegal access gets ERROR, and a
core-side access gets ERROR because the crossing is not yet idle. After either
reset, a core-side access gets ERROR until the crossing is idle again. Any access that starts 16 ``fabric_clk`` cycles or more after
the later of the two resets is released gets OKAY. An earlier one gets ERROR or
OKAY, and an OKAY read returns the register's value. The top's core logic is
in reset through the second rising edge of ``core_clk`` after ``core_rst_n``
rises and every slice through the third, and the contribution ports,
``seq_done_ready``, ``axi_bready`` and ``seq_idle`` are first high after the
third. A contribution offered in the first cycle with ready high is accepted
and belongs to a new tile.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - both ports to one slice, or to one slot, in one cycle
     - port 0 is sent first. Port 1 waits at the router and is sent in a later
       cycle. With ECO 1 the turn at that slice decides (Revisions)
   * - port 1 waiting while port 0 offers more to the same slice
     - port 0's next head is sent first again. Port 1 waits as long as port 0's
       heads target that slice, so a later port 0 contribution to the same
       slot is added before the waiting port 1 one. The final sum follows that
       order, which matters only near saturation. With ECO 1 the waiting head
       is sent next (Revisions)
   * - both ports to different slices in one cycle
     - both are sent in the same cycle. Their relative order is free, since
       they meet no common slot
   * - tile-done in the same cycle as a contribution, or with contributions in
       the skid buffers
     - they belong to the tile that ends. The flush starts only when the skid
       buffers are empty, every credit is back, no spill line is pending and
       every slice is idle
   * - spills of one voxel
     - each is a line of its own at the voxel's address, issued in the order in
       which its contributions were sent. A voxel that spills once in a tile
       spills every contribution of that tile, because no way is freed before
       the flush, so it never also gets a full line in that tile
   * - spills against the flush
     - every spill line of a tile is issued on AXI before the first full line
       of that tile, and both are issued before any line of the next tile
   * - spills of different voxels, and full lines of different voxels
     - the order is free
   * - spill lines of different slices
     - a slice puts a spill line on the drain chain only in a cycle with no
       entry from the east, so it waits, without bound, while slices east of
       it put a line on the chain in every cycle
   * - AHB access to core-side registers with a crossing in reset
     - ERROR, as in the reset table above
   * - AHB write to a tile register while a tile is active
     - the pending register takes it. The running tile keeps its active values
   * - STATUS clear and a new error in one core cycle
     - AXI_ERROR stays set: it is set from the second cycle after the B
       transfer of an error response, so a clear taken in the cycle of that B
       transfer or the next leaves it set

Scan ports
----------

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
10 ns. Chains 0 to 3 run from ``scan_in[i]`` through the top's west region,
east through the four slices, round the loop in the east margin, back west
through the slices and to ``scan_out[i]``. Chain 4 holds the fabric domain.
The reset synchronizer flops and the four slice reset registers are on no
chain, because they have an asynchronous clear or set, which ASAP7's scan flop
lacks. The integration notes give the chain lengths once the chains are
stitched.

Slice ports
-----------

``scw_slice`` is placed four times as ``u_slice0`` to ``u_slice3`` from west to
east. A port's prefix names the edge that it stands on. Every signal is
synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, north edge
   * - ``core_rst``
     - in
     - 1
     - synchronous reset, active high, north edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan controls, north edge
   * - ``west_scan_in`` / ``east_scan_out``
     - in / out
     - 4
     - eastward chain segments
   * - ``east_scan_ret_in`` / ``west_scan_ret_out``
     - in / out
     - 4
     - westward chain segments
   * - ``west_lane0_target``, ``west_lane1_target``
     - in
     - 4 each
     - one-hot slice vector, 0 for an empty lane, bit 0 for this slice
   * - ``west_lane0_key``, ``west_lane1_key``
     - in
     - 32 each
     - key
   * - ``west_lane0_psum``, ``west_lane1_psum``
     - in
     - 384 each
     - partial sums
   * - ``east_lane0_*``, ``east_lane1_*``
     - out
     - as west
     - the west lane registers, target shifted down one place
   * - ``east_credit`` / ``west_credit``
     - in / out
     - 4
     - credit vector. Bit j at the router is slice j
   * - ``east_busy`` / ``west_busy``
     - in / out
     - 1
     - busy chain
   * - ``west_spill_hold`` / ``east_spill_hold``
     - in / out
     - 1
     - spill hold, registered at the west edge and passed on
   * - ``west_drain_req_target``
     - in
     - 4
     - one-hot drain request, like a lane target
   * - ``west_drain_req_set``, ``west_drain_req_way``
     - in
     - 6, 1
     - slot to drain
   * - ``east_drain_req_*``
     - out
     - as west
     - the request registers, target shifted down one place
   * - ``east_drain_valid``, ``east_drain_spill``, ``east_drain_hit``
     - in
     - 1 each
     - drain chain entry from the next slice east
   * - ``east_drain_origin``
     - in
     - 4
     - one-hot distance of the entry's slice
   * - ``east_drain_tag``, ``east_drain_set``
     - in
     - 24, 6
     - h[31:8] and h[7:2] of the voxel
   * - ``east_drain_line``
     - in
     - 512
     - sixteen INT32 lanes
   * - ``west_drain_*``
     - out
     - as east
     - the slice's drain chain register

At the top, ``u_slice3``'s east inputs are tied to 0 and its east outputs are
left open, and each ``east_scan_out[i]`` of ``u_slice3`` is looped to its
``east_scan_ret_in[i]``.

Slice chain rules
-----------------

In the rules below, n is a cycle and every output named is a register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - chain
     - rule
   * - lanes
     - the lane registers take the west lanes at the end of every cycle. The
       slice takes the contribution of the lane whose registered target bit 0
       is set. The router never sets bit 0 on both lanes in one cycle
   * - credit
     - west_credit(n+1) = {east_credit(n)[2:0], c(n)}, where c(n) is 1 when a
       contribution leaves the input queue for the tag stage in cycle n
   * - busy
     - west_busy(n+1) = east_busy(n) | b(n). The local busy b(n) is 1 while a
       lane register holds a non-zero target, the input queue is not empty, the
       tag, read or add stage is valid (or, in the speed grade 9600, its
       data stage), the forwarding window holds an
       unwritten update (the cycle of its write counts as unwritten), or the
       spill buffer is not empty
   * - spill hold
     - the hold register takes ``west_spill_hold`` at the end of every cycle
       and drives ``east_spill_hold``. The slice puts a spill line on the chain
       in cycle n only if the hold register is low in cycle n
   * - drain request
     - the request registers take the west request at the end of every cycle.
       A request whose registered target bit 0 is set, seen on
       ``west_drain_req_*`` in cycle r, gives exactly one entry on
       ``west_drain_*`` in cycle r+3, and the way is empty from then on
   * - drain chain
     - an entry from the east passes with its origin shifted up one place. A
       drain response or a spill line is inserted only into a cycle with no
       entry from the east, with origin 4'b0001. A response has spill = 0 and
       hit = 1 when the way held a voxel, and then carries its tag, set and
       sum. A spill line has spill = 1, hit = 1 and the contribution's partial
       sums sign-extended to INT32. A drain response never waits, so the top
       issues requests so that no entry from the east meets it

Uniform workload
----------------

The workload that measures the sustained rate and gives the activity for power
uses 256 distinct keys that the tables hold with no spill, with both ports
offered a contribution in every cycle. Every draw is one step of the LCG
s' = (1664525 s + 1013904223) mod 2^32 from s = 1, and returns the new s.

#. Keys are drawn in turn. A draw is skipped if it is 32'hFFFF_FFFF, repeats an
   earlier key, or hashes to a (slice, set) that already has two keys. The
   first 256 keys kept form the key list, in draw order.
#. Then 2,048 contributions are drawn. For each, one draw r selects
   key = keys[r >> 24], and sixteen more give the partial sums, lane 0 first,
   each the signed 24-bit value draw >> 8.
#. Contribution i is offered on port i mod 2. Both ports start in the same
   cycle, once the tile registers are written, and each port offers its next
   contribution in the cycle after the previous one was accepted.
#. The tile registers are TILE_BASE = 40'h01_0000_0000,
   TILE_ORIGIN = 32'h8080_0800, Y_STRIDE = 32'h0004_0000 and
   Z_STRIDE = 32'h4000_0000, so distinct keys never share a line.

The sustained rate is measured while both ports still have contributions to
offer. It is the number of contributions accepted from the cycle of the first
accepted contribution to the cycle in which either port accepts its last one,
divided by the number of those cycles, both included. It must be at least 1.5.
Port 1 falls behind port 0 whenever both target one slice, so the cycles after
port 0's last contribution carry port 1 alone and are left out. With ECO 1
either port can fall behind, and the measure, which ends at the last
acceptance of either port, is unchanged. The workload holds no padding key, so
it is the same for every revision.

Revisions
---------

The base design ships unchanged. The revised design is the base with ECO 1 and
then ECO 2, and the base with ECO 1 alone is the intermediate revision. All
three have the ports, widths, port timing, register map and slice ports given
above, and behave as given above except where this section says otherwise.
ECO 1 adds four flops to the top's scan chains, so the chain lengths differ
from those of the base design.

Round-robin (ECO 1)
~~~~~~~~~~~~~~~~~~~

This holds for the intermediate and the revised design. A tie at slice j is a
cycle in which both skid buffer heads hold contributions that hash to slice j
and slice j has a credit, a credit returning in that cycle included. The
router keeps one turn flop per slice, ``u_router.port1_turn[j]``, which a
testbench may read. At a tie port 1's contribution is sent if the flop is 1
and port 0's otherwise, and the flop inverts at the end of the cycle. In the
revised design a padding contribution is never part of a tie. Whether two
heads that meet form a tie depends on their slice having a credit, which
follows the slice's stalls, so a case that needs a known winner either keeps
the slice's credits free or reads the flop.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - tie at slice j
     - the contribution of the port given by ``port1_turn[j]`` is sent, and
       the other waits at the router. ``port1_turn[j]`` inverts
   * - both heads to slice j, which has no credit
     - neither is sent. This is not a tie, and ``port1_turn[j]`` keeps its
       value
   * - heads to different slices, or a single head
     - as in the base design. No turn flop changes
   * - both ports to one voxel at a tie
     - the winner's partial sums are added first. The order follows the turn
       flop and is not free
   * - both ports to different voxels of one set with one free way, at a tie
     - the winner's voxel takes the way and the loser's spills
   * - both ports on key K in cycle 0 and port 0 on K again in cycle 1, with
       K's slice holding free credits and its ``port1_turn`` bit at 0
     - sent in cycles 1, 2 and 3 as port 0, port 1, port 0, and added in that
       order. The base design adds port 0, port 0, port 1
   * - a head that loses a tie
     - it is sent in the first later cycle in which its slice has a credit.
       A head loses at most one tie and waits at most 1 cycle behind ties.
       Waits for a credit come on top, as in the base design
   * - both heads on slice j for several cycles
     - every send to slice j is a tie and the ports alternate strictly. With
       a credit in every cycle, slice j gets one contribution a cycle, port 0
       and port 1 in turn
   * - a send without a tie
     - no turn flop changes, so a port that sends alone to a slice keeps the
       turn that the last tie there left it
   * - ties at different slices
     - independent. A tie changes only its own slice's flop, and a cycle has
       at most one tie
   * - core reset
     - every turn flop is 0 after the reset, so the first tie at each slice
       goes to port 0. Contributions to one slice accepted on both ports in
       the first open cycle (cycle 0) are sent in cycle 1 (port 0) and cycle 2
       (port 1)
   * - fabric reset
     - no turn flop changes

Padding key (ECO 2)
~~~~~~~~~~~~~~~~~~~

This holds for the revised design only. In the base and intermediate designs
32'hFFFF_FFFF is an ordinary key (x = 4095, y = 4095, z = 255), which hashes
to ``u_slice3``, set 63, and is accumulated and written like any other. A
padding contribution is one whose key is 32'hFFFF_FFFF. Its port accepts it
like any other contribution, and it is then dropped without any effect on a
line. The block may drop it at the transfer, or hold it in its skid buffer
behind the port's earlier contributions and drop it in the cycle in which it
reaches the head. Which of the two is free, the outcomes below hold for both,
and the order in which a padding contribution is dropped relative to other
contributions is free. The key is reserved for padding, so the voxel at
x = 4095, y = 4095, z = 255 cannot be accumulated in the revised design, and
the array must not give a real voxel that key. The 10-cycle bound and the
sustained rate concern ordinary contributions as in the base design.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - seen at
     - padding contribution
   * - ``contrib*_valid``, ``contrib*_ready``
     - a transfer as for any contribution, with ready by the same rule.
       Because it may take no skid buffer entry, ready can stay high after a
       padding transfer in a cycle in which an ordinary transfer would have
       lowered it, and a testbench must accept either. An open port whose skid
       buffer holds no ordinary contribution accepts padding contributions at
       one a cycle
   * - the other port
     - its contribution is routed as if the padding contribution were absent.
       It is sent when its slice has a credit, it is in no tie, and no turn
       flop changes
   * - credits, lanes and slices
     - no credit is spent and no lane target is raised. No slice sees the
       contribution, so no slot is looked up or allocated, nothing spills,
       and stalls and window behaviour follow from the ordinary contributions
       alone
   * - AXI4
     - no line, full or spill, is written for it
   * - CONTRIB_COUNT
     - counts it like any port transfer
   * - SPILL_COUNT, LINE_COUNT
     - unchanged by it
   * - STATUS.TILE_ACTIVE, tile registers
     - the transfer begins a tile when none is active, as any accepted
       contribution does, so the active tile registers hold from then on.
       The contribution belongs to the tile of its transfer cycle
   * - ``seq_idle``
     - low from the cycle after the transfer. The contribution counts as
       written in the cycle in which it is dropped, and the lag is 2 cycles.
       A lone padding contribution transferred in cycle 0 gives ``seq_idle``
       low in cycle 1 and high from cycle 2 or 3
   * - tile-done and flush
     - it adds no line and never delays the flush or ``seq_flush_done``. A
       tile with only padding contributions ends as an empty tile does, with
       the pulse and no line

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - padding on one port and an ordinary contribution on the other in one
       cycle, either way round, the ordinary one to any slice (``u_slice3``,
       the padding key's slice, included)
     - the ordinary contribution is sent as if it were alone, in the cycle
       after the transfer when its slice has a credit. No turn flop changes
   * - padding on both ports in one cycle
     - both are dropped and nothing is sent
   * - padding before or after ordinary contributions on one port
     - the ordinary contributions keep their order. A padding contribution
       held behind a waiting head is dropped by the cycle after that head is
       sent
   * - ordinary keys X and Y of one set, with padding contributions before,
       between and after them (for example set 63 of ``u_slice3``)
     - X and Y take the two ways and each gets a full line. Nothing spills,
       because the padding key never takes a way
   * - padding while the other port's head waits for a slice whose window is
       full
     - the padding contribution is dropped without waiting for any credit
   * - tile-done in the cycle of a padding transfer, or while padding
       contributions are held in the skid buffers
     - they belong to the tile that ends, add no line, and the flush starts
       and ends as it would without them
   * - padding offered in the first cycle with ready high after a core reset
     - accepted and counted in CONTRIB_COUNT, which the reset cleared. It
       begins a tile and gives no line
   * - padding during a fabric reset or in the first cycle after it
     - accepted and dropped as at any other time, since the contribution
       ports do not see the fabric reset. CONTRIB_COUNT includes it when the
       register can be read again
