Final timing report, one corner a session
=========================================

The final stage times the routed layout in one session with the SS and FF libraries loaded and
the SS parasitics read once for both. The SDC's ``at_mean_arrival`` then picks the register
nearest the mean arrival at both corners together, and every port budget counts from that
register. Sign-off loads one corner a session, so it picks its own reference register at each
corner, and the final stage never reports TT. The revision stages need a report that foretells
sign-off.

Change
------

The report is now a stage of its own, ``flow/report.tcl``, which no database depends on. It runs
one session for each mode and corner, with that corner's Liberty, the parasitics that the final
stage wrote for it and the tree propagated. It reads the functional SDC and, in a second
session, the shift SDC. Each session reports setup WNS and TNS, hold WNS, the worst input and
output paths for setup and hold, the reference register that the SDC chose, and the port
register farthest from the mean arrival of its clock, counted as sign-off's clock check counts
it. ``flow/report_summary.py`` fails the target on a missing section or an unparsed line.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - result
   * - ``make timing-report LEVEL=scw_top``
     - ``build/scw_top/6_final_report_{SS,TT,FF}.txt`` and a table
   * - ``make build/scw_top/6_final_report_SS.txt``
     - one corner, both modes
   * - ``make timing-report LEVEL=scw_top REPORT_BUILD=build/eco1/scw_top``
     - a revision's own layout (``REPORT_STAGE`` names another stage)

Run
---

Both levels were reported with ``make timing-report LEVEL=scw_slice`` and ``LEVEL=scw_top``
(``THREADS=4``, about 20 s a level) on commit ``edd332f`` with this change uncommitted. The
databases are those of the record "Sign-off of both levels after the clock and reset fixes",
whose sign-off read the same DEF files, so its figures serve as the reference here. Its input
and output figures are the worst endpoints whose worst path starts or ends at a port, taken from
sign-off's list of timed endpoints. The before column holds what ``6_final.log`` gives. All
figures are in ps. Paths through the SRAMs rest on their typical-only views and are estimates.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure, functional mode
     - slice before
     - slice after
     - slice sign-off
     - top before
     - top after
     - top sign-off
   * - setup WNS, SS
     - 1.7
     - 0.8
     - 1.6
     - 11.5
     - 14.3
     - 15.4
   * - setup WNS, TT
     - none
     - 78.0
     - 87.5
     - none
     - 136.3
     - 141.3
   * - setup WNS, FF
     - 110.7
     - 107.8
     - 124.7
     - 199.1
     - 200.0
     - 200.4
   * - setup TNS, SS and TT
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, SS
     - 19.6
     - 18.9
     - 19.2
     - 36.2
     - 36.2
     - 35.1
   * - hold WNS, TT
     - none
     - 15.6
     - 16.6
     - none
     - 22.7
     - 22.0
   * - hold WNS, FF
     - 10.2
     - 9.6
     - 9.7
     - 11.4
     - 11.4
     - 11.5
   * - input setup, SS
     - 1.7
     - 0.8
     - 1.6
     - 11.5
     - 14.3
     - 15.4
   * - input hold, FF
     - none
     - 9.6
     - 10.0
     - none
     - 11.4
     - 11.5
   * - output setup, SS
     - none
     - 32.6
     - 49.9
     - none
     - 95.3
     - 135.2
   * - output hold, FF
     - none
     - 16.4
     - 32.9
     - none
     - 20.3
     - 22.8
   * - port register from mean, SS / TT / FF (``core_clk``)
     - none
     - 18.3 / 14.1 / 12.0
     - 17.7 / 13.8 / 12.7
     - none
     - 12.1 / 7.9 / 7.8
     - 8.9 / 6.8 / 7.0
   * - port register from mean, SS (``fabric_clk``)
     - no clock
     - no clock
     - no clock
     - none
     - 1.0
     - 0.9
   * - shift mode, setup SS / hold FF
     - none
     - 6387.4 / 9.6
     - 6401.3 / 9.7
     - none
     - 3236.4 / 14.0
     - 3234.1 / 13.6

Hold agrees within 1.1 ps at every corner and in both modes. In the functional mode the input
paths agree within 2 ps, except the top's setup at TT. Against the session with both corners, the
top's setup at SS came from 3.9 ps to 1.1 ps below sign-off's, while the slice's went from 0.1 ps
above to 0.8 ps below. The reference register alone therefore moved the port slack by a few ps.
The larger differences on outputs have other causes, given below. The port registers are the same
1,573 (slice) and 3,312 and 75 (top) as sign-off counts in the functional mode, and the farthest
one is the same register at every corner but one (``fabric_clk`` at TT, two registers 0.03 ps
apart). The top's lines at SS::

    report: func SS setup_wns 14.3 contrib1_valid u_skid1.main_data[302]$_DFFE_PP_/D
    report: func SS reference core_clk u_skid0.main_data[331]$_DFFE_PP_/CLK 364.3 364.3
    report: func SS port_skew core_clk 12.1 u_axi_writer.w_entry[1][496]$_DFFE_PP_/CLK 352.2 364.3 3312

