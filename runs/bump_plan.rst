Bump plan: one lattice for both nets
====================================

``signoff_3`` passed with a static drop of 0.96 % on VDD and 2.41 % on VSS,
against 2.5 %. The grid is frozen from here on, the ECO included, and the kit
update raises wire capacitance and switching power, so the ECO would have
started at its limit on VSS with nothing left to change.

Cause
-----

Sign-off's drop map of ``signoff_3`` (``ir/VSS.voltage.csv``, worst pin per
20 um square) has its worst VSS drop along the west and east edges, south of
y = 100 um: 16.8 mV at the west strip beside the first pass-through stage
(``u_passthru.first_data[82]``, at (2.9, 17.3) um), 14.2 mV at the east strip,
and 4 to 7 mV over the channels. VDD stays under 6.7 mV everywhere.

The old plan centred each net's 50 um array on the die on its own and then
shifted VSS by half a pitch. On a 237.33 by 158.22 um die that gave VDD five
columns and four rows of bumps (20) and VSS four columns and three rows (12).
The nearest VSS bumps were 43.7 um from the west and east edges, where the
pass-through stages switch at 1 GHz, while VDD had a column 18.7 um from each
edge. The difference was the bumps, and the fix below took it out at the
strips' outer edges. A smaller one remains at the west strip's east end,
where the grid gives VSS fewer rail stacks than VDD (runs/vss_drop.rst, a
later finding).

Fix
---

The bumps are now one lattice of 25 um, centred on the die with an even count
of columns (10) and rows (6), and the nets take alternate sites: VDD those in
even columns and rows, VSS those in odd ones. Each net's bumps are still 50 um
apart, with the other net's offset by half a pitch both ways, and each net has
15. The plan looks the same to both nets after a half turn about the die
centre. The west VDD column and the east VSS column lie at 6.2 um from the
edge, so their 16 um pads overhang the block by 1.8 um, and only the straps
under them on the die are fed.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad centres, um
     - Bumps
     - Feed points
   * - VDD
     - x = 6.165 + 50i (i = 0 to 4), y = 16.61 + 50j (j = 0 to 2)
     - 15
     - 228
   * - VSS
     - x = 31.165 + 50i (i = 0 to 4), y = 41.61 + 50j (j = 0 to 2)
     - 15
     - 228

The ir stage (``flow/ir.tcl``) writes the plan to ``bumps.txt`` and the feed
points to ``sources.toml``, which ``signoff/rce.toml`` copies under
``[power]``. The stage now also runs on a routed database, with the wires
extracted by the flow's rules.

Results
-------

The same layout (``signoff_3``'s, commit 4fab2de) with both plans. The flow's
drop stage uses the typical corner and an activity of 0.1 on every input,
which gives twice the workload's power, so its figures only compare plans.
Sign-off's run was ``signoff run signoff/rce.toml --only power,ir`` with the
configuration of commit d551631.

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD old plan
     - VSS old plan
     - VDD new plan
     - VSS new plan
   * - Flow drop stage, routed, extracted
     - 110 mW
     - 1.686 %
     - 2.157 %
     - 1.160 %
     - 1.529 %
   * - Sign-off ``power,ir``
     - 54.3 mW
     - 0.96 % (``signoff_3``)
     - 2.41 % (``signoff_3``)
     - 0.926 %
     - 1.236 %

.. code-block:: text

   PASS  ir           2 of 2 items passed, 704 s
     drop/VDD  0.926 % (at most 2.5), 6.48 mV at load_slew9287 (136.728, 56.43)
     drop/VSS  1.2356 % (at most 2.5), 8.65 mV at rebuffer1667 (12.987, 57.24)

The worst VSS pin is still at the west strip, now 8.65 mV against 16.8 mV.
Both rails are under the 2.1 % aimed at for the ECO's start.

Drop at the kit update's wire capacitance
-----------------------------------------

The flow's drop stage on the ECO database of a trial on the same layout, with
the kit update's extraction rules (every routing layer's capacitance 8 %
higher), against the release database with the kit's rules:

.. list-table::
   :header-rows: 1

   * - Database
     - Rules
     - Power
     - VDD
     - VSS
   * - Release (``signoff_3`` layout)
     - kit
     - 110 mW
     - 1.160 %
     - 1.529 %
   * - ECO trial
     - raised
     - 113 mW
     - 1.234 %
     - 1.571 %

The ECO raises the flow's drop by 6.4 % of itself on VDD and 2.7 % on VSS.
Scaled to sign-off's release figures this estimates 0.99 % on VDD and 1.27 %
on VSS for the ECO, within 2.5 %. The ECO's own sign-off gives the figure that
counts. All drop figures rest on the SRAM's typical-only Liberty and are
estimates.

Not run: a chip-level drop with package and bump resistance, and any plan
other than these two.
