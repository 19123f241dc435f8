Protocol models
===============

Two explicit-state models in Murphi check the accumulate protocol at the
smallest sizes at which requests collide. The pipeline model steps one slice
cycle by cycle with all of its tables. The message model covers the messages
between the router, the slices and the flush unit. The speed grade 9600 has a
pipeline model of its own for its read data register. All are run by
``make model`` with the Rumur checker, outside CI, and every configuration must
finish within 300 s or the target fails. ``make model-bad`` runs the known bad
variants, each of which must fail with its own error message.

The figures below come from one ``make model`` run and one ``make model-bad``
run on four checker threads, whose logs are in ``build/murphi/NAME.log``, from
a later run of ``make model-run-messages_deadlock`` after that configuration was
cut down, and from the runs named in the text. A configuration is named by its target,
for example ``model-run-pipeline_fwd2``. Times are wall-clock seconds on a
shared machine and vary between runs.

Slice pipeline model
--------------------

``model/murphi/slice_pipeline.m`` fires one rule per ``core_clk`` cycle. The
rule takes the contribution that arrives in the slice's lane register, if any,
and whether the spill buffer has room. A second rule ends the tile when the
slice is idle and drains every slot.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - element
     - as modeled
   * - lane register and input queue
     - ``IN_DEPTH`` = 2 entries, bypassed when empty. The router may send while
       the lane register and the queue together hold fewer than ``IN_DEPTH``
   * - tag stage
     - tag SRAM word and the set's valid bits taken at the edge at which the
       contribution enters, and kept while it is held. A bypass register holds
       the allocation made at that edge and supplies that way's tag and valid
       bit. Hit, allocation of the first invalid way, or
       spill when both ways are valid. The allocation takes effect at the end
       of the cycle in which the contribution leaves the stage
   * - coordinate table
     - 2 sets of 2 ways, 4 keys: three keys share set 0 (so set 0 can spill)
       and one key uses set 1
   * - read stage
     - chooses the old-value source for the add stage in the cycle it
       advances: zero for a new slot, the entering add result when the add
       stage holds the same slot, else the newest window match that is still
       held in the next cycle, else the SRAM, which it reads only then
   * - accumulator banks
     - 2 banks (bank = set[0]), single-port, one read or one write a cycle.
       The read data are valid only in the cycle after the read and garbage
       after any edge without a read, as in the project's macro model
   * - add stage
     - never stalls. Its result enters the window
   * - forwarding window
     - ``FWD_DEPTH`` registers, newest first. It shifts only when a result
       enters. One write-back a cycle, the oldest unwritten entry, when no
       read uses its bank. Written entries stay until they are pushed out
   * - spill buffer
     - may refuse a spill in any cycle (nondeterministic), which holds the tag
       stage

Values carry no numbers. Every accumulator word, window entry and SRAM output
holds the identity of the key whose latest sum it is, or a stale mark once a
younger add to that key has finished. An add must find the latest sum of its
own key, or start from zero on the key's first contribution of the tile. A
lost, repeated or stale update therefore fails at the first add that uses it,
whatever the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - how
   * - ownership
     - a key owns at most one slot, a slot at most one key. Hits, allocations,
       spills, adds and write-backs are checked against a ghost owner table,
       and no two valid ways of a set hold one tag
   * - data
     - every add finds the latest sum of its key (or zero on the first
       contribution), and an idle slice holds the latest sum of every valid
       slot in its SRAM. The tile end checks every drained slot
   * - order
     - every contribution carries the number of older contributions of its
       key still in the slice, which must be zero when it adds or spills
   * - deadlock
     - from every reachable state an idle slice can be reached (Rumur
       liveness property), and no state is stuck
   * - stalls
     - a read stall for an update neither written nor held raises an error,
       so each run shows that it never fires apart from the full-window stall

The model leaves out the arithmetic and its saturation (the testbench covers
them), the other slices, the lanes and chains, the router, the drain responses
and the flush's address path. The tile end is one atomic step while the slice
is idle.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 12 14

   * - configuration
     - size
     - states
     - rules fired
     - time
   * - ``pipeline_fwd2``
     - ``FWD_DEPTH`` = 2, tile ends, spill backpressure
     - 370,186
     - 3,338,115
     - 34 s
   * - ``pipeline_fwd4``
     - ``FWD_DEPTH`` = 4, one tile, spill backpressure
     - 1,420,869
     - 12,295,602
     - 157 s
   * - ``pipeline_fwd4_tiles``
     - ``FWD_DEPTH`` = 4, tile ends, spill backpressure, safety only
     - 6,737,596
     - 62,717,861
     - 149 s

