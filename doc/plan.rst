hopsack-scw design specification
================================

hopsack-scw is the sparse scatter-accumulate writer of a lidar perception
accelerator. It takes partial sums from a sparse-convolution array on two
contribution ports, accumulates them per output voxel in four identical slices,
and writes each voxel's line to memory over AXI4 when the sequencer ends a
tile. It is built in ASAP7 for a core clock of 1.067 GHz (937 ps) with two
levels: the partition ``scw_slice``, placed four times as ``u_slice0`` to
``u_slice3`` from west to east, and the top ``scw_top``. The ports, registers
and ordering rules are given in the interface specification (Interfaces).
Figures in this document are planning estimates unless a run is named.

Data flow
---------

A contribution is a 32-bit key and sixteen 24-bit partial sums (416 bits).
Each contribution port has a two-entry skid buffer, so ``contrib*_ready``
comes from a register. The router hashes the key of each skid buffer head and
sends it to the slice h[1:0] on one of two eastward lanes, one per port. When
both heads target one slice, port 0 is sent and port 1 waits. In the revised
design a turn kept for each slice decides instead, and a contribution with the
padding key is dropped without being sent (Revisions). Each lane carries
a one-hot slice vector, the key and the partial sums. Every slice registers both
lanes at its west edge, takes the contribution whose vector bit 0 is set, and
passes the lanes east with the vector shifted down one place, so the four
placements of the slice need no index.

Flow control is by credits. The router holds ``IN_DEPTH`` credits per slice,
spends one for each contribution sent, and gets one back on the westward credit
vector, which each slice shifts up one place and fills at bit 0.

In each slice a two-way coordinate table maps the voxel to one of 128 slots
(64 sets of two ways), and the slot's sixteen INT32 accumulators are
read, added to and written back. A contribution that finds both ways of its set
holding other voxels spills, and its partial sums go to memory as a flagged
partial line.

When the sequencer ends a tile, the flush unit at the top waits until every
contribution of the tile has been written, then drains every slot over a
westward chain, computes each voxel's dense address and writes the lines over
AXI4. Configuration is a 32-bit AHB-Lite slave on ``fabric_clk``, which reaches
the core domain through a request/acknowledge crossing.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - level
     - module
     - function
   * - slice
     - ``scw_lane_hop``
     - lane registers, two per slice
   * - slice
     - ``scw_input_queue``
     - ``IN_DEPTH`` entries, bypassed when empty, returns the credit
   * - slice
     - ``scw_tag_table``
     - tag SRAM, 128 valid flops, compare, allocate, spill, bypass
   * - slice
     - ``scw_accumulate``
     - bank control, forwarding window (``scw_window``), sixteen
       ``scw_sat_add``
   * - slice
     - ``scw_slice_drain``
     - drain responses, spill buffer, drain chain register
   * - slice
     - ``scw_slice_chains``
     - credit, busy, spill hold and drain request registers
   * - top
     - ``scw_skid``
     - two-entry skid buffer per port
   * - top
     - ``scw_router``
     - hash, fixed priority (per-slice round-robin from ECO 1), credits
   * - top
     - ``scw_flush``
     - tile-done barrier, drain requests, dense address, cut-through, staging
   * - top
     - ``scw_axi_writer``
     - AW, W and B channels, bursts, error status
   * - top
     - ``scw_ahb_slave``, ``scw_cfg_crossing``, ``scw_core_regs``
     - AHB-Lite slave and ID register, crossing, tile registers, status and
       counters
   * - top
     - ``scw_seq_port``
     - tile-done handshake, flush done, idle

Slice pipeline
--------------

Cycles count from the transfer at the south port (cycle 0) for a contribution
to slice k that meets no stall.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - cycle
     - stage
     - work
   * - 0
     - port
     - transfer. The skid buffer takes the contribution
   * - 1
     - route
     - hash, arbitration and credit check. ``u_slice0``'s lane registers
       take it at the end of the cycle
   * - 2+k
     - queue
     - slice k's lane register holds it. It enters the input queue, or
       bypasses an empty queue, and the tag SRAM is read at set h[7:2]
   * - 3+k
     - tag
     - compare both ways, allocate on a miss or spill when both ways hold
       other voxels, tag write, bypass of the allocation in flight
   * - 4+k
     - read
     - accumulator read at bank set[0], row {set[5:1], way}, unless the slot
       is new or the window supplies the old value. The old-value source is
       chosen here
   * - 5+k
     - add
     - sixteen saturating adds of the sign-extended partial sums to the old
       value. The result enters the forwarding window
   * - 6+k
     - write
     - the window writes its oldest unwritten entry, if the read stage does
       not read that bank in this cycle

The farthest slice therefore writes in cycle 9.

Input queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

A contribution whose lane register has target bit 0 set enters the input queue
at the end of that cycle, or moves straight into the tag stage when the queue is
empty and the tag stage can take it. The credit is returned in the cycle in
which the contribution leaves the queue for the tag stage, and appears on the
slice's ``west_credit[0]`` one cycle later. The lanes never stall, so the
queue must hold every contribution for which the router has spent a credit.

Tag stage
~~~~~~~~~

The tag SRAM (``scw_sram_64x64_2p``) holds the two 24-bit tags of a set in one
word, way 0 in bits 23:0 and way 1 in bits 55:32. The valid bits are 128
resettable flops, so no slot is valid after a reset. The lookup behaves as if
the table were read in the cycle in which the contribution enters the tag
stage, with every earlier allocation in it. The tag SRAM is read, and the set's
two valid bits are taken, at the edge at which the contribution enters the
stage, and a held contribution keeps its lookup.

A way hits when it is valid and its tag equals h[31:8]. On a miss the first
invalid way is allocated, way 0 if it is invalid and otherwise way 1. On a miss
with both ways valid the contribution spills. The valid bit is set and the tag
written at the end of the cycle in which the contribution leaves the tag
stage.

Because a read and a write of one row at the same edge return the old word,
the contribution that enters the tag stage at that edge does not see the
allocation just made, in the tag or in the valid bits taken with it. The tag
stage therefore compares its set with the allocation made by the contribution
ahead of it, one cycle earlier, and takes that way's tag and valid bit from it.
No other allocation can be in flight, because the tag stage is the only stage
that allocates.

The tag stage passes a slot contribution to the read stage and a spill to the
spill buffer, and advances whenever the stage it feeds can take the
contribution.

Read stage and old-value source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulators are four ``scw_sram_64x256`` macros, two banks of two, one
for lanes 0 to 7 and one for lanes 8 to 15. A slot lies in bank set[0] at row
{set[5:1], way}. The single-port macros give valid read data only in the cycle
after the read, so a read is issued only in the cycle in which the read stage
advances to the add stage.

In the cycle n in which the read stage advances, it decides where the add stage
will find the old value in cycle n+1, when the window has moved by one entry if
the add stage held a contribution in cycle n. A stalled read stage decides
again in the cycle in which it advances. The choice, in order, is:

#. zero, for a slot allocated by this contribution, with no read
#. the newest matching window entry that will still be in the window in cycle
   n+1, with no read. These are entries 0 to ``FWD_DEPTH``-2 when an update
   enters at the end of cycle n, and all ``FWD_DEPTH`` entries otherwise
#. otherwise the SRAM, read in cycle n

In cycle n+1 the add stage takes instead the update that entered the window at
the end of cycle n, if that update is to the same slot, because it is newer
than any choice above. Stale window entries of a previous tile can match a slot
that is allocated again, and rule 1 makes them harmless.

Forwarding window and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds the last ``FWD_DEPTH`` updates, newest first, each with its
slot, its line and a written flag. It is also where an update waits out a bank
conflict. In every cycle the oldest unwritten entry is written to its bank
unless the read stage, or a drain request, reads that bank in that cycle, so
the read goes first and the updates are written in age order. An entry stays in
the window until it has been written and ``FWD_DEPTH`` younger updates have
entered.

Stalls
~~~~~~

The slice has two stalls.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition in cycle n
     - effect
   * - the add stage holds a contribution and all ``FWD_DEPTH`` window
       entries are unwritten
     - the read stage and every stage before it hold, and no read is issued.
       The oldest entry is therefore written in cycle n, and the add stage
       completes and enters the window as that entry leaves
   * - the tag stage holds a spill and the spill buffer is full
     - the tag stage and the queue hold
   * - either stall, while contributions keep arriving
     - the queue fills and stops returning credits, so the router stops
       sending to the slice

The add stage never stalls, so it always uses the SRAM output of the cycle
right after the read. A stall that wrote while the add stage waited would
replace the macro's output before the add used it.

A third condition, a read of a slot with an update in flight that is neither
written nor held, cannot arise under these rules. Updates are written in age
order, so the unwritten updates are always the youngest entries, and the oldest
of them reaches the end of the window only when the window is full, whose stall
writes it first. The slice therefore has no logic for it. An assertion in
``scw_accumulate`` checks that such a read never occurs, and the pipeline model
checks the same property.

Spills and spill hold
~~~~~~~~~~~~~~~~~~~~~

A spill carries its partial sums, sign-extended to sixteen INT32 lanes, as a
partial line with ``axi_awuser`` = 1 to the voxel's dense address. The spill
buffer holds two lines. A slice puts its oldest spill line on the drain chain in
a cycle in which no entry comes from the east, no drain response of its own is
due, and its registered spill hold is low. Spill lines of one slice leave in
order, the chain and the top keep that order, and every spill of a voxel comes
from the same slice, so the spill lines of one voxel reach AXI in the order in
which the router sent their contributions.

The flush unit raises ``spill_hold`` while fewer than ``SPILL_HOLD_FREE`` of the
64 staging lines are free, counting the lines on their way into staging. The
threshold is derived under Sizes and margins.

A voxel that spills once in a tile spills for the rest of the tile, since no
way is freed before the flush. Its result is the saturating sum of its spill
lines in issue order, which the receiver forms on a region cleared before the
tile (Integration notes, section Memory side).

Tile-done barrier and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every contribution accepted in the cycle of the tile-done transfer or earlier
belongs to the tile. From the next cycle both ports are closed. The router
still sends what the skid buffers hold. The flush starts once all of the
following have held for four consecutive cycles:

* both skid buffers are empty and no port transfer takes place
* no contribution is in transit to its slice (see Idle lag below)
* the router holds all ``IN_DEPTH`` credits of every slice
* ``u_slice0``'s ``west_busy`` is low
* no spill line is inside the top

Once every credit is back, every contribution is past the lanes and in its own
slice, where it is busy without a gap until it is written. A slice's busy and
its credit reach the top with the same lag, so no slice can show busy again
after the conditions first hold. The four cycles cover the busy chain's hops
without relying on that argument.

