Static drop of the grid on the placed floorplan
===============================================

The grid has M1 and M2 rails and straps on M8 and M9 only. The design review
expected 3.2 to 3.5 % of drop with one feed point a bump, so ``make ir`` runs
the static drop on the detailed placement before the grid is frozen. It loads
the typical views (0.7 V), gives every input an activity of 0.1 and M8 and M9
0.4 ohm a square, and feeds each net at points along its M9 straps under every
bump pad: 16 um pads, each net's bumps 50 um apart, the two nets' grids shifted
by half a pitch. The run writes these points as ``sources.toml`` for sign-off.
The design draws 95.8 mW there, 36.7 mW of it in the macros.

Sizing
------

``flow/floorplan.tcl`` sizes the straps from the macro band's 1.9 W/mm2: each
bump feeds a square 50 um wide, and the drop from a pad through the M8 and M9
mesh is taken as I R ln(b / a) / (2 pi), with a share of the 2.5 % for the
straps. M9 has four straps of each net under every pad (4 um pitch), 0.88 um
wide.

M8 could not go over the rows. The stacks from the rails to M9 pass M8, and
the grid generator leaves a rail without a stack, and stops, wherever an M8
strap lies over it or near it. So M8 straps run in bands of four rows
that the floorplan leaves empty, 0.48 um wide (from 0.5 um up M8 needs 0.5 um
of space to long neighbours), and at full width only over the macros and in the
corridor between the macro rows. A band every 8.1 um costs 13 % of the rows;
a band every 5.4 um left the top rows without a stack again.

Results
-------

Both runs are on the RTL at commit 94ec6bf, with the same placement settings.

.. list-table::
   :header-rows: 1

   * - M8 pitch (each net)
     - M9 width
     - VDD drop
     - VSS drop
     - Worst place
   * - 21.6 um
     - 0.80 um
     - 35.8 mV (5.11 %)
     - 88.9 mV (12.70 %)
     - macros and the bottom of the west strip (VSS)
   * - 16.2 um
     - 0.88 um
     - 68.9 mV (9.84 %)
     - 33.3 mV (4.76 %)
     - bottom rows of the channel at x = 137 um (VDD)

.. code-block:: text

   VDD feed_points 280 drop_mv 68.90 drop_pct 9.843
   VSS feed_points 192 drop_mv 33.30 drop_pct 4.757

The second grid stands, but neither meets 2.5 %. The worst cells lie in the
bottom rows of the channels and strips, at the south edge: no pad of that net
sits over them, nothing feeds them from below, and the current reaches them
sideways through the narrow M8 straps. The macros read 10.0 mV (VDD) and
32.7 mV (VSS). The analysis warns that part of each macro's supply pin meets
no via and takes that part as joined to its nearest metal, which sign-off may
not do.

Not done yet: a wider band without rows along the south edge, bump positions
taken from the chip instead of the assumed grid, and the drop under the
workload's activity, which sign-off uses. The grid is not frozen.
