Kit-update ECO: rounds on the frozen database
=============================================

``make eco`` takes the routed release database (``build/flow/final``) to the
ECO database (``build/flow/eco/final``) in two stages: ``flow/eco.tcl``
replaces the banned cells, repairs at the raised capacitance and routes the
touched nets again, and the release's own final stage fills, checks the grid
and writes the DEF, netlist and GDS. Every stage reads the kit update's RC
copies (runs/kit_damage.rst). The rounds below ran on the database that
``signoff_3`` signed off, which ``make final`` rebuilds byte for byte, each in
about three to five minutes at four router threads.

Replacement
-----------

Each AND4, AND5, OR4 and OR5 becomes an AND3 or OR3 of the same name, flavour
and drive (x1 or x2), at the same place and orientation, fed by an AND2x2 or
OR2x2 (four inputs) or an AND3x1 or OR3x1 (five inputs) named ``eco_feed_N``.
The feeder takes the inputs with the most setup slack, read before the first
edit, and the two latest inputs stay on the three-input gate. Every
replacement is narrower than the cell it replaces, so only the feeders are
placed, with every other cell locked. The nets on a replaced cell lose their
wires and are routed again by the incremental global route and the detailed
router.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - What changed
     - Result
     - Next
   * - 1 (commit 9836322)
     - replacement, then the router's repair rounds at the raised RC
     - router clean; sign-off's frozen check: 526 start cells moved, the
       replaced cells among them, legalised with their feeders
     - keep each replaced cell in place
   * - 2
     - replaced cells locked
     - frozen placement: 6 cells moved, neighbours pushed aside by the
       repair's resizing
     - lock every start cell through the repair
   * - 3 (commit 3cb1d1a)
     - every start cell locked through the repair; 3 pins within 2 ps over
       the slew limit get a faster flavour of their driver
     - no cell moved; flow: no slew violation. Whole sign-off of
       ``rce_eco``: 27 checks passed, electrical failed on one pin,
       ``_052611_/A`` at 326.2 ps against 320 (the flow read 320)
     - keep 5 % of slew in hand
   * - 4 (commit 9b3f40e)
     - pins within 5 % of the limit: faster flavour of the driver (5), or a
       buffer at the middle of the net where the driver is SLVT already (4)
     - sign-off ``frozen,electrical,slack``: all pass, worst slew 296.5 ps

The net of the failing pin in round 3 runs from an inverter at (98.7, 2.2) um
to one at (137.4, 2.2) um, under the macro band. Its route climbs to the
corridor on M5 and M7 and comes back, about 190 um in all, so no flavour of
its driver is enough. The buffer halfway along it gave 55 ps at the pin.

From the stage's report of round 4:

.. code-block:: text

   replaced 2233
   feeders_added 2233
   slew_round 0 _052611_/A 319.8 ps, driver rebuffer1144 INVx11_ASAP7_75t_L
   slew_round 1 _052611_/A 313.6 ps, driver rebuffer1144 INVx11_ASAP7_75t_SL
   flavour_swaps_for_slew 5
   buffers_for_slew 4
   route_violations 0

Result of round 4
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release, kit RC
     - Release, raised RC
     - ECO, raised RC
   * - Setup, worst (sign-off)
     - +20.4 ps (``signoff_3``)
     - not run
     - +9.8 ps, ``dp_rst_n`` into its synchronizer
   * - Hold, worst (sign-off)
     - +14.8 ps (``signoff_3``)
     - not run
     - +14.9 ps
   * - Setup, core_clk and dp_clk, SS (flow)
     - +59.1 ps and +142.9 ps
     - +47.9 ps and +116.8 ps
     - +41.9 ps and +116.1 ps
   * - Slew violations (flow, SS)
     - 0
     - 3
     - 0
   * - Worst slew (sign-off)
     - under 320 ps
     - not run
     - 296.5 ps
   * - Banned instances
     - 2,233
     - 2,233
     - 0

The ECO's own targets (``make check-eco-banned check-eco-changes
check-eco-frozen`` on this trial):

.. code-block:: text

   RESULT eco_banned PASS no banned instance among 440927 components of the
     ECO database and 79979 instances of its netlist
   RESULT eco_changes PASS 4844 of 72239 standard cells changed, 6.71%
     (limit 15%): 2606 added, 0 removed, 2238 remastered, 0 moved
   RESULT eco_frozen PASS 16 macros, 2107 rows, 1521 pins and 292802 supply
     wires and vias (VDD, VSS) unchanged

The 2,606 added cells are 2,233 feeders, 369 hold buffers that the repair put
behind them and four slew buffers. The 2,238 re-mastered cells are the 2,233
replacements and five flavour swaps.

The flow's drop stage on round 3's database gave 1.234 % on VDD and 1.571 %
on VSS at the raised RC, against 1.160 % and 1.529 % for the release, and the
whole sign-off of round 3 read 0.98 % and 1.27 % (runs/bump_plan.rst).

Not run on round 4: a whole sign-off. The release sign-off of both databases
(runs/release_1.rst) is the run that counts.