The flush unit then sends drain requests, at most one a cycle: ``u_slice0``
first, and within a slice set 0 to 63 and way 0 before way 1, 512 requests in
all. A request is issued only while the staging SRAMs hold no line and fewer
than 16 requests are unanswered, so the answers always fit in staging. A
request on a slice's ``west_drain_req_*`` pins in cycle r gives its response on
that slice's ``west_drain_*`` in cycle r+3, so a request issued at the top in
cycle r for slice k returns there in cycle r+3+2k. Nearer slices are drained
first, so a response never meets another on the chain. The flush unit discards
entries with hit = 0, rebuilds the hash from the tag, the set and the origin's
slice index, inverts it and computes the dense address from the active tile
registers. Full lines are written at one a cycle. ``seq_flush_done`` pulses
after the last B response, and the tile ends. A tile that writes no line (no
contribution, or with ECO 2 only padding contributions) is flushed the same
way. The barrier and all 512 drain requests run, every answer has hit = 0, and
``seq_flush_done`` pulses once the last answer is back, with no B response to
wait for. In the top's unit testbench
(``tests/unit/scw_top_unit_tb.sv``), which runs the top with its four slices,
a flush of a full table took 536 cycles without stalls and 1,638 with
AW and W stalled in 40% of the cycles.

The credits alone do not show that the slices are done. Once the last credit is
back, the slice that took the last contribution can still hold updates in its
pipeline and its forwarding window, behind back-to-back reads of one bank, and
the flush drains ``u_slice0``'s set 0 first. The unit testbench's ``barrier`` run
(``make barrier-check``) ends a tile in that state: 48 hits to sixteen slots in
the even sets 0 to 14 of ``u_slice0``, from set 14 down to set 0, on port 0,
which the credits hold back to one transfer in two cycles by the end. It checks
every flushed line. A barrier that the credits alone open reads the two lines of
set 0 before their last write-back (``make barrier-check-broken``).

Cut-through and staging
~~~~~~~~~~~~~~~~~~~~~~~

A line arriving on the chain goes to the W channel through a short delay line
that covers the address computation. The staging SRAMs, two
``scw_sram_64x256`` macros side by side (64 lines of 512 bits), take lines
only while AXI holds the writer back. They are single-port, so a staged line
cannot be written and another read in one cycle. Drain requests therefore pause
while a staged backlog is written out. A line passes straight through when
staging is empty and the AW and W output queues have room, and it is then a
burst of one beat. Without backpressure a line is on ``axi_wvalid`` 4 cycles
after it is on ``u_slice0``'s ``west_drain``. Bursts of up to four beats are
gathered from staged lines at consecutive addresses with the same
``axi_awuser``. Spill lines take the same path.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

An AHB access to a core-side register is passed to the core domain by a
four-phase request/acknowledge handshake whose address and data are held until
the acknowledge returns. The request is raised at the end of the first
data-phase cycle, takes two core edges to synchronize and one core cycle to
perform, and the acknowledge takes two fabric edges back. A following access
also waits for the acknowledge to fall. Each reset clears both ends of the
crossing, because each reset is also synchronized into the other domain.
The core end sends a ready level back to the fabric end through a synchronizer.
Core-side registers answer ERROR while that level is low or the core reset, as
seen in the fabric domain, is asserted, and an access that is waiting then is
ended with ERROR. After a core reset they answer ERROR until 2 fabric edges
after the core end leaves reset, and after a fabric reset until 2 fabric edges
after the slave leaves reset.

Resets
------

Each reset has a synchronizer (``scw_reset_sync``) in its own domain and one
in the other domain for the far end of the crossing. A synchronizer's output is
asserted asynchronously and released on the second rising edge of its clock.
Both of its stages are ASAP7 flops with an asynchronous clear and set, and the
reset pin itself clears the first stage and sets the second. The output
therefore falls with the pin and stays asserted until the second rising edge
after the pin rises, however short the low pulse. A pulse between core edges E
and E+1 holds the top's core logic in reset at E+1 and E+2 and the slices from
E+1 to E+3, as a longer one does. A pulse narrower than the flops' minimum
pulse width is outside the specification (Interfaces, section Top-level ports).
Every flop but the synchronizer stages and the four slice reset registers has a
synchronous reset, because ASAP7's scan flops have no asynchronous reset. The
handshake and sequencer outputs are ANDed with the
synchronizer output, so they fall with ``core_rst_n`` without a clock edge and
are low from power-up. Both clocks must run while a reset is asserted, for the
time given in the integration notes, so that every synchronous reset, those of
the far end of the crossing included, has edges to act on.

``core_rst_n`` alone clears the core domain: the pipelines, the valid flops,
the credits (the router holds ``IN_DEPTH`` for every slice again), the flush
and staging state, the AXI writer, STATUS, the counters, and both tile register
sets. Each slice's ``core_rst`` comes from a register of its own on the spine
beside it (``scw_slice_reset``). The reset pin clears that register at once,
and it follows the synchronizer one edge later, so a slice is in reset from
the pin's first low level, with no clock edge needed, and leaves it one cycle
after the top's own logic. A contribution that the ports accept in their first
open cycle reaches a slice only after that. An asserting edge that needed a
clock would leave the slices undefined at the first edge after power-up.
Contributions not yet written are lost, and a burst in progress is cut, so the
AXI slave side is reset with ``core_rst_n``. The fabric domain keeps running.
Its accesses to core-side registers get ERROR until the crossing is idle again.
SRAM contents survive a reset but are never used, because no slot is valid and
a new slot starts from zero without a read.

``fabric_rst_n`` alone clears the AHB slave and both ends of the crossing. The
core domain, its tile and its traffic continue. A core-side write in the
crossing when the reset is asserted is applied once or not at all, never with
other data. The AHB master drives IDLE while ``fabric_rst_n`` is low and may
start a transfer in the first cycle after it rises, two edges before the
synchronizer releases the slave, and that transfer is served. So the slave's
synchronized reset is held off at an edge with a valid address phase, and, for
an ERROR response under way, at the edge after one that it took under the
reset, so that the response runs on. That edge is marked by ``window_idle_q``,
which loads ``!(fabric_rst && transfer)`` at every edge and has no reset, and
only at that edge does the reset read the slave's state. From the first rising
edge after ``fabric_rst_n`` falls until it rises the slave is therefore reset
at every edge whatever its state, except in the case below, and from an unknown
start it is reset from the second edge. The synchronized reset cannot tell an
edge with the pin low from the two edges after its rise, so a transfer that
broke the IDLE rule while the pin is low would be served. For the same reason a
reset that falls in the first cycle of an ERROR response to a transfer that the
slave took under the previous reset, at the first or second edge after its end,
is not applied at its first edge, and the response finishes (Interfaces,
section Resets at the ports). The two synchronizer stages feed nothing but each
other, which the sign-off crossing check requires of every reset synchronizer,
so no faster view of the pin is at hand. Every port therefore accepts nothing
while the logic behind it is in reset, given the bus's IDLE rule.

With ``scan_mode`` = 1 the reset pins bypass the synchronizers and the slice
reset registers, so a low level on a pin clears its domain as a functional
reset does, and release follows the pin with no synchronizing edges. This holds
in capture as in shift. The ``core_reset`` run resets the core in this mode
with slots held in every slice, and holds ``scan_mode`` high for some edges
after the release, so that a slice that missed the reset would keep its slots.
A slice whose reset register lost its bypass would still be reset there,
because the pin clears that register in this mode too, and only its release
would wait for the next edge. The reset check (``make reset-check``) therefore
also toggles the pin in scan mode and requires the top's core reset and every
slice's ``core_rst`` to follow it within 50 ps of each pin edge.

Both reset pins are asynchronous to both clocks and have no port budget. The
functional constraints bound every path from them by ``set_max_delay`` of one
core period (937 ps) without clock latency, and the shift constraints by the
10 ns shift period. The bound covers the assertion through each flop's clear or
set into the logic behind it, and the recovery check of every flop that a pin
clears or sets: the eight synchronizer stages and the four slice reset
registers. Removal checks from the pins are cut (``set_false_path -hold``),
because at a release the D input of each of these flops already holds its
cleared or set value. The first stage of a synchronizer is the exception, and
its metastability is what the second stage absorbs. In the top's sign-off the
worst functional recovery slack is at ``u_slice3``'s reset register, +332.9 ps
at SS, +516.0 ps at TT and +617.6 ps at FF, and ``u_slice0``'s has +500.2 ps at
SS (Sign-off of both levels after the clock and reset fixes).

Floorplan
---------

The outline was fixed at RTL freeze from 46% slice utilization. The height is
set by the neighbours, and the slice is 592 rows (159.84 um) tall under an
8.1 um top-level spine along the north edge. From west to east the strip holds
the top's west region, then ``u_slice0`` to ``u_slice3`` with channels of
8.64 um between them (12 um at most), and an east margin of 8.64 um. The
outline derivation (``flow/outline.py``) counts the slice's standard cells with
scan flops, its five macros and its taps against the core, and snaps the width
to the 1.728 um placement grid. The slice's core is its die, because the slice
has no power ring of its own and the top's grid reaches it from above.

.. list-table::
   :header-rows: 1

   * - item
     - planning estimate
     - at RTL freeze (``FWD_DEPTH`` = 6)
   * - slice cells
     - about 5,500 um2
     - 24,900 cells, 5,244.5 um2 with scan flops
   * - slice macros and taps
     - 6,458 um2
     - 6,458.5 um2 and 75.8 um2
   * - slice die and core
     - about 165 x 160 um
     - 160.704 x 159.84 um (25,687 um2), 45.9% utilization
   * - west region width
     - about 140 um
     - 141.696 um, then a channel of 8.64 um
   * - strip die
     - about 840 x 168 um
     - 827.712 x 167.94 um (4.93:1)

The RTL is frozen at these figures. A change to it from now on needs a reason
from a report, a review or a failing test, and is recorded with that reason.

The spine carries the clock trunk, the reset and the scan enable, because
the top has no horizontal signal layer of its own over a slice. M7 is vertical,
and M1 to M6 belong to the slice there.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - region
     - content
   * - west region, south edge
     - contribution pins and the router
   * - west region, north edge
     - the two staging SRAMs, the flush unit, the AXI writer and the AXI pins
   * - west region, west edge
     - AHB, sequencer and scan pins, ``fabric_clk`` and both resets
   * - spine
     - ``core_clk`` trunk from the pin at the middle of the north edge, the
       slices' ``core_rst``, ``scan_en`` and ``scan_mode``
   * - slice, north band
     - the four accumulator macros in two columns flush under the north edge.
       Bank 0 stands on the west edge, mirrored so that its pins face east, bank
       1 on the east edge facing west, and the adders and window stand between
       them. Every macro has a halo of 1.08 um
   * - slice, south band
     - lane hops, input queue, tag SRAM (on the south edge at 40% of the width,
       pins facing west toward the lane registers), drain hop. The lanes and
       the drain chain cross the slice here on M2, M4 and M6, and over the
       macros on M6 only
   * - channels
     - no rows, because rows narrower than 14 um get no tap. The slice hops
       cross them as plain wires, and the ties for ``u_slice3``'s east inputs
       stand in the spine or the west region
   * - beside the router, the skid buffers and on a grid
     - spare cells for metal-only revisions (Spare cells)
   * - east margin
     - the loops from ``u_slice3``'s ``east_scan_out`` to its
       ``east_scan_ret_in``. The east edge carries no pins

