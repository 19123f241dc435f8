Area and power recovery
=======================

Release 1.0 (commit ``d7abe40``) placed 186,978 cells in the strip against the statement of
work's estimate of about 126,000. Its cell breakdown (``make cell-breakdown``) put most of the
excess on hold repair that an ordinary block would not need, on shift paths between two clock
leaves and on the lane inputs of every slice. Release 1.1 removes each cause where it arose, lays
both levels out again, and applies both revisions again by their scripts. The RTL is unchanged,
and the strip now places 156,194 cells.

The figures for release 1.1 below come from the layouts that ``make`` rebuilds from commit
``092bc8c``, in about 9 minutes for both levels, both revisions and their GDS on 14 threads.
The runs that decided each step were made on the slice from one placement, with only the named
setting changed, and are not kept as commits.

Shift hold between clock leaves
-------------------------------

The chains were stitched by location after the first global placement, so 8,762 of the slice's
10,100 links joined two clock leaves, and shift hold repair put 3,434 buffers on them. Each chain
is now stitched again once the tree is built (``flow/scan_order.tcl``). It keeps its ports, band
and length, and takes its flops leaf by leaf, so that it crosses between leaves about once per leaf
(Clocking, in the specification). With the rest of the slice's flow unchanged, its shift hold
buffers between leaves fell from 7,680 to 425.

::

    scan_order: chain east0 west_scan_in[0] -> east_scan_out[0] with 1273 flops, leaf crossings 1023 before and 62 after, 4 link buffers removed
    scan_order: chain back0 u_slice0/west_scan_ret_out[0] -> scan_out[0] with 1960 flops, leaf crossings 1592 before and 97 after, 0 link buffers removed

The scan shift simulation (``make scan-shift``) runs through all 48,665 scan flops of the routed
netlists and passed.

Functional hold at the slice edges
----------------------------------

Every minimum delay at the slice's edges was 0, so the slice's repair gave its 840 lane input bits
1,777 hold buffers. The slice now takes the hold budget of a hierarchical block (Slice port budgets,
in the specification). The eastward outputs promise 65 ps past the hold check and the lane inputs
assume 53 ps. The first run with a 38 ps assumption still gave 968 buffers at the lane inputs, and
its paths showed why: the lane registers are clocked up to 35 ps after the slice's mean at FF, at the
end of a long branch to the south-west corner.