Differences over 3 ps
---------------------

Output paths read 2 to 40 ps below sign-off, most at SS. The router's timer takes an output
budget from the reference register's early arrival for setup and its late arrival for hold, and
gives back the common clock path. Sign-off's timer takes the late arrival for setup and the early
one for hold. On the slice at SS, ``west_drain_hit`` reads::

    report, own SPEF     required 435.6 = 937 + 214.8 (early) - 28 + 11.8 - 700   slack 32.6
    OpenROAD, same SPEF  required 467.5 = 937 + 258.5 (late)  - 28        - 700   slack 64.5
    sign-off                                                                    slack 64.8

On the top, OpenROAD on the same DEF and parasitics gave 128.2 ps of output setup at SS and
125.7 ps of output hold (sign-off 135.2 and 125.5), against 95.3 and 93.0 from the report. The
slice's setup WNS at TT and FF inherits the gap, because an output path is its worst there in
the report and an input path at sign-off. The common path given back never exceeds the spread
between the two arrivals, so the report errs on the safe side at outputs.

The top's mean clock arrival reads 4.2 to 4.4 ps earlier than sign-off's at every corner (364.3
against 368.7 at SS). Sign-off extracts with the kit's via resistance, and the final stage
without it. With sign-off's SPEF read in place of its own, the same session gave means of 368.8
and 277.9 ps at SS and TT, within 0.1 ps of sign-off's. This also puts the slice's shift-mode setup 9 to
14 ps below sign-off's on 6.4 ns of slack (6400.9 ps at SS with sign-off's SPEF, against 6401.3).

The top's setup at TT is 5.0 ps low on ``seq_done_valid`` to ``u_skid1.ready_q``. With sign-off's
SPEF the report gave 137.5 ps, and OpenROAD with the final stage's SPEF gave 138.4, so the
extraction and the timer each account for 1 to 3 ps of it. The top's port register figure at SS is 3.2 ps
high for the same mean. The top's shift-mode setup at FF, 4.5 ps above sign-off's on a reset
path of 3.5 ns slack, was not traced.

Revisions
---------

On the revisions' databases (``make timing-report LEVEL=scw_top REPORT_BUILD=build/eco1/scw_top``
and ``build/eco2/scw_top``, run later on commit ``ac5e444``) the functional setup at SS reads
+12.7 and +12.2 ps, 3.0 ps below sign-off's +15.7 and +15.2 ps, and hold at FF +11.4 ps in both,
against sign-off's +11.5 ps. Sign-off's figures there are those of ``runs/eco1.rst`` and
``runs/eco2.rst``.

Release 1.1
-----------

The report was run again on the release 1.1 databases of ``bc25382`` (``make timing-report`` for
both levels and both revisions, ``THREADS=4``). Sign-off's figures are those of the clean-clone
record runs of ``092bc8c`` (base, whose layouts ``bc25382`` rebuilds byte for byte) and of
``bc25382`` (revisions) in ``runs/release.rst``. Functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - slice report / sign-off
     - top report / sign-off
     - revision 1 report / sign-off
     - revision 2 report / sign-off
   * - setup WNS, SS
     - +9.7 / +13.3
     - +77.4 / +74.1
     - +50.3 / +55.3
     - +35.9 / +46.1
   * - hold WNS, FF
     - +5.2 / +3.7
     - +5.1 / +1.8
     - +5.1 / +4.0
     - +5.1 / +4.0

Hold at FF now reads 1.1 to 3.3 ps above sign-off's, where release 1.0's revisions read within
0.1 ps of it (Revisions, above): the hold repair no longer pads every end, so the worst ends sit
at the flow's margin, and there the two extractions part. The router extracts on its own, and on
the top's worst end, the net from ``contrib1_psum[42]``'s port buffer, it reads 9.79 fF where
sign-off's extraction reads 8.50 fF (revision 2 as ``092bc8c`` built it, ``6_final_FF.spef``
against sign-off's ``parasitics/FF.spef``), so the flow's data path there is 2.8 ps slower. The
flow's reference register for the port budgets is clocked 1.7 ps later than sign-off's, since
each session picks the register nearest the mean. The flow's margin of 5 ps therefore leaves
1.8 to 4.0 ps at sign-off. The revisions' setup reads 5 to 10 ps below sign-off's, at the input
paths through the new hold buffers.

Not checked
-----------

- In the shift mode the report counts 3,617 and 88 port registers at the top, where sign-off
  counts 3,311 and 75. The resets have a clocked input delay in that mode and are also bounded
  by ``set_max_delay -ignore_clock_latency``, which the report can't see. The farthest register
  is the same in both modes here.
- No fresh sign-off was run. The before column has no TT figures and no output or port register
  figures, since the final stage reports none.
- Recovery, removal, pulse width and minimum period are not in the report.
- The summary was seen to fail on a report with a line removed, a value garbled, a field missing
  and no lines at all, and ``make`` failed the target with ``REPORT_MODES=func``, which leaves
  out the shift section.
- ``make -n build/scw_slice/6_final.gds build/scw_top/6_final.gds`` stays empty with the new
  rules.