The 64x256 macro is 33.25 x 46.8 um with its pins on M4 along one short edge,
so each bank column is 93.6 um tall. The 64x64 macro is 8.36 x 28 um.

About 1,410 pins stand on each of a slice's west and east edges: two lanes of
420 bits, 512 + 37 bits of drain chain, 11 bits of drain request and the credit,
busy, hold and scan bits. Each west pin has its east twin at the same height
and layer, on every second track of M4 below 60 um and of M6 along the whole
edge. The north edge pins are on M5 at the middle of the edge. The top's pins on
the north and south edges are on M5 and M7 (``core_clk`` on M7), and those on
the west edge on M4 and M6. Slices route on M1 to M6, the top on M1 to M7. M8
and M9 carry power only.

Clocking
--------

``core_clk`` enters at the middle of the north edge. The top's tree runs along
the spine with a non-default rule (double width and spacing) to each slice's
``core_clk`` pin and to the west region. Each slice's pin gets buffers until
the mean arrival at the slice's registers, taken from the slice's own layout,
is no more than 35 ps ahead of the mean arrival at the top's registers at SS on
the placement estimates, which read the slices about 20 ps earlier than the
routed spine gives. The five levels' mean arrivals, the top's and the four
slices', must lie within 20 ps of one another at SS and at FF. The slice port budgets count on that
bound (Slice port budgets), and the project's check of the clock across the
levels holds the flat layout to it.
SRAM clock pins are on the register tree. ``fabric_clk`` drives only the AHB
slave and the fabric end of the crossing in the west region, on a tree of its
own. The two clocks are asynchronous, and every path between them goes through
the crossing.

In shift mode both clocks run at 10 ns with ``scan_en`` = 1 and ``scan_mode``
= 1. ``scan_mode`` makes each reset synchronizer pass its raw pin, so that the
resets can be controlled from the pins during test. Registers are gated by
``scw_clock_gate``, an ICG whose test enable is ``scan_en``, so every gated flop
is clocked while shifting. The core domain has four chains, each running east
through the slices and back. The fabric domain has one chain. The eight reset
synchronizer flops and the four slice reset registers are on no chain. They are
the only flops with an asynchronous clear or set, which ASAP7's scan flop lacks,
and in test ``scan_mode`` passes the reset pins around them.

Each level stitches its chain segments twice. After global placement the flops
of a clock are cut into horizontal bands of equal flop count, one band for each
segment, and each band is crossed once in its segment's direction, so that
placement sees short chain wires. Once the clock tree is built, each band is
stitched again in the same direction. Its flops are grouped by the clock leaf
that drives them, the leaves are taken in the order of their flops' mean
position along the direction, and the flops of one leaf in the order of their
own position. A segment therefore keeps its ports, its band and its length,
and crosses from one leaf to the next about once for each leaf in its band. Two
flops on one leaf share their clock edge, so a link between them needs no hold
buffer, while a link between leaves can see the skew of the two branches. A
chain never ends on a synchronizer's first stage. In the slice the segments are
``west_scan_in[i]`` to ``east_scan_out[i]`` going east and
``east_scan_ret_in[i]`` to ``west_scan_ret_out[i]`` going west. At the top the
four core segments run west from ``u_slice0``'s ``west_scan_ret_out[i]`` to
``scan_out[i]``, after the slices, and the fabric chain from ``scan_in[4]`` to
``scan_out[4]``.

Spare cells
-----------

Both levels carry spare cells, so that a revision after tapeout changes metal
only. Every gate and flop that a revision needs is a spare of the base, wired
where it stands, and every cell, fill and tap of the base keeps its place. The
mix follows what the two revisions build, with as much again held for one
further change of about their size.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - need
     - cells
   * - ECO 1, at the router
     - 4 scan flops and 27 or 29 gates: 6 AND3, 5 XNOR2, 4 OR2, 4 AND2, 3 AO22,
       one each of AOI22, XOR2, NAND2, NOR2 and AO31 for port 0's send, and for
       port 1's send an OA31, or an AND3, an INV and an AO21 where the base
       holds that send at its true polarity
   * - ECO 2, at each contribution port
     - about 15 gates: 8 NAND4, 2 NOR4 and 1 NAND2 for the padding compare, and
       copies of 2 to 5 of the gates between the port's valid and its skid
       registers (AND2, AND3, NAND2, NAND3, AO21, AO22, AOI22 or INV)
   * - hold, in release 1.1
     - 192 delay cells for ECO 1 and 21 for ECO 2, all at the contribution
       skid registers

The delay cells of release 1.1 were not counted by path. Each revision
repaired every end under the base's routed hold margin of 5 ps, while the base
top itself held 3.1 ps at FF with ``scan_en`` free, and ECO 1's edits and new
clock sinks lowered that to 1.5 ps. A metal-only revision is held to its
start's own hold where that is under the margin, and its flops are sinks of
the tree in the base, so what it does not touch keeps its timing. Hold spares
are therefore held for the paths that a revision changes: 4 ``HB1xp67`` in
each port group, 2 in each router and grid group.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - group
     - where
     - mix, each group
   * - router, 2 groups
     - at the centroids of the west and east halves of the router's
       registers, about 2 um apart, so that the two groups form one cluster
     - 4 SDFHx1, 2 HB1, and 36 gates in SLVT: 6 AND3, 5 XNOR2, 4 OR2, 4 AND2,
       3 AO22, 2 NAND2, 2 INV, 2 BUF, 2 AO31, 2 OA31, and one each of AOI22,
       XOR2, NOR2 and AO21
   * - keys0, keys1, 2 groups each
     - on the line from the ``contrib0_key`` or ``contrib1_key`` pins to the
       centroid of ``u_skid0``'s or ``u_skid1``'s cells, at 35% and 50% of its
       length, where the key bits' repeated wires and the valid's first gates
       pass
     - 6 NAND4, 2 NOR4, 2 INV, and one each of NAND2, BUF, AND2, OR2 and AO21,
       in SLVT
   * - port0, port1, 3 groups each
     - at the centroids of thirds of ``u_skid0``'s and ``u_skid1``'s cells, in
       x order
     - 2 NAND4, 2 NOR4, 2 NAND2, 2 AND2, 2 INV, and one each of NAND3, AND3,
       AO21, AO22, AOI22, OR2 and BUF in SLVT, and 4 HB1 in RVT
   * - fabric, 1 group
     - at the centroid of the AHB slave's cells, so that its flop is on
       ``fabric_clk``
     - as a grid group
   * - west, 16 groups
     - a grid of 4 by 5 points over the west region, less the points on the
       staging SRAMs: flush unit, AXI writer and configuration
     - 1 SDFHx1, and 21 gates in RVT: 2 NAND2, 2 NOR2, 2 INV, 2 HB1, and one
       each of AND2, OR2, OR3, NAND3, AND3, AO21, AOI21, OAI21, AO22, AOI22,
       XOR2, XNOR2 and BUF
   * - slice grid, 12 groups
     - a grid of 4 by 4 points over the slice, less the points on its macros:
       datapath, window, queue and control
     - as the top grid

The gates of the router, key and port groups are SLVT, because the sends, the
key bits and the skid buffers' valid are the latest nets of the top. The rest are RVT, which leaks least. A group is a block of rows 6 um wide
at its point, and legalisation keeps it within a few um of it. ASAP7 has no
MUX2, so a revision writes a multiplexer as AO22 and INV. A slice change lands
in all four slices, because the slice is placed four times, and is signed off
as a new slice layout and timing view. A revision that needs a new port or
slice pin cannot be metal-only and needs a new base. The slave's reset fix
(Resets) takes the fabric group's flop, inverter, NAND2 and both delay cells,
and both delay cells of the west grid group east of it, on the base's top and
on the grade's.

.. list-table::
   :header-rows: 1

   * - spares
     - slice
     - top
     - strip
   * - cells
     - 258
     - 637
     - 1,669
   * - of them scan flops
     - 6
     - 18
     - 42
   * - ties
     - 48
     - 118
     - 310
   * - all
     - 306
     - 755
     - 1,979

Every spare input is tied low. A group's inputs share ``TIELOx1`` cells, 16
inputs each, at the group's west side and within 10 um of every pin that they
drive, as the east ties of ``u_slice3`` are shared. A spare flop's ``D``,
``SI`` and ``SE`` are tied in the same way, and its ``CLK`` is on its clock's
port net until the tree is built. A revision takes a used spare's
pins off its tie, and the tie net is routed again whole. The tie keeps driving
the others, and a tie left without loads stays in place.

Spare flops get their clock once the tree is built. Each group's flops join
the leaf of the chain flop of their clock nearest them on an ungated branch, so
a group's flops share one leaf, every such leaf holds a chain flop to follow,
and the group beside the AHB slave is on ``fabric_clk``. Where no such flop
stands within 15 um, the leaf's wire to the group would slow that leaf's clock
edges past the clock slew limit, as it did at four grid groups of the slice's
gated datapath, so the group keeps no flop: 6 of the slice's 12 grid groups and
7 of the top's 16. A leaf buffer that the tree built for such flops and that
drives nothing then goes too. The flops are then sinks of
that leaf in the base, and a revision never changes the tree. Unused spare
flops load the tree and draw clock power, clock a tied ``D`` and drive nothing,
so their state reaches no output and no register. They are on no scan chain,
and the scan shift check counts only the flops whose scan input is not on a
tie. A used spare flop joins a chain by metal after a flop of its own leaf
whose successor is on that leaf too, and takes that flop's scan enable. The
chain then grows by one flop, and every flop of a chain inverts. Spares and
their ties are held by ``dont_touch``, so repair, the threshold-voltage stage
and fill never resize, swap or remove them. They are legalised with the rest.

A revision takes for each gate the nearest free spare of the gate's function,
a cell name without its drive and flavor, to the pins of the nets that the
gate reads (their drivers alone where a net has more than 30 pins) and the
loads of the net that it drives. A spare is free while every input is on a
spare tie and its output is open, as the layout shows, so a revision never
takes a spare that an earlier one used. A spare of another flavor than the
gate's counts 20 um farther, so that a gate on a late net takes a fast spare
from the group beside it. Buffers and delay cells serve each other. The stage
fails on a gate whose nearest spare is more than 40 um away. A revision's
flops are spare flops of one ungated leaf of their clock. Setup and hold are
repaired only by the choice of spares, by spare buffers and delay cells, and
by routing again. The revision is timed at SS and FF on its extracted wires
with ``scan_en`` free, and held to the base's routed hold margin of 5 ps or
to its start's own worst hold where that is lower. Every end under that target
whose functional setup slack exceeds 90 ps gets the nearest free spare delay
cell in front of its pin, and the stage fails if hold is still negative. The
layout tool's own hold repair is not used, because it resized cells of the
base.

