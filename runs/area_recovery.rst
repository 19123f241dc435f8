Area recovery
=============

The final layouts of commits ``2b75ab5`` (slice) and ``413c1ac`` (top) hold 37,953 and 35,166 placed
cells, 186,978 in the strip, against 24,900, 23,780 and 123,380 synthesized. ``make cell-breakdown``
assigns every placed cell of those databases to the step that added it, and the plan's sizes
(specification, Cell counts) are taken from it. This record lists the additions that a later area
recovery could remove without touching the function. No layout was changed, so every saving below
is an estimate from the breakdown, not the result of a run.

Shift hold between clock leaves
-------------------------------

Hold repair in shift mode is the largest addition in the strip (16,360 cells). Nearly all of it
sits on chain links whose two flops are on different clock leaves, because the chains are
stitched by location alone and ignore the leaves. From the slice's breakdown::

    hold repair, shift paths                       +3,454  hold 3,454
      between flops on different clock leaves       3,434
      at scan ports                                    14
      from logic                                        6
    scan chain links between flops: 10,100, of them 8,762 between two clock leaves

and from the top's::

    hold repair, shift paths                       +2,544  hold 2,544
      between flops on different clock leaves       2,472
      between flops on one clock leaf                  63
      at scan ports                                     9
    scan chain links between flops: 7,920, of them 5,876 between two clock leaves

The slice's 1,338 links within one leaf need no hold buffer at all, and the top's 2,044 need 63.
Stitching each band of a chain leaf by leaf, in location order inside a leaf, would leave about
one crossing for each leaf and band that a chain passes. The slice's flops are on 266 leaves and
the top's on 230. With two bands a leaf and the present 0.4 buffers a crossing, about 200 buffers
would stay at each level. The chains would keep their bands and their balance.

Ties of the east end
--------------------

The placement's repair gave each of the 553 tied east input pins of ``u_slice3`` a tie cell of its
own (``u_slice3_N`` in the breakdown). One tie for 16 neighbouring pins, as the spare gates have,
needs 35.

Output buffers beside their registers
-------------------------------------

An output port whose register sits within 10 um of the pin still gets a port buffer (411 at the
top, 9 a slice). The register, or the inverter behind it, can drive the 4 fF port load directly.
The same holds for 88 input buffers a slice, but their delay helps hold at the lane registers, so
they are left out here.

Estimate
--------

.. list-table::
   :header-rows: 1

   * - cause
     - slice now
     - top now
     - strip now
     - strip after, estimate
   * - shift hold between clock leaves
     - 3,434
     - 2,472
     - 16,208
     - about 1,000
   * - ties of ``u_slice3``'s east pins
     - 0
     - 553
     - 553
     - 35
   * - output buffers within 10 um of their register
     - 9
     - 411
     - 447
     - 0
   * - placed cells
     - 37,953
     - 35,166
     - 186,978
     - about 170,800

Functional hold at the ports (1,777 buffers in front of a slice's lane registers, 1,635 in front of
the top's skid buffers) follows from port budgets with a minimum delay of 0 at the mean clock
arrival, and sign-off's hold slack at FF (+9.7 ps slice, +11.5 ps top) rests on the repair's 10 ps
margin, so neither is counted as removable. The estimate was not run through the flow, and a new
stitch must pass the scan shift simulation, equivalence and sign-off again. The layouts are frozen
for the revisions, so the recovery needs a new layout outside them.
