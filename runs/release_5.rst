Release run with each database in its own lane
==============================================

``make signoff RELEASE_RUN=release_5 SIGNOFF_ALWAYS=grade_900_me1`` ran in a
fresh clone of b8cd51f with an empty ``build/`` (a link to an empty folder
under /var/cache) and an empty HOME (run ``release_5``, 04:20:40 to 07:13:31
UTC on 25 December, 172.9 minutes, exit 0), with nothing else on the machine
until 05:43 and then one CI run beside its constraint audits (below).
b8cd51f is release 1.2.1 (5847422) with the new ``make signoff``: each
database is built, compared with its record and, where it differs, signed off
in a lane of its own, so a sign-off starts as soon as its own database
exists. ``SIGNOFF_ALWAYS`` asked for the grant hold's database to be signed
off whatever its record said, because at this commit every database matches
its record and a plain ``make signoff`` signs off none; the run thus shows
the time of a release whose grant hold's database changed, as in
``release_4``.

.. code-block:: text

   == grade_900_me1
   built 04:46:00
   sign-off asked for, records not compared
   sign-off started 04:46:00
   sign-off ended 07:13:31, status 0
   SIGNOFF PASS rce_900_me1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   RESULT grant_hold FAIL 1 of 1 hold runs on build/flow_900/final/rce.v
   the grant-hold check failed the bad input on every planted fault
   recorded 49 inputs of rce_900_me1 from run release_5 in build/release_inputs/rce_900_me1.json
   == grade_900
   built 04:43:55
   matched 04:43:57: RESULT release_match PASS rce_900: 48 inputs against run release_3 at 4dd6158, sign-off 1.6d
   == release_1.0_eco
   built 04:56:51
   matched 04:56:54: RESULT release_match PASS rce_eco: 48 inputs against run release_3 at 4dd6158, sign-off 1.6d
   == release_1.0
   built 04:43:55
   matched 04:43:57: RESULT release_match PASS rce: 44 inputs against run release_3 at 4dd6158, sign-off 1.6d

The six own checks passed on the grant hold's routed netlist (scan flush 18
of 18 chains, no unknown control output, SLVT 8.6 %, full scan 12,234 flops,
no banned instance, the hold run), and the hold check failed on the grade's
netlist at 1.1, as its test expects. The new record has the same 49 files
with the same checksums as release_4's; only its run, commit and note
differ. It replaces release_4's in runs/release_inputs/rce_900_me1.json.

Every database came out byte for byte as in release 1.2 and release_4 (MD5,
first eight digits):

.. list-table::
   :header-rows: 1

   * - Database
     - DEF
     - Netlist
     - GDS
   * - Release 1.0
     - 0bd20e16
     - 479f04c3
     - 729675b6
   * - Kit-update ECO
     - b825f41b
     - 11dba782
     - ff0297e0
   * - 900 MHz grade at 1.1
     - 6293f74a
     - defbc413
     - fbcfa600
   * - Grade with the grant hold
     - 21c57c5e
     - 59bfeabd
     - 9b7f1bc6

The changed RTL's synthesis for the equivalence check gave 1a304a8f again.
Every figure of the grant hold's report equals release_4's (setup +60.8 ps
at SS, hold +15.3 ps at FF, power 62.3 mW, drop 1.872 % on VSS) except the
simulators' own time, ``rtl_simulation_s``, 6.8 s against 8.4 s.

Time
----

.. list-table:: Runs release_4 and release_5 (minutes from the start of make)
   :header-rows: 1

   * - Step
     - release_4
     - release_5
   * - Kit update's files
     - under 1
     - under 1
   * - The grade's database, its views and design description
     - (not logged)
     - about 17 (views written at 04:37:20); compared at 23.2, after release
       1.0's build, whose database its own checks read
   * - The grant hold's database and views, its sign-off starts
     - 40.0 (after all four builds)
     - 25.3
   * - Release 1.0's database and views
     - (not logged)
     - 23.2
   * - The kit-update ECO's database and views
     - 38.1 (last build)
     - 36.2
   * - The grant hold's sign-off, own checks and record
     - 180.5
     - 147.5
   * - Whole run
     - 220.5
     - 172.9

In release_4 the builds ran as one ``make -j2 signoff-builds`` and were
logged as a whole. The sign-off now starts 14.7 minutes earlier. Its first
twelve minutes ran beside the kit-update ECO's build and views (eight
threads), which pushed memory in use to its peak of 28.8 GB at 04:50
(sampled once a minute with ``free``), against 24.2 GB in release_4.

The sign-off itself was also 33 minutes shorter than in release_4, on the
same inputs with the same command, and not only in its audits:

.. list-table:: Checks of the grant hold's sign-off, seconds from its start to the verdict
   :header-rows: 1

   * - Check
     - release_4
     - release_5
   * - audits (clocks, sdc, constrained, exceptions)
     - 10712
     - 8742
   * - mutants
     - 3521
     - 2951
   * - drc
     - 3328
     - 2807
   * - ir
     - 3399
     - 2746
   * - gatesim
     - 3189
     - 2411
   * - routing
     - 2900
     - 2287
   * - power
     - 2719
     - 2247
   * - macros
     - 545
     - 1409
   * - bench
     - 866
     - 1321
   * - coverage
     - 866
     - 1131
   * - timing sessions (corners, parasitics, slack, electrical)
     - 1112
     - 766
   * - whole sign-off
     - 10716
     - 8746

The audits were queued 12.4 minutes into the sign-off (18 in release_4) and
ran 133 minutes (04:58:25 to 07:11:30), against 160. The checks that ran in
the first hour ended 16 to 31 % sooner too, although an ECO build ran beside
them for twelve of those minutes; the bench, coverage and macros checks,
which come early in the queue, ended later. The kernel's CPU stall counter
grew by 27 s over the run. Nothing in the project or the command explains a
sign-off 18 % faster, and the cause was not found; the run's HOME was empty,
where release_4's was the machine's own. With release_4's sign-off time, this run would have taken
about 25 + 181 = 206 minutes.

A CI run of c574f75 (``.ci/run``, fresh clone, empty HOME; 5 passed, 0
failed, 16.9 minutes) ran from 05:43 to 06:00, beside the audits only, when
the sign-off used two cores.

Not run: a plain ``make signoff`` at this commit without ``SIGNOFF_ALWAYS``
(it would build and match all four, as the trial on a copy of release_4's
build did in 6.5 minutes with the builds already done), ``make signoff-all``,
ATPG and at-speed test, and DRC with a real SRAM layout.