Power
-----

The supply grid, the bumps and the share of the static drop between the two
levels are given in the integration notes (Integration notes, section Power).
Register groups that load on an enable are behind ``scw_clock_gate``, except the
lane registers. Their key and partial-sum flops, 832 in each slice and 3,328 in
all, are clocked in every cycle because their gate could not meet its enable
timing (Slice port budgets). Their clock power is part of the power figure that
the workload run gives. No gate enable includes ``core_rst``, and none needs
to, because no gated flop has a reset. The gated registers hold keys, partial
sums, slots, addresses and lines, each read only under a valid flop on the
ungated clock, which the reset clears.

Sizes and margins
-----------------

Credit loop and input queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router spends a credit in cycle 1. Slice k's lane register holds the
contribution in cycle 2+k, where it bypasses the empty queue, so the credit is
in slice k's credit register in cycle 3+k and reaches the router on
``u_slice0``'s ``west_credit`` in cycle 3+2k. The router uses a credit in the
cycle it arrives, so the loop is 2+2k cycles, 8 for ``u_slice3``. With
``IN_DEPTH`` = 8 every slice can take one contribution a cycle. A router that
registered the returning credit would make the loop 9 cycles and need
``IN_DEPTH`` = 9.

Spill hold threshold
~~~~~~~~~~~~~~~~~~~~

Let the free count fall below the threshold F in cycle c. Lines arrive at
most one a cycle, so the count is then exactly F-1. Let the top raise
``u_slice0``'s ``west_spill_hold`` H cycles later (H >= 1, since the compare is
registered). Slice k's hold register is high from cycle c+H+1+k, so it can
still insert a line in cycle c+H+k, which reaches ``u_slice0``'s
``west_drain`` in cycle c+H+1+2k, at most c+H+7. A line counts against the
free count D cycles after it reaches the top. Up to 7+H+D lines therefore
arrive that the count in cycle c did not see, and they must fit in the F-1 free
lines, so F >= 8+H+D. With at most four registers on the two paths together, F
must be at least 12.

The top raises ``spill_hold`` in the cycle after the staged lines and the lines
in its three address registers exceed 64 - ``SPILL_HOLD_FREE`` = 48. A line
counts from the cycle after it reaches the top, so H = 1 and D = 1, and F must
be at least 10, which is 2 x ``NUM_SLICES`` + 2. ``SPILL_HOLD_FREE`` = 16
leaves six lines of margin. The message model confirms the bound (Protocol
models, section Message model).

Latency bound
~~~~~~~~~~~~~

Without contention a contribution to slice k is written in cycle 6+k, and
``u_slice3`` writes in cycle 9, within the bound of 10 cycles. If placed timing
of the add stage still misses, the fallback is a register on the SRAM read
data, which moves every write one cycle later and puts ``u_slice3`` at the
bound.

Idle lag
~~~~~~~~

A slice is busy in the cycle of its last write and idle from the next, so
slice k's ``west_busy`` is high last in cycle 7+k. Each slice to the west adds
one register, so ``u_slice0``'s ``west_busy`` is high last in cycle 7+2k, and
``seq_idle``, registered from it, is high from cycle 9+2k. The lag after the
write is 3+k cycles. While a contribution travels east one slice a cycle, busy
travels west one slice a cycle, so ``u_slice0``'s ``west_busy`` shows a
contribution bound for slice k only every other cycle until it arrives. The
top's own busy therefore covers the transfer cycle, the skid buffers, cycles
t+1 to t+1+2k after a send to slice k in cycle t, and a spill line from the
cycle after it leaves ``u_slice0`` until the cycle after its W transfer. This
cover ends before the busy chain's own tail, so the lag stays 3+k cycles, and
``seq_idle`` is low from cycle 1. After a lone spill line it rises 3 cycles
after the W transfer.

Router throughput and sustained rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On uniform keys each port head targets one of four slices at random. Port 0 is
always sent. Port 1 is sent unless it targets port 0's slice, which happens in
one cycle of four, and port 0's head is new in every cycle. The router
therefore sends 1.75 contributions a cycle, each slice taking about 0.44 (0.47
for the busiest slice of the uniform workload). With ECO 1 the waiting head can
belong to either port, and it still meets the other port's new head on its
slice in one cycle of four, so the figure is the same.

A slice needs a read and a write-back on a single-port bank for every update to
an existing slot, and the read goes first. Fed one such update a cycle on
random slots, a slice that reads in a fraction x of the cycles can write in the
other 1-x cycles and in about half of the reading ones, so x <= 1 - x/2 and it
sustains at most 2/3 of a contribution a cycle, at any window depth. New slots
and forwarded repeats need no read and raise that figure, and a stream whose
reads alternate banks runs at one a cycle from ``FWD_DEPTH`` = 3. The slice's
unit testbench (``tests/unit/scw_slice_unit_tb.sv``, seeds 1 and 2) measured
256 contributions to random slots in 301 to 320 cycles at every depth, and an
alternating stream at one a cycle at depths 4 and 6. The slice load of the
workload stays below these rates, so the target of 1.5 leaves 0.25 a cycle for
credits and window stalls.

Forwarding window depth
~~~~~~~~~~~~~~~~~~~~~~~

With one read a cycle, the read stage in cycle n sees the update read in cycle
n-1 in the add stage and the updates read in cycles n-2 to n-``FWD_DEPTH``
in entries 0 to ``FWD_DEPTH``-2, so a repeat up to ``FWD_DEPTH`` reads back
is forwarded and its read skipped. A repeat further back reads the SRAM, which
then holds the update, because an unwritten update never leaves the window. A
forwarded repeat issues no read, which frees the bank, so a repeat never stalls
by itself.

The window fills when reads keep the bank of the oldest unwritten update busy.
An update read in cycle m enters the window at the end of cycle m+1 and can be
written from cycle m+2. If the reads of cycles m+2 to m+``FWD_DEPTH`` all use
its bank, it is still unwritten in cycle m+1+``FWD_DEPTH`` with a full window,
and the pipeline stalls once, which writes it. An update is therefore written
by cycle m+1+``FWD_DEPTH`` at the latest. A repeat up to ``FWD_DEPTH`` reads
later is forwarded, one exactly ``FWD_DEPTH``\ +1 reads later waits one cycle
when that stall occurs, and one further back always finds the update written.
At ``FWD_DEPTH`` = 2 a repeat within four cycles thus stalls at most once, and
only when the read between the two used the same bank. At 4 a stall takes three
reads in a row on one bank, and at 6 five.

The table gives the stalls, from stepping these rules cycle by cycle, for a
directed stream at one contribution a cycle into one slice: slot A, then d-1
other existing slots, then A again. The stalls come from the reads between the
two contributions to A, and the same stream with another existing slot of A's
bank in place of the second A gives the same count.

.. list-table::
   :header-rows: 1

   * - ``FWD_DEPTH``
     - others in A's bank, d = 1 to 8
     - others in the other bank, d = 1 to 8
   * - 2
     - 0 0 1 2 3 4 5 6
     - 0 0 0 1 2 3 4 5
   * - 4
     - 0 0 0 0 1 2 3 4
     - 0 0 0 0 0 1 2 3
   * - 6
     - 0 0 0 0 0 0 1 2
     - 0 0 0 0 0 0 0 1

The depth is the slice's main size parameter, and 2 to 6 are accepted. One
synthesis of the same slice RTL at each depth (``make
build/scw_slice_fwdN/synth.v``) gave these sizes:

.. list-table::
   :header-rows: 1

   * - ``FWD_DEPTH``
     - cells
     - registers
     - cell area (um2)
   * - 2
     - 20,949
     - 8,038
     - 9,903
   * - 4
     - 23,479
     - 9,112
     - 10,389
   * - 6
     - 24,905
     - 10,185
     - 10,801

Each entry holds 520 bits and adds about 537 registers. The design uses
``FWD_DEPTH`` = 6, the deepest accepted, for two reasons. First, a deeper window
forwards repeats further back and stalls less on streams to one bank: a
full-window stall needs five reads in a row on one bank against three at 4, and
in the stall table the same-bank repeats at d = 5 to 8 stall 1, 2, 3 and 4
times at depth 4 against 0, 0, 1 and 2 at depth 6. The depth does not raise the
rate on random slots, which the write-back sets (Router throughput and
sustained rate). Second, at 24,905 synthesized cells the slice stays within
its estimate of 27,000 (Cell counts).

Cell counts
~~~~~~~~~~~

The sizes were estimated at about 27,000 cells a slice, 18,000 at the top and
126,000 placed cells in the strip. Synthesis comes within 2.1% of the strip's
estimate, but the layout adds port buffers, clock trees, repair and spares to
the synthesized logic. The planned sizes are therefore taken from the final
layouts, with every placed cell assigned to the step that added it (``make
cell-breakdown``). The table gives release 1.2, whose layout carries the
spares, and the plan was set from release 1.1, which placed 31,704, 29,378
and 156,194. A synthesized cell that repair resized keeps its name and counts
as synthesized. Taps (2,598 a slice, 4,759 at the top) and fillers are no
logic and are left out, as the target check leaves them out, and no decap cell
is placed. The strip is the top and four slices.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
     - strip
   * - estimate
     - 27,000
     - 18,000
     - 126,000
   * - synthesized
     - 24,900
     - 24,410
     - 124,010
   * - synthesized cells removed by repair
     - -377
     - 0
     - -1,508
   * - port buffers
     - 2,674
     - 1,259
     - 11,955
   * - clock tree
     - 300
     - 320
     - 1,520
   * - scan-enable tree
     - 547
     - 362
     - 2,550
   * - hold repair, functional paths
     - 124
     - 1,727
     - 2,223
   * - hold repair, shift paths
     - 26
     - 276
     - 380
   * - hold repair, functional and shift
     - 0
     - 4
     - 4
   * - setup, slew and load repair
     - 3,445
     - 1,669
     - 15,449
   * - tie cells
     - 35
     - 44
     - 184
   * - spare cells and their ties, as planned (Spare cells)
     - 306 (306)
     - 755 (755)
     - 1,979 (1,979)
   * - placed
     - 31,980
     - 30,826
     - 158,746
   * - plan
     - 32,000
     - 29,500
     - 157,500

The revisions place no cell, so the revised strip holds the base's 158,746.
The top places 4.5% over its plan, within the 10% that the plan allows.

