Design review
=============

The plan was reviewed before design work by working concrete cases through it
step by step: area and pin counts against the floorplan, timing budgets, clock and
power plans, and the design's own hazards. Nothing was simulated or placed for
the review. A second review of the revised plan added cases 11 to 13. Cases 14
to 17 come from the review of the revisions and of the slice reset registers
with their asynchronous clear. Cases 18 to 22 come from the review of the
revised clocking and slice port budgets for release 1.1, and cases 23 to 34
from the review of the spare cells and the metal-only revisions for release
1.2, which read the first layout with spares as well as the plan. Of cases 1 to 22, every case but case 14
held against the plan as it then stood, and case 14 is kept with the reason why it does not hold for the
design as built. Of cases 23 to 34, cases 25 and 29 held, and the others found faults in the first
spare plan or its scripts, which are mended. Each fix is part of the design specification and the
interface specification, and each case names the testbench run, model or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``FWD_DEPTH`` = 4. A goes to slot S, four updates to other slots
       follow, then B goes to S. At B's read, A is in the window and the read
       is skipped, but A has left by B's add, so B adds to zero and A's sum is
       lost. The same hole exists at distance ``FWD_DEPTH``\ +1 for every
       depth
     - high
     - the read stage chooses the source for the add a cycle later. The read
       is skipped only for a match still held then, and only a newer update
       may override it
     - ``repeats`` (distances 1 to 8, at ``FWD_DEPTH`` 2, 4 and 6) and the
       pipeline model
   * - 2
     - each staged line needs a 512-bit write and a 512-bit read of the
       single-port staging macros, so a flush of 512 lines takes at least
       1,024 cycles and spills are capped at half a line a cycle
     - high
     - lines pass straight from the chain to W. The staging SRAMs only absorb
       backpressure and gather bursts, and drain requests pause while a
       backlog is written out
     - ``tile_done`` and ``axi_backpressure`` (full-table flush with and
       without ``axi_wready`` stalls, cycles counted)
   * - 3
     - with a hold threshold of 8 free lines, a spill storm into one set of
       ``u_slice3`` with AXI stalled delivers the 4 lines on the chain and 4
       more inserted before the hold arrives, 8 lines into 7 free rows, so one
       spill is lost
     - high
     - threshold derived from the loop (chain, hold hops, top registers on
       both paths), at least 10 as the top is built and set at 16
     - ``spill_storm`` with ``axi_wready`` held low, every spill line
       checked, and the message model
   * - 4
     - the busy chain adds a register per slice and one at the port, so
       ``seq_idle`` rises well after the write to ``u_slice3``, and a bench
       that takes the rise as the write reports a missed bound
     - medium
     - the lag behind the last write is specified for each slice, and the
       bench subtracts it
     - ``latency`` (one lone contribution to each slice)
   * - 5
     - both ports send key K in cycle 0 and port 0 sends K again in cycle 1.
       Port 1's waiting contribution is added after port 0's second one. With
       S = 2^31-10, +20 and -20 the two orders give different sums
     - low
     - the order is the router's send order, port 0 first in a tie, and the
       interface specification states that port 1 can be overtaken
     - ``saturation`` (both ports on one key)
   * - 6
     - valid bits in the tag SRAM are not reset, so the first lookup after
       power-up reads unknown bits, and after a core reset alone in mid-tile
       stale slots merge into the next tile
     - high
     - 128 resettable valid flops per slice. The SRAM holds tags only
     - four-state reset simulation and ``core_reset`` (reset in mid-traffic,
       then a new tile)
   * - 7
     - K1 and K2 to ``u_slice2`` are accepted in the cycle of the tile-done
       transfer. K2 waits in the skid buffer, has spent no credit, and the
       flush ends without it, so it lands in the next tile
     - high
     - everything accepted at or before the tile-done transfer belongs to the
       tile. The router keeps sending, and the flush waits for empty skid
       buffers, every credit, no pending spill and an idle busy chain
     - ``tile_done`` (tile-done in the same cycle as a port 1 conflict), the
       message model, and the top's unit testbench's ``barrier`` run (every
       credit back while ``u_slice0`` still holds updates)
   * - 8
     - with synchronous resets, ``contrib0_ready`` stays high until the next
       edge after ``core_rst_n`` falls, so the array retires a transfer that
       the block drops. A reset after beat 2 of a 4-beat burst leaves the
       slave waiting for WLAST
     - high
     - handshake outputs are gated by the asynchronously asserted reset and
       are low from power-up. The integration notes require the AXI slave
       side to be reset with ``core_rst_n``
     - ``core_reset`` (reset asserted between edges with valid high, and in
       mid-burst)
   * - 9
     - after an odd number of configuration writes, ``fabric_rst_n`` alone
       clears the request toggle, and the core side sees a write of zeros that
       nobody made
     - high
     - either reset clears both ends of every crossing. Data is held until
       acknowledged, and core-side registers answer ERROR until the crossing
       is idle after either reset
     - ``fabric_reset`` (after odd and even write counts, first access after
       the reset) and ``ahb``
   * - 10
     - if the router registers the returning credit, the loop to ``u_slice3``
       is 9 cycles, and 8 credits cap that slice at 8/9 of a contribution a
       cycle
     - low
     - ``IN_DEPTH`` equals the loop as built, 8 with the credit used in the
       cycle it arrives, which the router does
     - ``latency`` (a stream to ``u_slice3`` whose reads alternate banks,
       accepted at one a cycle)
   * - 11
     - voxels A and B fill both ways of a set. Voxel C maps to the same set and
       contributes 5 and then 7 in one lane. C never gets a slot, so the block
       writes two partial lines to one address and no full line. A memory that
       overwrites ends with 7, one that adds ends with 12 plus whatever the
       address held. The correct result is 12
     - high
     - the receiver saturating-adds ``axi_awuser`` = 1 lines in issue order
       under the block's one AXI ID, and the tile's region is cleared before
       the tile (integration notes). The testbench memory starts with stale
       data, the bench clears each tile's region first, as software must, and
       its slave adds spill lines
     - ``spill_storm`` and ``tile_sequence``
   * - 12
     - ``FWD_DEPTH`` = 4, ``u_slice0``, with c0 to c5 back to back to distinct
       existing slots in bank 0. The reads block every write-back, so in
       cycle 9 the window holds c0 to c3 unwritten, c4 is in the add stage on
       bank 0's unregistered output and c5 is in the read stage. A stall of the
       whole pipeline writes c0, which replaces the macro's output, and c4 adds
       to the wrong line. Repeating c4's read instead would win over the write
       every cycle and hang the slice
     - high
     - a full window holds only the read stage and earlier. The oldest entry
       is then written and the add completes into its place. The project's
       SRAM model shows the complement of the last word read after any cycle
       without a read, so a design that relies on a held output fails
     - ``bank_conflict`` (this sequence, lengthened to c0 to c7 at the
       design's ``FWD_DEPTH`` of 6) and the pipeline model, whose variant with
       the whole-pipeline stall fails
   * - 13
     - dense addresses use the tile registers for spills during a tile and
       for the drain after it, and an AHB write lands whenever its crossing
       completes. A write of tile N+1's base during tile N's drain sends N's
       last lines to N+1's region. Waiting for ``seq_flush_done`` instead lets
       the ports reopen, and a spill within about ten core cycles uses N's
       values before the write has crossed
     - medium
     - pending and active tile registers in the core domain. The active set
       follows the pending set while no tile is active and holds while one
       is. The interface specification states when a write takes effect
     - ``tile_sequence`` (next tile's registers written during the current
       tile, and a spill right after ``seq_flush_done``) and ``ahb``
   * - 14
     - a low pulse on ``core_rst_n`` between core edges E and E+1. The slice
       reset registers are cleared through their reset pins, but if the core
       synchronizer's output dipped only during the pulse, the top would not
       be reset, the router's credits would be lost and the tile would never
       flush
     - medium, does not hold
     - none to the design. The pin itself clears the synchronizer's first
       stage and sets its second, so the output stays asserted until E+2 and
       the top is reset at E+1 and E+2, the slices from E+1 to E+3. The plan
       now says so, and the interface specification gives the minimum low time
       (20 ns) and the cells' minimum pulse width (321 ps at most), below
       which no reset scheme holds
     - ``make reset-check`` (pulses of 0.4 and 2.3 ns starting 0.2 ns after
       an edge reset the top and all four slices, and the slices leave reset
       one edge after the top). ``make reset-check-broken`` fails its copy of
       the synchronizer without the asynchronous clear and set in exactly
       this case
   * - 15
     - the path from ``core_rst_n`` through each slice reset register's
       asynchronous clear had no timing treatment in the plan, so nothing
       stated that the clear's release is timed against the slice clock
     - low to medium
     - the plan now states the exception and its reason: ``set_max_delay`` of
       one core period from both reset pins, without clock latency or port
       budget (the shift period in shift mode), recovery timed at the twelve
       flops that the pins clear or set, and removal cut because their D
       already holds the cleared or set value when a pin rises, a
       synchronizer's first stage excepted
     - the top's sign-off (Sign-off of both levels after the clock and reset
       fixes), recovery in the functional mode: worst at ``u_slice3``'s
       register, +332.9 ps at SS and +617.6 ps at FF
   * - 16
     - the four slice reset registers have an asynchronous clear, which
       ASAP7's scan flops lack, so they cannot be on a chain, and the plan's
       list of flops off the chains left them out
     - low
     - added with the reason to that list in the plan and in the interface
       specification, and in the integration notes (Scan)
     - ``make scan-shift`` (Own checks on the final levels, section Scan
       shift), which finds every scan flop of the routed netlists on a chain.
       The routed top holds 12 other flops, the eight synchronizer stages and
       these four registers
   * - 17
     - the scan-mode case of ``core_reset`` cannot see a slice reset register
       whose bypass is missing, because the pin clears that register in scan
       mode as well, and only the release waits for the next edge
     - low
     - a reset check toggles the pin in scan mode and requires the top's core
       reset and every slice's ``core_rst`` to follow it within 50 ps of each
       pin edge
     - ``make reset-check``, and ``make reset-check-broken``, whose copy of
       ``scw_slice_reset`` in which the register alone drives the slice reset,
       the reviewed case, fails it at the scan-mode release. The
       ``core_reset`` run's own checks miss that copy

   * - 18
     - the hold budget of the slice edge took 15 ps off each promise for
       the clock offset, but the plan bounded each slice only against the
       top, so two slices could stand 30 ps apart. With ``u_slice1`` 15 ps
       early and ``u_slice2`` 15 ps late, a 60 ps promise reaches
       ``u_slice2``'s lane pins 38 ps after its mean against the 53 ps it
       assumes, on a hop that no level can buffer
     - high
     - the bound is set between any two of the five levels, 20 ps at SS and
       FF, and each minimum input delay is the promise plus the 8 ps of hold
       uncertainty less 20 ps. The eastward promise is 65 ps for the lanes'
       53 ps
     - ``make check-targets-all``, whose check of the clock across the
       levels now fails on a spread of the five levels' mean arrivals over
       20 ps, and ``make check-targets-cases``, whose made-up levels with one
       slice 60 ps late fail it. Flat hold at FF across the levels
       (``make flat-timing``)
   * - 19
     - the maximum delays of a hop, 280 ps at the driver and 650 ps at the
       receiver with 20 ps of channel, leave 1 ps of the 909 ps, so a
       receiver clocked 15 ps early misses setup by 14 ps, on a hop that no
       level can repair
     - medium
     - the budgets stay, and the plan says that flat timing at SS carries
       the hop's setup
     - flat setup at SS in both modes (``make flat-timing``)
   * - 20
     - ``u_slice0``'s eastward inputs are not driven by a slice. The drain
       requests and spill hold come from the flush unit and ``west_scan_in``
       from the ``scan_in`` pins with a minimum of 0, so the slice's assumed
       minimum is false there, and the plan named only the router paths
     - medium
     - the plan names every driver of ``u_slice0``'s west inputs. The top
       times them against the slice view's hold arcs and buffers any that
       fall short in the west region
     - the top's hold at FF in sign-off, timed through the slice's fast
       view, and flat hold at FF
   * - 21
     - the planned cell counts came from release 1.0, which holds the lane
       hold buffers and the shift hold buffers that the new budgets and the
       stitch by leaf remove, so the new layout falls more than 10% under
       plan. The slice's count of chain links was also given as 10,100,
       where 10,185 flops on eight segments make 10,177
     - medium
     - the plan's sizes are taken again from the new layout's breakdown,
       with the estimates beside them. The breakdown counts a link only where
       the scan input reaches a flop through buffers that the layout added,
       which held 10,135 of the 10,177 links in the new slice, and the plan
       now says so
     - ``make cell-breakdown`` and the cell targets of
       ``make check-targets-all``
   * - 22
     - an integrator cannot use the top's output promises, because they count
       from the top's mean register arrival, which the plan did not relate
       to ``core_clk``. The scan outputs had no promise in shift mode, and
       ``scan_out[4]`` on ``fabric_clk`` stood with the core chains
     - low
     - the plan gives the top's mean arrival after the ``core_clk`` pin at SS
       and FF, the scan outputs keep their promise in shift mode, and
       ``scan_out[4]`` has its own row
     - sign-off's port budget and slack checks in both modes

   * - 23
     - a revision gate whose function no free spare holds. ASAP7 has no MUX2,
       the first mix held no OAI21, AOI21, OA21, OR3 or NOR3, and AO31 and
       OA31 stood only in the router groups, one of each a group. The nearest
       spare of a function had no reach limit, so a gate on a send could take
       an RVT spare of a grid group
     - medium
     - the grid groups hold AOI21, OAI21 and OR3 as well, the router groups
       two AO31 and two OA31 each, and the plan says that a multiplexer is
       written as AO22 and INV. A spare of another flavor than the gate's
       counts 20 um farther, and the revision stage stops on a gate whose
       nearest spare is more than 40 um away
     - the revision stage's log, which gives every gate's spare and distance,
       and its reach check
   * - 24
     - ECO 1's four turn flops must share one clock leaf, and the tree
       builder, not the group, decided the leaf. In the first layout with
       spares each router group's four flops fell on two leaves, ECO 1 found
       four on one leaf only because one leaf held two of each group, and no
       reserve of four was left on a leaf. The router groups held no delay
       cell, and the stage did not fail when hold stayed under its target
     - high
     - spare flops get their clock after the tree is built, each group's on
       the leaf of the chain flop nearest it on an ungated branch, so each
       router group holds four flops on one leaf. Each router group holds two
       HB1. The stage fails when hold is negative after the spares' repair
     - the clock tree stage's log of each group's leaf, ECO 1's log, and
       sign-off's hold of each revision
   * - 25
     - a spare that shares its tie with others is used. The revision takes
       every input of that spare off the tie net and routes the whole tie net
       again. The others keep their tie, and a tie left with no load stays
     - low, holds
     - the plan says so
     - sign-off's frozen check with ``base_layers``, ``cells_added`` and
       ``cells_moved`` at 0, and DRC and LVS of each revision
   * - 26
     - the scan shift check counted every scan flop of the netlists, spare
       flops included, so it expected 12 flops more than the slice's chains
       hold and 72 more at the top, and the broken chains of its failing case
       failed on the count alone
     - high
     - the count takes only the scan flops whose scan input is not on a spare
       tie, which keeps used spare flops and leaves out unused ones
       (``tests/scan_shift/count_flops.py``)
     - ``make scan-shift``, ``make scan-shift-top REVISION=eco1`` and
       ``REVISION=eco2``, and ``make scan-shift-broken``
   * - 27
     - the plan asked for spare flops in even numbers on a chain because
       every flop inverts, while the scan shift check takes the parity from
       the measured length, so a one-flop change would have spent a second
       flop for nothing
     - low
     - the even rule is dropped. A used flop joins a chain after a flop of
       its own leaf, and the chain grows by one flop
     - ``make scan-shift-top REVISION=eco1``
   * - 28
     - in the slice two spare flops between the macro columns had a leaf of
       their own, with no scan flop to follow, so they could never be used
     - medium
     - as case 24: a spare flop takes the leaf of the nearest chain flop, so
       every spare flop's leaf holds a chain flop
     - the clock tree stage's log of each group's leaf
   * - 29
     - unused spare flops with a tied ``D`` and no load have no register in
       the synthesized netlist or the RTL, and a used one keeps its spare name
       for a register of the revision's RTL
     - low, holds
     - the plan says so. The checks take the unused ones as unmatched
       registers without load, and a used one as a renamed register
     - ``equiv`` and ``rtl`` of all four configurations in the record run
   * - 30
     - ECO 2 runs on ECO 1's database in a session of its own, whose list of
       used spares began empty, so every spare that ECO 1 wired counted as free
       again. Port 1's cone gates of ECO 2 stand beside the router, and a
       spare taken twice would leave an ECO 1 net without a driver
     - high
     - a spare is free while every input is on a spare tie and its output is
       open, as read from the layout
     - ECO 2's log of spares used, and ``equiv`` and ``rtl`` of
       ``scw_top_eco2``
   * - 31
     - the spares' cost against release 1.1: cells, leakage and the clock
       power of unused spare flops, which the allowance for the spares'
       leakage does not cover
     - low
     - the run record gives the spares' cells and leakage, and the power
       figures of both levels against release 1.1's
     - ``make cell-breakdown``, ``make check-targets-all`` and sign-off's
       power figures in the record run
   * - 32
     - every spare flop of the top was on ``core_clk``, those beside the
       AHB slave's ``fabric_clk`` flops included, and the revision stage took
       spare flops without checking their clock
     - medium
     - one group stands at the AHB slave, and its flop takes the leaf of the
       nearest chain flop, which is on ``fabric_clk``. A revision names the
       clock of its flops and takes spare flops only from an ungated leaf of
       that clock
     - the clock tree stage's log, ECO 1's log, and sign-off's crossing check
       of each revision
   * - 33
     - the top kept 80 ps of routed setup and an 85 ps floor in its power
       stage because the revisions' new cells had cost up to 75 ps on the send
       paths. With spares that figure no longer follows from anything, and the
       port groups held their NAND3 and AND3, on the skid buffers' valid, in
       RVT only
     - low
     - the margin is derived again from the metal-only revisions' measured
       cost (Timing budget), and the port groups hold NAND3 and AND3 in SLVT
     - the revisions' stage logs and sign-off's setup of each revision
   * - 34
     - a revision that needs a new top port, a slice pin or a change inside
       the slice cannot be metal-only at the top, and the plan did not say so
     - low
     - the plan says that such a revision needs a new base, and that a slice
       change is signed off as a new slice layout and view for all four
       placements
     - sign-off's frozen check with ``ports``, ``pins`` and ``pin_order``

