Release run of the new room, cut short
======================================

``make signoff`` ran in a fresh clone of 40adcc0 with an empty ``build/`` (a
link to an empty folder under /var/cache) and an empty HOME (run
``release_6``, from 16:07:14 UTC on 25 December). 40adcc0 has the grant
scheduler's new room in every database (runs/grant_room.rst), the grade with
the grant hold laid out from its RTL, and ``make signoff`` signing off every
database in two lanes: release 1.0 and the grade in one, the ECO and the
grade with the hold in the other. Memory in use was sampled once a minute
with ``free``.

Builds
------

All four databases were built from the empty folder, and each final DEF,
netlist and GDS is byte for byte the one built in the work tree earlier that
day (MD5, first eight digits):

.. list-table::
   :header-rows: 1

   * - Database
     - Built at
     - DEF
     - Netlist
     - GDS
   * - Release 1.0
     - 16:25:37
     - 5f702eb1
     - 0c77f525
     - 6c28f288
   * - 900 MHz grade
     - 16:26:45
     - 8a77ad76
     - 5a65892e
     - 34a16e0f
   * - Kit-update ECO
     - 16:40:09
     - 23890bcb
     - 572ff2c2
     - de9db248
   * - Grade with the grant hold
     - 16:56:11
     - 147bd675
     - 927e2f82
     - c1cc7358

Sign-offs
---------

Release 1.0's sign-off ran from 16:25:37 to 18:28 (123 minutes). Every check
passed but ``record``, which holds the main figures to runs/signoff.csv
within 2 %, and that file still held release 1.2's:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2158 s
   PASS  mutants      2 of 2 items passed, 2509 s
   PASS  exceptions   3 of 3 items passed, 7866 s
   PASS  clocks       16 of 16 items passed, 7867 s
   PASS  constrained  19 of 19 items passed, 7867 s
   PASS  sdc          21 of 21 items passed, 7868 s
   FAIL  record       18 of 21 items passed, 0 s
           fail cell_area_um2: 10975, recorded as 10603 (within 212)
           fail synth_cells: 55471, recorded as 51754 (within 1.04e+03)
           fail wire_length_um: 8.1659e+05, recorded as 8.3818e+05 (within 1.68e+04)
   SIGNOFF FAIL rce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The three figures moved with the room change: 3,717 more cells at synthesis,
3.5 % more cell area, and 2.6 % less wire. Its own checks passed 4 of 4
(scan flush 18 of 18 chains, no unknown control output, SLVT 5.9 %, full
scan with 12,466 scan flops).

The ECO's sign-off started at 16:40:09. Every check up to the mutants passed
(24 checks, the last at 2,469 s), and its constraint audits had run 89
minutes when its sign-off process was killed by the kernel at 18:29 for want
of memory (``Killed`` in its log; status 2). At 18:25 a sign-off of the grade
had been started beside the run, with the grade's own checks, while both
audits ran, and memory in use rose to 44.3 GB of 47. Its own checks passed
7 of 7, among them 5,215 of 76,678 standard cells changed (6.80 %, none
moved) and no banned instance.

The grade's and the grant hold's sign-offs were still waiting for their lanes
at 18:23, when their waits were stopped (status 143) so that both could start
at once outside the lanes. The grade's sign-off then started at 18:25 was
stopped at 18:37, because its record check would fail in the same way as
release 1.0's, and a record cannot be written in a ``--release`` run.

Runs on release_6's databases after it
---------------------------------------

All ran in the clone of release_6 on its databases, with an empty HOME.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - ``so_eco_record``
     - 40adcc0
     - ECO, ``--only size,placement,routing,slack,power --record``, 18:38 to 18:57
     - five checks passed; nine figures written, among them synth_cells 55,471, cell area 11,174 um2, wire 821,452 um, power 57.0 mW, setup +0.2 ps, hold +10.8 ps
   * - ``so_rce_record``
     - 40adcc0
     - release 1.0, ``--only size,placement,routing --record``, 18:59 to 19:06
     - three checks passed; the three figures that failed release_6's record written
   * - ``so_hold_record``
     - 40adcc0
     - grade with the hold, whole run with ``--record``, 18:38 to 20:29
     - SIGNOFF PASS, 29 checks passed, record not applicable; its nineteen figures written (setup +31.6 ps, hold +15.1 ps, power 64.1 mW, 56,743 cells at synthesis, cell area 11,598 um2, wire 865,221 um)
   * - ``so_rce_release``
     - 68beb0b
     - release 1.0, whole run with ``--release -j 4``, 19:07 to 20:54
     - SIGNOFF PASS, 29 checks passed, record 21 of 21; the same figures as release_6 (setup +8.7 ps, hold +11.5 ps, power 56.4 mW)
   * - ``so_eco_release``
     - 68beb0b
     - ECO, whole run with ``--release -j 3``, from 19:26
     - killed by the kernel for want of memory at about 19:34, before any check ended, when memory in use reached 45.7 GB beside the other two runs
   * - ``so_hold_release``
     - 2858672
     - grade with the hold, whole run with ``--release -j 5``, 20:37 to 22:30
     - SIGNOFF PASS, 30 checks passed, record 21 of 21
   * - ``so_grade_record``
     - 2858672
     - grade, ``--only size,placement,routing,slack,power --record``, 20:58 to 21:20
     - five checks passed; figures written (synth_cells 57,144, cell area 11,343 um2, wire 849,050 um, power 63.4 mW, setup +19.5 ps, hold +15.0 ps)
   * - ``so_grade_checks``
     - c410ab9
     - grade, every check but the constraint audits, record, levels and faults, ``--only`` with ``-j 6``, 21:21 to 21:57
     - 25 checks passed (frozen ports, pins, pin order and outline; drop 1.011 % on VDD and 1.647 % on VSS; power 63.4 mW; DRC, LVS, gate-level runs and mutants)

The grade with the hold's release run ended so:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 253 s
   PASS  slack        36 of 36 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 2350 s
   PASS  drc          3 of 3 items passed, 2736 s
   PASS  clocks       16 of 16 items passed, 6759 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce_900_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

68beb0b differs from 40adcc0 only in runs/signoff.csv, with the figures of
``so_eco_record`` and ``so_rce_record``, and in documents. A record cannot be
written in a ``--release`` run, so a database whose figures moved needs a run
with ``--record`` before its release run.

Time
----

Release 1.0's sign-off took 123 minutes, 100 of them in its constraint
audits (16:46 to 18:27), against 95 minutes in release_3. The audits go
through every port twice, before and after the exceptions, at 20 to 30 ports
a minute on this instance. The grade with the hold took 111 minutes in
``so_hold_record``, its audits about 90 of them, so on this instance the
grades' sign-offs are no longer the longest. The ECO's audits had reached
about a third of the ports after the exceptions when its run was killed,
which puts its whole run at about 155 minutes. Two lanes of release 1.0 and
the grade, and of the ECO and the grade with the hold, therefore take about
five hours from the start of ``make signoff``, with the second lane's first
sign-off starting after 33 minutes of builds.

The lanes left most cores idle for long stretches: with both runs in their
audits, four single-threaded sessions ran on 15 cores. Memory, not cores,
sets the number of runs at a time. With two runs in their audits, memory in
use stood at about 27 GB, since each run's own process keeps 6 to 9 GB, and
a third run's first half hour took it past 44 GB.

Not run: a ``make signoff`` that passes for all four, ``--release`` runs of
the ECO and the grade, the grade's constraint audits, ATPG, and DRC with a
real SRAM layout.