A run at ``FWD_DEPTH`` = 4 with tile ends, even without spill backpressure,
was still in its liveness pass after 300 s. At that depth the liveness property
is therefore checked with one tile, and the tile ends with the safety
properties only. Depths 3, 5 and 6 were not run.

All three configurations found no error. The model shows the following about
the rules of the design specification (Slice pipeline):

* The read stall for an update that is neither written nor held never fires on
  its own. Such an update would be the oldest window entry, unwritten, with an
  add result arriving, which is the full-window stall. One stall condition
  serves: the add stage holds a result and the oldest window entry is valid
  and unwritten.
* A new slot must take zero and ignore the window. Held entries survive the
  flush, because the window shifts only when a result enters, and one of them
  can match the slot when it is allocated again in the next tile.
* The tag bypass is required. Without it, a contribution that enters the tag
  stage as an allocation to its set is made takes the set from before that
  allocation and allocates the same way again.
* The add stage must not stall. Its SRAM operand is gone after one edge
  without a read.

Message model
-------------

``model/murphi/messages.m`` fires one rule per ``core_clk`` cycle. The rule
takes an offer on each port (none, or one of the keys), a tile-done offer and
``axi_wready``. The model holds two slices. Slice 1 stands for the far slice
and holds the one set that every key maps to, so its third key spills. Slice 0
only passes lanes, credits, busy, ``spill_hold`` and drain traffic, and answers
its drain requests with misses. With one target slice the router sends at most
one contribution a cycle, so the two lanes are folded into one. Keys are a
scalarset of three, so Rumur reduces states by symmetry.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - element
     - as modeled
   * - ports
     - one-entry skid buffer per port, ready while it is empty and the tile is
       open
   * - router
     - port 0 first on a shared slice, ``IN_DEPTH`` credits per slice, a
       returning credit usable in the cycle it arrives, a transit cover of
       2k+1 cycles after a send to slice k
   * - slices
     - one register per slice on every chain: lane, credit vector, busy,
       ``spill_hold``, drain request and drain chain. The far slice has an
       input queue, one lookup stage for the tag and accumulate stages, a
       set of two ways and a two-entry spill buffer. A spill enters the chain
       only while the slice's registered ``spill_hold`` is low, its east input
       is empty and no local drain response is due
   * - drain
     - a request is registered at the slice's west edge, reads and clears the
       way one cycle later, and the response enters the chain register the
       cycle after that
   * - flush unit
     - the tile-done barrier of the design specification (Tile-done
       barrier and flush), requests one a cycle in drain order while staging is empty and
       fewer than 4 are unanswered, three pipeline registers, staging of
       ``STAGING_LINES`` lines, a two-line W queue, and ``spill_hold`` from a
       register that rises in the cycle after the staged and pipeline lines
       exceed ``STAGING_LINES`` - ``SPILL_HOLD_FREE``
   * - AXI
     - one beat per line, W stalls at random, B returns one cycle after W

Every message has a state that expects it, and any other is an error: a credit
returned to a full counter, a contribution that reaches a full queue or
reaches a slice during the drain, a drain request that reaches a busy slice, a
drain response without a request or out of order, a response that meets an
entry on the chain, a spill line during the drain, and a line that finds
staging full.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - how
   * - ownership and data
     - a ghost count per key of accepted contributions not yet merged into a
       slot or sent as a spill line, and a flag per key for a slot that holds
       contributions not yet drained. At ``seq_flush_done`` every count must
       be zero and every flag clear, and each key may give at most one full
       line per tile
   * - tile-done barrier
     - a contribution of the tile that reaches a slice after the drain has
       started is an error, as is one left unmerged at the end of the tile
   * - spill hold
     - staging never overflows while ``axi_wready`` is held low
   * - order
     - drain responses reach the top in request order and never collide on
       the chain
   * - deadlock
     - from every reachable state the block can reach idle with its tile
       flushed (liveness), and no state is stuck