The review also recomputed, and found sound, the macro area of 6,458 um2 per
slice, the 840 x 168 um strip with 8 um channels, about 1,410 pins per slice
edge against the M4 and M6 slots, the horizontal tracks over a slice for the
crossing nets, the router's 1.75 contributions a cycle on uniform keys, the
inverse of the hash, drain responses that never meet on the chain, the port
budgets, and room for both revisions in the top's router with the slices frozen.

Speed grade 9600
----------------

The plan of the speed grade 9600 (Design specification, section Speed grade
9600) was reviewed in the same way, from the requirements, the plan with the
grade's section and the grade's limits, against its budgets, at limits and at
mode changes. Nothing was simulated or placed for the review. Each fix is part
of the grade's section of the design specification. The runs that cover these
cases are recorded in ``runs/grade_trial.rst`` and ``runs/grade_bench.rst``,
and the grade's sign-off runs of ``scw_slice_9600`` and ``scw_top_9600``
checked the port budgets (G1) and the drop (G5).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - the grade's first limits scaled the neighbours' delays at the top's
       ports with the period, to 334, 418 and 458 ps. The neighbours do not
       speed up with this block's clock. ECO 2's padding compare takes about
       473 ps after ``contrib0_key`` in the metal-only revision, which met the
       scaled budget by 2 ps and misses the true 430 ps by about 43 ps
     - high
     - the grade keeps 375, 470 and 515 ps. Every core port keeps a register
       next to its pins, and the grade's RTL builds the padding compare to fit
       430 ps
     - the sign-off port budgets of ``scw_top_9600`` and the grade's trial
       placement
   * - G2
     - ``FWD_DEPTH`` = 6 with the read data register: A, six other slots of
       A's bank, A again. The second A reads the SRAM because the first A will
       leave the window before the add. The window-full stall then writes the
       first A and drops it, and the add uses the word read before that write,
       so the first A's sum is lost. The same holds at 4 with four slots of
       A's bank between, and at 2 with A, X, X, A
     - high
     - a read whose slot matches an unwritten entry that leaves before its add
       stalls until that entry is written (the repeat stall), and the stall
       table is derived again
     - the grade's pipeline model (``model/murphi/slice_pipeline_9600.m``) and
       the repeats at distances 1 to 8 in both banks in the grade's
       testbench
   * - G3
     - the floorplan check held 46% +/- 1% utilization, and the read data
       register with the data stage takes the base's outline to about 47.3 to 47.9%, so a correct grade
       fails it unless the design is padded or cut
     - medium
     - 46% fixed the base's outline at its RTL freeze. The grade keeps that
       outline, its checks hold the outline and the pins equal to the base's,
       and its utilization is reported
     - the grade's floorplan and pin checks
   * - G4
     - the released top's worst path, the westward drain hop between two
       slices at +71.0 ps with 937 ps, has about -33 ps at 833 ps with the
       slices as released, and the plan did not list it
     - medium
     - listed among the paths to watch at 833 ps, with its slack
     - the grade's trial placement
   * - G5
     - the top's static drop with the SRAM power scaled to the clock is about
       1.93% against its 2% share
     - low
     - the plan notes that the top's grid may need strengthening
     - the sign-off drop of ``scw_top_9600``

