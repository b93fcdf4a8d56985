The grant hold in the metal layers
==================================

``CTRL.GRANT_HOLD`` was added to the 900 MHz grade's routed database as
released at 1.1 (DEF 6293f74a, netlist defbc413, rebuilt byte for byte in
this session) with its spare cells alone. The RTL, reference model and bench
change is eco/grant_hold.patch, the layout change eco/grant_hold_me1.txt, and
``make me1 GRADE=900`` applies the second to the routed database in
``build/flow_900/me1/route`` and finishes it in ``build/flow_900/me1/final``
(doc/plan.rst, section The grant hold).

Mapping
-------

The synthesized grade netlist was read back from the registers of the new
logic: the CTRL decode's write-enable pair (``_038444_``, ``_038443_``), the
write data's QN (``_004881_``), the read multiplexer of data bit 1 (the AO32
``_073433_``, whose A2 and A3 both took ``_028193_``), and the output stage's
``~pick_enable``, an OR2 (``_066011_``) of ``~skid_room`` and an inverted
``count == 0``. One more gate draws on ``skid_room`` for a pick: the skid
buffer's push term (``_080074_``), which synthesis built from ``skid_room``
directly because in the released RTL a pick implies room. It takes
``~pick_allowed`` now. Slack at these pins in the grade was +154 ps or more
at SS, and the two spare groups lie 16 to 18 um from them.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Group (unit, place)
     - Cells used
     - Left in the group
   * - 8 (intake, 50.0, 109.5 um)
     - SDFHx1 (``u_intake.grant_hold``), OAI22, NAND2, two INV, NOR2
     - NAND2, NOR2, BUF, AOI22, NAND3, XOR2, SDFHx1
   * - 1 (grant scheduler, 84.0, 128.4 um)
     - SDFHx1 (``u_grant_sched.grant_hold_q``), NOR2, NAND2
     - NAND2, NOR2, two INV, BUF, AOI22, OAI22, NAND3, XOR2, SDFHx1
   * - 0, 2 to 7, 9 to 11
     - none
     - all 13 cells of each

Nine of the 168 spare cells are used and 159 are left. The patch moves 26
pins, makes 7 nets and touches 22 (the 7 new ones, the 13 that gained or lost
a pin, and the two tie nets), whose wire grew from 357.1 to 579.1 um
(``build/flow_900/me1/route/me1.txt``). The longest new wires are the hold
bit's QN to the scheduler (56.3 um, from group 8 to group 1) and the read term to
the multiplexer (29.9 um).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nets rerouted (touched)
     - Route violations
     - Setup at SS, flow's route stage
   * - ``me1_try1``
     - first route of the patch
     - 37 (22)
     - 0
     - +63.4 ps
   * - ``me1_try6``
     - the other nets' layer and length requests dropped before routing
     - 23 (22)
     - 0
     - +63.4 ps
   * - ``me1_try8``
     - the read term on the AO32's A2 instead of A3
     - 22 (22)
     - 0
     - +63.4 ps

The first route left no violation, but sign-off's frozen check counted 37
nets rerouted against 22 touched. The other 15 lay mostly in the SRAM band,
far from the patch, and all but one carry the pass-through's layer and
length requests (M5 to M7, a longest wire), which they miss by design. The
router takes any net that misses its request as its own to improve, however
small the change. Setting the other nets dont-touch, routing the touched
nets first, leaving out the antenna cure or the exact solver changed nothing.
``tools/eco_hooks.tcl`` now drops those requests from every untouched net
before the route, which left one neighbour, ``_018652_``, moved by 0.25 um
beside the read multiplexer to make way for the new pin. The read term then
went to the AO32's other copy of ``_028193_`` (A2), whose pin was free, and
the route changed only the 22 touched nets. The final stage reads +59.2 ps
of setup at SS and +15.8 ps of hold at FF, against +59.1 ps and +15.8 ps for
the grade at 1.1. ``detailed_route`` took
49 s on 4 threads.

Proof
-----

