Check times of the release sign-off runs
========================================

Each database is signed off by one ``signoff run --release -j 7`` followed by
its own checks, and ``make signoff`` runs four of them in two lanes of two
runs. The times below are those of run ``release_3`` (make signoff at
4dd6158, 14:04:37 to 19:20:11 UTC, 316 minutes), read from each run's
``report.json`` and from the file times of its folder in
/var/cache/rel12-build/signoff.

The ``seconds`` of a check in ``report.json`` count from the start of the run
to the check's verdict, not the check's own duration. In rce_900, for
example, bench reads 1980 s, and the last file of ``bench/`` was written at
15:16:51, 1980 s after the run began at 14:43:51. Checks that share one tool
run share one figure: corners, parasitics, slack and electrical (the timing
sessions), and clocks, sdc, constrained and exceptions (the constraint
audits, below "audits"). A tool's command file is written when its job is
queued, not when it starts, and a simulator's log can be written long after
the simulator has finished (a 0.18 s coverage test of rce was logged 14
minutes after its command file). File times therefore give the end of a job
and an upper bound on its length, but not how many jobs ran at once.

Checks of release_3
-------------------

Seconds from the start of each run to the verdict, for the ten longest
checks of each database and the whole run.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (rce)
     - Kit-update ECO (rce_eco)
     - 900 MHz grade (rce_900)
     - Grant hold (rce_900_me1)
   * - audits (clocks, sdc, constrained, exceptions)
     - 5717
     - 4965
     - 10107
     - 10696
   * - mutants
     - 3138
     - 3338
     - 3427
     - 3594
   * - drc
     - 2976
     - 3124
     - 3287
     - 3420
   * - ir
     - 2249
     - 3455
     - 2950
     - 3476
   * - gatesim
     - 2675
     - 2978
     - 2930
     - 3408
   * - routing
     - 2644
     - 3089
     - 2598
     - 2482
   * - power
     - 1947
     - 3156
     - 2535
     - 2995
   * - bench
     - 1480
     - 2222
     - 1980
     - 424
   * - timing sessions (corners, parasitics, slack, electrical)
     - 1810
     - 742
     - 1118
     - 1316
   * - rtl
     - 1803
     - 918
     - 1068
     - 1308
   * - coverage
     - 1469
     - 1808
     - 924
     - 499
   * - macros
     - 1263
     - 919
     - 749
     - 1271
   * - crossings
     - 326
     - 774
     - 563
     - 1432
   * - whole run (start to report)
     - 5719
     - 4968
     - 10110
     - 10699

Every check other than the audits ended within 52 to 60 minutes of its run's
start. The audits then ran on alone for 43 minutes (release 1.0), 25 (ECO),
111 (grade) and 118 (grant hold), so they set the length of every run.

The audits are two OpenROAD sessions per run, one for each mode at SS, each
started with ``-threads 1`` once the timing sessions have ended. Their logs
hold only ``SCRIPT FINISHED``, so no phase has a time of its own. The file
times split each session in two: from queueing to the constraints written
back (``audit.sdc``), and from there to the end, which holds the search for
unconstrained points, the census of every clock pair and of each of the 1453
ports before and after the exceptions, the exceptions' coverage and the port
registers.

.. list-table:: Audit sessions of release_3 (UTC, minutes)
   :header-rows: 1

   * - Database, mode
     - Queued
     - Constraints written
     - Ended
     - Queued to end
     - Constraints to end
   * - rce, func
     - 15:13:44
     - 15:24:45
     - 16:19:04
     - 65
     - 54
   * - rce, shift
     - 15:13:44
     - 15:20:59
     - 16:10:46
     - 57
     - 50
   * - rce_eco, func
     - 17:46:10
     - 17:54:26
     - 18:56:28
     - 70
     - 62
   * - rce_eco, shift
     - 17:46:37
     - 17:56:23
     - 18:53:47
     - 67
     - 57
   * - rce_900, func
     - 15:02:07
     - 15:19:16
     - 17:32:14
     - 150
     - 133
   * - rce_900, shift
     - 15:02:07
     - 15:10:44
     - 17:19:46
     - 138
     - 129
   * - rce_900_me1, func
     - 16:41:46
     - 16:54:23
     - 19:18:18
     - 157
     - 144
   * - rce_900_me1, shift
     - 16:41:46
     - 16:48:38
     - 19:00:01
     - 138
     - 131

