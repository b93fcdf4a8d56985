Release run on release_6's databases, and the grade's clock-sink ECO
====================================================================

Runs of 25 and 26 December, in the clone of release_6 (runs/release_6.rst),
whose ``build/`` holds the four databases that release_6 built in a fresh
clone of 40adcc0, byte for byte those of the work tree. The clone was brought
to each commit named below by ``git pull``. The stages' stamps follow the
content of their inputs, and between 40adcc0 and these commits no input of a
layout stage changed, so each ``make signoff`` found every database built and
went straight to sign-off. Memory in use was sampled once a minute with
``free``.

release_7: two sign-offs started in the same minute
----------------------------------------------------

``make signoff`` at 934078d, from 23:09 on 25 December. With every build
made, release 1.0's sign-off started at 23:10:30 and the ECO's at 23:11:33.
Memory in use rose to 41.9 GB at 23:15 and 43.8 GB at 23:16, and the kernel
killed the ECO's sign-off process at 23:16 (its log: ``Killed`` after the
``design`` check; its own checks then passed 7 of 7). The run was stopped at
23:18. In release_6 the builds had set the second lane's start 15 minutes
after the first, and two runs side by side had fitted.

Two changes followed. a16ea7d makes each part wait, after its lane, for a
start gate that every part holds for 15 minutes from its start
(flow/signoff_lane.sh, ``SIGNOFF_START_GAP``), and puts the ECO, the longest
run, in the grade's lane. 1f94871 sets ``SIGNOFF_JOBS`` to 4 (below).

release_8
---------

``make signoff`` at a16ea7d from 23:19:41. The builds ended at once (each
part's ``built`` time is between 23:20:44 and 23:22:34). The parts then
started:

.. list-table::
   :header-rows: 1

   * - Part
     - Lane
     - Sign-off
     - Result
   * - Release 1.0
     - 2
     - 23:20:44 to 01:03:16 (103 minutes), ``-j 7``
     - **SIGNOFF PASS**, 29 checks, record 21 of 21; own checks 4 of 4
   * - 900 MHz grade
     - 1
     - 23:35:44 (the gate) to 01:15:28 (100 minutes), ``-j 7``
     - SIGNOFF FAIL: ``clocks``, 4 of 12,490 clock pins above 60 ps at TT; the other 29 checks passed; own checks 5 of 5
   * - Grade with the grant hold
     - 2
     - 01:03:16 to 03:04:30 (121 minutes), ``-j 4``
     - **SIGNOFF PASS**, 30 checks, record 21 of 21; own checks 6 of 6, and the hold run fails on the grade's netlist as it should
   * - Kit-update ECO
     - 1
     - 01:18:17 to 03:13:02 (115 minutes), ``-j 4``
     - **SIGNOFF PASS**, 30 checks, record 21 of 21; own checks 7 of 7

With the grade's six timing sessions running at once (3.1 to 3.7 GB each,
``-j 7``) beside release 1.0's run, memory in use reached 42.7 GB of 47 at
23:40, five minutes into the grade's run. The two later parts read
``SIGNOFF_JOBS`` = 4 from 1f94871, which was pulled into the clone at 23:53,
before either had started: each part's sign-off is a make of its own, started
when its lane is free, and reads the Makefile then. The sign-off's checks and
limits do not depend on the number of jobs.

Release 1.0's verdict:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6116 s
   PASS  clocks       16 of 16 items passed, 6117 s
   PASS  constrained  19 of 19 items passed, 6117 s
   PASS  sdc          21 of 21 items passed, 6118 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's, its first passing ``--release`` run since the room change:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6808 s
   PASS  clocks       16 of 16 items passed, 6809 s
   PASS  constrained  19 of 19 items passed, 6809 s
   PASS  sdc          21 of 21 items passed, 6810 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +0.2 ps, hold +10.8 ps and 57.0 mW, as in so_eco_record, and
5,215 of 76,678 standard cells changed (6.80 %, none moved) in its own
checks. The grade with the hold's ended ``SIGNOFF PASS rce_900_hold: 30
passed``, with setup +31.6 ps, hold +15.1 ps and 64.1 mW as in
so_hold_release.

``make signoff`` then ended with an error, for the grade. With four jobs the
memory in use stayed at or below 39.3 GB from 00:00 to the end, the
highest at 01:30, in the ECO's first minutes beside the hold's run, and at
01:46, with a CI run beside both. The two later runs took longer than alone
(121 and 115 minutes against 113 in so_hold_release), since CI and the
grade's clock-sink ECO ran beside them.

The grade's:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 5930 s
           fail slew/func/TT: 203.33 ps (at most 60), u_tracker.g_bank[2].u_buffer.g_entry[0].stored_data[38]$_DFF_P_/CLK; 4 of 12490 pins over
           fail slew/shift/TT: 203.33 ps (at most 60), u_tracker.g_bank[2].u_buffer.g_entry[0].stored_data[38]$_DFF_P_/CLK; 4 of 12490 pins over
   SIGNOFF FAIL rce_900 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

The grade's clocks had not been checked since the room change: release_6
stopped its sign-off, and ``so_grade_checks`` left out the checks that end
with the constraint audits.

The grade's clock pins
----------------------