::

    38.0  177.3 v input external delay
    20.4  198.5 v input5218/Y (BUFx2_ASAP7_75t_R)
    24.8  223.4 v hold9152/Y (BUFx2_ASAP7_75t_R)
    0.6  191.3 ^ u_lane0.psum_q[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Hold padding by the repair
--------------------------

With 53 ps assumed, 840 to 990 buffers stayed at the lane inputs, although the routed slice showed
those paths 30 to 65 ps above their hold. The repair's log gave the cause: besides the ends that
miss hold, it pads every end that meets it by a few ps, for coupling that sign-off does not time.

::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 922 hold buffers.

Lowering the margins helped little (table below). Hold repair now fixes only real misses on
the estimates, and aims for 5 ps on extracted wires without the padding (``tools/layout.tcl``).
The flow's worst hold at FF is +5.2 ps in the slice and +3.1 ps at the top.

.. list-table::
   :header-rows: 1

   * - slice run, from one placement
     - hold buffers
     - placed
   * - margins 10 ps at the tree, global routes and extracted wires
     - 2,863
     - 34,388
   * - margin 0 at the tree
     - 2,505
     - 34,139
   * - no hold repair at the tree
     - 2,568
     - 34,049
   * - margins 5 ps everywhere
     - 1,950
     - 33,627
   * - late branches sized at the tree as well, margins 5 ps
     - 2,214
     - 33,782
   * - margin 0 on the estimates, 5 ps on extracted wires
     - 2,302
     - 33,936
   * - the same without padding
     - 393
     - 31,885
   * - release 1.1, with every buffered port net kept
     - 189
     - 31,704

Ties and output buffers
-----------------------

The 554 tied east inputs of ``u_slice3`` had a tie cell each. They now share 35 ties, one for 16
neighbouring pins, placed in the east margin. An output port whose register, or the register's
inverter, is within 10 um of the pin and drives nothing else now has no port buffer, which left out
24 buffers a slice. The top's 416 outputs beside their registers keep theirs: the inverter behind
each register also feeds the register's own enable mux, and sign-off's electrical check wants a
buffer between a port and logic. A slice layout with one such buffer taken out by hand, where the
inverter drove the port alone, passed that check.

What is left
------------

Setup, slew and load repair (15,422 in the strip) and port buffers (11,949) were read cell by cell
in the slice. About 1,380 of a slice's 3,437 repair buffers are repeaters on the lane and drain wires
that cross the 160 um slice, 513 are the scan-enable tree, and the rest buffer fanout and late paths
inside the datapath. Sign-off wants a buffer at every digital port, so the port buffers stay. The
top's shift hold buffers between flops of one leaf (260 of 282 in an earlier run of this flow) and
about 300 functional ones sit in the 84-flop ``fabric_clk`` domain, whose 75 ps of uncertainty, set by the statement of work,
holds for hold as well. Nothing of these was changed.

Threshold voltages
------------------

A new stage on each level's routed database (``flow/power.tcl``) swaps cells one flavor up, SLVT to
LVT and LVT to RVT, where slack allows, and takes back any swap that puts a path under its floor,
hold under its start, or a slew or load past its limit. The swaps keep every cell's outline and
pins, so the routing stands. The slice keeps 10 ps of setup. The top keeps 85 ps, and its routed repair aims for 80 ps,
because the revisions add 55 to 75 ps on the router's send paths to the skid buffers: with 40 ps
kept and the top repaired to 10 ps, revision 1 missed setup by 4 ps in the flow, with 60 ps kept
and 50 ps repaired it kept 3.4 ps, and with 70 and 65 ps revision 2 missed by 5.1 ps on the last
base. So little slack is left to give at the top that the stage swapped only 695 cells there.

.. list-table::
   :header-rows: 1

   * - stage figures, flow extraction
     - slice
     - top
   * - cells swapped, SLVT to LVT, SLVT to RVT, LVT to RVT
     - 1,483, 1,360, 2,915
     - 98, 243, 354
   * - setup at SS before and after (ps)
     - +17.3, +10.0
     - +72.9, +72.9
   * - hold at FF before and after (ps)
     - +5.2, +5.2
     - +3.1, +3.1
   * - leakage at SS before and after (uW), standard cells
     - 326.5, 156.3
     - 214.8, 202.2
   * - leakage at SS before and after (uW), with the SRAMs
     - 971.0, 800.9
     - 472.6, 460.0

Sign-off's power figures, at TT on the workload, are in the release record (runs/release.rst).

The layout tool's own recovery, ``repair_timing -recover_power 100 -setup_margin 10``, was run on a
copy of release 1.1's routed slice, built from commit ``1ed0c7b`` and read with its constraints and
extracted wires as the stage reads them, and it does not serve on a routed database. It kept the
10 ps floor, but gave 3,877 of the 5,838 cells it changed another drive strength with another
outline or other pins and moved 30 cells, after which the layout tool's wiring check found 53,660
faults and the slice would have to be routed again. With ``-sequence vt_swap`` it moved nothing and
the wiring check stayed clean, yet 386 of its 3,832 swaps still went to another drive of the same
width with other pin shapes (``NAND2x1`` to ``NAND2xp67``, ``INVx1`` to ``INVxp33``), which the
stage refuses, and it left 9.0% of room to the slew limit where the stage keeps 15%.
``-match_cell_footprint`` changed nothing, because the ASAP7 Liberty files give no cell footprints,
and ``-skip_size_down`` stopped every swap. The tool's figures below are timed on the wires as they
were routed before its changes, the slice was not routed again after them, and the top was not tried.

.. list-table::
   :header-rows: 1

   * - routed slice of ``1ed0c7b``, flow extraction, 4 threads
     - the stage
     - ``repair_timing -recover_power 100 -setup_margin 10``
     - the same with ``-sequence vt_swap``
   * - cells changed
     - 5,758
     - 5,838
     - 3,832
   * - of them to another drive strength
     - 0
     - 3,877
     - 386
   * - cells moved
     - 0
     - 30
     - 0
   * - faults of the wiring check after
     - 0
     - 53,660
     - 0
   * - setup at SS after (ps), +17.35 before
     - +9.99
     - +10.34
     - +10.80
   * - hold at SS and FF after (ps), +4.84 and +5.18 before
     - +4.84, +5.18
     - +4.84, +5.18
     - +4.82, +5.18
   * - least room to the slew limit after, 30.4% before
     - 15.0%
     - 4.8%
     - 9.0%
   * - leakage at SS after (uW), standard cells, 326.5 before
     - 156.3
     - 192.9
     - 175.1
   * - leakage at SS after (uW), with the SRAMs, 971.0 before
     - 800.9
     - 837.5
     - 819.6
   * - wall time of the whole session (s)
     - 39.3
     - 10.0
     - 9.0

Power against release 1.1
-------------------------

Release 1.2's record run gave more workload power than release 1.1's at both levels, against the
target of release 1.1's figure plus the spares' own leakage: the slice 56.435 mW against 56.42, the
top with four slices 255.94 mW against 255.65. Release 1.1's layouts were built again from
``9babc8f`` and timed by the sign-off command's power check alone (``--only power``); it gave
56.419 and 255.652 mW, the record's figures. Its per-cell table (``power/instances.tsv``), read
by class against release 1.2's, shows where the difference lies (mW, internal and switching):

.. list-table::
   :header-rows: 1

   * - class
     - slice, 1.1
     - slice, 1.2
     - top alone, 1.1
     - top alone, 1.2
   * - clock tree
     - 1.174
     - 1.112
     - 2.415
     - 2.535
   * - hold buffers
     - 0.028 (194)
     - 0.039 (157)
     - 0.132 (1,632)
     - 0.188 (2,008)
   * - other logic
     - 11.315
     - 11.361
     - 3.352
     - 3.375
   * - registers
     - 4.136
     - 4.143
     - 6.045
     - 6.054
   * - spares
     - 
     - 0.008
     - 
     - 0.022
   * - SRAMs
     - 12.100
     - 12.110
     - 5.742
     - 5.742
   * - leakage
     - 0.665
     - 0.662
     - 0.2905
     - 0.285

At the top, the tree's leaves draw the same power in both releases (1.856 and 1.854 mW), but the
branches above them draw 0.104 mW more: the builder made 313 buffers in 11 levels where it made
389 in 9, with larger cells. The hold buffers at the top are 376 more, nearly all from the hold
repair after the tree (1,025 in place of 561), which follows that tree's skew. In the slice the
tree draws less and the logic's switching more; the difference there is within what a new
placement moves.

Three changes were tried on release 1.2's placement, each from the clock tree stage on, with the
flow's scripts changed in one place, and timed by the sign-off power check. Each row adds to the
one above it. A rebuild with the scripts unchanged gave release 1.2's DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - attempt
     - why
     - slice (mW)
     - top with four slices (mW)
   * - release 1.2 as recorded
     - 
     - 56.435
     - 255.94
   * - 1. build the tree without the spare flops, which then join their leaves as before
     - the spare flops were sinks while the tree was built, at places where no functional
       register asked for a branch; the top's tree then had 300 buffers, and the tree's own
       estimate of clock power fell from 2.53 to 2.46 mW (2.44 for release 1.1's)
     - not run
     - 255.82, with release 1.2's slices
   * - 2. and repair hold with the kit's delay cells (``HB1xp67`` to ``HB4xp67``)
     - a delay cell gives an end its hold delay in fewer cells and with less power than a chain
       of buffers; the top then held 1,366 hold cells in place of 2,008
     - 56.341
     - 255.78, with release 1.2's slices; 255.47 with its own (the top alone 30.10, and four
       slices of 56.341)
   * - 3. and let the top's power stage swap down to 90 ps of setup in place of 95
     - the kept setup is 90 ps, and the stage may take the rest
     - not run
     - 255.78 (0.001 lower than 2)

Attempt 2 met the power target at both levels, and was committed as ``149ca08`` and built whole,
both revisions included. The new slice gave the top new timing views, so the top was placed
again, and revision 2 then missed setup at SS by 53 ps in the flow's timing (revision 1 kept
+16.3 ps, against +73.7 ps on release 1.2's top). The path runs from ``contrib0_key[13]`` through
revision 2's key compare to ``u_skid0.skid_valid``: on the new placement the nearest free spares
for its gates were a ``NAND4`` of port 1's key group and an RVT ``NAND3x1`` of the west grid,
whose output took 119 ps with 198 ps of slew. The revision stage picks spares by distance and has
no other means on setup, so the change was taken back (``ffeefe0``), and release 1.2 keeps the
layouts of ``3dd341b``. Attempt 3 gained nothing worth the setup that the revisions need. The
power target therefore stays missed, with release 1.2's figures as the best of a layout that
passes every other target. Taking attempt 2 into a later release needs revision 2's spares chosen
by timing, or more fast ``NAND3`` spares at the ports.

The revisions of attempt 2, from the flow's logs of ``149ca08``::

    eco1: final SS setup 16.3 hold 17.8
    eco2: spare_keys1_g0_115 (NAND4xp75_ASAP7_75t_SL) is eco2_key_n0_3, 21.2 um from its pins
    eco2: spare_west_g0_303 (NAND3x1_ASAP7_75t_R) is eco2_copy0_0, 17.0 um from its pins
    eco2: final SS setup -53.1 hold 17.7
    u_skid0.skid_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1267.60 1320.66  -53.06 (VIOLATED)

The sign-off power check of attempt 2's layouts printed ``figures: power_mw=56.341`` for the
slice and ``figures: power_mw=30.1`` for the top alone, whose slices it reads from a run of the
slice's power check alone, so the four slices are added here.

.. figure:: images/power_attempt2_top_final.png
   :alt: attempt 2's routed top

   The routed top of ``149ca08`` (attempt 2), without wiring, drawn by ``make
   runs/images/scw_top_final.png`` on a checkout of that commit.

.. figure:: images/power_attempt2_eco2_cells.png
   :alt: revision 2 on attempt 2's top, with the spares that it used marked

   Revision 2 on the top of ``149ca08``, the spares that it used marked in red, drawn by
   ``make runs/images/eco2_cells.png`` on a checkout of that commit.

The runs of this section used the sign-off command's power check alone; none of the three
attempts ran the whole sign-off.

Cell breakdown
--------------

Every placed cell of both levels, by the step that added it (``make cell-breakdown``), for release
1.0 and release 1.1. Taps, fillers and macros are left out as the target check leaves them out.

.. list-table::
   :header-rows: 1

   * - cells
     - slice, 1.0
     - slice, 1.1
     - top, 1.0
     - top, 1.1
     - strip, 1.0
     - strip, 1.1
   * - synthesized
     - 24,900
     - 24,900
     - 23,780
     - 24,003
     - 123,380
     - 123,603
   * - synthesis cells removed by repair
     - -392
     - -369
     - 0
     - 0
     - -1,568
     - -1,476
   * - port buffers
     - 2,698
     - 2,674
     - 1,322
     - 1,253
     - 12,114
     - 11,949
   * - clock tree
     - 331
     - 318
     - 297
     - 396
     - 1,621
     - 1,668
   * - scan-enable tree
     - 503
     - 520
     - 352
     - 337
     - 2,364
     - 2,417
   * - hold repair, functional paths
     - 2,966
     - 126
     - 4,362
     - 1,333
     - 16,226
     - 1,837
   * - hold repair, shift paths
     - 3,454
     - 63
     - 2,544
     - 289
     - 16,360
     - 541
   * - hold repair, functional and shift
     - 1
     - 0
     - 148
     - 7
     - 152
     - 7
   * - setup, slew and load repair
     - 3,457
     - 3,437
     - 1,756
     - 1,674
     - 15,584
     - 15,422
   * - tie cells
     - 35
     - 35
     - 563
     - 44
     - 703
     - 184
   * - spare gates and their ties
     - 0
     - 0
     - 42
     - 42
     - 42
     - 42
   * - placed
     - 37,953
     - 31,704
     - 35,166
     - 29,378
     - 186,978
     - 156,194