All four audits write the same rows: 1453 ports before and 1453 after the
exceptions, 4566 constraint lines and 26,679 to 26,705 timed endpoints (the
grade's 24 spare flops make the difference).

Release 1.1
-----------

The report folders of run ``release_2`` (make signoff at 10f4d31, 21:08 to
23:06 UTC) were not kept, and neither its record (Release 1.1: one make
signoff of three databases) nor its rows of runs/runs.csv and
runs/signoff.csv hold any check time. What is known is that the
whole make, with both builds, three runs in two lanes at ``-j 7`` and the own
checks, took 118 minutes, so the grade's run ended well within that. The 77
minutes for the grade's audits come from ``so900_full`` (The 900 MHz grade,
section Sign-off), not from release_2.

Timeline
--------

.. code-block:: text

   14:04  make signoff; kit files, then both builds side by side
   14:23  grade's final database and GDS; grant hold's at 14:28, release 1.0's at 14:33, the ECO's at 14:40
   14:44  builds end (views); lane 1 starts rce, lane 2 starts rce_900
   15:02  rce_900's timing sessions end and its audits are queued; rce's at 15:14
   15:36  rce's last other check ends (mutants); rce_900's at 15:41
   15:41  four audit sessions alone until 16:19
   16:19  rce ends; own checks; rce_900_me1 starts at 16:20
   16:42  rce_900_me1's audits queued; its other checks end at 17:20
   17:32  rce_900 ends; own checks; rce_eco starts at 17:34
   17:46  rce_eco's audits queued; its other checks end at 18:31
   18:57  rce_eco ends, then its own checks
   19:18  rce_900_me1 ends; own checks and the grant-hold test to 19:20

Each run holds at most seven jobs at once. The DRC windows of rce, for
example, were queued seven at 14:53:12 and then one as each ended. Every
OpenROAD session runs with ``-threads 1``, apart from the six routing tiles
(``-threads 4``, one after another) and the layout export at the start of the
run (``-threads 0``, under a minute). Every KLayout DRC window runs on one
thread, and so do the simulators and yosys-abc. The six C++ builds of the
benches use ``make -j 4`` for seconds to a few minutes each. A run in its
first hour therefore keeps up to about 10 threads busy, and two such runs up
to about 20 for short spells. Outside those hours only the audits ran (two to
four threads). The whole make used 2237.7 minutes of user time and 42.4 of
system time in 315.6 minutes, an average of 7.2 of the 15 cores.

No log gives the machine's memory at its peak. OpenROAD and KLayout printed
none, and no run was wrapped in ``/usr/bin/time``. The only memory lines are
Yosys's high-water marks in the mutant check (1.3 to 13.3 GB), which count
what the process inherited from the one that started it (two proofs of
rce_eco both report exactly 13,335.36 MB), so they do not show the machine's
total.

Cause of the long audits
------------------------

The grade's audits ended 168 minutes into its run, against 77 in
``so900_full``. This was not the grade alone: release 1.0's ended 95 minutes
in, against 41 in ``signoff_3`` (Third whole sign-off run, with nothing else
on the machine), and its timing sessions ended at 30 minutes, against 13.
Under the same conditions in release_3, the grade family's audit sessions
took 2.1 to 2.4 times as long as the release family's (rce and rce_900 ran
from 15:14 to 16:19 together, rce_eco and rce_900_me1 from 17:46 to 18:56),
close to the ratio of the earlier runs (77 against 39 to 41 minutes).
The audit writes the same rows for every database, so on the grade's
database it spends longer on each query rather than making more of them.

The candidates were weighed as follows.

- CPU oversubscription is not seen. Each simulator reports its own wall and
  CPU time. Over all 745 simulations of the four runs the wall time exceeds
  the CPU time by 0.7%, and over the 171 that ended between 15:00 and 15:20,
  when both runs were at their busiest, by 1.6% (17% at worst for one). The
  kernel's CPU pressure counter since the machine started at 04:00, read at
  22:00, stands at about five minutes in all, and the host took 312 s of CPU
  time from the machine's cores over the same span.
- Memory pressure is not seen either. The kernel's memory stall counter over
  the same span stands at 1.1 s, and no process was killed for memory.