Sign-off's timing tables of the grade (``timing/func/TT/sta.tsv``) gave the
four pins over 60 ps at TT: ``stored_data[38]`` of bank 2's write buffer,
entry 0, in the record tracker (203.3 ps), ``stored_data[24]`` of bank 7's,
entry 1 (65.6 ps), ``stored_data[14]`` of bank 2's, entry 0 (61.7 ps), and
``stored_data[57]`` of the sender state's bank 4, entry 0 (60.9 ps). Read in
the routed database:

- ``stored_data[38]`` sat at x = 137.1 um, on the leaf
  ``clknet_leaf_0__013751_`` of its entry's gated clock, whose buffer and
  seven other registers sit at x = 94 to 100 um. The flop was there from
  placement on (137.4 um after detailed placement); the tree builder
  clustered it with the far group, although a sibling leaf of the same
  parent, ``clknet_leaf_1__013751_``, serves eight registers at x = 138 to
  139 um. Its 38 um branch also slowed ``stored_data[14]``, ``[29]`` and
  ``[30]`` on the same leaf (61.8, 56.6 and 52.5 ps).
- ``stored_data[24]`` of bank 7 at x = 139.8 um hung on the leaf at x = 95.3
  um, 45 um away; a sibling leaf buffer stands 1.8 um from it.
- ``stored_data[57]`` of the sender state at x = 98.7 um hung on a leaf at
  x = 137.3 um, 42 um away, and no sibling leaf of its gated clock lies
  within 60 um of it.

Release 1.0's and the hold's routed databases have registers as far from
their leaf buffers (up to 52 and 45 um, read the same way), and sign-off
passed every clock pin of both.

flow/clock_slew.tcl reads the slew at every register and macro clock pin at
TT, in a session with the typical libraries alone and the grade's extraction
rules. On the grade's routed database it read 195.1, 65.2, 61.8 and 60.1 ps
for the same four pins, 4 % or less from sign-off's. ``make
test-check-clock-slew GRADE=900`` runs it with the 60 ps limit on that
database and sees it fail (``4 clock pins above 60 ps at TT``).

The clock-sink ECO (flow/clock_sinks.tcl, ``make clock-eco GRADE=900``, at
67f2e05, run ``clock_eco_1``) takes each leaf net with a pin above 54 ps,
moves its sinks more than 20 um from the leaf buffer to the nearest sibling
leaf within 20 um, or else onto a new leaf buffer of the same cell on the
same parent net, places only the new cell, and routes only the touched nets
again. On the grade:

.. code-block:: text

   move ...g_bank\[2\]...stored_data\[38\]$_DFF_P_/CLK from clknet_leaf_0__013751_ (38.3 um from its buffer) to clknet_leaf_1__013751_ (8.4 um)
   move ...g_bank\[7\]...stored_data\[24\]$_DFF_P_/CLK from clknet_leaf_3__013740_ (45.3 um from its buffer) to clknet_leaf_5__013740_ (1.8 um)
   buffer eco_clock_leaf_0 (BUFx12f_ASAP7_75t_R) on clknet_0__013663_ for ...g_bank\[4\]...stored_data\[57\]$_DFF_P_/CLK, which was 42.5 um from its buffer on clknet_leaf_5__013663_
   placed eco_clock_leaf_0 at 98.226 21.33
   sinks_moved 2
   buffers_added 1
   nets_touched 7
   route_violations 0

After it, the worst clock pin at TT is 48.7 ps (bank 6's SRAM), and the flow's
own timing on the extracted wires reads setup +1.6 ps at SS (+1.4 before) and
hold +11.2 ps at FF (+15.9 before); the flow's figures hold its margins. The
report, the ECO, its final DEF, netlist and GDS and the report on the result
took under two minutes (01:19:40 to 01:21:25 on 26 December), the views
about three more. The ECO database's final DEF, netlist and GDS have MD5 digests
c9f948b2, d39309ce and 2eb232b5 (first eight digits). It is the grade's
database from 67f2e05 on: signoff/rce_900.toml reads it, and ``make
signoff`` builds it with the grade's views and own checks.

The grade's sign-off on the ECO database
----------------------------------------

``make signoff-grade_900``, the recipe that ``make signoff`` runs for the
grade, at 67f2e05 in the same clone (run ``so_grade_release``: ``--release``,
four jobs, then the grade's own checks on the ECO's netlist), was queued
behind the hold in lane 2 with flow/signoff_lane.sh and ran from 03:04:30 to
05:17:19 on 26 December, own checks included, with a CI run beside it from
03:28 to 03:39 and, near its end, the same own checks run once more into
another folder (5 of 5, the same figures). It ended so:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7906 s
   PASS  clocks       16 of 16 items passed, 7908 s
   PASS  constrained  19 of 19 items passed, 7908 s
   PASS  sdc          21 of 21 items passed, 7910 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clock pins' worst slew at TT is now 48.0 ps, against 60. Setup is
+19.5 ps (``gnt_ready`` into its skid buffer, as before the ECO) and hold
+10.1 ps at FF, 4.9 ps less than before: its worst path is a scan hop from
``stored_data[29]`` of bank 2's write buffer, entry 0, whose leaf lost the
38 um branch and so clocks its registers earlier, to entry 1. Power is 63.4
mW, the drop 1.011 % on VDD and 1.647 % on VSS. The grade's own checks
passed 5 of 5 on the ECO's netlist (SLVT 16.4 % of 80,223 cells).

Not run: one ``make signoff`` that passes all four databases at one commit,
ATPG, and DRC with a real SRAM layout.
