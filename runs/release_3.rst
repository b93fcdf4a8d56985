Release 1.2: one make signoff of four databases
===============================================

``make signoff`` ran in a fresh clone of 4dd6158 with an empty ``build/`` (a
link to an empty folder under /var/cache; run ``release_3``, started 14:04
UTC). It made the kit update's files, then built release 1.0
(final, views, the kit-update ECO and its views) beside the grade (final,
views, design description, the grant hold's patched copy, ``make me1`` and
its views) with ``make -j2 signoff-builds``, each build running its stages
as make orders them, without ``-j1``. The builds took 38 minutes. Sign-off
then ran in two lanes of two runs, each ``--release -j 7`` followed by the own
checks on its netlist: release 1.0 and then the grant hold's database in one
lane, the grade at 1.1 and then the kit-update ECO in the other.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   4 passed, 0 failed                      (own checks, release 1.0)
   SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   5 passed, 0 failed                      (own checks and zero banned instances)
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   7 passed, 0 failed                      (own checks and the ECO's targets)
   SIGNOFF PASS rce_900_me1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs began at 14:42. Release 1.0's ended at 16:17 and the grade's at
17:38: the grade's constraint audits ended 168 minutes into its run, with the
audits of three runs sharing the machine. The kit-update ECO's run
began at 17:38 and ended at 18:57. The run of the grant hold's database
(started 16:17) gave SIGNOFF PASS at 19:18, its constraint audits having
ended 178 minutes into it; its own checks were still running when this was
written, so release 1.2 is not declared here.

Every database came out byte for byte as built in the work tree before the
run (MD5, first eight digits):

.. list-table::
   :header-rows: 1

   * - Database
     - DEF
     - Netlist
     - GDS
   * - Release 1.0
     - 0bd20e16
     - 479f04c3
     -
   * - Kit-update ECO
     - b825f41b
     - 11dba782
     -
   * - 900 MHz grade at 1.1
     - 6293f74a
     - defbc413
     - fbcfa600
   * - Grade with the grant hold
     - 21c57c5e
     - 59bfeabd
     - 9b7f1bc6

The grant hold's copy of the RTL synthesized at the grade's settings, which
equiv compares with the ECO's netlist, came out as ``1a304a8f``.

Figures
-------

From each run's ``report.json`` and ``ir/NET.log``; the own checks' SLVT
share from ``build/checks/``.

Release 1.0, the ECO and the grade came out with release_2's figures to the last
digit printed: setup +20.4 and +60.1 ps at SS, hold +14.8 and +15.3 ps at FF,
power 56.5 and 62.3 mW, drop on VDD 0.93 and 0.99 % and on VSS 1.24 and
1.87 %, skew at the ``core_clk`` port registers 28.2 and 41.4 ps, SLVT 6.9
and 8.6 %. The ECO's are +9.8 ps, +14.9 ps, 57.1 mW and 7.3 % SLVT, with
6.71 % of standard cells changed and none moved.

Layout
------

``doc/layout_routed_900_me1.png`` (``make me1-image GRADE=900``) draws the
grade's routed layout with the 22 nets that the patch touched in cyan over
it: the hold register in group 8 near the configuration decode, its copy in
group 1 beside the scheduler's pick, and the wires between them.

What was not run: ATPG and at-speed test, DRC with a real SRAM layout (the
kit has none), and CI inside this clone (CI ran separately at the commit that
records this run). The bench test ``hold_owed_idle``, which fails on the
patched RTL, is outside sign-off's bench runs and was not run here.