- Two audits at once. Every run starts two, and four ran together for most
  of release_3. Each uses one thread, so they do not compete for cores.
  Whether they, or the other run's timing and DRC jobs, slow each other
  through the shared cache and memory is not visible in any record. The
  RTL simulations of rce, whose data fit in the cache, used 0 to 15% more
  CPU time in the busiest hour than the same tests of rce_eco, which ran
  beside the grant hold's audits alone. That is far less than the audits
  lost.
- Something in the audit. The part up to the written constraints took 7 to
  17 minutes and the rest 50 to 144, but the audit's log has no phase times,
  so the growth cannot be placed in the per-port census or elsewhere.

The records therefore show that the audits of every database ran about twice
as long in release_3 as in the runs of 23 December, with no wait for CPU,
memory or disk that the kernel saw. They cannot show why by themselves; the
section Cause, below, settles it by running the same commits again. A slower audit in
the sign-off installed when the machine started on 24 December, or slower
cores under a shared cache and memory, are both consistent with them, and no
record separates the two. ``so_me1_full`` on the morning of 24 December
(The grant hold in the metal layers, section Sign-off) ended its audits 144
minutes in, but what ran beside it was not recorded.

Arranging a release run
-----------------------

A database's sign-off cannot end before its audits, which start only when its
timing sessions end (12 to 30 minutes in) and then run on one core each. At
the speeds of release_3 that makes 83 to 95 minutes for the release
family's runs and 168 to 178 for the grade family's. At the speeds of 23
December the grade's run took 77 minutes. A higher ``-j`` shortens only the
first hour of a run, and none of its tail.

Two runs side by side at ``-j 7`` fitted the 15 cores without any wait, and
the 47 GB without any stall. Four runs would fit the cores at about ``-j 3``
each. The memory that three or four runs need at once was not measured.

Four whole sign-offs cannot end within about three hours as ``make signoff``
now runs them, since a lane waits for the whole of its first run, audits
included (316 minutes in release_3). The path that cannot be shortened is the
grade family's build, which gave its final database after 19 to 24 minutes,
followed by its sign-off. With both grade family runs started as soon as
their databases exist, each in a lane of its own, and the release family's
runs in two more lanes once built, the last sign-off would end after about
24 + 178 + 2 = 204 minutes if the audits keep release_3's speed. Four would
end within three hours only if the grade family's runs take at most about
150 minutes, as ``so_me1_full``'s did (145), and in under two hours at the
speed of 23 December (24 + 77 + 2 = 103).

After
-----

Run ``release_4`` (make signoff at 5847422) rebuilt all four databases,
matched three of them to their records of ``release_3`` and signed off only
the grant hold's database, at ``-j 7`` with nothing else on the machine
(runs/release_4.rst). Its checks, in seconds from the start of the run to the
verdict, against the same database's run in release_3:

.. list-table::
   :header-rows: 1

   * - Check
     - release_3, beside the grade's and then the ECO's run
     - release_4, alone
   * - audits (clocks, sdc, constrained, exceptions)
     - 10696
     - 10712
   * - mutants
     - 3594
     - 3521
   * - ir
     - 3476
     - 3399
   * - drc
     - 3420
     - 3328
   * - gatesim
     - 3408
     - 3189
   * - power
     - 2995
     - 2719
   * - routing
     - 2482
     - 2900
   * - timing sessions (corners, parasitics, slack, electrical)
     - 1316
     - 1112
   * - bench
     - 424
     - 866
   * - whole run (start to report)
     - 10699
     - 10716

The audits were queued 18 minutes in and, alone on the machine for their
last two hours, took as long as in release_3. Memory in use peaked at 24.2 GB
and the kernel's CPU and memory stall counters grew by 13.6 s and 0.1 s over
the whole run. What ran beside the audits in release_3 therefore did not slow
them: the audit of this database takes about 160 minutes by itself with the
sign-off command installed now (1.6d), against the 77 minutes that the grade's
took on 23 December. Per port it spent about 4.6 s on each of the 1,453 ports
after the exceptions (38 ports in 3 minutes at 02:26), where the pass-through's
1,152 ports are the most. Whether the command or the machine changed between
the two days was not found.