The slice synthesizes 7.8% under its estimate. The top synthesizes 32% over
its estimate, because three units with wide registers hold 92% of its logic.
The flush unit carries a 64-stage address pipeline and three 512-bit line
registers, the AXI writer a three-entry buffer of 514-bit beats, and each
contribution port a skid buffer of two 416-bit entries. Registers are counted
by name and gates by the registers that they feed. A gate that feeds several
units is shared evenly between them (914 gates), and one that feeds only ports
goes to the registers that feed it. The table is taken from the top's synthesis
in release 1.0 (23,780 cells). In release 1.1 the top synthesizes to 24,003
cells and in release 1.2 to 24,410, 36% over its estimate, because each
slice's new timing view moves its paths.

.. list-table::
   :header-rows: 1

   * - unit of the top
     - synthesized cells
     - registers
   * - ``u_axi_writer``
     - 8,291
     - 1,634
   * - ``u_flush``
     - 7,938
     - 4,141
   * - ``u_skid0``, ``u_skid1``
     - 5,652
     - 1,670
   * - ``u_core_regs``
     - 1,125
     - 335
   * - ``u_crossing``
     - 336
     - 78
   * - ``u_ahb_slave``
     - 199
     - 42
   * - ``u_router``
     - 171
     - 19
   * - ``u_seq_port``
     - 37
     - 6
   * - reset synchronizers and slice reset registers
     - 26
     - 12
   * - gates between ports only
     - 6
     - 0
   * - all
     - 23,780
     - 7,937

Every signal port gets a buffer (2,674 at the slice's 2,832 pins), except a
slice output whose register, or the register's inverter, stands within 10 um of
the pin and drives nothing else (24 a slice). The scan-enable tree reaches the
10,185 scan flops of a slice and the 7,925 of the top. Hold repair adds 150
cells a slice and 2,007 at the top in release 1.2. The lane registers need none, because the
slice's inputs count on the minimum that the driving level promises (Slice port
budgets), and a link of a scan chain within one clock leaf needs none
(Clocking). The top's hold buffers sit mostly in front of its skid buffers,
whose contribution inputs count from 0, and in the ``fabric_clk`` domain, whose
75 ps of uncertainty holds for hold as well. The cell breakdown counts a chain
link only where the scan input reaches a flop through buffers that the layout
added, which holds 10,135 of the slice's 10,177 links. The 554 tied east inputs
of ``u_slice3`` share 35 ties.

The plan is release 1.1's placed count rounded up, and the strip's plan is the
top's and four slices'. Release 1.2 places 1.6% more, nearly all of it spares. Placed counts are held within 10% of it, and the estimates are
reported beside them. The sizes of release 1.0, 37,953 a slice, 35,166 at the
top and 186,978 in the strip, and the causes that release 1.1 removed are
recorded with the runs (Area and power recovery).

Timing budget
~~~~~~~~~~~~~

At SS, 0.63 V and 100 C with 5% OCV and 28 ps of setup uncertainty a core path
has 909 ps. The figures below are planning estimates. The slack measured by
synthesis and placement is recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - path
     - estimate
     - note
   * - accumulate: SRAM clock to output, bank or window select, 32-bit add,
       saturation, window register
     - about 820 ps
     - LVT adders. SRAM output 218 ps typical, 240 ps with the 10% derate of
       a typical-only view. RVT misses by about 40 ps
   * - tag: compare, bypass, allocate, tag write
     - about 680 ps
     -
   * - router to ``u_slice0``, with the credit check
     - about 650 ps
     - sets the slices' west input budget
   * - slice-to-slice hop
     - about 300 ps
     -

The top's port budgets leave 534 ps inside for the contribution ports, 439 ps
for AXI, 394 ps for the sequencer and 1,325 ps for AHB, so every top port has a
register next to its pins.

The base top keeps setup for the revisions: its routed repair aims for 90 ps
at SS, and its threshold-voltage stage swaps no cell that would bring a path
under 95 ps. ECO 1 puts its turn logic into both sends, and the paths through
the sends to the skid buffers' data enables and the credit counters are the
top's latest. Applied metal-only, ECO 1 took the flow's setup at SS from +61.5
to -5.0 ps on a top that kept 60 and 65 ps, and from +81.7 to -1.2 ps on one
that kept 80 and 85 ps, where port 1's send stood at its true polarity and took
an inverter and an ``AO21``. It costs up to 83 ps, so the top keeps 90 and
95 ps. On the release 1.2 top the routed repair reached +73.7 ps, on paths
that neither revision touches, and ECO 1 left that figure as it was. ECO 2's
compare is a path of its own that the base does not hold. The power stage
takes the rest of every path.

The array gives no minimum delay at its ports, so the top's inputs count from 0.
Each top output promises that its data changes no earlier than a stated time
after the hold check, so that the array's inputs can count on it. Like every
port budget, the promise counts from the mean clock arrival at the top's
registers, which was 394 ps after the ``core_clk`` pin at SS and 240 ps at FF in
release 1.0. ``make port-min-delays`` gives, for each group, the largest promise
that a layout keeps at FF. The promises stay well below it, because the flat
timing across the levels takes its reference register from all five levels,
and that reference lies about 28 ps later at FF than the top's own. The AXI and
AHB outputs promise nothing beyond the hold check. The scan outputs keep their
promise in shift mode.

.. list-table::
   :header-rows: 1

   * - top outputs
     - promised (ps)
     - largest kept, release 1.0 (ps)
     - largest kept, release 1.1 (ps)
   * - ``contrib0_*``, ``contrib1_*``
     - 30
     - 86
     - 85
   * - ``axi_*``
     - 0
     - 39
     - 28
   * - ``seq_*``
     - 15
     - 60
     - 63
   * - ``ahb_*``, on ``fabric_clk``
     - 0
     - 21
     - 10
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 10
     - 57
     - 55
   * - ``scan_out[4]``, on ``fabric_clk``
     - 10
     - 20
     - 22

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's budgets follow from the router's path and the hop. Every eastward
input is registered at the west edge and gets the router's 650 ps, which leaves
259 ps inside. An eastward output is that register passed across the slice, and
its budget is the next slice's 259 ps plus 20 ps for the channel. Westward
chain outputs come from a register at the west edge, because the router uses a
returning credit in the cycle it arrives. Their budget leaves 209 ps inside, and
the top 441 ps from ``u_slice0``'s credit pins to its lane target pins.
Westward inputs get the next slice's 209 ps plus the channel.

Hold across a slice edge is budgeted as between any two hardened levels. The
driving level promises that its output changes no earlier than a stated time
after the hold check at its mean clock arrival, written as a negative minimum
output delay of -X. With the 8 ps of hold uncertainty, the data then changes at
least X + 8 ps after the driver's mean arrival. The receiving level's registers
may be clocked up to 20 ps later than the driver's (Clocking), so the receiver
assumes a minimum input delay of X - 12 ps from its own mean arrival. The
channel wire between two slices only adds to that. A hop between slices is a
plain wire in a channel without rows, so no level can repair a hold miss on
it, and the budget must hold by itself.

The promises are set below the largest that the routed slice of release 1.0
kept at FF, as ``make port-min-delays`` measures them from the slice's mean
arrival. The eastward outputs are the west-edge registers driven across the
slice, and kept 75 ps (``east_lane1_psum[202]``). The westward outputs sit
beside their registers and kept 16 ps on the drain chain and 27 ps on the
credit, and the scan outputs 26 ps. The eastward promise of 65 ps gives the lane
registers 53 ps at their inputs, which covers their hold without buffers even
where the lane registers are clocked 35 ps after the slice's mean, as they were
at FF in the first layout with these budgets. The westward outputs promise
nothing beyond the hold check, because a promise there would only move buffers
from their receivers, which have the slice's width of wire in hand, to every
slice's drain outputs.

``u_slice0``'s eastward inputs come from the top, not from a slice: the lanes
from the router, the drain requests and the spill hold from the flush unit, and
``west_scan_in`` straight from the ``scan_in`` pins, whose minimum is 0. The
router's earliest path reached ``u_slice0``'s lane pins 41 ps after the top's
mean arrival in release 1.0 at FF. At the top the slice is timed by its view,
whose hold arcs carry the slice's own need at each pin, so the top's repair
buffers any of these paths that falls short, in the west region, where there
are rows. Those buffers sit on the router's path to the lanes, whose setup the
top's repair keeps at the same time. Flat timing across the levels, hold at FF
and setup at SS in both modes, checks the sum.

The maximum delays leave the hop between two slices 1 ps beyond the channel's
20 ps (280 ps at the driver and 650 ps at the receiver, 909 ps in all), with no
room for the offset between the two slices' clocks. Flat timing at SS carries
the hop's setup instead. In release 1.0 it gave +7.2 ps. The top's primary inputs keep a
minimum delay of 0, because the array gives no minimum, and the top's outputs
promise their own minimum (Timing budget).

``core_rst`` keeps a minimum of 0, because the spine register that drives it is
more than 60 ps from a hold miss inside the slice at FF. In shift mode the data
ports keep the functional minimum, because a scan flop checks hold at D
whatever ``scan_en`` holds.

The lane registers have no clock gate. A gate enabled by the incoming target
bits would be clocked a subtree's delay, about 160 ps at SS, before the
registers whose mean arrival the budgets count from, and the slice's first
clock tree missed its enable setup by up to 83 ps within the 650 ps budget. An
enable from a register would cost a cycle that the latency bound cannot spare.
The key and partial-sum registers of both lanes therefore load in every cycle,
and their clock power is the cost (Power below).

.. list-table::
   :header-rows: 1
   :widths: 38 7 10 10 35

   * - slice port group
     - dir
     - max (ps)
     - min (ps)
     - reason
   * - ``west_lane*``, ``west_drain_req_*``, ``west_spill_hold``
     - in
     - 650
     - 53
     - router and credit check at the top, registered at the west edge. The
       driver promises 65 ps
   * - ``east_lane*``, ``east_drain_req_*``, ``east_spill_hold``
     - out
     - 280
     - -65
     - channel plus the next slice's west input path
   * - ``west_credit``, ``west_busy``, ``west_drain_*``
     - out
     - 700
     - 0
     - the top uses the credit in its arrival cycle
   * - ``east_credit``, ``east_busy``, ``east_drain_*``
     - in
     - 230
     - -12
     - the next slice's clock to output plus the channel
   * - ``west_scan_in``, ``east_scan_ret_in``
     - in
     - 30% of the period
     - 3
     - the neighbour's scan output promises 15 ps. At ``u_slice0`` the pin
       comes from ``scan_in`` through the top
   * - ``east_scan_out``, ``west_scan_ret_out``
     - out
     - 30% of the period
     - -15
     - the neighbour's scan input
   * - ``core_rst``
     - in
     - 450
     - 0
     - driven from a register on the spine, spread to every flop inside
   * - ``scan_en``, ``scan_mode``
     - in
     - constant
     - constant
     - held by case analysis in functional mode
   * - every other port, shift mode
     - in, out
     - 3,000
     - 0
     - 30% of the 10 ns shift period, as at the top

