Power by group on the workload
==============================

Sign-off's power check computes the final netlist's power at the typical
corner with extracted parasitics and the activity of its own gate-level run of
``+test=workload``, over the bench's measured window of 2,000 ``core_clk``
cycles (release 1.0 at 1.25 ns and the 900 MHz grade at 1.112 ns in the
bench, with ``dp_clk`` at 1.0 ns in both). It writes one row per instance to
``power/instances.tsv``: internal power, switching power of the nets that the
instance's outputs drive, and leakage. The rows add up exactly to the check's
``power_mw``. We split these rows into groups for the two databases of run
``release_3`` at 4dd6158 (``signoff/rce`` and ``signoff/rce_900``), so that
every figure below is sign-off's own, summed. Nothing was rerun.

Groups
------

.. list-table:: Power on the workload at TT by group, run release_3 at 4dd6158, mW
   :header-rows: 1

   * - Group
     - Instances, grade
     - Release 1.0
     - 900 MHz grade
     - Share, grade
   * - Tracker SRAMs, access (internal and switching)
     - 8
     - 17.70
     - 19.66
     - 31.6 %
   * - Tracker SRAMs, leakage
     -
     - 1.03
     - 1.03
     - 1.7 %
   * - State SRAMs, access (internal and switching)
     - 8
     - 17.40
     - 19.60
     - 31.5 %
   * - State SRAMs, leakage
     -
     - 1.03
     - 1.03
     - 1.7 %
   * - Clock tree of ``core_clk``, buffers and their nets
     - 830
     - 4.01
     - 4.47
     - 7.2 %
   * - Clock tree of ``dp_clk``, buffers and their nets
     - 67
     - 0.71
     - 0.80
     - 1.3 %
   * - Clock gates and the gated nets they drive
     - 336
     - 0.52
     - 0.58
     - 0.9 %
   * - Registers outside the pass-through
     - 11,082
     - 3.60
     - 4.06
     - 6.5 %
   * - Combinational logic outside the pass-through
     - 55,364
     - 1.82
     - 1.99
     - 3.2 %
   * - Pass-through, its flops, buffers and nets
     - 6,612
     - 8.68
     - 9.06
     - 14.6 %
   * - Sum of the groups
     - 74,307
     - 56.48
     - 62.28
     -
   * - Sign-off's ``power_mw``
     -
     - 56.48
     - 62.28
     -

The remainder is 0.000 mW in both: every row with power falls in one group.
Fill, tap, edge and other physical-only cells (364,712 rows in the grade)
carry none. Nets driven straight from a port, such as the root of each clock
and the pass-through's input wires, have no driving instance and are not in
sign-off's figures, so they are in no group either.

The groups map onto sign-off's own split. ``clock_power_mw`` is both trees plus
the clock gates (5.85 mW in the grade), ``sequential_power_mw`` is the registers
plus the pass-through's 1,152 flops (4.06 + 2.77 = 6.82 mW), ``macro_power_mw``
is the four SRAM rows (41.32 mW), and ``combinational_power_mw`` is the rest
(8.29 mW).

Instances were assigned in this order, on ``layout/final.v`` of each run,
which holds the same instances as ``instances.tsv``.

