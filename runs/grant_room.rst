The grant scheduler's room, and every database laid out again
===============================================================

Two faults in the grant scheduler gave wrong grants for legal state words.
An entry's room, how far its credit edge G may still move, came from one
bound chosen by the sign of (C + 4(L + 1)) - (B + 64), which wraps when the
two edges lie 32,768 or more apart, and it was capped at 255 in an 8-bit
register. A state word with G far ahead of C was granted past C + 64, one
with G just below B + 64 but far behind C was granted nothing, and an entry
whose room lay above 255 lost the rest for its whole residency, ineligible
with demand left.

The room is now the least of 4(L + 1) - (G - C) and 64 - (G - B), each
difference signed and the result 0 when negative, worked out by one function
at admission and at the data refresh with and without a pick in the same
cycle, and held in 16 bits with no cap (commit 509599f).

Bench
-----

The locked testbench's ``window`` run has a step, "credit edges far from
base and consumed", with four state words. Run alone in the simulator:

.. list-table::
   :header-rows: 1

   * - Sender and state word
     - Due
     - Before the change
     - After
   * - 330, G 28,928 ahead of C
     - 0 records
     - 100 (edges 0x3010 to 0x3064)
     - 0
   * - 331, G 63 ahead of B, 32,705 behind C
     - 1
     - 0
     - 1 (edge 0x8040)
   * - 332, G 1,024 behind B and C, D = 1,000
     - 1,000
     - 255 (edge 0x0CFF)
     - 1,000 (edge 0x0FE8)
   * - 333, resident, G 218 behind B after 250 records sent
     - 314
     - 287 (edge 0x111F)
     - 314 (edge 0x113A)

After the change all eleven bench runs pass in the simulator, one by one,
and sign-off's bench (Verilator) passes 16 of 16 items with coverage 3 of 3
(``signoff run --only lock,design,bench,coverage,mutants``). Its mutants
check passes too. Four mutants survive that draw: 10 and 95 on clock-gate
enables, 21 (``last_admit_q`` stuck at 0, the order of admission and
write-back, which the specification leaves free) and 99 (a queue slot's reset
value that is never read before it is written).

Layout
------

Each of the 32 entries keeps eight more room bits and a 16-bit subtractor
and compare where it had 8-bit ones, so synthesis gives about 3,700 more
cells:

.. list-table:: Cells at synthesis
   :header-rows: 1

   * - Database
     - Before (release 1.2)
     - After
   * - Release 1.0
     - 51,754
     - 55,471
   * - 900 MHz grade
     - 53,788
     - 57,144
   * - Grade with the grant hold
     - 53,718
     - 56,743

The die worked out from 53 % starting utilization would have grown past the
specification's 37,600 um2 and moved every pin, so every database now takes
release 1.0's die of 237.33 x 158.22 um (``DIE_SIZE``), and release 1.0
starts at 53.96 % (commit e5ed105). The floorplan check holds a frozen die to
``DIE_SIZE`` in place of the starting utilization.

A metal-only change cannot carry the room, so release 1.0 and the grade were
laid out again by their flows, unchanged, and the kit-update ECO ran on the
new release 1.0 database. The grade with the grant hold, which release 1.2
made in the metal layers of the grade at 1.1, is now laid out from its own
RTL by the grade's flow (``make final GRADE=900 VARIANT=hold``). All four
builds ran in this work tree, release 1.0 beside the grade and the hold,
with the thread counts of flow/config.mk.

The flow's own timing of the final databases (setup at SS, hold at FF, both
modes; ps):

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk setup
     - Reset pins (path delay)
     - dp_clk setup
     - Hold
   * - Release 1.0
     - +26.6
     - +9.5
     - +131.6
     - +13.2
   * - Kit-update ECO
     - +15.9
     - +0.7
     - +130.9
     - +13.0
   * - 900 MHz grade
     - +1.4
     - +101.8
     - +148.9
     - +15.9
   * - Grade with the grant hold
     - +22.7
     - +88.1
     - +120.7
     - +15.2

The grade's worst flow path runs from a sender-state write buffer's read
pointer through the forwarding multiplexer into ``c3_word``, with a 41 fF
net and a slew buffer on it. The room's own paths (an entry's room through
the pick, the touched size and the room function into another entry's room)
had +18.2 ps in the grade and +10.5 ps at its global route.

Sign-off's timing on each database (``signoff run --only slack,electrical``,
runs ``so_rce_slack``, ``so_eco_slack``, ``so_900_slack`` and
``so_hold_slack``), against release 1.2's full sign-off (run release_3):

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup, release_3
     - Worst setup now
     - Worst hold now
   * - Release 1.0
     - +20.4 ps, ``dp_rst_n`` into its synchronizer
     - +8.7 ps, the same path
     - +11.5 ps, the same path in shift at FF
   * - Kit-update ECO
     - +9.8 ps, the same path
     - +0.2 ps, the same path
     - +10.8 ps, the same path in shift at FF
   * - 900 MHz grade
     - +60.1 ps, ``gnt_ready`` into its skid buffer
     - +19.5 ps, the same path
     - +15.0 ps at FF
   * - Grade with the grant hold
     - +60.8 ps
     - +31.6 ps, one entry's room into another's through the pick
     - +15.1 ps at FF

Slew and load stay within the Liberty limits in every database (worst slew
307.1 ps of 320 in release 1.0, 303.1 in the ECO, 298.9 in the grade and
318.4 in the grade with the hold). The grade with the hold, laid out apart
from the grade, has its worst setup path in the grant scheduler itself, from
an entry's room through the round-robin pick and the room function into
another entry's room.

The kit-update ECO's reset path keeps 0.2 ps. Release 1.0's shift
constraints time the reset pins as data inputs with a 0 ps hold budget, so
four hold buffers sit on ``dp_rst_n``, and the ECO's raised capacitance
takes what release 1.0 leaves. The path meets sign-off, and the ECO, as
before, changes no cell of release 1.0 to gain setup there. The grade's
constraints do not time the reset pins so, and its reset paths keep over
88 ps.

The grade with the grant hold was built and its own checks were run in this
work tree before the release run: scan flush 18 of 18 chains, no unknown
control output in the RTL, synthesized and layout runs, SLVT 16.3 %, full
scan with 12,492 scan flops, no banned instance, and the hold run passing on
its routed netlist; ``make test-check-grant-hold`` saw the hold run fail on
the grade's netlist, which lacks the hold.

Sign-off's gate-level runs passed on release 1.0's new netlist
(``signoff run --only gatesim``, 22 of 23 items, the last being only that
nothing failed under the pending row for the window run, which was then
dropped).

Not run here: the whole sign-off of any database, which the release run
does; ATPG.