Revisions
---------

The base design ships unchanged. The revised design is the base with ECO 1 and
then ECO 2 applied, and the base with ECO 1 alone is signed off on its own as
the intermediate revision. Both revisions change only the top, in the router
and, for ECO 2, at the contribution skid buffers. The slices are never changed,
so one slice netlist, timing view and layout serve all three designs. What the
revisions change at the ports and registers is given in the interface
specification (Interfaces, section Revisions).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - revision
     - change
   * - ECO 1
     - per-slice round-robin in place of port 0's fixed priority, with one
       state flop per slice. When both heads target a slice that has a credit,
       the port that lost the last such tie at that slice is sent
   * - ECO 2
     - a contribution whose key is ``PADDING_KEY`` (32'hFFFF_FFFF) is accepted
       at its port and dropped before the router would send it, so it spends
       no credit and allocates no slot

Round-robin (ECO 1)
~~~~~~~~~~~~~~~~~~~

The router keeps one turn flop per slice, ``u_router.port1_turn[j]`` for slice
j. A tie at slice j is a cycle in which both skid buffer heads are valid, both
hash to slice j, and slice j has a credit as the credit check counts it, a
credit returning in that cycle included. At a tie port 1 is sent if
``port1_turn[j]`` is 1 and port 0 otherwise, and the other head waits. The flop
inverts at the end of every tie at its slice, whichever port is sent, so the
loser of the last tie at a slice wins the next one there. Outside ties the
router works as in the base design. A head is sent when its slice has a credit,
heads on different slices are both sent, and two heads on a slice without a
credit both wait, which is not a tie and leaves the flop as it is.

A slice takes its contributions in the router's send order. At a tie the
winner's partial sums are therefore added to a shared voxel first, and when
the two heads hold different voxels of a set with one free way, the winner
takes the way and the loser spills. This order is not free. It follows the
flop, which is the parity of the number of ties at that slice since the last
core reset.

The head that loses a tie stays at the head of its port, so it takes part in
every later tie at that slice until it is sent, and the flop now favours it.
It is therefore sent in the first later cycle in which its slice has a credit,
and no head loses more than one tie. While both heads target one slice, every
send to it is a tie, so the ports take turns. A send
without a tie leaves the flop as it is, so a port that sends alone to a slice
keeps the turn that the last tie left it. A tie involves both heads and so
only one slice, and it changes only that slice's flop, so the slices' turns
are independent. In the base design port 1 can wait for as long as port 0's
heads target its slice.

The flops have the core domain's synchronous reset and are 0 after a core
reset, so the first tie at each slice after the reset goes to port 0, as in
the base design. A tie in the cycle in which the reset is asserted changes
nothing, because the reset takes precedence at that edge, and the skid buffers
are empty until the ports open. A fabric reset does not reach the flops. They
are spare flops of one clock leaf beside the router (Spare cells) and join a
top scan chain after a flop of that leaf. Their next state follows the
credit check, so a credit returning on ``u_slice0``'s ``west_credit`` now also
ends at them, within the top's share of that path (Slice port budgets).

Padding key (ECO 2)
~~~~~~~~~~~~~~~~~~~

A padding contribution is one whose key is ``PADDING_KEY``, 32'hFFFF_FFFF
(x = 4095, y = 4095, z = 255). Its port accepts it with the same handshake and
ready as any contribution, and its transfer counts as a contribution transfer
for CONTRIB_COUNT, for the start of a tile and for ``seq_idle``. It is then
dropped. It needs and spends no credit, is never part of a tie, leaves the turn
flops as they are, raises no lane target, extends no transit count and never
reaches a slice, so it allocates no slot and writes no line. The
other port's head is routed as if the padding contribution were absent.

The key can be compared at the port, where a padding transfer completes its
handshake but is not stored in the skid buffer, or on the skid buffer head,
where a padding head leaves in the cycle in which it reaches the head, with no
credit. Both placements meet this specification, and the compare may move
between them for timing. They differ only in how long a padding contribution
holds a skid buffer entry, which shows at ``contrib*_ready`` and in the lag of
``seq_idle``, and the interface specification leaves both free within stated
bounds. Where the drop is made at the port, the skid buffer's data registers
still load on the handshake, which keeps the compare off their enables, and
the AXI writer's address queue, built from the same module, ties the drop
input low.

A padding contribution leaves at the latest in the cycle in which it reaches
the head of its skid buffer. An ordinary contribution ahead of it in the same port gets
its credit back two cycles after its send at the earliest (Credit loop and
input queue depth), and by then the padding contribution has left. It
therefore never delays the flush barrier, and a tile whose only contributions
are padding contributions is flushed as an empty tile, with
``seq_flush_done`` and no line. It still begins its tile and freezes the
active tile registers, because a tile begins with its first accepted
contribution.

The padding key hashes to ``u_slice3``, set 63, tag 24'hFFC00F. In the base
and intermediate designs it is an ordinary key, which takes a way of that set
and gets a line. In the revised design it never takes a way, so that set fills
with ordinary keys like any other. The key is reserved for padding there, so the
voxel at x = 4095, y = 4095, z = 255 cannot be accumulated (Interfaces, section
Revisions). A slice sees a padding contribution as a
cycle without a contribution, so its stalls and window behaviour follow from
the ordinary contributions alone. The uniform workload holds no padding key,
so its sustained rate is the same in all three designs.

Verification of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A revised build applies the revision patches to a copy of the frozen RTL and
leaves the base build as it is. The reference model takes contributions in the
router's send order, so for the revisions it must order ties by the turn rule
and drop padding contributions. A base case whose expected order puts port 0
first at a tie, such as the repeat case of the ``saturation`` run, takes the
turn rule in the revised builds. The outcomes that the revised testbench
checks, with their cycle counts, are in the interface specification
(Interfaces, section Revisions).

Verification
------------

The reference model (``model/scw_model.py``) is transaction level. It takes
contributions in the router's send order, gives the lines of each flush, and
writes the testbench's cases.

Two Murphi models check the accumulate protocol at the smallest sizes at which
requests collide: the pipeline model steps one slice cycle by cycle with all
its tables, and the message model covers the messages between the router, the
slices and the flush unit. Their sizes, what they leave out, their runs and
their findings are given in the model document (Protocol models). Each known
bad variant of a model fails, and each counterexample is a directed case of a
testbench run below.

Assertions in the slice check the rules it relies on: the input queue is never
pushed when full, the router never sets bit 0 on both lanes in one cycle, a
drain response never meets an entry from the east, and no read finds an update
that is neither written nor held. Each was seen to fire in the slice's unit
testbench on a bad input.

Testbench runs
~~~~~~~~~~~~~~

The testbench is self-checking and has twelve runs. Its AXI slave starts with
stale data in memory, clears each tile's region before the tile and adds spill
lines with saturation. In the cases below A, B and C share one set of one
slice, X lies in the other bank of that slice, and the contributions are sent
on port 0 in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - ``workload``
     - the uniform workload, every line against the model, and the sustained
       rate (figure ``sustained_rate``)
   * - ``latency``
     - a lone contribution to each slice, the write cycle from ``seq_idle``
       less the lag (figure ``write_latency_cycles``), and a stream to
       ``u_slice3`` whose reads alternate banks, which must be accepted at one
       a cycle
   * - ``repeats``
     - repeats to one slot at distances 1 to 8, with the sums checked and the
       stalls measured at the ports against the rules under Forwarding window
       depth. It includes the window counterexamples A, B, A, A, B at
       ``FWD_DEPTH`` = 2 and A, B, B, C, B, B, A at 4, where C spills
   * - ``bank_conflict``
     - c0 to c(``FWD_DEPTH``\ +1) back to back to distinct existing slots of
       bank 0 in ``u_slice0`` (c0 to c7 at 6), so that the window fills while
       the add stage holds an update, and the add-stall counterexample A, B, X,
       C, A, A, B, where C spills
   * - ``spill_storm``
     - A and B fill one set of ``u_slice3``, then C at one a cycle with
       ``axi_wready`` held low for more than 64 spill lines, then released.
       Every C contribution appears as exactly one spill line, and none is
       lost. The run then fills one set in every slice and offers 131,072
       contributions to other voxels of those sets, so that ``SPILL_COUNT``
       passes 2\ :sup:`17` (about 133,000 cycles)
   * - ``saturation``
     - both ports on one key near the INT32 limits, in send order
   * - ``tile_done``
     - tile-done in the cycle of a port 1 conflict, one contribution to
       ``u_slice3`` in the tile-done cycle, and a flush of a full table (512
       lines in drain order, none missing or repeated) with its cycles
       counted
   * - ``axi_backpressure``
     - a full-table flush with ``axi_wready`` and ``axi_awready`` stalls
   * - ``ahb``
     - every register, ERROR cases and the STATUS clear
   * - ``core_reset``
     - a core reset between edges with valid high, in mid-burst and in
       mid-traffic, then a new tile, and a transfer in the first cycle the
       ports open
   * - ``fabric_reset``
     - a fabric reset after odd and even numbers of writes, with traffic
       running, and an access in the first cycle after the reset ends
   * - ``tile_sequence``
     - tiles back to back, the next tile's registers written during the
       current one, a spill right after ``seq_flush_done``, the new-slot
       counterexample (X, X, tile end, then X first in the next tile) and the
       tag-bypass one (B alone in one tile, then A, B in the next)

The signed-off build has ``FWD_DEPTH`` = 6. The ``repeats`` run at depths 2
and 4 needs a build of its own with the define ``SCW_FWD_DEPTH``.

Speed grade 9600
----------------

The speed grade 9600 runs ``core_clk`` at 833 ps (1,200 MHz), the CK of an
LPDDR5X-9600 controller, so flushed lines still need no crossing. It is a new
tapeout of the revised design (the base with ECO 1 and then ECO 2), laid out
whole, with a register on the accumulator read data that the shorter period
needs. Its sign-off configurations are ``scw_slice_9600`` and
``scw_top_9600``, each with its own limits. ``fabric_clk`` (2.5 ns) and the shift clocks (10 ns) do not
change. This section gives only what the grade changes, and everything else is
as specified above for the revised design.

Compatibility and sources
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is pin- and footprint-compatible with the base. It keeps the
outlines (slice 160.704 x 159.84 um, strip 827.712 x 167.94 um), the ports and
their pin places, the macros and their places, the clock and reset names, the
modes, the port prefixes and the routing layers, so its floorplan is the
base's (Floorplan). Its cells are placed, its clock trees built and its nets
routed afresh from the grade's netlists.

The grade's sources are a copy of the RTL, the testbench, the model and the
design descriptions under ``build/9600/src``, to which the patches of ECO 1,
then those of ECO 2, then the grade's own (``grade/9600``) are applied (``make
build/9600/src/applied``). Its layouts are built under ``build/9600`` by the
base's stage scripts with the grade's constraints. The base and both revisions
build as before, to the same netlists and layouts byte for byte.
``FWD_DEPTH`` stays a parameter, 2 to 6 accepted, set by the define
``SCW_FWD_DEPTH``.