.. list-table:: Assignment of instances to groups
   :header-rows: 1

   * - Group
     - Rule
   * - SRAMs
     - cell ``fakeram_256x64``, tracker when the name begins ``u_tracker.``,
       state when it begins ``u_sender_state.``
   * - Clock tree
     - a buffer or inverter reached from the ``core_clk`` or ``dp_clk`` port
       through buffers, inverters and clock gates only. These are exactly the
       instances named ``clkbuf_*`` and ``sram_clock_buffer_*`` (897 in the
       grade, 1,133 in release 1.0).
   * - Clock gates
     - cell ``ICG*``
   * - Pass-through
     - every instance named ``u_passthru.*``, every buffer or inverter whose
       input is driven by the pass-through or a ``pt_in_*`` port, and every
       cell whose outputs load only the pass-through or ``pt_out_*`` ports
       (the sideband's reset gates, the hold buffers ahead of stage one)
   * - Registers
     - cell ``SDFH*`` and every other flop or latch
   * - Combinational logic
     - everything else: synthesized logic, buffers added by repair, hold
       buffers, port buffers, tie and spare gates

One buffer in release 1.0 (``load_slew11370``) feeds the scan input of the
``dp_clk`` reset synchronizer from the pass-through's chain and was counted
with the pass-through. Otherwise no pass-through cell drives anything outside
it.

Per macro, the Liberty model charges 1.345 pJ on every clock edge whatever
``ce_in`` and ``we_in`` are. That is 2.152 mW per macro at 800 MHz and
2.419 mW at 899 MHz, which is almost all of the access figure:

.. list-table:: SRAM access power, run release_3 at 4dd6158, mW for eight macros
   :header-rows: 1

   * - Part
     - Tracker, release 1.0
     - State, release 1.0
     - Tracker, grade
     - State, grade
   * - Clock pin
     - 17.22
     - 17.22
     - 19.35
     - 19.35
   * - Other input pins
     - 0.06
     - 0.06
     - 0.07
     - 0.07
   * - Read data nets
     - 0.42
     - 0.12
     - 0.23
     - 0.18

The SRAM figures are estimates. They rest on the kit's abstract macro, whose
Liberty is typical only and has no energy that depends on an access.

Bank accesses
-------------

The macro port has ``ce_in`` and ``we_in``. The write buffer drives the write
enable only together with the chip enable, and an enabled cycle always reads
or writes, so the port can't show a cycle with the chip enable asserted and no
access. What it can show is a cycle with the clock running and the chip enable
low. We took the counts from sign-off's kept activity
(``activity/activity.tcl``, the duty of ``ce_in`` and ``we_in`` of each macro
over the window, times 2,000 cycles). No VCD or SAIF was kept, and none was
needed. Every macro clock ran in all 2,000 cycles.

.. list-table:: Accesses per bank in the 2,000-cycle window, run release_3 at 4dd6158 (both databases)
   :header-rows: 1

   * - Bank
     - Tracker reads
     - Tracker writes
     - Tracker idle
     - State reads
     - State writes
     - State idle
   * - 0
     - 250
     - 250
     - 1,500
     - 258
     - 258
     - 1,484
   * - 1
     - 250
     - 250
     - 1,500
     - 258
     - 258
     - 1,484
   * - 2
     - 250
     - 251
     - 1,499
     - 258
     - 259
     - 1,483
   * - 3
     - 250
     - 250
     - 1,500
     - 258
     - 258
     - 1,484
   * - 4
     - 250
     - 250
     - 1,500
     - 258
     - 258
     - 1,484
   * - 5
     - 248
     - 247
     - 1,505
     - 256
     - 255
     - 1,489
   * - 6
     - 250
     - 250
     - 1,500
     - 258
     - 258
     - 1,484
   * - 7
     - 250
     - 250
     - 1,500
     - 258
     - 258
     - 1,484
   * - All
     - 1,998
     - 1,998
     - 12,004
     - 2,062
     - 2,062
     - 11,876

The two databases give the same counts to the cycle. Where an access straddles
an edge of the window the duty gives a tenth of a cycle, and we rounded, so a
count may be one off. The tracker reads match the bench's 999 headers per
1,000 cycles. The state banks see 64 more reads and writes, from the
scheduler's ops.

What could be recovered
-----------------------

These are our own estimates on the figures above. Nothing was built or timed.

.. list-table:: Power that could be recovered without changing the function, 900 MHz grade (release 1.0 in the last column), mW
   :header-rows: 1

   * - Group
     - Means
     - Grade
     - Share of the group
     - Release 1.0
   * - Tracker SRAMs, access
     - a clock gate per macro, enabled by ``macro_enable``
     - 14.52
     - 74 %
     - 12.92
   * - State SRAMs, access
     - the same
     - 14.36
     - 73 %
     - 12.78
   * - SRAM leakage
     - none (the macro has no sleep or retention pin)
     - 0
     - 0
     - 0
   * - Clock tree of ``core_clk``
     - the SRAM clock nets behind the new gates, and fewer small leaves
     - up to 0.57
     - 13 %
     - up to 0.37
   * - Clock tree of ``dp_clk``
     - none (every sink takes every edge)
     - 0
     - 0
     - 0
   * - Clock gates
     - none
     - 0
     - 0
     - 0
   * - Registers
     - clock gates on 17 registers loaded by rare events
     - 0.49
     - 12 %
     - 0.43
   * - Combinational logic
     - Vt swap where slack allows
     - at most 0.09
     - 4 %
     - at most 0.07
   * - Pass-through
     - fewer hold buffers ahead of stage one
     - not estimated
     -
     - not estimated
   * - All groups
     -
     - 30.0
     - 48 % of 62.28
     - 26.6

Without the SRAM gates the rest comes to about 1.2 mW in the grade (1.8 %) and
0.9 mW in release 1.0.

SRAMs. Every idle cycle costs a full clock charge in this model, so a gate on
each macro clock, enabled by the same ``macro_enable`` that drives ``ce_in``,
saves the idle share of the clock pin power: 12,004 of 16,000 bank cycles for
the tracker (75.0 %) and 11,876 for the state (74.2 %), so 0.750 x 19.35 =
14.52 mW and 0.742 x 19.35 = 14.36 mW in the grade. The 16 gates cost well
under 0.03 mW (the grade's 336 gates average 1.7 uW with their nets). The
function is unchanged, because the macro does nothing on a cycle with
``ce_in`` low and the write buffer reads ``macro_read_data`` only in the cycle
after a read. The enable must meet the gate's setup as it now meets the
macro's, and the tree builder must absorb the gate's delay as it absorbs the
tap buffer's today. Neither was checked. A compiled SRAM gates its own clock
when it is not enabled, so on real macros most of this saving would not
exist, and the figure says more about the model than the design. The plan
sizes the grid for ungated SRAM clocks (about 2.3 mW per macro), so gating
would only lower the drop.

Clock tree. With the SRAM gates in place, 75 % of the switching of the 16
``sram_clock_buffer_*`` nets goes (0.75 x 0.18 = 0.13 mW). Of the 677 leaf
buffers of ``core_clk`` in the grade, 95 on the ungated tree drive four sinks
or fewer (133 clock gates and 4 flops in all), and their internal power is
0.44 mW. Hanging those sinks on neighbouring leaves would save up to that
much, with the sinks' own load moving and not going away. How many can move within the skew and slew limits
was not tried. In release 1.0 the same figures are 0.12 mW and 59 leaves with
0.25 mW.

Registers. Of the 1,022 ``core_clk`` flops that take an ungated clock (1.14 mW
in the grade), 683 never changed in the window. We counted only the 453 of
them in 17 registers whose load comes from a rare event: the size-0 grant
queue and its pointers, the configuration copies (quantum, idle and residency
limits, refresh limit), the two error counters in the intake, the reset sweep
address, the eviction guard and the scheduler's read word. Gating them saves
their 0.50 mW less about 17 x 0.43 uW for the gates (the mean of the 130
existing gates whose clock runs in under 1 % of cycles), so 0.49 mW. The
scheduler's copies of the limits load every cycle from the intake's registers
and would need that write's enable, a cycle late. The other 230 quiet flops
(0.25 mW) include ``last_address``, which loads on every read, and were left
out. The 24 spare flops of the grade cost 0.03 mW and stay.

Combinational logic. Standard-cell leakage is 0.10 mW in the grade, 0.08 mW of
it in the 6,372 SLVT cells. If every LVT and SLVT cell took the leakage of its
RVT twin, the saving would be 0.09 mW (0.07 mW in release 1.0). Slack limits
the real figure, and no swap was timed.

Pass-through. Its 576 bits are copied in every ``dp_clk`` cycle with a fixed
latency and no qualifier, so its flops can't be gated, and its 576 long wires
and their repeaters follow from the floorplan. The 1,783 hold buffers ahead
of stage one (0.93 mW in the grade, 1,792 and 0.83 mW in release 1.0) pad the
ports' minimum input delay of 0 against the ``dp_clk`` insertion delay. A
shorter tree to stage one would need fewer of them. The share was not
estimated.

Not run
-------

We did not run OpenROAD's ``report_power`` ourselves, because sign-off's
``instances.tsv`` already adds up to its total. No RTL simulation was run for
the counts, so reads whose data the write buffer overrides were not counted.
Sign-off's power is at TT only. The grouping was done by scratch scripts on
release_3's ``power/instances.tsv``, ``activity/activity.tcl`` and
``layout/final.v``, which are not kept. None of the recovery measures was
built, timed or checked for equivalence.