A line is counted when it leaves ``u_slice0`` into the top. The top path is in
order and may not drop a line, so such a line reaches W. The far slice's
pipeline is one lookup stage, whose busy ends when the contribution merges,
while the slice's own busy lasts until the write (the pipeline model checks
that the slice drains). The model also leaves out the data, the dense address
and the tile registers, bursts and AW, the staging SRAM's read latency (its
head line is committed in the cycle it is read), the AHB side and resets.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 12 14

   * - configuration
     - size
     - states
     - rules fired
     - time
   * - ``messages``
     - ``IN_DEPTH`` = 2, tiles end, 8 staging lines, safety only
     - 2,654,715
     - 21,144,734
     - 63 s
   * - ``messages_deadlock``
     - as ``messages`` with a one-entry spill buffer, 7 staging lines and a
       one-line W queue, liveness
     - 467,158
     - 3,057,600
     - 96 s
   * - ``messages_storm``
     - ``IN_DEPTH`` = 4 (the credit loop to the far slice, so it takes one
       contribution a cycle), no tile end, 7 staging lines, safety only
     - 5,640,175
     - 42,788,182
     - 136 s

The liveness pass is slow, so deadlock freedom is checked in a smaller
configuration: a one-entry spill buffer, which spills at most every other
cycle, 7 staging lines and a one-line W queue. With 8 staging lines and a
two-line W queue the same check passed in 187 s and in 220 s, too close to the
limit. A spill storm at one line a cycle needs ``IN_DEPTH`` = 4, so that
configuration checks safety only and has no tile end. The tile-done barrier
and the drain are therefore checked at ``IN_DEPTH`` = 2 only.

All three configurations found no error. The model shows the following about
the design specification (Spills and spill hold, Tile-done barrier and
flush):

* ``SPILL_HOLD_FREE`` must be at least 2 x ``NUM_SLICES`` + 2. In the cycle in
  which the staged and pipeline lines first exceed the limit, one line beyond
  it is already counted. After that, the far slice can still insert lines
  until its registered hold is high, and its last line enters the top's first
  register 2 x ``NUM_SLICES`` + 1 cycles later. The chain carries one line a
  cycle, so 2 x ``NUM_SLICES`` + 1 more lines can arrive. The model
  at two slices overflows with 5 and holds with 6. At four slices the bound is
  10, so the planned 16 leaves six lines of margin.
* The barrier's skid-buffer term and its hold of ``NUM_SLICES`` quiet cycles
  each keep the barrier sound alone in this model: a skid entry that waits
  with every credit back is sent in the next cycle and then shows as transit.
  Without both, a single contribution accepted in the tile-done cycle reaches
  its slice after the drain has started. The design keeps both.
* Draining nearer slices first never collides on the drain chain, and the
  responses reach the top in request order. Farthest first collides at
  ``u_slice0`` once three requests are unanswered. The design's limit of 16
  unanswered requests does not throttle the round trip of 9 cycles to
  ``u_slice3``, so the order alone prevents the collision.

Revisions ECO 1 and ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions change only the router, so they are constants of the same
model file and every other rule is shared. With the new constants false the
model is the base design: in the ``make model`` run that gave the figures
below, ``messages``, ``messages_deadlock`` and ``messages_storm`` reached
exactly the state and rule counts in the table above.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - constant
     - as modeled
   * - ``ROUND_ROBIN``
     - one turn flop per slice (``port1_turn``), cleared at reset. A tie is
       both port heads on one slice with a credit available there, a returning
       credit included. At a tie port 1 is sent when the slice's flop is set,
       port 0 otherwise, and the flop toggles. Only the far slice's flop can
       change, because every key maps to that slice
   * - ``PADDING``
     - a port may also offer the padding key, which its skid buffer accepts
       like a contribution. A padding head leaves the skid buffer in its first
       cycle at the router, with or without a credit, raises no lane and takes
       no part in a tie. It counts in the barrier's skid-buffer term. The model
       treats the padding key as a key of the far slice
   * - ``CHECK_ORDER``
     - every sent contribution carries a ghost count of the earlier sends of
       its key that have not yet merged into a slot or left ``u_slice0`` as a
       spill line
   * - ``CHECK_WAIT``, ``WAIT_BOUND`` = 1
     - a ghost counter per port counts the cycles in which the port's head is
       not sent although its slice has a credit. It clears when the head is
       sent

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - how
   * - order
     - the ghost count must be zero when the contribution merges or its spill
       line leaves ``u_slice0``. Contributions to one voxel are therefore added,
       and spilled, in send order
   * - no starvation
     - with every key on one slice, a head that waits with a credit available
       has lost a tie. The wait counter may not pass ``WAIT_BOUND``, so a head
       that loses a tie is sent at the next tie at that slice
   * - padding keys
     - a padding head is never sent on a lane, never waits at the router and
       never holds back a contribution with a credit on the other port.
       Padding keys add nothing to the ghost counts, so the tile-end checks also
       show that they allocate no slot and give no line
   * - ownership, data, barrier, spill hold, drain order, deadlock
     - as in the base configurations

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 12 14

   * - configuration
     - size
     - states
     - rules fired
     - time
   * - ``messages_rr``
     - round-robin, sizes of ``messages``, order and wait checks, safety only
     - 6,351,683
     - 48,476,765
     - 198 s
   * - ``messages_rr_deadlock``
     - round-robin, sizes of ``messages_deadlock`` with ``IN_DEPTH`` = 1,
       order and wait checks, liveness
     - 304,217
     - 1,582,921
     - 73 s
   * - ``messages_padding``
     - round-robin and padding keys, sizes of ``messages_deadlock``, order and
       wait checks, safety only
     - 1,641,775
     - 11,210,774
     - 48 s
   * - ``messages_padding_deadlock``
     - as ``messages_padding`` with ``IN_DEPTH`` = 1, liveness
     - 426,955
     - 2,422,378
     - 89 s