The review also recomputed, and found sound, the scaled SRAM power, the port
skew against the shorter period, the router and eastward hop margins at
833 ps, the latency bound with the farthest write in cycle 10, and the cell
ceilings.

A second review of the grade started from the requirements, the grade's two
limits files and the design specification with the grade's section, and from
nothing else. It worked cases by hand and with small scripts of its own that
step the pipeline as the specification states it, and it ran none of the
design's tools. Its findings follow, numbered on from the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G6
     - the slice port budgets share the 805 ps of a hop exactly, 600 ps in
       the driver, 20 ps of channel and 185 ps in the receiver eastward, and
       180, 20 and 605 ps westward. The five levels' clocks may stand 20 ps
       apart (Clocking), which the hold budgets allow for and these do not, so
       two neighbours that each meet their budgets with 0 ps miss the flat hop
       by up to 20 ps, on a wire in a channel that no level can repair
     - medium
     - the 20 ps is kept out of every hop: eastward outputs 225 ps, taken
       from the driver, and westward inputs 230 ps, taken from the receiver,
       whose crossing of the slice can be repaired (Speed grade 9600, Slice
       port budgets at 833 ps)
     - flat timing of the grade at SS in both modes, the check of the clock
       across the five levels, and the sign-off port budgets of
       ``scw_slice_9600``
   * - G7
     - the repeat stall has two cases, a matching unwritten entry in the
       oldest position, or in the second oldest with the oldest written. The
       listed repeats at distances ``FWD_DEPTH``\ +1 and +2 and case G2 reach
       only the first, so a pipeline that stalls only on the oldest position
       passes them. At depth 4, with A and B in one set of bank 0 and C in
       bank 1, the stream A B B B B A C C C B A from an empty table loses the
       second A's sum in that pipeline (Protocol models, Speed grade 9600 pipeline
       model)
     - medium
     - directed streams that reach the second case at depths 4 and 6 are part
       of the grade's testbench, and the pipeline model has a variant that
       stalls only on the oldest position, which must fail
     - the grade's ``repeats`` run at depths 4 and 6, and the pipeline model's
       run of that variant
   * - G8
     - the flush unit's address sum into ``u_flush.line_address_q`` had no
       figure at 833 ps, although it was the top's latest path in the base's
       first placement, and an added stage would move the 4 cycles from the
       drain chain to ``axi_wvalid``
     - low
     - the trial placement gives its figure. The grade adds the tile base to
       the column in the stage before, beside the products, so the sum keeps
       its cycle
     - the grade's trial placement (``runs/grade_trial.rst``) and the
       ``tile_done`` and ``axi_backpressure`` runs
   * - G9
     - the specification did not say where the grade's padding compare
       stands, and its only figure, 473 ps after the pin in the metal-only
       revision, exceeds the 430 ps that the contribution ports leave
     - low
     - the grade's RTL keeps the revised design's compare at the port
       registers, synthesized with the port logic, and the trial placement
       gives its slack against the 375 ps budget
     - the grade's trial placement and sign-off port budgets of
       ``scw_top_9600``, and the revised testbench's padding runs
   * - G10
     - the ``bank_conflict`` run's contributions c0 to c(``FWD_DEPTH``\ +1)
       never hold the read stage in the grade, since the window first fills
       one contribution later there, at c(``FWD_DEPTH``\ +2)
     - low
     - the grade's section states that the run's 24 hits in a row to one bank
       reach the window-full stall
     - the ``bank_conflict`` run of the grade's testbench
