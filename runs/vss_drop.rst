Drop on VSS above VDD
=====================

Both databases sign off with more static drop on VSS than on VDD: 0.934 % and
1.241 % for release 1.0, 0.988 % and 1.872 % for the grade, whose plan estimate
for VSS was 1.41 %. The bump plan gives each net 15 bumps on one 25 um lattice
and looks the same to both nets after a half turn, but the block does not, and
neither does the grid at one place.

We ran sign-off's drop check alone on both final databases (``signoff run
signoff/rce_900.toml --only ir`` and the same with signoff/rce.toml, run
``vss_drop``, four cores). Both gave the released figures again. We then ran
sign-off's own drop script for one net at a time with the workload's power
unchanged, either with the feed points moved to the other net's bump sites or
with a column of rail stacks added, in a copy of the database loaded for that
run only.

.. code-block:: text

   grade        drop/VDD: 0.988 % (at most 2.5), 6.92 mV at u_tracker.g_bank[4].u_sram.u_macro (22.616, 23.376)
   grade        drop/VSS: 1.8724 % (at most 2.5), 13.1 mV at _060536_ (12.933, 61.02)
   release 1.0  drop/VDD: 0.93443 % (at most 2.5), 6.54 mV at load_slew9287 (136.728, 56.43)
   release 1.0  drop/VSS: 1.2414 % (at most 2.5), 8.69 mV at rebuffer1667 (12.987, 57.24)

Cause
-----

Every cell draws the same current from both nets, and away from one spot the
two nets drop alike. In the grade the band's worst is 6.92 mV on VDD and
6.67 mV on VSS, and the mean drop is lower on VSS (1.31 mV against 1.58 mV).
The current's centre lies at (111.5, 60.7) um, and the macros' current is on
average 18.6 um from the nearest VDD bump and 22.1 um from the nearest VSS
bump, but that shows in neither the band's worst figure nor the mean.

The spot is the east end of the west strip, where the rows stop at
x = 13.176 um against the halo of tracker macros 0 and 4. Both worst VSS pins
lie there, in both databases. Three things meet at that spot:

- The rails. The strip has three VDD straps with rail stacks (x = 3.16, 7.16
  and 11.16 um) but only two VSS straps with them (5.16 and 9.16 um). The
  third VSS strap, at 13.16 um, reaches 0.46 um past the end of the rows, and
  the grid generator gives it no stacks. So the last 4.0 um of every VSS rail
  in the strip hangs from one stack column, against 2.0 um for VDD, on rails
  0.018 um wide. The east strip has three stack columns of each net and the
  channels four, and no other rail end of either net is longer than 3.5 um.
- The feed. The strip lies under the west column of VDD bumps (x = 6.2 um).
  The nearest VSS bumps are 25 um east, over the tracker macros.
- The current. The grade placed three ``dp_clk`` tree buffers
  (``clkbuf_3_0_0``, ``clkbuf_5_0__f`` and ``clkbuf_leaf_1``) among the
  drivers of the pass-through's first stage and their hold buffers, in the
  last 4 um of the strip at y = 54 to 70 um. That patch draws 0.41 mW on the
  workload, against 0.25 mW in release 1.0. The block's power rose by 10 %
  and the patch's current by 64 %, which is why VSS rose from 1.24 % to
  1.87 % while VDD barely moved.

The other candidates do not explain the difference. Over the macros VSS has
fewer stack columns than VDD (60 against 66, where a strap lies in a
neighbouring macro's halo), yet the band drops alike on both nets. The M8 row
straps alternate nets between every pair of rails, so neither net is favoured
there.

.. list-table:: Worst drop with the feed points or stacks changed, sign-off's script and power
   :header-rows: 1

   * - Database
     - Case
     - VDD
     - VSS
     - West strip, VDD and VSS
   * - release 1.0
     - as built
     - 0.934 %
     - 1.241 %
     - 4.87 and 8.69 mV
   * - release 1.0
     - VSS stacks added at x = 13.16 um
     -
     - 1.149 %
     - 8.04 mV (VSS)
   * - release 1.0
     - VDD fed at VSS's sites
     - 1.140 %
     -
     - 7.98 mV (VDD)
   * - grade
     - as built
     - 0.988 %
     - 1.872 %
     - 5.38 and 13.11 mV
   * - grade
     - VSS stacks added at x = 13.16 um
     -
     - 1.200 %
     - 8.40 mV (VSS)
   * - grade
     - VDD fed at VSS's sites
     - 1.255 %
     -
     - 8.79 mV (VDD)
   * - grade
     - VSS fed at VDD's sites
     -
     - 1.180 %
     - 6.92 mV (VSS)
   * - grade
     - VSS fed at VDD's sites, stacks added
     -
     - 1.144 %
     - 5.15 mV (VSS)

With the added column and the same feed sites, the two nets come within 0.06
points of each other in both databases (1.149 % and 1.140 %, 1.200 % and
1.255 %). The missing column and the bump sites together account for the
whole difference. The added column is a copy of the stacks at x = 9.16 um moved by
4 um, and its spacing to the macros' halo was not checked.

What follows for the estimate
-----------------------------

With the grid as built, VSS's figure is that one spot, and it follows the
current that placement and the clock tree leave in the last 4 um of the
west strip (8.7 mV at 0.25 mW, 13.1 mV at 0.41 mW), not the block's power.
A factor on VDD's figure does not hold there (1.33 for release 1.0, 1.90 for
the grade). With stacks on that strap, VSS is about 1.2 times VDD on both
databases (1.23 and 1.21), from the bump sites alone.

Nothing can change on the released grid, which the ECO and the grade keep.
For a later grid, the third VSS strap of the west strip needs its stacks, for
example by an M9 offset or a halo that lets it land on the rails.

The flow's drop stage (flow/ir.tcl, run on the final databases with its
activity of 0.1 on every input) does not rank this spot first. On the grade it
gives 1.529 % on VDD and 1.410 % on VSS, both in the north, and 7.67 mV on VSS
at the spot, so its figures do not predict sign-off's VSS.

Not run
-------

A whole sign-off, a grid with another offset or halo, a rebuild with the
third strap's stacks, and a DRC of the added column. All figures rest on the
SRAM's typical-only Liberty and are estimates.