The machine was shared with other jobs during this run, and the time of
``messages_rr`` is the closest to the limit. The ghost order count adds no
states. A development run of ``messages_rr`` without ``CHECK_ORDER`` reached
the same 6,351,683 states. Two cuts were needed. The liveness check of
round-robin at ``IN_DEPTH`` = 2 passed with 1,159,945 states in 295 s beside
two other checks, too close to the limit, so both liveness runs take one credit
per slice. The padding safety check at the sizes of ``messages`` ran past 300 s
after about 8.9 million states, and without the wait counter it still took
269 s, so the padding runs use the smaller sizes of ``messages_deadlock``.

All four configurations found no error. The model shows the following about
the revisions:

* Round-robin needs no change elsewhere. The barrier, the credits, the spill
  hold and the drain hold as in the base design, and every voxel is added in
  send order.
* A head that loses a tie is sent at the next tie at its slice. Fixed
  priority, or a turn flop that never toggles, lets port 1 lose two ties in a
  row once the slice runs short of credits.
* The credit term of the tie is required. A flop that also toggles in cycles
  in which both heads wait for a credit hands the next tie to the port that won
  the last one whenever the wait lasts an odd number of cycles.
* A padding head must leave without a credit. If it waited for one, it would
  hold its port and the barrier for as long as the slice is short of credits.
* The checks do not fix which port wins. A flop that resets to port 1, or one
  that toggles on every send to its slice instead of on ties only, passed
  every check (development runs of ``messages_rr`` with 6,351,683 and 6,351,617
  states). Both differ from the revision only in the send order, so the
  testbench must compare the send order with the reference model's.
* While a head waits, every tie anywhere involves that head, so a single flop
  shared by all slices would meet the same bound. Per-slice flops matter for
  the send order only.

The variants leave out what the base model leaves out, and also the
following. Only the far slice receives contributions, so only its turn flop
moves and ties at two slices are never interleaved, which leaves the
per-slice rule to the testbench. Both sends of one cycle to different slices
are not modeled either. The ports keep the one-entry skid buffer of the base
model, which offers a new head at most every other cycle, while the design's
two-entry buffer can offer one every cycle. Ties therefore never fall in
consecutive cycles in the model. The wait counter counts ties rather than
cycles, so the bound does not depend on that spacing. The padding key's value
and its hash are not modeled, and the padding runs have a one-entry spill
buffer, 7 staging lines and a one-line W queue. The spill storm of
``messages_storm`` was not run with round-robin, since arbitration does not
change the rate at which the far slice spills.