The arrangement that follows: a release run signs off only the databases
whose inputs changed (doc/plan.rst, Release runs), and with one such
database it took 220 minutes. Four whole sign-offs would need at least two
three-hour runs end to end, as ``release_3``'s 316 minutes show.

Not checked: the peak memory of release_3's runs, the threads actually busy
at each moment there (only upper bounds are given above), the audits' own CPU
time, and four whole sign-offs under the new arrangement (``make
signoff-all`` was not run).

Cause
-----

The machine that ran ``so_me1_full``, ``release_3``, ``release_4`` and
everything since is one instance, started at 04:00 UTC on 24 December (its
uptime). Every run with the doubled times ran on it, and every run with the
short times (``signoff_3``, ``release_1``, ``so900_full``, ``release_2``, the
last of them ending at 23:06 on 23 December) ran before it started. The
sign-off command and the other tools were installed when it started, so the
instance and the installation changed at the same moment. To tell the two
apart, two commits whose CI had run on the earlier instance were run again
here, each with ``.ci/run`` in a fresh clone with an empty HOME (25
December):

.. list-table:: The same CI on both instances (wall time)
   :header-rows: 1

   * - Commit
     - Earlier instance (CI at landing)
     - This instance
     - Ratio
   * - d8bad51 (release 1.0 landed, 23 December)
     - 352 s
     - 847 s at 04:06 (user 3462 s, system 128 s), beside a trial of the
       make change for 6.5 of its 14 minutes
     - 2.41
   * - d33476c (release 1.1 landed, 24 December 01:10)
     - 395 s
     - 889 s at 03:45 (user 3521 s, system 124 s), beside two
       single-threaded probe sessions (below) for 7 of its 15 minutes
     - 2.25
   * - d33476c again
     - 395 s
     - 665 s at 07:26, alone; the kernel's CPU stall counter grew by 1.0 s
     - 1.68

The two runs of d33476c on this instance differ by a third, more than two
single-threaded sessions on 15 cores can take, and the guest saw no wait for
its cores: this instance's speed itself changes from hour to hour, by causes
outside the machine that no record here shows. Between about 1.7 and 2.4
times as long as on the earlier instance covers every measurement.

The CI runs sign-off's function checks and its early checks, but also
synthesis, the layout tool through detailed placement, the equivalence
check and the own checks' simulations, none of which the sign-off command
runs. They all got slower together, by about as much as the audits did
(2.1 to 2.4 times in release_3). Builds agree: release 1.0 and its ECO with
their views took 15 minutes in ``release_1``; in ``release_4`` the same
databases, byte for byte, were done 38 minutes in, beside the grade's
builds.

So the doubling is the speed of this machine instance, for single-threaded
work of every tool, and not the sign-off command's version, its audit, or
what ran beside it. The change of its speed over time also fits the grant
hold's sign-off running 18 % faster in release_5 than in release_4 on the
same inputs, though no measurement ties the two. This instance reports 15
virtual cores of an AMD EPYC of family 23, model 1 (the first Zen
generation) at 1996 MHz under KVM, with 8 MB of L3 cache. What the earlier
instance had was not recorded.

A probe of memory pages was run too, since the audits hold about 3 GB each
and a virtual machine pays more for each page-table miss. One OpenROAD
session read the grant hold's routed DEF with the SS libraries, its SS SPEF
and the grade's functional constraints and timed it once on one thread: 405
s with the default allocator, 427 s with glibc's huge-page tunable
(``glibc.malloc.hugetlb=1``, which put 1.4 GB into huge pages), run side by
side at 03:51, beside the first CI run of d33476c. Huge pages do not recover
the time, so no allocator setting of the release run was changed. The same
session with the default allocator, alone at 07:18, took 299 s, the same
quarter less as the CI (889 and 665 s).

What follows for the release run: the only time a run can still save is the
wait between a database's own build and its sign-off. Run ``release_5``
(runs/release_5.rst, make signoff at b8cd51f, where each database is signed
off as soon as it is built) started the grant hold's sign-off 25 minutes in,
against 40 in release_4, and ended after 173 minutes. Its sign-off was also
33 minutes shorter than release_4's on the same inputs (audits 133 minutes
against 160, and most checks of the first hour 16 to 31 % sooner), for a
reason that was not found; the per-check times are in runs/release_5.rst.
