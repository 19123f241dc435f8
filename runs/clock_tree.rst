Clock trees of both levels
==========================

Both trees were built with ``make build/<level>/3_cts.odb THREADS=6`` on the placed databases of
the netlists of 06:17 (slice) and 06:18 (top). Repair after the tree runs with the SS and FF
corners in one session, on placement estimates with clock wires priced on M5. Every figure here
is an estimate before routing, and paths through the SRAMs rest on their typical-only views.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built and are put back on the
register tree afterwards. In the first slice run each pin joined the ungated leaf net whose
register was nearest. Most of the slice's registers sit behind its 20 clock gates, so the nearest
ungated register was 41 to 105 um away, and all four accumulator macros landed on one leaf::

    cts: u_accumulate.g_bank\[1\].u_high.u_macro/clk on clknet_leaf_19_core_clk, 105.0 um from its nearest register
     568.61 source latency u_accumulate.g_bank[1].u_high.u_macro/clk ^
    -233.06 target latency u_accumulate.u_window.g_entry[0].entry_line_q[403]$_DFF_P_/CLK ^

The SRAMs were clocked 300 ps after the registers. Setup missed by 175 ps on the read path into
the forwarding window, hold missed by 185 ps on ``wd_in``, and hold repair stopped at its buffer
limit after 6,734 buffers.

Each SRAM clock pin now gets its own copy of a nearby ungated tree buffer, placed 2.5 um outside
the pin and fed from that buffer's input net. The copy is fed one tree level higher while the pin
is more than 15 ps later than the mean register latency. A pin is never hung on a gated leaf.

Clock gates with a late enable
------------------------------

With the SRAMs in place, the slice missed setup only at the enables of the two lane clock gates::

    Startpoint: west_lane1_target[3] (input port clocked by core_clk)
    Endpoint: u_lane1.u_data_gate.u_icg
                          283.8  283.8   clock network delay (propagated)
                          650.0  933.8 v input external delay
                          119.0 1056.0   clock network delay (propagated)
                          -54.4  973.6   library setup time
                                 -52.6   slack (VIOLATED)

The enable is the OR of the lane's target bits, straight from the port, whose 650 ps budget counts
from the mean register arrival. The gate is clocked about 160 ps earlier, because its gated subtree
still lies between it and its registers. Three layout fixes were tried.

- ``set_cts_config -leaf_gates`` on every gate had each gate drive its registers directly. The
  tree's latency rose to 2.4 to 3.1 ns and setup missed by 2.9 ns, so that run was dropped.
- Copying each late gate onto the leaves of its subtree, in place of the leaf buffers, moved the
  gate clock from 119 to 164 ps and the miss to 36.6 ps. The gated registers came out late,
  though, and hold repair then needed 3,123 buffers. That change was taken out again.
- Swapping a late gate for the fastest gate cell, ICGx2 in SLVT, took the miss at the tree from
  53.9 ps to 36.2 ps. The flow keeps this step for every gate whose enable misses setup after the
  tree.

The remaining miss comes from the enable logic itself, which layout can't close. The lane gate
enable would need to come from a register, or the target bits would need an earlier budget.

Scan enable at the top
----------------------

The stages after placement first read the functional SDC with ``scan_en`` and ``scan_mode`` free,
so that shift paths would get hold repair. At the slice that worked. At the top, free
``scan_mode`` opened paths through the reset bypass into every register (-1,179 ps from
``scan_mode`` to ``u_ahb_slave.hrdata_q[14]``). With only ``scan_en`` free, the paths from
``scan_en`` into the fabric domain's scan enable pins and into the slices' ``scan_en`` pins
missed by 958 ps and 392 ps. Those paths are false in the functional mode and are 10 ns long
in shift mode. The SDC is now read as written, with both held at 0, and only the hold repair
frees ``scan_en``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slice setup SS / hold FF (ps)
     - top setup SS / hold FF (ps)
     - hold buffers (slice)
   * - SRAM pins on the nearest ungated leaf
     - -175.0 / -188.3
     - not run
     - 6,734, at the limit
   * - own buffer at each SRAM pin
     - -52.6 / +6.5
     - not run
     - about 200
   * - fed higher until within 15 ps of the mean
     - -53.9 / +10.0
     - not run
     - about 200
   * - late gates on ICGx2 SLVT
     - -36.2 / +10.0
     - -1,179.1 / +2.8, scan free
     - 3,157
   * - scan_en free for hold repair only
     - -26.8 / +1.6
     - +27.0 / +10.0
     - 3,157

Hold repair counts every buffer of the repair passes after the tree. Most of those come from the
second hold pass, after setup repair has sped up short paths. In the last run the slice tree has
472 buffers, a latency of 269 to 276 ps by the tree builder and a mean register latency of
286.4 ps at SS. Its SRAM clock pins stand between 230.9 ps (bank 1) and 300.7 ps (tag SRAM write
port). ``scan_en`` reaches 9,132 pins through 463 buffers. The top's tree has 570 buffers and a mean
register latency of 504.8 ps. It reaches the slices' ``core_clk`` pins at 179 ps, so that their
own 300 ps tree (max_clock_tree_path of the routed slice's SS view) ends near the top's registers.
The fabric clock tree has 6 buffers. Its trunk nets carry the double width and spacing rule
``clock_double``.

Not checked here: clock slew and skew at sign-off, flat timing across the levels, and the SRAM
clock pins' own insertion delay, which their Liberty does not give.
