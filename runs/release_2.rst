Release 1.1: one make signoff of three databases
================================================

``make signoff`` ran in a fresh clone of 10f4d31 with an empty ``build/``
(run ``release_2``, 21:08 to 23:06 UTC, exit 0). The kit update's files were
made first, then release 1.0's build (final, views, ECO, ECO views) and the
grade's build (final, views, design description) ran side by side. Sign-off
then ran release 1.0's two databases one after the other, beside the grade's,
each with ``--release -j 7``, and the own checks on each netlist.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   4 passed, 0 failed                      (own checks, release 1.0)
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   7 passed, 0 failed                      (own checks and the ECO's targets)
   SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   5 passed, 0 failed                      (own checks and zero banned instances)

Every database came out byte for byte as built in the work tree: release 1.0
DEF 0bd20e16 and netlist 479f04c3, the ECO's DEF b825f41b and netlist
11dba782 (as at release 1.0), the grade's DEF 6293f74a, netlist defbc413 and
GDS fbcfa600. Release 1.0's figures equal ``release_1``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO (raised RC)
     - 900 MHz grade (raised RC)
   * - Setup, worst at SS
     - +20.4 ps
     - +9.8 ps
     - +60.1 ps
   * - Hold, worst at FF
     - +14.8 ps
     - +14.9 ps
     - +15.3 ps
   * - Power on the workload, TT
     - 56.5 mW
     - 57.1 mW
     - 62.3 mW
   * - Static drop, VDD and VSS
     - 0.934 %, 1.241 %
     - 0.988 %, 1.276 %
     - 0.988 %, 1.872 %
   * - Skew at the core_clk port registers, SS
     - 28.2 ps
     - 31.0 ps
     - 41.4 ps
   * - SLVT (own check)
     - 6.9 %
     - 7.3 %
     - 8.6 %

Worst setup and hold paths of each clock, from sign-off's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` (the group ``path delay``
holds the reset pins' bounds). Shift-mode setup has over 6.4 ns everywhere,
and hold at SS over 48 ps.

.. code-block:: text

   release 1.0
   func  SS setup core_clk      79.4 ps  u_grant_sched.quantum_q[1] -> u_grant_sched.u_output.skid_first_q[14]
   func  SS setup dp_clk       151.6 ps  u_passthru.first_data[9] -> scan_out[16]
   func  SS setup path delay    20.4 ps  dp_rst_n -> u_dp_reset_sync.first
   func  FF hold  core_clk      14.8 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   func  FF hold  dp_clk        15.0 ps  u_passthru.out_data[114] -> u_passthru.out_data[117]
   shift FF hold  core_clk      14.8 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   shift FF hold  dp_clk        15.0 ps  u_passthru.out_data[114] -> u_passthru.out_data[117]

   kit-update ECO
   func  SS setup core_clk      61.0 ps  u_grant_sched.read_word_q[60] -> u_grant_sched.g_entry[6].u_entry.room_q[4]
   func  SS setup dp_clk       134.8 ps  u_passthru.first_data[365] -> u_passthru.out_data[365]
   func  SS setup path delay     9.8 ps  dp_rst_n -> u_dp_reset_sync.first
   func  FF hold  core_clk      14.9 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   func  FF hold  dp_clk        15.1 ps  u_passthru.out_data[114] -> u_passthru.out_data[117]
   shift FF hold  core_clk      14.9 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   shift FF hold  dp_clk        14.9 ps  dp_rst_n -> u_dp_reset_sync.first

   900 MHz grade
   func  SS setup core_clk      60.1 ps  gnt_ready -> u_grant_sched.u_output.skid_count_q[1]
   func  SS setup dp_clk       157.8 ps  u_passthru.out_data[9] -> scan_out[17]
   func  SS setup path delay   121.6 ps  dp_rst_n -> u_dp_reset_sync.first
   func  FF hold  core_clk      15.3 ps  u_ack_builder.g_entry[3].stored[35] -> u_ack_builder.g_entry[3].stored[43]
   func  FF hold  dp_clk        15.7 ps  u_passthru.out_data[27] -> u_passthru.out_data[31]
   shift FF hold  core_clk      15.3 ps  u_ack_builder.g_entry[3].stored[35] -> u_ack_builder.g_entry[3].stored[43]
   shift FF hold  dp_clk        15.7 ps  u_passthru.out_data[27] -> u_passthru.out_data[31]

What was not run: ATPG and at-speed test, DRC with a real SRAM layout (the
kit has none), and CI inside this clone (CI ran separately at the final
commit).