Pipeline with the read data register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's accumulate stage does not fit 833 ps (Timing at 833 ps), so the
grade takes the fallback named under Latency bound. The SRAM output is
registered, and the add starts from registers only. Cycles count as under Slice
pipeline, for a contribution to slice k that meets no stall.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - cycle
     - stage
     - work
   * - 0 to 3+k
     - port, route, queue, tag
     - as in the base
   * - 4+k
     - read
     - accumulator read at bank set[0], row {set[5:1], way}, unless the slot
       is new or the window will supply the old value. The old-value source
       for the add two cycles later is chosen here
   * - 5+k
     - data
     - the macro output is taken at the end of the cycle into the read data
       register, one 512-bit register whose bank is chosen by a select
       registered at the read stage. It is loaded through a clock gate only
       in a cycle after a read
   * - 6+k
     - add
     - sixteen saturating adds to the old value, which is the read data
       register, a window entry or zero. The result enters the forwarding
       window at the end of the cycle
   * - 7+k
     - write
     - the window writes its oldest unwritten entry, if neither the read
       stage nor a drain request reads that bank in this cycle

The farthest slice therefore writes in cycle 10, at the bound. The data stage
and the add stage never stall, so the read data register holds the output of
the read two cycles earlier whenever the add uses it. The data stage counts as
occupied for the slice's busy, so busy has no gap between the read and the
write. A drain read does not load the read data register. Its response goes
from the macro output to the drain chain register as in the base.

Old-value choice
~~~~~~~~~~~~~~~~

In the cycle n in which the read stage advances, it chooses where the add
stage will find the old value in cycle n+2. The window in cycle n+2 is the
present window after two pushes: the add stage's update at the end of cycle n,
if the add stage holds one, and the update of the contribution now in the data
stage at the end of cycle n+1, if there is one. Each push overwrites the
oldest position. The read stage therefore knows in cycle n which position will
hold which slot in cycle n+2 and selects by position, and the add stage reads
only registered window entries. The choice, in order, is:

#. zero, for a slot allocated by this contribution, with no read
#. the newest entry for the slot in the window as it will stand in cycle n+2,
   with no read. The data stage's and the add stage's updates are that
   window's two newest entries
#. otherwise the SRAM, read in cycle n, provided that no unwritten entry of
   the present window holds the slot. Such an entry leaves before cycle n+2
   and the SRAM does not yet hold it, so the read stage stalls instead (Stall
   rules)

This replaces the base's rule 2, with its entries 0 to ``FWD_DEPTH``-2, and
the add stage's override by the update entered at the end of cycle n (Read
stage and old-value source). Both updates newer than the present window are
window entries by the time of the add.

Window and write-back
~~~~~~~~~~~~~~~~~~~~~

The window is the base's (Forwarding window and write-back). It holds the last
``FWD_DEPTH`` updates, writes its oldest unwritten entry in every cycle in
which neither the read stage nor a drain request reads that bank, and an entry
leaves once it is written and ``FWD_DEPTH`` younger updates have entered. An
update enters at the end of its add cycle, two cycles after its read, and can
be written from the next cycle.

Because the read stage decides two cycles before the add, the two oldest
entries of the present window can leave before that add. If one of them holds
the read's slot and is unwritten, a read would return a word without it, and
the entry could then be written and leave before the add. The base's argument that such a
read cannot arise (Stalls) no longer holds, and the grade stalls that read
instead.

Stall rules
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition in cycle n
     - effect
   * - the add stage holds a contribution and all ``FWD_DEPTH`` window
       entries are unwritten
     - window-full stall, as in the base. The read stage and every stage
       before it hold, and no read is issued, so the oldest entry is written
       in cycle n
   * - the read stage's slot has no entry in the window of cycle n+2 but
       matches an unwritten entry of the present window
     - repeat stall. The read stage and every stage before it hold, and no
       read is issued. The read stage decides again in cycle n+1
   * - the tag stage holds a spill and the spill buffer is full
     - the tag stage and the queue hold, as in the base
   * - any stall, while contributions keep arriving
     - the queue fills and stops returning credits, as in the base

A repeat stall lasts one cycle. The matching entry leaves within the next two
pushes, so it stands in one of the two oldest positions. If it is the oldest
entry, or the oldest entry is written, it is the oldest unwritten entry,
because updates are written in age order. Otherwise every entry is unwritten
and both pushes follow, so the add stage holds an update and the window-full
stall comes first and writes the oldest. A cycle without a read writes the
oldest unwritten entry, which is then the match, and in the next cycle the read
stage finds the slot written and reads the SRAM, or takes the slot's window
entry. The slice's assertion that no read finds an update that is neither
written nor held (Verification) is kept, and in the grade it checks this
stall.

Cycle figures at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

A lone contribution to slice k is written in cycle 7+k. The slice is busy
through the cycle of the write, so slice k's ``west_busy`` is high last in
cycle 8+k, ``u_slice0``'s in cycle 8+2k, and ``seq_idle`` is high from cycle
10+2k, one cycle later than in the base for every slice. The lag after the
write stays 3+k cycles, because the busy chain and the top's registers after
it do not change.

.. list-table::
   :header-rows: 1

   * - slice
     - write cycle
     - ``seq_idle`` high from cycle
     - lag after the write
   * - ``u_slice0``
     - 7
     - 10
     - 3
   * - ``u_slice1``
     - 8
     - 12
     - 4
   * - ``u_slice2``
     - 9
     - 14
     - 5
   * - ``u_slice3``
     - 10
     - 16
     - 6

The ``latency`` run's figure ``write_latency_cycles`` is therefore 10 in the
grade, at the bound. The ``workload`` run measures the sustained rate of the
grade again, against the same 1.5 contributions a cycle. The other figures
that the testbench checks keep the base's values, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - reason it stays
   * - credit loop 2+2k cycles, 8 to ``u_slice3``, ``IN_DEPTH`` = 8
     - the credit is returned when a contribution leaves the queue for the
       tag stage, which the grade does not move
   * - the ``latency`` run's stream to ``u_slice3`` whose reads alternate
       banks, at one a cycle
     - an update read in cycle m is written in cycle m+3, whose read uses the
       other bank, so at most one entry is unwritten and the window never
       fills. This holds at every depth from 2, where the base needed 3
   * - at most 2/3 of a contribution a cycle to random existing slots
     - every such update still needs a read and a write of a single-port
       bank (Router throughput and sustained rate)
   * - ``SPILL_HOLD_FREE`` = 16 (at least 10), ``seq_idle`` high 3 cycles
       after the W transfer of a lone spill line
     - a spill leaves at the tag stage, and the spill buffer, the drain
       chain and the top are unchanged
   * - a drain response in cycle r+3, a line on ``axi_wvalid`` 4 cycles after
       ``u_slice0``'s ``west_drain``
     - the drain read does not pass through the read data register
   * - the top's core logic in reset through the second edge after
       ``core_rst_n`` rises, every slice through the third, ports open after
       the third
     - the reset synchronizers and slice reset registers are unchanged
   * - a padding contribution's ``seq_idle`` lag of 2 cycles, the counters'
       timing, the send cycles of the round-robin cases
     - the top's ports, router and counters are the revised design's

In a run of reads of one bank the window first fills at the read of
c(``FWD_DEPTH``\ +2), one contribution later than in the base, because an
update enters the window a cycle later. The ``bank_conflict`` run's 24 hits
in a row to one bank cover it.

Repeat stalls
~~~~~~~~~~~~~

With one read a cycle, the add of a contribution read in cycle n takes place
in cycle n+2, when the window holds the updates read in cycles n-1 down to
n-``FWD_DEPTH``. The two newest of them entered at the ends of cycles n and
n+1. A repeat up to ``FWD_DEPTH`` reads back is therefore forwarded. In cycle
n the present window holds the updates read in cycles n-3 down to
n-2-``FWD_DEPTH``, so those read ``FWD_DEPTH``\ +1 and ``FWD_DEPTH``\ +2
reads back leave before the add. A repeat at such a distance or beyond reads
the SRAM if its first update is written, and otherwise takes the repeat stall.

An update read in cycle m enters at the end of cycle m+2 and can be written
from cycle m+3. Where the reads after it use the other bank, it is written in
cycle m+3, and only a repeat that reads in that very cycle, at distance 3,
finds it unwritten. Distance 3 is forwarded from ``FWD_DEPTH`` = 3 on, so this
stall occurs at ``FWD_DEPTH`` = 2 only. Where the reads after it use its own
bank, it stays unwritten until the window fills. In cycle c the add stage
holds the update read in cycle c-2 and the window the unwritten updates read in
cycles m to c-3, so the window is full in cycle m+``FWD_DEPTH``\ +2. A repeat
at distance ``FWD_DEPTH``\ +1 reads one cycle earlier and takes the repeat
stall, which writes the first update. At any larger distance the window-full
stall comes first. In a run of back-to-back reads it lasts two cycles,
because the data stage's update enters right behind the add stage's, and it
writes the first update and the one after it. Two reads then pass before the
window is full again, so a long run of reads of one bank stalls in half of the
cycles, as in the base. Reads of the other bank fill the window with their own
updates in the same way, but only from the distance ``FWD_DEPTH``\ +3,
because the first update is written in cycle m+3 and is not among the
unwritten entries.

The table gives the outcome of the second contribution to A for a stream at
one contribution a cycle into one slice: A, then d-1 distinct other existing
slots of the stated bank, then A again, all hits. It comes from stepping these
rules cycle by cycle. F is forwarded and S read from the SRAM. A figure before
S counts the stall cycles before the second read, r for the repeat stall and w
for window-full stalls. The w stalls come from the reads between, and the same
stream with another existing slot of A's bank in place of the second A gives
them too, without the r stall.

.. list-table::
   :header-rows: 1

   * - ``FWD_DEPTH``
     - others in
     - d = 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 2
     - A's bank
     - F
     - F
     - 1r S
     - 2w S
     - 2w S
     - 4w S
     - 4w S
     - 6w S
   * - 2
     - the other bank
     - F
     - F
     - 1r S
     - S
     - 2w S
     - 2w S
     - 4w S
     - 4w S
   * - 4
     - A's bank
     - F
     - F
     - F
     - F
     - 1r S
     - 2w S
     - 2w S
     - 4w S
   * - 4
     - the other bank
     - F
     - F
     - F
     - F
     - S
     - S
     - 2w S
     - 2w S
   * - 6
     - A's bank
     - F
     - F
     - F
     - F
     - F
     - F
     - 1r S
     - 2w S
   * - 6
     - the other bank
     - F
     - F
     - F
     - F
     - F
     - F
     - S
     - S