Before the whole run, ``signoff run --only frozen,equiv,rtl,structure`` on
``me1_try1`` passed, and again on ``me1_try8`` with slack and electrical.
The ECO's final netlist is equal to the changed RTL synthesized at the
grade's settings (equiv, 758 s) and to the changed RTL itself (rtl, 760 s).
Frozen held ports, pin shapes, pin order, outline, clock tree, base layers
and M8, M9, V7 and V8 with no change: 0 cells added, removed, resized or
moved, 22 nets rerouted. Setup at SS was +60.8 ps (``gnt_ready`` into the
skid buffer, as at 1.1) and hold at FF +15.3 ps.

Bench and mutants
-----------------

The patch's bench adds eleven tests of the hold, ten of which run together
as ``+test=hold`` (sign-off allows twelve bench runs, and the released eleven
stay). They pass on the patched RTL in both simulators (sign-off's and the four-state one), and every one of
them fails on the released RTL. The CTRL read-back test of the released
``config`` run now expects 3 after a write of ones. Each hold test is called
from one place in the bench, since Verilator copies a task's body into each
caller: the bench's largest C++ file went from 38.8 to 31.7 MB (21.2 MB for
the released bench), and sign-off's patience went from 3 to 5.

``hold_owed_idle`` fails on the patched RTL and stays in the bench as a
listed miss, outside sign-off's runs. An entry at its limit that owes a size-0
grant counts as eligible in the RTL, so under a hold it is never given up as
idle and its grant waits for the clear, where the interface page's definition
of eligibility says it should be given up (doc/design_review.rst, Review of
release 1.1). For release 1.2.1 the interface page was corrected instead,
``hold_owed_idle`` was rewritten to test the rule as corrected, ``owed_stall``
was added, and both now run in ``+test=hold`` (runs/release_4.rst).

Thirteen mutants of the new logic were run on every hold test in both
simulators. Eleven fail: the pick not gated, the size-0 queue held too, one
register or three instead of two, the wrong register read back, a reset value
of 1, a write of bit 0 clearing the hold, the intake register not reset, the
hold needing ENABLE, the hold making entries idle, and the hold pausing
residency. Two survive, both on the scheduler's copy (``grant_hold_q`` not
reset, or reset to 1). The copy loads the reset intake register every cycle,
so the two differ only in the first cycle of a reset or the one after it;
in reset the entries' allocation, the output buffer's reset and the gating
of ``gnt_valid`` override any pick, and after it no entry is valid while
``hdr_ready`` stays low through the memory sweep. Sign-off's own mutant draw
on the patched RTL (run ``so_me1_full``) hit no line of the new logic; its
four survivors are the released design's (10, 23, 95, 99).

Sign-off
--------

.. code-block:: text

   so_me1_full (whole, --record, 06:16 to 08:41 UTC)
   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed, 8663 s
   ERROR bench        0 of 1 items passed
           error run: make exited with -15 ... see .../bench/compile.log
   ERROR goals        1 of 3 items passed
   SIGNOFF FAIL rce_900_me1 (not signed off): 27 passed; failed: bench, goals
   figures: power_mw=62.277 setup_slack_ns=0.060771 hold_slack_ns=0.015285

The bench build of ``so_me1_full`` was stopped by a process on the machine
that took it for its own (exit -15 on the C++ compile), so its bench failed
and the goals that read the bench's figures had none. ``so_me1_rec``
(``--only design,bench,goals --record``) ran them on the final patch. The
constraint audits of this run took 144 minutes, against 77 for the grade's
in ``so900_full`` (runs/grade_900.rst; an earlier version of this record said
release_2, which kept no check times). The report folder of ``so_me1_full`` was emptied by the
``--release`` run that followed, so only its log and its recorded figures are
kept (runs/signoff.csv); the drop figures were not kept.

The ``--release`` run of this database ran in release 1.2's ``make signoff``
of all four databases from a fresh clone (run ``release_3``,
runs/release_3.rst), and passed with its own checks: setup +60.8 ps at SS,
hold +15.3 ps at FF, drop 0.988 % on VDD and 1.872 % on VSS.

Views
-----

``make me1-views GRADE=900`` wrote the database's views in
``build/flow_900/me1/views/`` (abstract, SPEF at SS, TT and FF at the raised
RC, Liberty per mode and corner, both SDCs, netlist, GDS, pass-through pin
order) and read every one back in a fresh session ("views: every view read
back"). They were not compared with the grade's views at 1.1.