Each new check fails on a known bad variant in ``make model-bad``. Each
counterexample, translated to the design's ports, is a directed case for the
revised testbench. In the table, slice k is the slice of every key in the
case, and the padding key's slice for the padding cases.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 34

   * - target
     - constant
     - error
     - counterexample
   * - ``messages_bad_fixed_priority``
     - ``ROUND_ROBIN`` false, with the wait check
     - head waits at more ties than the bound
     - with one credit left at slice k, a tie that port 0 wins. Port 0's next
       head to slice k reaches the router before a credit returns, and at the
       second tie port 1 must be sent
   * - ``messages_bad_turn_stuck``
     - ``BAD_TURN_NO_TOGGLE``
     - the same
     - the same
   * - ``messages_bad_tie_without_credit``
     - ``BAD_TIE_IGNORES_CREDIT``
     - the same
     - after a tie that port 0 wins, port 1 wins the next tie with slice k's
       last credit. Port 1's next head arrives, both heads wait one cycle with
       no credit, and when the credit returns port 0 must be sent
   * - ``messages_bad_lane_order``
     - ``BAD_LANE_BEFORE_QUEUE``
     - voxel accumulates out of send order
     - A and B fill the set, C spills until the spill buffer is full and holds
       the lookup stage, then A on port 0 waits in the input queue and A on port 1
       arrives as the stage frees. Both must be added in send order
   * - ``messages_bad_padding_sent``
     - ``BAD_PADDING_SENT``
     - padding key sent to a slice
     - a contribution on port 0 and the padding key on port 1 in one cycle with
       credits: only port 0 raises a lane, and slice k's credits drop by one
   * - ``messages_bad_padding_tie``
     - ``BAD_PADDING_IN_TIE``
     - contribution waits behind a padding key
     - after reset, the padding key on port 0 and a contribution on port 1 in
       one cycle: port 1 is sent in that cycle, and a later tie at slice k
       still goes to port 0
   * - ``messages_bad_padding_credit``
     - ``BAD_PADDING_NEEDS_CREDIT``
     - padding key waits at the router
     - the padding key at the router while slice k has no credit: it leaves
       its skid buffer in that cycle

The weaknesses above give three more directed cases, with no model behind
them: the first tie at a slice after reset goes to port 0. After a tie won by
port 0 and a later send of port 1 alone, the next tie at that slice goes to
port 1. Ties at slices j, k and j in turn go to port 0, port 0 and port 1.

Speed grade 9600 pipeline model
-------------------------------

``model/murphi/slice_pipeline_9600.m`` is the slice pipeline model with the
grade's data stage and read data register, its old-value choice and its stall
rules (design specification, Speed grade 9600). It fires one rule per
``core_clk`` cycle with the same inputs as the base pipeline model, ends tiles
with the same drain rule and carries values in the same way, as key identities
or a stale mark. The elements that differ from the base pipeline model are
these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - element
     - as modeled
   * - read stage
     - in the cycle n in which it advances, it chooses the old value for the
       add in cycle n+2: zero for a new slot, else the newest entry for the
       slot in the window as it will stand in cycle n+2, whose two newest
       entries are the data and add stages' updates, else the SRAM, read in
       cycle n. A slot that matches an unwritten entry of the present window
       and has no entry in that future window takes the repeat stall instead
   * - data stage
     - never stalls. At the end of the cycle after a read it loads the
       macro output into the read data register. The word that the register
       keeps through its clock gate is undefined in the model, so an add that
       used a word not loaded for it would fail
   * - add stage
     - never stalls. It takes the read data register, the window position
       chosen two cycles earlier, or zero, and its result enters the window
   * - forwarding window
     - as in the base model. A written entry behind a newer entry of its slot,
       and every entry at a tile end, keeps its place but drops its slot and
       value, because the choice can never take it again
   * - stalls
     - the window-full stall and the spill stall as in the base model, and the
       repeat stall. Both read-stage stalls issue no read, so the oldest
       unwritten entry is written in that cycle
   * - coordinate table
     - 2 sets of 2 ways, set 0 in bank 0 and set 1 in bank 1. ``SET0_KEYS``
       of the ``NUM_KEYS`` keys use set 0, three of four (set 0 spills) or two
       of three (no spill), and one key uses set 1
   * - spill buffer
     - as in the base model. Its answer is a choice only in a cycle in which
       the tag stage holds a spill, which leaves the reachable states
       unchanged and fires fewer rules

The checks are those of the base pipeline model, with these changes:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - how
   * - data
     - every add finds the latest sum of its key in the read data register, the
       window or zero. In every state the latest sum of every key that has one
       stands in the window or in its slot, so no update is lost
   * - stalls
     - the base model's error for a read of an update that is neither written
       nor held is now the repeat stall. A repeat stall never lasts two cycles
       in a row, and the read stage never waits more than two cycles in a row
   * - deadlock
     - from every reachable state an idle slice can be reached (liveness, in
       the runs that check it), and the bounded waits above hold in every run
   * - reach
     - every run must reach both cases of the repeat stall (the match in the
       oldest position, and in the second oldest with the oldest written or
       empty), the window-full stall, forwarding from the data stage, the add
       stage and the oldest position, an SRAM read for a written match that
       leaves, a write-back held by a read, both tag bypass cases and a full
       input queue