The design review's case G2 is the entry 1r at ``FWD_DEPTH`` = 6 and d = 7.
Without the repeat stall the second A would read the SRAM in cycle n+7, the
window-full stall of cycle n+8 would write the first A and drop it from the
window, and the add in cycle n+9 would use the word read before that write. At
``FWD_DEPTH`` = 2 a repeat at d = 3 stalls once in either bank, where the base
stalled only in A's bank. One at d = 4 stalls twice in A's bank and not at all
in the other, where the base stalled twice and once.

Window depth at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

``FWD_DEPTH`` is chosen again for the grade, between 2 and 6. The choice rests
on the cells that each depth costs, on the worst slack at 833 ps of the add
path and of the read-stage decision, whose window match and stall decision
grow with the depth, and on the stalls in the table under Repeat stalls. One
synthesis of the grade's slice at each depth (``make
build/9600/scw_slice_fwdN/synth.v``, four threads) gave the figures below. The
slack is synthesis's own estimate of the layout, before any repair. The stall
counts come from one random stream of 256 contributions at one a cycle into one
slice (seed 1), run at each depth on the grade's RTL with its assertions on, in
a copy of the slice's unit testbench adapted to the grade that is not kept in
the repository, so they are an indication only.

.. list-table::
   :header-rows: 1

   * - ``FWD_DEPTH``
     - cells
     - registers
     - cell area (um2)
     - estimated worst slack (ps)
     - window-full / repeat stalls
   * - 2
     - 21,916
     - 8,930
     - 10,164.0
     - +0.1 (tag stage to the queue's clock gate)
     - 168 / 57
   * - 3
     - 23,737
     - 9,469
     - 10,440.2
     - +2.9 (tag SRAM output to the queue's clock gate)
     - 136 / 2
   * - 4
     - 24,565
     - 10,006
     - 10,662.4
     - +0.2 (add)
     - 126 / 4
   * - 5
     - 25,817
     - 10,544
     - 10,897.1
     - +4.1 (add)
     - 119 / 2
   * - 6
     - 26,203
     - 11,081
     - 11,088.0
     - +0.5 (read stage to the tag stage's clock gate)
     - 116 / 3

Every depth closes in synthesis's estimate within 5 ps, so timing does not
decide. The grade keeps ``FWD_DEPTH`` = 6, the base's. It stalls least, it is
the depth at which the revised design was signed off and its runs were written,
and its cost over depth 4, 1,638 cells or 2.4% of the slice's cell area, fits
the outline (Floorplan and utilization). At depth 6 the read-stage decision is
the slice's latest path in the estimate, because the repeat stall now feeds the
tag stage's and the queue's clock gates. The trial placement closed it
(``runs/grade_trial.rst``).

Timing at 833 ps
~~~~~~~~~~~~~~~~

At SS, 0.63 V and 100 C with 5% OCV and 28 ps of setup uncertainty a core path
has 805 ps. The figures below are planning estimates, which the grade's trial
placement replaces.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - path
     - estimate
     - note
   * - add: read data register, bank or window select, 32-bit add,
       saturation, window register
     - about 600 ps
     - starts at registers. In the base the SRAM's 240 ps was part of this
       path, which took about 820 ps
   * - data: SRAM clock to output, bank select, read data register
     - 240 ps and the select
     - the SRAM output with the 10% derate of its typical-only view
   * - read-stage decision: window match by position, stalls, SRAM enable
       and write grant
     - from synthesis
     - grows with ``FWD_DEPTH`` (Window depth at 833 ps)
   * - tag: compare, bypass, allocate, tag write
     - about 680 ps
     -
   * - router to ``u_slice0``, with the credit check
     - about 650 ps
     - 30 ps over the 620 ps that the slice's west input budget leaves it.
       The base's first placement reached ``u_slice0`` with 350 ps to spare
       (First placement of both levels)
   * - westward drain hop between two slices, at the top
     - about -33 ps of slack
     - the released top's worst path, +71.0 ps at 937 ps (Release 1.0,
       section Release 1.2, record run), less the 104 ps by which the period
       shrinks, with the slices as released
   * - flush unit's address sum into ``u_flush.line_address_q``
     -
     - the top's worst path in the base's first placement

The neighbours' delays at the top's ports stay the base's: 375 ps at the
contribution ports, 470 ps for AXI, 515 ps for the sequencer and 1.1 ns for
AHB. The array, the memory interface and the sequencer's long wire do not speed
up with this block's clock. That leaves 430 ps inside for the contribution
ports, 335 ps for AXI and 290 ps for the sequencer, and AHB keeps 1,325 ps on
``fabric_clk``, so every core port keeps a register next to its pins. ECO 2's
padding compare took about 473 ps after ``contrib0_key`` in the metal-only
revision (909 ps less the 375 ps budget and its +61.4 ps of slack in the
release 1.2 record run), and in the grade's RTL it must fit 430 ps. The reset
pins' bound is one core period, 833 ps (Resets).

Slice port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets are derived as in the base (Slice port budgets), for
805 ps and the same 20 ps of channel. Unlike the base's, they also keep the
20 ps by which two levels' clocks may stand apart (Clocking) out of every hop,
so that two neighbours that each meet their budgets meet the hop between them
too (Design review, case G6). Eastward, the driver gives up those 20 ps,
because its path crosses the whole slice with room to spare. Westward, the
receiver's crossing gives them up. The register at the west edge drives its
output pin straight away, so its path is its clock-to-output and the port
buffer, about 141 ps at SS, and the port registers stand up to 25 ps after the
mean arrival with 5% OCV on the tree on top of that. Trial layouts with 160 and
170 ps inside missed the drain chain's outputs by up to 13 ps
(``runs/grade_trial.rst``), while the crossing's repair has buffers and sizes
to spend. Every eastward input is registered at the west edge and gets 620 ps
for the router and its credit check, which leaves 185 ps inside. An eastward
output's budget is the next slice's 185 ps, the channel and the clock offset,
225 ps, so the lane registers have 580 ps to drive their lanes across the
slice. Westward chain outputs come from a register at the west edge and keep
190 ps inside, a budget of 615 ps, and westward inputs get the next slice's
190 ps, the channel and the offset, 230 ps as in the base, which leaves 575 ps
to cross the slice. The top then has 430 ps from
``u_slice0``'s credit pins to its lane target pins, against 441 ps in the base.

These are planning values. The grade's trial constraints
(``constraints/scw_slice_9600.func.sdc``) carry them, and the grade's trial
placement confirms or changes them. The minimum delays and the promises behind
them are the base's, because hold does not depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 38 7 10 10 35

   * - slice port group
     - dir
     - max (ps)
     - min (ps)
     - base max (ps)
   * - ``west_lane*``, ``west_drain_req_*``, ``west_spill_hold``
     - in
     - 620
     - 53
     - 650
   * - ``east_lane*``, ``east_drain_req_*``, ``east_spill_hold``
     - out
     - 225
     - -65
     - 280
   * - ``west_credit``, ``west_busy``, ``west_drain_*``
     - out
     - 615
     - 0
     - 700
   * - ``east_credit``, ``east_busy``, ``east_drain_*``
     - in
     - 230
     - -12
     - 230
   * - ``west_scan_in``, ``east_scan_ret_in``, ``east_scan_out``,
       ``west_scan_ret_out``
     - in, out
     - 30% of the period
     - 3, -15
     - 30% of the period
   * - ``core_rst``
     - in
     - 450
     - 0
     - 450

The eastward hop between two slices has 580 ps in the driver, 20 ps of channel,
20 ps for the clock offset and 185 ps in the receiver, 805 ps in all, and the
westward hop 190, 20, 20 and 575 ps. Flat timing at SS carries both hops'
setup as in the base. ``core_rst`` keeps 450 ps, which leaves 355 ps to spread
it inside the slice, against 459 ps in the base.

Floorplan and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

The base's outline was fixed from 46% slice utilization at the base's RTL
freeze (Floorplan). The grade keeps that outline, so its utilization is
reported and not held. The read data register and the data stage's registers
raise it to about 47 to 48%, a planning figure that the grade's floorplan
replaces. The grade's floorplan and pin checks hold the outlines, the pins and
the macro places equal to the base's, and report the utilization.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The clock tree plan is the base's (Clocking). Each slice's clock pin is
balanced against the top's registers in the same way, and the five levels'
mean arrivals must lie within 20 ps of one another at SS and at FF. The hold
budgets across the levels, the promises of 65 ps eastward and none westward
and the minimum input delays derived from them (Slice port budgets), do not
depend on the period and stay as they are.

Static drop at 1,200 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

For the drop analysis the SRAM power is scaled with the clock, to 6.75 mW per
64x256 and 3.38 mW per 64x64. The 3% static drop per rail is shared as in the
base, 1% in the slice and 2% at the top. Release 1.2's drops on VDD, 0.71% in
the slice and 1.69% at the top (README, Status), scaled with the clock become
about 0.80% and 1.90%, and the design review estimated the top's at about
1.93% (Design review, case G5). The top's grid may therefore need
strengthening, which the grade's sign-off drop decides.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the base's spare plan (Spare cells), with the same groups at
the same points, because its floorplan is the base's. ECO 1's turn flops and
ECO 2's compare are part of the grade's RTL and use no spare.

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's testbench is the revised design's (Verification of the
revisions), with the grade's own patch applied after the revisions' bench
patches. It changes only the cycle figures that this section gives new values
for, because the write moves one cycle later: the ``latency`` run expects
``seq_idle`` high from cycle 10+2k and derives the write in cycle 7+k. It adds
directed cases for the stall that the read data register brings:

* repeats at distances ``FWD_DEPTH``\ +1 and ``FWD_DEPTH``\ +2 in A's bank and
  in the other bank, at ``FWD_DEPTH`` 2, 4 and 6, where a window entry leaves
  between the repeat's read and its add, with the sums checked
* case G2 of the design review, and each counterexample of the grade's
  pipeline model (``model/murphi/slice_pipeline_9600.m``)

The grade's pipeline model steps the pipeline of this section cycle by cycle,
with its tables and only the stalls and bypasses stated here (Protocol models,
Speed grade 9600 pipeline model). It passes at depths 2, 4 and 6, and it shows
that the repeat stall lasts one cycle and that the read stage waits at most two
cycles in a row. The stall table under Repeat stalls assumes a window with no
older unwritten update, and the model's streams show that older updates, which
are written first, can delay the first update of a repeat further. Those
streams are directed cases of the grade's testbench.

RTL freeze of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL froze with commit ``1259e7c``, whose RTL patch gave placed
timing at SS, with scan flops, clock gates, OCV and uncertainty in and ideal
clocks, of +21.9 ps in the slice and +41.6 ps at the top, within the 5% of the
period (42 ps) that the freeze asks (``runs/grade_trial.rst``, run 3). The
outline, pins and macro places are the base's and do not freeze with it. A
later change of the grade's RTL needs a reason from a report, a review or a
failing test.
