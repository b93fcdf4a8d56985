The gap to 900 MHz on release 1.0's databases
=============================================

Before the grade's flow ran, release 1.0's routed database and its kit-update
ECO were timed with the grade's constraints (``core_clk`` at 1.111 ns, the
corrected shift constraints), each extracted afresh: the release database with
the kit's rules and the ECO with the derived rules at +8 % wire capacitance
(``make grade-gap GRADE=900``, flow/grade_gap.tcl, four threads, run
grade_gap). Both modes were timed at SS and FF.

Damage by path group
--------------------

Only the functional mode at SS fails. Shift keeps over 6 ns of setup slack,
and hold at both corners stays as released (+15.2 ps at FF).

.. list-table:: Setup at SS, functional mode
   :header-rows: 1

   * - Database
     - Path group
     - Worst, ps
     - Total negative, ps
     - Failing endpoints
   * - release 1.0
     - core_clk
     - -79.9
     - -21,265.3
     - 782
   * - release 1.0
     - reset pins (path delay)
     - -87.5
     - -87.5
     - 1
   * - release 1.0
     - dp_clk
     - +135.3
     - 0
     - 0
   * - ECO, raised RC
     - core_clk
     - -97.1
     - -34,263.8
     - 949
   * - ECO, raised RC
     - reset pins (path delay)
     - -95.9
     - -95.9
     - 1
   * - ECO, raised RC
     - dp_clk
     - +116.1
     - 0
     - 0

Damage by unit
--------------

The unit is the endpoint's, since synthesis flattens the logic cells' names.

.. list-table:: Setup endpoints at SS, functional mode
   :header-rows: 1

   * - Unit
     - Release 1.0 worst / total, ps
     - Failing
     - ECO worst / total, ps
     - Failing
     - Endpoints
   * - u_grant_sched
     - -79.9 / -20,524.5
     - 733
     - -97.1 / -32,739.1
     - 879
     - 13,512
   * - u_sender_state
     - -51.5 / -403.6
     - 26
     - -70.7 / -1,283.4
     - 51
     - 4,296
   * - u_tracker
     - -35.9 / -336.5
     - 23
     - -28.9 / -232.8
     - 21
     - 3,499
   * - u_core_reset_sync
     - -87.5
     - 1
     - -95.9
     - 1
     - 4
   * - ports
     - +2.0
     - 0
     - -8.9
     - 1
     - 739
   * - u_intake, u_ack_builder, u_passthru, u_dp_reset_sync
     - +16.1 or more
     - 0
     - +0.8 or more
     - 0
     - 4,629

The ten worst paths
-------------------

From ``build/flow_900/gap/release/worst_paths.txt`` (flow/path_summary.py).
Stages are the logic cells between the launching and the capturing register.
Skew is the launch clock's latency minus the capture clock's, which the path
loses. A path from or to a port shows none (``-``), since the latency on the
port's side is that of the register that its budget counts from. Timed again
with that rule on the rebuilt release 1.0 database (DEF 0bd20e16, run
``grade_gap_2``), the ten lines came out as below.

.. code-block:: text

   slack  group       stages cell_ps skew_ps  start -> end; cells by family (flavours)
   -87.5  path delay       8   280.6      -   core_rst_n -> u_core_reset_sync.first; BUF 8 (R 7 SL 1)
   -79.9  core_clk        31  1104.9   55.2   quantum_q[1] -> u_output.skid_first_q[14]; FA 4 OR2 4 BUF 3 INV 3 OA332 3 OR3 3 ... (L 5 R 2 SL 24)
   -74.9  core_clk        28  1093.4   56.4   g_entry[7].room_q[5] -> g_entry[31].owed_q; INV 7 AO32 2 AOI21 2 AND3 2 ... (L 16 R 2 SL 10)
   -67.1  core_clk        31  1064.6   79.0   refresh_limit_q[1] -> g_entry[6].room_q[7]; INV 4 AND3 3 OA21 2 ... (L 10 R 2 SL 19)
   -67.1  core_clk        30  1040.0   96.4   read_word_q[60] -> g_entry[6].room_q[4]; FA 4 AO21 4 INV 2 ... (L 2 R 1 SL 27)
   -66.9  core_clk        31  1074.0   69.2   quantum_q[1] -> g_entry[1].owed_q; INV 9 AND2 3 ... (L 10 R 1 SL 20)
   -66.5  core_clk        31  1050.5   86.3   read_word_q[60] -> g_entry[10].room_q[2]; FA 4 BUF 3 ... (L 1 R 2 SL 28)
   -66.1  core_clk        31  1040.7   94.8   read_word_q[60] -> g_entry[7].room_q[1]; FA 4 BUF 3 ... (L 2 R 1 SL 28)
   -66.0  core_clk        31  1040.1   95.7   read_word_q[60] -> g_entry[5].room_q[1]; FA 4 BUF 3 ... (L 2 R 1 SL 28)
   -65.7  core_clk        31  1074.3   68.3   quantum_q[1] -> g_entry[3].owed_q; INV 9 AND2 3 ... (L 10 R 1 SL 20)

Every core path among them lies inside the grant scheduler (``u_grant_sched``
is left out of the names above). They start at the scheduler's shared
registers (the quantum, the refresh limit, the state word just read) and end
in an entry's grant room or owed flag, through an adder of full adders and a
wide compare. They are already mostly SLVT (up to 28 of 30 stages), so the
flavour swap that the repair would try first has little left to give on
release 1.0's netlist. The clock tree takes 55 to 96 ps from each of them,
because the entries' registers sit behind their clock gates and are reached
earlier than the shared registers.

The reset path is the one that the design review's finding on the shift
constraints describes. Release 1.0's shift constraints give ``core_rst_n`` a
hold check, so eight hold buffers stand between the pin and its synchronizer,
and with the pin's bound now one 1.111 ns period they miss it. The grade's
shift constraints hold the reset pins as the scan protocol does, so that path
needs no hold buffers.

What was not run
----------------

Only SS and FF were timed, at one extraction each. No repair was tried on
these databases, since the grade is a new database, synthesized at its own
period (doc/plan.rst, section The 900 MHz grade).