The model leaves out what the base pipeline model leaves out, and also the
drain read and its conflict with the write-back, since the tile end is one
step of an idle slice. The bank select of the read data register follows the
slot. The input queue has ``IN_DEPTH`` = 2 entries, against 8 in the design,
and the router sends while the lane register and the queue together hold
fewer than 2. Bank 0 has two live slots at most and bank 1 one, so a stream
that needs more live slots of one bank cannot be formed. The design review's
case G2 at depths 4 and 6, with ``FWD_DEPTH`` distinct other slots of A's
bank, is such a stream. The model finds the same loss with two slots of A's
bank and one of the other bank. Depths 3 and 5 were not run.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 12 14

   * - configuration
     - size
     - states
     - rules fired
     - time
   * - ``pipeline_9600_fwd2``
     - ``FWD_DEPTH`` = 2, four keys, tile ends, spill backpressure
     - 552,329
     - 2,859,411
     - 42 s
   * - ``pipeline_9600_fwd4``
     - ``FWD_DEPTH`` = 4, four keys, tile ends, spill backpressure, safety
       only
     - 3,283,745
     - 17,473,463
     - 70 s
   * - ``pipeline_9600_fwd4_liveness``
     - ``FWD_DEPTH`` = 4, three keys (no spill), tile ends
     - 570,688
     - 2,231,384
     - 48 s
   * - ``pipeline_9600_fwd6``
     - ``FWD_DEPTH`` = 6, three keys (no spill), tile ends, safety only
     - 2,672,288
     - 10,498,082
     - 51 s

The figures come from one run of ``make model MURPHI_RUNS="pipeline_9600_fwd2
pipeline_9600_fwd4 pipeline_9600_fwd4_liveness pipeline_9600_fwd6"`` on four
checker threads, and all four configurations found no error. The liveness
pass is the slow part, so the cuts follow it. Development runs of earlier
states of the model on the shared machine took these times. With four keys,
liveness at ``FWD_DEPTH`` = 4 and one tile took 339 s, and 259 s without spill
backpressure. At ``FWD_DEPTH`` = 6, four keys with tile ends took 391 s for
safety alone (15,534,623 states) and 278 s without spill backpressure, and
three keys took 285 s with liveness. These are over or too close to the limit,
so liveness at depth 6 and spills at depth 6 are not checked. At depth 4
liveness is checked without spills and safety with them.

Bad variants and counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``BAD_BASE_OLD_VALUE`` applies the base's old-value rule to the grade's
pipeline. The read stage forwards a match only if the match is held when the
add reads it, counting both pushes, and otherwise reads the SRAM. The
window-full stall stays and the repeat stall is dropped.
``BAD_REPEAT_STALL_OLDEST_ONLY`` keeps the repeat stall for a match in the
oldest position only, and ``BAD_DATA_STALL`` holds the data stage during the
window-full stall. Each is a ``make model-bad`` target and must fail with its
own error.

.. list-table::
   :header-rows: 1
   :widths: 30 26 24 20

   * - target
     - constant and sizes
     - error
     - counterexample
   * - ``pipeline_9600_bad_old_value``
     - ``BAD_BASE_OLD_VALUE``, sizes of ``pipeline_9600_fwd2``
     - add from the read data register misses a younger update
     - stream 1
   * - ``pipeline_9600_bad_old_value_fwd4``
     - ``BAD_BASE_OLD_VALUE``, sizes of ``pipeline_9600_fwd4``
     - the same
     - stream 2
   * - ``pipeline_9600_bad_old_value_fwd6``
     - ``BAD_BASE_OLD_VALUE``, sizes of ``pipeline_9600_fwd6``
     - the same
     - stream 3
   * - ``pipeline_9600_bad_repeat_oldest_fwd4``
     - ``BAD_REPEAT_STALL_OLDEST_ONLY``, sizes of ``pipeline_9600_fwd4``
     - the same
     - stream 2
   * - ``pipeline_9600_bad_repeat_oldest_fwd6``
     - ``BAD_REPEAT_STALL_OLDEST_ONLY``, sizes of ``pipeline_9600_fwd6``
     - the same
     - stream 3
   * - ``pipeline_9600_bad_data_stall``
     - ``BAD_DATA_STALL``, sizes of ``pipeline_9600_fwd2``
     - read data register loads an SRAM output that is not valid
     - stream 4

All six failed as expected in one run of ``make model-bad`` with the six
targets in ``MURPHI_BAD``. The streams are the traces of a second run with
``MURPHI_THREADS=1``, in which the search is strictly breadth-first, so each
trace is a shortest one. That run takes up to 194 s a target.

