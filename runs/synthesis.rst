First synthesis of both levels
==============================

Both levels were synthesized at full size from the RTL as committed at 07:09 UTC, flat, at the SS corner with the RVT, LVT and SLVT libraries, with registers kept under their RTL names (``make synth-slice``, ``make synth-top SLICE_VIEW_STAGE=2_place``, ``make build/scw_slice_fwdN/synth.v``).
The top takes the slice as a black box, timed by the SS view of the placed slice.
Timing here is the synthesis estimate with ideal clocks, through SRAM views that are typical only, so every figure is an estimate.

Size
----

=====================  ==========  ======  =========  =============  =============  =====
Run                    FWD_DEPTH   Cells   Registers  Area (um2)     Planned cells  SLVT
=====================  ==========  ======  =========  =============  =============  =====
scw_slice_fwd2         2           20,949  8,038      9,903                         4.9%
scw_slice_fwd4         4           23,479  9,112      10,389         27,000         6.4%
scw_slice              6           24,905  10,185     10,801                        5.0%
scw_top                6           23,674  7,937      6,802 (own)    18,000         1.2%
=====================  ==========  ======  =========  =============  =============  =====

Each slice area holds 6,299 um2 of SRAMs (four fakeram7_64x256 and one fakeregfile_64x64), and the top's own area holds the two staging SRAMs (3,035 um2).
Each window entry costs about 1,000 cells, so the slice stays under the plan's 27,000 at every accepted depth, and the RTL sets six.
The top is 32% over the plan's estimate and inside the locked ceiling of 36,000.

Worst paths at SS
-----------------

The slice's longest register path is the accumulate stage, as the plan expects::

    Path from u_accumulate.add_from_window_q[14][0]$_DFF_P_/QN to u_accumulate.u_window.g_entry[0].entry_line_q[466]$_DFF_P_/D:
    starts at 16.582, arrives at 890.238, is needed at 893.966, slack 3.728

After placement (``make place-slice``, ideal clocks and placement estimates) the slice meets with 45.0 ps to spare, and the accumulate stage into the window follows closely::

    west_drain_line[148] (output)         209.00  164.01   44.99 (MET)
    u_accumulate.u_window.g_entry[2].entry_line_q[282]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  873.02  826.65   46.37 (MET)

The synthesis estimate also reports the slice 34 ps short on register-to-pin outputs of the westward chain (700 ps budgets).
It counts the clock tree's depth against port delays, while sign-off counts port budgets from the mean clock arrival after the tree, so that figure is not a design miss.
At the top the worst estimated paths run from the core reset synchronizer to the sequencer outputs through their reset gating, 9 ps short for the same reason (515 ps budgets)::

    Path from u_core_reset_sync.u_stage2/QN to seq_flush_done: starts at 0.000, arrives at 157.835, is needed at 148.443, slack -9.392

Missing crossing exception
--------------------------

One synthesis of the top missed the fabric clock by 167 ps::

    Note: [FLOW-046] the latest path runs from u_crossing.core_ready_q$_DFF_P_/QN to u_crossing.u_ready_sync.stage1$_DFF_P_/D

The crossing had gained a third synchronizer (the core end's ready level), which the top's constraints did not yet bound, so the path was timed as a synchronous one between the two clocks.
The synchronizer was added to the fabric-side set of the crossing exceptions, and the same run then met 937 ps with 5 ps to spare.

Checks
------

=======================================================  =================================================
Run                                                      Result
=======================================================  =================================================
``make equiv LEVEL=scw_slice`` (synthesized slice)        equivalent, 9 s
``make equiv LEVEL=scw_slice EQUIV_NETLIST=2_place.v``    equivalent (placed, scan-stitched netlist), 10 s
equivalence of the synthesized top                       equivalent, 6 s
``make early-slice`` (placed slice)                       PARTIAL: lock, placement taps, sdc, constrained, exceptions pass
``make early-top`` (synthesized top)                      PARTIAL: lock, sdc, constrained, exceptions pass
``make crossings-top`` (linked top netlist)               crossings passes, 8 of 8 items
=======================================================  =================================================

The crossings check first failed at the top in functional mode: it found the raw ``core_rst_n`` pin reaching ordinary registers (``u_axi_writer.beat_q``, ``slice_reset[0]`` and 323 more).
Synthesis had built the scan-mode reset select of ``scw_reset_sync`` as the hazard-free form (!s | raw) & (s | q) & (raw | q), whose third term still names the raw pin when ``scan_mode`` is held at 0.
The netlist was correct, but its structure hid the block from the check.
The select is now built from kit cells (an inverter and an AO22), which synthesis keeps as placed, and the check passes 8 of 8 items on the top netlist linked without layout.
Structure on that netlist fails only on ``scan_out`` and ``scan_in[4]``, which the stitched chains drive and read, so only crossings is run there.

Not run yet: timing after the clock tree, hold, and any routed figure.