In each stream, A and B are two voxels that the router sends to one slice k
and that share one set of bank 0, with A allocated first (way 0). C is a voxel
of the same slice in a set of bank 1. The table is empty at the start, after
reset or a flush. The contributions are transferred on one port, one a cycle
from cycle 0 with no other traffic, so each is read in cycle 4+k after its
transfer. Cycles below count as in the design specification's pipeline table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - stream
     - ``FWD_DEPTH``
     - transfers in cycles 0, 1, 2, ...
     - lost update
   * - 1
     - 2
     - A B B A
     - the first A, added in cycle 6+k
   * - 2
     - 4
     - A B B B B A C C C B A
     - the A of cycle 5, added in cycle 11+k
   * - 3
     - 6
     - A B B B B C C A A A C B B B B B A C C C C C B A
     - the A of cycle 16, added in cycle 22+k
   * - 4
     - 2
     - A B B B A
     - none. The add of the last A finds no valid read data

Stream 1 is case G2 at depth 2. The first A's update enters the window at the
end of cycle 6+k, and the second A decides in cycle 7+k, when that entry is
unwritten and two pushes from leaving. With the base's rule it reads the SRAM,
which takes bank 0, so the entry is not written. In cycle 8+k the window-full
stall writes it, and the register takes the word read before that write. The
add in cycle 9+k therefore misses the first A. With the grade's rules the
second A takes a repeat stall in cycle 7+k, in which the first A is written,
and reads in cycle 8+k.

Streams 2 and 3 are case G2 at depths 4 and 6 in the form that the model's
table allows. They end in A, then ``FWD_DEPTH`` other contributions, then A.
The contributions before allocate the slots and leave older updates of B
unwritten in the window. In stream 2 the A of cycle 5 enters the window at the
end of cycle 11+k, the window writes an older update of B in cycle 12+k, the B
of cycle 9 reads bank 0 in cycle 13+k, and the last A decides in cycle 14+k.
In stream 3 the A of cycle 16 enters at the end of cycle 22+k, older updates
of B are written in cycles 23+k to 25+k, the B of cycle 22 reads bank 0 in
cycle 26+k, and the last A decides in cycle 27+k. In both, A's entry is then unwritten in the
second oldest position, with the oldest written, and leaves before the add.
The base's rule and the oldest-only stall both read the SRAM there, and the
window-full stall in the next cycle writes A after the read.

Stream 4 needs no lost update. The last A reads the SRAM in cycle 8+k. In the
variant the window-full stall of cycle 9+k holds it in the data stage, and in
cycle 10+k the register would load a macro output that is no longer valid,
since cycle 9+k issued no read. With the grade's rules the data stage moves on
in cycle 9+k and the add uses the register in cycle 10+k.

Stream 2 also answers the design review's case G7, a stream that reaches the
repeat stall in the second oldest position. The review's own stream for G7 at
depth 4, A A A B C C C A B (its X is C here), was run in a development copy of
the model that takes a fixed stream, with the oldest-only stall. From an empty
table it loses nothing. A, B and C are then new slots, no read is issued in
the cycle after B's first update enters, and the window writes it then. With
the three slots allocated beforehand and out of the window (transfers
A B C C C C C first), the same stream loses B's first sum, and the grade's
rules keep it. The testbench must therefore start that stream with the slots
already allocated.

The model shows the following about the grade's rules (design specification,
Speed grade 9600, Old-value choice and Stall rules):

* The repeat stall is required at depths 2, 4 and 6, in both of its cases.
  Without it, or with the oldest position only, a sum is lost.
* A repeat stall lasts exactly one cycle. The matching entry is always the
  oldest unwritten one, and a cycle without a read writes it. The read stage
  waits at most two cycles in a row, when the window-full stall holds it while
  the data and add stages' updates enter. An error checks each bound, and both
  hold in every run.
* The data stage must not stall. Its register would load a macro output that
  is no longer valid.
* At ``FWD_DEPTH`` = 2 a repeat at distance 3 always takes a repeat stall when
  the contributions are back to back, as in stream 1. The first update enters
  the window at the end of the cycle before the repeat's read and has had no
  cycle in which to be written.
* A repeat at a larger distance can find its first update unwritten although
  reads of its bank took only some of the cycles in between. Updates are
  written in age order, so older unwritten updates are written first. In
  stream 2 the window writes an older update of B in cycle 12+k, in which no
  read is issued, and in stream 3 three of them in cycles 23+k to 25+k. The
  outcomes under Repeat stalls in the design specification assume a window
  without older unwritten updates at the first read.

The model rests on these points:

* Values are key identities, as in the base pipeline model, so a lost or
  stale update fails at the first add that uses it, whatever the arithmetic.
* The base's rule is read as the choice of a match that is held when the add
  uses it. A literal reading, a match held one cycle after the read, would
  hand the add a position that no longer holds the slot, and was not modeled.
* The word that the read data register keeps without a load is undefined, and
  so are the tags of invalid ways, which the tag compare never uses. Window
  entries that the choice can never take again drop their slot and value.
  None of these changes what the slice does.
* Deadlock is checked by liveness where the run fits the time limit, and by
  the bounded waits in every run.

Each check that this model adds was seen to fail once. The three constants
fail with the errors in the table, and development copies of the model failed
the others. Without the window-full stall and the check of an unwritten entry
pushed out, the repeat stall came in two cycles in a row. Without that check
and the wait bound as well, the invariant that no update is lost failed. A wait
bound of one cycle failed, a data stage that never loaded the register failed
the add's check of the register, and a window position that ignored the
pushes forwarded from another slot. A read stage that held for good on a
written match in the oldest position failed the liveness property, in a run
with the checker's deadlock detection off.

Bad variants
------------

Each model keeps its known bad variants as constants, all false in the design
as planned. ``make model-bad`` sets one at a time, and each run must end with
its own error. The counterexample column gives the scenario of a directed
testbench case for each variant. The variants of the speed grade 9600
pipeline model are listed with that model.

.. list-table::
   :header-rows: 1
   :widths: 26 24 26 24

   * - target
     - constant
     - error
     - counterexample
   * - ``pipeline_bad_window``
     - ``BAD_WINDOW_OFF_BY_ONE``
     - add starts from zero although its key already has a sum
     - ``FWD_DEPTH`` = 2: A, B, A, A, B in consecutive cycles to one set
   * - ``pipeline_bad_window_fwd4``
     - ``BAD_WINDOW_OFF_BY_ONE``, ``FWD_DEPTH`` = 4
     - the same
     - A, B, B, C, B, B, A, where C spills
   * - ``pipeline_bad_add_stall``
     - ``BAD_ADD_STALL``
     - add uses an SRAM output that is no longer valid
     - A, B, X, C, A, A, B, where X is in the other bank and C spills
   * - ``pipeline_bad_tag_bypass``
     - ``BAD_NO_TAG_BYPASS``
     - allocation for a key that already owns a slot
     - A, A in consecutive cycles to one empty set
   * - ``pipeline_bad_new_slot``
     - ``BAD_NEW_SLOT_FORWARDS``
     - add forwards a stale sum
     - X, X, tile end, then X as the first contribution of the next tile
   * - ``messages_bad_barrier``
     - ``BAD_QUIET_IGNORES_SKID`` and ``BAD_QUIET_ONE_CYCLE``
     - contribution reaches a slice during the drain
     - one contribution accepted in the tile-done cycle
   * - ``messages_bad_drain_order``
     - ``BAD_DRAIN_FAR_FIRST``
     - drain response collides on the chain
     - the drain of any tile, even an empty one
   * - ``messages_bad_spill_hold``
     - ``BAD_SPILL_HOLD_LOW`` (threshold 5), storm configuration
     - staging overflow
     - A and B fill the set, then C at one a cycle with W stalled

Each barrier constant alone was also run once in the ``messages``
configuration (``make model-run-messages messages_SET=BAD_QUIET_IGNORES_SKID=true``
and the same with ``BAD_QUIET_ONE_CYCLE``), and both passed with 2,654,782 and
2,654,707 states. They are not ``make model-bad`` targets, because neither
fails.

Decisions
---------

The models rest on these points of the design:

* The tag stage keeps the tag word and valid bits taken at its entry edge
  while it is held. The bypass register holds the allocation made at that
  edge, is kept while the stage is held and is cleared when the stage is
  empty, so an allocation of an earlier tile can never return after a
  flush.
* The full-window stall needs the add stage to hold a result. A stall without
  that term only adds stalls and was not run.
* A spill leaves the tag stage whenever the spill buffer has room, also while
  the read stage is stalled. Holding it as well was not run.
* A new slot takes zero and never uses the window.
* Contributions accepted in the tile-done cycle belong to the tile, and those
  accepted in the ``seq_flush_done`` cycle belong to the next tile.
* ``SPILL_HOLD_FREE`` is at least 2 x ``NUM_SLICES`` + 2.
