Plan of the receive reliability engine
======================================

The receive reliability engine ``rce`` sits in the receive path of a 2x400 Gb/s
HPC NIC that carries one-sided PGAS traffic over lossy Ethernet. Senders pack
many small records into each packet and send only against credit that the
receiver grants. For each of 2,048 senders the engine keeps a 64-record
received bitmap and a state word. It acknowledges every data packet
selectively and grants credit to senders that ask for it. Both ports share the
one engine, which takes one header descriptor per cycle from the receive
parser. The receive payload bus of port 0 also crosses the block on its own
clock.

The engine is one flat block on ASAP7 at 800 MHz, with 16 single-port SRAMs
(``fakeram_256x64``, typical view only) and about 50,000 cells. Its ports,
descriptors, registers and resets are specified in *Interface of the receive
reliability engine*, called the interface page below. The flow now fixes the
die, the macro band, the pins, the power grid and the active-set depth, and
each such figure below names the run record in runs/ that it comes from. A
figure marked as an estimate comes from this plan's own arithmetic or rests on
the typical-only SRAM model.

Units
-----

===================== ========================================================
Module                Job
===================== ========================================================
``rce_intake``        header skid buffer, descriptor decode, global registers and counters, ops into the pipeline, ``hdr_ready``
``rce_tracker``       eight tracker banks, bitmap merge, duplicate and window flags, base advance
``rce_sender_state``  eight state banks, read-modify-write of the state word, write buffers, forwarding, interlocks and the scheduler port
``rce_grant_sched``   active set, pending set, round-robin pick, grant descriptors
``rce_ack_builder``   acknowledgments, configuration read responses, output queue
``rce_passthru``      two ``dp_clk`` stages of the 576-bit payload bus
===================== ========================================================

The SRAM, the clock gate (ICGx1 with its test enable on ``scan_en``) and the
reset synchronizer sit behind the wrappers ``rce_sram_256x64``,
``rce_clock_gate`` and ``rce_sync``. The package ``rce_pkg`` holds the field
positions, the op kinds and ``ACTIVE_DEPTH_DEFAULT = 32``.

Memories
--------

Eight tracker macros hold the received bitmaps and eight state macros the state
words, whose fields are given in section Sender state of the interface page.
Sender s lives at word ``s[10:3]`` of bank ``s[2:0]`` in both arrays, so a
uniform mix of senders spreads evenly over the banks. Tracker bank b and state
bank b form bank pair b, and a header op always reads both. Every write to a
macro goes through that macro's own write buffer, which has two entries and
drains in any cycle in which the macro is not read. Header writes and scheduler
write-backs of one bank share that buffer in order, and every read checks it
youngest entry first, so the macro and its buffer behave as one memory.

Header pipeline
---------------

One op, a data, request-to-send or configuration descriptor, enters the
pipeline per cycle. A descriptor accepted at edge a is in stage Ck in the cycle
after edge a + k when it meets no hold.

===== ==========================================================================
Stage Work
===== ==========================================================================
C0    descriptor in the intake skid buffer
C1    decode, hazard check, address and enables to bank pair ``s[2:0]``
C2    SRAM read data, bank select, forwarding mux, offset = first record - base
C3    record mask, duplicate and out-of-window flags, merged bitmap, consumed edge and demand
C4    trailing-ones count, bitmap shift, base advance, broadcast to the grant scheduler
C5    write data into the write buffers of both macros, response built
C6    ``ack_valid`` at the port
===== ==========================================================================

Ops never stall after C1. Every wait happens at C0, where the intake lowers
``hdr_ready``, or at C1, where an op is held with every younger op behind it,
so an op that has passed C1 reaches the write buffer four cycles later.

Hazards
~~~~~~~

Two ops on one sender give the result of doing them one after the other. The
younger op takes the older op's result instead of the SRAM word as follows.

============ ===================================================================
Distance     Younger op in C2 takes
============ ===================================================================
1            nothing, it is held one cycle at C1 and becomes distance 2
2            the older op's C4 result, straight from its logic
3            the older op's C5 write registers
4 or more    the write buffer, through the normal read
============ ===================================================================

So one sender can still send a header every two cycles. A configuration op on a
state word or bitmap word counts as an op of the sender that it addresses, here
and in the holds of the scheduler port, and an op that writes nothing counts as
in flight until the end of its C5.

Besides the distance-one stall, an op is held at C1 while the write buffer of
its bank is full and takes a C5 write in that cycle, because its read would
stop the drain and the buffer would overflow. The scheduler can also hold ops
at C1 by sender, by bank after 8 cycles of waiting, and for an eviction (see
Scheduler port).

The intake lowers ``hdr_ready`` only when a write buffer, the acknowledgment
queue or the scheduler's queue of zero-size grants could really overflow. It
counts what can still arrive in each and not every write in flight, because
that would cost about a tenth of the throughput (see Throughput below). Across
the two streams, at most one op per sender is in flight from its read until
its write is in the write buffer, except header after header, which forwards.

Grant scheduler
---------------

The active set has ``ACTIVE_DEPTH`` entries, and the specification allows 32
to 96. The first synthesis came to 51,754 cells at 32 entries and 72,043 at
64, about 630 cells an entry, so the smallest depth allowed is the one nearest
50,000 cells, and ``ACTIVE_DEPTH`` is 32 (runs/first_synthesis.rst). Each
entry holds a sender ID with its credit edge G, demand D, base B, consumed edge
C and limit code L, and a flag for an owed zero-size grant.

Each cycle in which the grant link can take a descriptor, the scheduler picks
one eligible entry round-robin and sends its grant (eligibility and size are
defined in section Grants of the interface page). Every entry computes its own
grant and next state from its registers, so the pick only selects, and the
pick, the grant mux and the entry update close in one cycle. One sender can
therefore be granted on consecutive cycles. An entry that owes a zero-size
grant joins the same round-robin order.

While a sender is resident, its entry owns G and D, and the SRAM copies are
stale. The pipeline owns B, C and L and mirrors them into the entry by the C4
broadcast of absolute values, so a pick and a broadcast on one entry in one
cycle are both applied. For a request-to-send the entry gets the request edge
and computes the want from its own credit edge.

For a sender that is not resident, the pipeline updates D in the SRAM word. At
C4 the scheduler allocates a free entry with that word's values only while the
pending set is empty and no admission is under way. Otherwise it sets the
sender's bit in the 2,048-bit pending set, so a new request never overtakes a
pending sender. A free entry admits the next pending sender round-robin by
sender ID with a read of its state word. Every admission clears the pending
bit, and one that reads a zero demand allocates nothing.

An entry leaves the active set by a write-back of its state word in four
cases. It retires when D is 0 and it owes no zero-size grant. It is evicted
when a sender is pending and the entry has been ineligible for ``IDLE_LIMIT``
consecutive cycles, or resident for ``RESIDENCY_LIMIT`` cycles, eligible or
not, so busy senders cannot hold every entry while others starve. After these
two evictions the sender becomes pending again if its D is nonzero. The fourth
case is a configuration access (below). An eviction of any kind starts only
while the zero-size-grant queue has room, since it may leave such a grant to
send.

A write-back freezes its entry from the cycle in which ``sop_valid`` rises.
The frozen entry is never picked, but it still applies the broadcasts of ops
of its sender that had passed C1 before ``hold_valid`` stopped the rest. The
pipeline accepts the write only when none of those ops is left, and
``sop_wdata`` follows the entry up to that edge, so the word written holds
every grant and every request. The outcome is decided at the accept edge. A
retirement is cancelled there, and the entry stays and thaws, if D is nonzero
or a zero-size grant is owed. An eviction always goes through, and if the entry
owes a zero-size grant at that edge, the grant is queued with the credit edge
just written. The entry is then freed. The scheduler has one op outstanding at
a time, a configuration eviction first, and otherwise write-backs and
admissions take turns.

A configuration access to a state word waits at C1 with ``evict_req`` raised.
A resident sender's entry is written back as above, and ``evict_done`` follows
one cycle after the sender is seen to be neither resident nor in a scheduler
op. Older ops of the same sender can still reach C4 in the two cycles after
that, so while ``evict_req`` is raised for a sender, and for two cycles after
``evict_done``, a request-to-send of that sender that would take a free entry
sets its pending bit instead. The access then works on the SRAM word and at C4
broadcasts the word's values after the access (kind 2), which sets the pending
bit if the demand is nonzero. Configuration thus never sees or leaves a stale
credit edge.

Scheduler port
--------------

The header pipeline (``rce_sender_state`` and the units around it) and
``rce_grant_sched`` meet at this port, on ``core_clk``. A broadcast is made in
the cycle in which an op's C4 logic runs, and the scheduler applies it at the
edge that ends that cycle. Directions are the scheduler's, and its parameter
``ACTIVE_DEPTH`` defaults to ``ACTIVE_DEPTH_DEFAULT``.

=========================== === ===== ==========================================================
Signal                      Dir Width Meaning
=========================== === ===== ==========================================================
``clk``                     in  1     ``core_clk``
``rst``                     in  1     synchronized core reset, active high, synchronous
``scan_en``                 in  1     test enable of the clock-gate wrappers only
``quantum``                 in  5     ``QUANTUM``, where 0 and values above 16 act as 16
``idle_limit``              in  16    ``IDLE_LIMIT``
``residency_limit``         in  16    ``RESIDENCY_LIMIT``
``bc_valid``                in  1     a C4 broadcast in this cycle
``bc_kind``                 in  2     0 data, 1 request-to-send, 2 configuration access to a state word, done
``bc_sender``               in  11    sender of the op
``bc_base``                 in  16    new base for data, else the word's base
``bc_consumed``             in  16    new consumed edge for data, else the word's
``bc_limit``                in  4     the word's limit code
``bc_credit``               in  16    credit edge as the pipeline read it (stale for a resident sender)
``bc_demand``               in  12    demand after the op (request-to-send: max(D, want) against ``bc_credit``)
``bc_adds``                 in  1     request-to-send: ``bc_demand`` is above the word's old demand
``bc_request_edge``         in  16    request-to-send: E
``zero_room``               out 1     the zero-size-grant queue has room for every op that can be in C1 to C4
``sop_valid``               out 1     a scheduler op, held with ``sop_write`` and ``sop_sender`` stable until accepted
``sop_write``               out 1     1 for a write-back, 0 for an admission read
``sop_sender``              out 11    sender of the op
``sop_wdata``               out 64    the entry's full state word {L, D, G, C, B}, which follows the entry up to the accept edge
``sop_accept``              in  1     at the edge ending this cycle the read goes to the macro, or the write enters the write buffer
``sop_rvalid``              in  1     admission read data, in the cycle right after the accept cycle
``sop_rdata``               in  64    admission read data, write buffer already forwarded
``sop_starved``             out 1     ``sop_valid`` has waited 8 cycles or more
``hold_valid``              out 1     ops of ``hold_sender`` wait at C1
``hold_sender``             out 11    sender held
``evict_req``               in  1     a configuration op on the state word of ``evict_sender`` waits at C1
``evict_sender``            in  11    sender to evict
``evict_done``              out 1     ``evict_sender`` is neither resident nor in a scheduler op, so its write-back, if any, is in the write buffer
``gnt_valid``               out 1     grant link, from the scheduler's own two-entry skid buffer
``gnt_ready``               in  1     grant link
``gnt_data``                out 64    grant descriptor
=========================== === ===== ==========================================================

For ``hold_valid``, a scheduler op is waiting or in flight until the pipeline
accepts it for a write-back, and for a read until the entry is allocated or the
admission is dropped. ``evict_req`` stays high until ``evict_done``. The
eviction sets no pending bit, because the configuration op sets it at its C4.
At a broadcast the scheduler acts as follows, where D' and G' include any pick
in the same cycle.

=============================================================== ==================================================================
Broadcast                                                       Action
=============================================================== ==================================================================
data, resident                                                  the entry takes ``bc_base``, ``bc_consumed`` and ``bc_limit``
request-to-send, resident                                       want = E - G' as a signed difference clamped to 0 to 4,095, D = max(D', want), and a zero-size grant is owed if D stays D'
kind 2, resident                                                cannot happen, because the entry was evicted first, and an assertion flags it
request-to-send, ``bc_adds``, ``bc_demand`` > 0, not resident   allocate a free entry with ``bc_base``, ``bc_consumed``, ``bc_credit``, ``bc_demand`` and ``bc_limit`` if the pending set is empty, no admission is under way, an entry is free and no configuration eviction of this sender is under way, else set the pending bit
request-to-send, no ``bc_adds``, not resident                   put a zero-size grant with credit edge ``bc_credit`` into the zero-size-grant queue, which drains into the grant link ahead of picks
kind 2, ``bc_demand`` > 0, not resident                         set the pending bit
=============================================================== ==================================================================

The pipeline keeps these rules.

- It accepts a scheduler op only when no op on the state word of
  ``sop_sender`` is between C2 and C5, and never during the reset sweep. A
  write-back also needs a cycle in which no C5 write enters that bank's buffer
  and, if the buffer is full, no header read of the bank. An admission read
  needs the bank's read port and a buffer that can take that cycle's C5 write
  without draining.
- It holds at C1 every op of ``hold_sender`` while ``hold_valid`` is high,
  configuration accesses to that sender's words included, and every op of bank
  ``sop_sender[2:0]`` while ``sop_starved`` is high, and it gives the starved
  op the port.
- For a configuration access to a state word it raises ``evict_req`` at C1 and
  holds the op there until ``evict_done``. At its C4 it broadcasts kind 2 with
  the word's values after the access.
- Every read of a state word, by a header op or an admission, sees the write
  buffer, youngest entry first. Write-backs and header writes of one bank go
  through one ordered buffer.

The pipeline model (*Model checking of the ordering rules*, section Findings and
decisions) found four faults in this port as first specified, and the rules
above carry its decisions: the admission read waits for room in the write
buffer, ``hold_sender`` holds configuration accesses too, the write-back takes
the entry's word at the accept edge with the entry frozen from the rise of
``sop_valid``, and a configuration access never meets an entry that was
allocated behind its eviction. For the last one the model holds the access at
C1 while an older op of the same sender is between C2 and C4, whereas the RTL
lets the access go and turns that op's allocation into a pending bit, as
described above. The model checks only its own form, so the RTL's form rests
on the bench's ``hazards`` run, which replays the model's trace. The model also
raises no eviction for an entry that owes a zero-size grant, so the grant
queued at an eviction is covered by the bench alone.

Clocks, modes and resets
------------------------

========== =================================== ===========
Clock      Functional                          Scan shift
========== =================================== ===========
core_clk   1.25 ns                             10 ns
dp_clk     1.00 ns, asynchronous to core_clk   10 ns
========== =================================== ===========

The modes ``func`` and ``shift`` have an SDC each. Setup uncertainty is 30 ps
and hold uncertainty 10 ps on both clocks, with 5% OCV on cells and nets and
10% on the typical-only SRAM model. Setup is timed at SS (0.63 V, 100 C) and
hold at SS and FF. Nothing crosses between the clocks, so no constraint relates
them. The only exception is each reset pin's path into its synchronizer.

Each reset pin passes a two-flop synchronizer of scan flops on its own clock,
and everything behind it is reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset. The synchronized reset gates ``hdr_ready``,
``gnt_valid`` and ``ack_valid`` at the port and forces every clock-gate enable
on. A core reset clears every register, including ``CTRL.ENABLE``, and then
sweeps zeros through the 16 SRAMs in parallel. Until software sets the bit
again, data and request-to-send descriptors are dropped and counted, so a
sender whose state was lost is neither acknowledged nor granted. A dp reset
clears only the sideband bits of the pass-through stages, and each reset alone
leaves the other domain running. Section Resets of the interface page gives
the exact edges and the minimum pulse of 4 cycles.

Scan and clock gating
---------------------

Every flop is a scan flop. The flow swaps each flop for its scan twin after the
floorplan and stitches the chains by location after the first global
placement. Chains 0 to 15 are on ``core_clk`` with 690 to 692 flops each, and
chains 16 and 17 hold the 1,154 flops on ``dp_clk``, 577 each, so no chain
mixes clocks (runs/placement.rst). ``scan_en`` gets its own buffer tree.

Clock gates sit on the active-set entries, the pending set, the pipeline
registers and the acknowledgment queue, with ``scan_en`` as their test enable
so that every flop shifts. The SRAM clocks are not gated and hang on the
register tree. Flops and clock buffers are RVT, and SLVT is held to at most 32%
of cells.

Size
----

The first synthesis gives the figures below (runs/first_synthesis.rst). We had
estimated 52,000 cells with 12,500 flops.

=============================== ===================
Figure                          First synthesis
=============================== ===================
standard cells                  51,754
flops                           12,210
clock gates                     336
standard-cell area              7,743.0 um2
macro area, 16 x 16.72 x 42.0   11,235.8 um2
RVT, LVT, SLVT                  86.3, 6.9 and 6.8%
=============================== ===================

The floorplan stage derives the die from these areas at the specification's
53% starting utilization and 1.5:1. It solves for a die of that aspect with a
margin of 2.16 um on every side for the pins, then rounds the core to whole
row pairs and sites. The core is 233.010 by 153.900 um (4,315 sites of
0.054 um and 570 rows of 0.27 um), and the die is 237.330 by 158.220 um,
exactly 1.5:1, at 52.92% starting utilization (runs/placement.rst). That die
is frozen for every database (``DIE_SIZE``), so the starting utilization
follows the netlist: 53.96% for release 1.0 since the grant scheduler's
room grew to 16 bits (runs/grant_room.rst).

Layout adds taps, repair buffers and the hold buffers. The detailed placement
on the frozen grid holds 62,109 cells (9,197.3 um2), 57.0% of the core with the
macros (runs/grid_ir.rst). The hold buffers at the 1,184 SRAM inputs are still
an estimate of 2,400 to 5,900 cells, and every input port needs some too
(runs/clock_tree.rst).

Floorplan
---------

::

               north: grant and acknowledgment pins
     +-------------------------------------------------------+
     |  intake       merge datapath      grant scheduler,    |
     |                                   acknowledgments     |
     |     +--T0-|ch|-S0--T1-|ch|-S1--T2-|ch|-S2--T3-|ch|-S3 |
  W  | s1  |                  corridor                 | s2  |  E
     |     +--T4-|ch|-S4--T5-|ch|-S5--T6-|ch|-S6--T7-|ch|-S7 |
     +-------------------------------------------------------+
               south: clocks, resets and scan, at the channels

The macros form a band along the south edge in two rows of eight, unrotated so
that their M4 pins stay on a vertical edge. The tracker macros are mirrored
(MY) and the state macros are not (R0). Each of the four columns is a tracker
macro with its pins facing east, a channel and a state macro with its pins
facing west, and the columns abut back to back. The flow gives each end strip
at least 12 um and the channels what is left, rounded down to sites, so the
channels are 18.738 um wide and the strips 12.096 um (runs/placement.rst). A
column is 16.72 + 18.738 + 16.72 = 52.178 um wide, the band is 208.712 um wide,
and it starts at x = 14.256 um. Bank b sits in the upper row and bank b + 4
below it, so both bank pairs of a column share its channel, which holds their
address and data registers and write buffers. The bank data runs vertically on
M5 and M7 over the macros of its column, which their obstructions leave free.

The macros' M4 supply stripes lie 0.048 um above multiples of 0.384 um (six M6
pitches) inside the macro. The lower row's origin is therefore placed 0.048 um
below an M6 track, at y = 2.208 um, which puts every stripe of that row on an
M6 track. The upper row lies a whole number of M6 pitches above it, the fewest
that leave 10 um between the rows. That is 813 x 0.064 = 52.032 um, so the
upper row sits at y = 54.240 um, and its stripes fall on M6 tracks too. The
corridor between the rows is 10.032 um high, runs the width of the core and
holds no rows, so no rails or rail stacks. The first floorplan of *Receive
reliability engine: architecture* (section Floorplan) put the upper row
42.048 um above the lower, which leaves no corridor at all with macros 42.0 um
tall.

The band reaches y = 96.240 um, which leaves 59.82 um of core to the north. The
pass-through flops are placed first, in bit order, each in the row of its pins,
stage one in the west strip and stage two in the east strip. The rest of the
logic is placed by timing-driven global placement in the channels and north of
the band, with no region set for any unit.

Pins
~~~~

====== ========= ====== ===== ==============================================
Edge   Length    Pins   Layer Place
====== ========= ====== ===== ==============================================
West   158.22 um 576    M6    pass-through in, across the band
West             130    M4    header link, north of the band
East   158.22 um 576    M6    pass-through out, at the heights of the inputs
North  237.33 um 196    M5    grant (66) and acknowledgment (130) links
South  237.33 um 41     M5    clocks, resets and scan, in the strips and channels
====== ========= ====== ===== ==============================================

The pass-through pins sit in bit order from the south, data bits 0 to 511 and
then sideband bits 0 to 63, and bit i leaves at the height at which it enters.
The flow writes this pin order out for integration. *Integration notes for the
receive reliability engine* gives every pin's place.

Pass-through tracks
~~~~~~~~~~~~~~~~~~~

The bus crosses the band on M6, the one horizontal signal layer that the
macros leave free, with M5 and M7 for its short vertical jogs. The floorplan
takes every M6 track across the band that no rail via stack closes, which is
every track in the corridor and, over the rows, every track more than 0.075 um
from a rail. There are 742 of them, against 734 by the plan's track arithmetic
(estimate), and the 576 bits take 576 of them, spread evenly from the south
(runs/placement.rst). Routed globally on its own, with the grid, macros and
pins in place, the bus overflows no layer (runs/passthru_route.rst).

With the rest of the design, the bus keeps its tracks only if it goes first.
Routed with no priority, its long nets put barely half of their wire on M6,
so the long nets are now kept to M5 to M7 and routed first (see Clock tree and
routing).

Power grid
----------

Standard-cell rails are M1 and M2 followpins. Straps are on M8 (horizontal) and
M9 (vertical) only, and M3 to M7 carry signals. The grid below was frozen after
its drop was run on the placed floorplan (runs/grid_ir.rst).

====== ========================================================= ========== ==============
Layer  Where                                                     Width, um  Pitch of each
                                                                            net, um
====== ========================================================= ========== ==============
M8     rows, midway between neighbouring rails, the nets in turn 0.14       0.54
M8     macros, midway between their M4 supply stripes            0.20       0.768
M8     corridor (18 straps) and die margin south of the core     0.46       1.0
       (4 straps), packed
M9     everywhere, out to the die edge                           0.96       4.0
====== ========================================================= ========== ==============

No M8 strap may lie over a rail, because the grid generator drops any via
stack whose footprint meets a shape on a layer that the stack passes, so the
row straps run between the rails. The macro grids keep their halo at the sides
but none to the north and south. The corridor's straps then run its full
height, and every M9 strap that crosses a macro's north or south edge joins
the macro's M8 to the rest. The M8 band in the south margin ties the south ends
of all M9 straps together, so the lower macro row and its channels are fed
from both sides. Via stacks from the rails and from the macros' stripes to M9
keep two columns of cuts at a 0.114 um pitch.

The band draws far more than the rest. With ungated clocks each macro's
Liberty energy gives about 2.3 mW at 800 MHz, which covers the specification's
2.0 mW per macro, and that SRAM power is taken from Liberty and not added again
on top. The drop stage's power report puts the macros at 36.7 mW and the block
at 92.5 mW at the typical corner, with an activity of 0.1 on every input
(estimate).

The feed points model the bumps as 16 um pads on one lattice of 25 um centred
on the die, ten columns by six rows. VDD takes the sites in even columns and
rows and VSS those in odd ones, so each net's bumps are 50 um apart, the other
net's lie half a pitch away both ways, and each net has 15. Each pad feeds its
net on the M9 straps under it, 228 points for each net, which the drop stage
(``make ir``) writes and ``make power-sources`` copies into
signoff/rce_power.toml for every database. The drop is judged at the typical
corner (0.70 V), with 0.4 ohm a square on M8 and M9, which the platform leaves
without resistance. This plan replaced a first one in which each net's 50 um
array was centred on its own, which gave VDD 20 bumps and VSS 12 and left the
west and east strips 43.7 um from the nearest VSS bump (runs/bump_plan.rst).

.. list-table:: Static drop at sign-off, release 1.0's database
   :header-rows: 1

   * - Net
     - Drop, % of 0.70 V
     - Worst place
     - Run
   * - VDD
     - 0.926
     - a repair buffer at (136.7, 56.4) um
     - release_1
   * - VSS
     - 1.236
     - a repair buffer at (13.0, 57.2) um
     - release_1

Sign-off takes the workload's switching from the bench, so these figures are
not estimates of activity, but they still rest on the typical-only SRAM model.
Both are within the specification's 2.5% per rail. The block is flat, so its
drop counts from the feed points down to the rails, and whatever the chip
drops above the feed points adds to it.

The two nets draw the same currents, but they don't see the same grid and
bumps at the east end of the west strip. There the rows stop at 13.176 um
against the halo of tracker macros 0 and 4, and the strip's third VSS strap
(x = 13.16 um) has no rail stacks, because it runs past the row ends. The last
4 um of each VSS rail therefore hangs from the stacks at x = 9.16 um, against
2 um for VDD, while the nearest VSS bumps lie 25 um east. Sign-off's worst VSS
pin is at that spot in both databases, and its drop follows the current drawn
there (0.25 mW in release 1.0, 0.41 mW in the grade) rather than the block's
power. That is why the grade's VSS came out at 1.87 % against an estimate of
1.41 %. With those stacks added in a trial, VSS drops about 1.2 times VDD in
both databases, from the bump sites alone, and the nets match when fed at the
same sites (runs/vss_drop.rst). We therefore scale VDD with the block's power
and take VSS as the larger of 1.2 times VDD and the west strip's spot, which
on two databases is about 1.7 mV plus 28 mV per mW drawn in the strip's last
4 um at y = 54 to 70 um. The grid is frozen in every delivered database; a
later grid should give that strap its stacks.

Timing budgets
--------------

A core cycle leaves 1,250 - 30 = 1,220 ps after setup uncertainty, and a
``dp_clk`` cycle 970 ps. Every link signal is registered at the block edge, and
a ready input reaches only its two-entry skid buffer.

==================================== ========= ============ ====================================================
Path                                 Budget ps Estimate ps  Made of
==================================== ========= ============ ====================================================
header inputs to first register      720       about 250    1,250 - 500 - 30, the intake sits by the pins
``hdr_ready`` to its pin             720       about 300    clock latency, clock to output, pin driver
grant and response links             570       about 300    1,250 - 650 - 30, the builders sit under their pins
pass-through in to stage one         570       about 100    1,000 - 400 - 30
stage two to pass-through out        520       about 100    1,000 - 450 - 30
pass-through stage to stage          970       about 220    200 um of M6 with one driver
SRAM read into C2                    1,220     about 710    240 SRAM, 150 wire to the datapath, 70 bank select, 40 forward mux, 200 offset, 10 setup
distance-two forward                 1,220     about 810    60 launch, 250 trailing ones, 200 base add, 60 wire, 40 mux, 200 offset
address fan-out to farthest macro    1,220     about 690    250 decode and hazard check, 350 buffered wire, 90 launch and setup
one-cycle pick with entry update     1,220     about 900    eligibility, 32-way round-robin pick, grant mux, entry update
==================================== ========= ============ ====================================================

The estimates above are hand arithmetic. The SRAM read of 218 ps comes from
the typical-only model and is taken with 10% derate as 240 ps. The flow's runs
give the worst setup slack at SS in the functional mode:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack at SS
     - Record
   * - detailed placement, ideal clocks
     - +76.5 ps on core_clk, +129.6 ps on dp_clk
     - runs/placement.rst
   * - the same on the frozen grid
     - +184.2 ps on core_clk, +211.4 ps on dp_clk
     - runs/grid_ir.rst
   * - routed and extracted
     - +62.1 ps
     - runs/routing.rst

The tightest paths turned out to be the pending set's search for the next
sender to admit (``u_grant_sched.u_pending``), at placement and after routing,
and not the one-cycle pick.

Clock tree and routing
----------------------

The trees of ``core_clk`` and ``dp_clk`` are built on the detailed placement
from RVT buffers (BUFx12 and BUFx12f, with a BUFx16f root), in clusters of at
most 30 sinks, with a skew limit of 25 ps and clock wires priced on M5, where
the trunks run. The 16 SRAM clock pins are taken off ``core_clk`` while the
tree is built, because the tree builder would give them a tree of their own,
unbalanced against the registers around them. Afterwards each SRAM clock pin
gets a buffer of its own beside the macro. Its input is the tree net within
60 um, out of the ten best tried with three buffer sizes, that brings the
macro's arrival nearest the mean arrival at the registers. Nets that clock a
register on a port path are passed over, so the port registers stay at the
mean. The ``core_clk`` tree reaches 11,056 sinks through 1,147 buffers with
22.4 ps of skew at SS, the ``dp_clk`` tree 1,154 sinks through 65 buffers with
5.1 ps, and the SRAM clocks arrive within -40 to +14 ps of the mean
(runs/clock_tree.rst).

Where no tree net lies within the reach, the stage takes the nearest nets
beyond it and logs it. This happened only in the grade's first build, at bank
7's state SRAM, which sits at the band's south-east corner. Every ``core_clk``
register within 60 um of its clock pin is behind a clock gate, so its taps
are nets whose leaf buffers stand north of the band. In the grade as released
the stage found four within reach, the nearest 54.7 um away (29.5 um in
release 1.0), and hung the macro on ``clknet_leaf_135_core_clk`` through 57.6
um of wire. Its clock arrives 3.9 ps before the register mean at SS and 0.8 ps
after it at FF, and none of its slacks is the worst of the 16 macros, so the
tap stands (runs/sram_clock_900.rst). A later rebuild should measure the reach
from the nearest pin of each tree net rather than from its driver, because a
leaf net's wire already runs to the clock gates in the channels.

After the tree, every switching port gets a buffer of its own, and setup and
hold are repaired at SS and FF in both modes, with 15 ps of hold margin for the
routes to come. Signals are routed on M2 to M7 and clocks on M4 to M7, with a
quarter of each layer held back for the detailed router. The long nets of the
pass-through (over 20 um of pin span) keep to M5 to M7 and are routed first,
each with a length limit of 1.5 times its span plus 5 um, so they take the
reserved M6 tracks before the rest. Repair then runs twice on the global
routes, with 20 ps of setup margin, each round followed by legalizing and an
incremental global route. The detailed router runs on a fixed 4 threads,
because its result depends on the count. Nets that its wires leave over the
slew limit are repaired on extracted parasitics and routed again, and a net
that repair cannot bring under the limit gets wires of twice the width and
spacing. Fill is plain filler cells, without decaps. In the final run 79.8% of
the bus's long wire lies on M6, and the detailed router ends with no violation
(runs/routing.rst).

Throughput
----------

On a uniform mix each macro is read in 1/8 of the cycles and written in 1/8,
and a write drains in the first cycle in which its macro is not read. A small
Markov chain of one two-entry buffer finds it full when a third write arrives
in about 4.5 x 10^-5 of the cycles, so the eight banks stall the intake in
about 3.6 x 10^-4 of the cycles. The engine takes about 0.9996 headers per
cycle, and scheduler ops and the rare holds bring that to about 0.999
(estimate). If the intake counted every write in flight as if it were
buffered, it would stall in about a tenth of the cycles. Grants go out one per
cycle while any entry is eligible. The bench's ``workload`` run measures 999
headers and 1,000 grants per 1,000 cycles, against the specification's 990.

One sender is bounded by its credit loop instead. Its credit edge never passes
base + 64, so at most 64 of its records are granted and not yet received. With
n records per header and a loop of L cycles from the acceptance of a header,
through the grant that it frees, to the acceptance of the sender's next header,
one sender gets at most 64 / (n x L) headers per cycle. The engine's share of
the loop is 8 cycles, from acceptance at edge a to the grant's transfer at edge
a + 8 at the earliest. The scheduler applies the C4 broadcast at edge a + 5,
works out the entry's room in the next cycle and picks the grant into the
output buffer at edge a + 7. With n = 16 the shortest loop, L = 9, gives 0.44
headers per cycle. The bench's ``single`` run measures a mean loop of 9.1
cycles with its sender's own turnaround, and 440 headers per 1,000 cycles,
which is its bound.

The 900 MHz grade
-----------------

The grade is the same RTL with ``core_clk`` at 900 MHz (1.111 ns) and
``dp_clk`` at 1.0 GHz, on release 1.0's die, pins, pin order and bump plan, so
that the chip takes it in the same place. It is a new database, built on the
updated kit from synthesis on. The flow is the release's, with ``GRADE=900`` on
make's command line, which changes only these settings:

- the constraints, constraints/func_900.sdc and constraints/shift_900.sdc, in
  build/flow_900
- the kit update's banned masters, dont-use from synthesis on
- the wire estimates and the extraction rules at +8 % capacitance, from
  synthesis on, and sign-off's corners at the same rules
- the die, fixed at release 1.0's 237.330 by 158.220 um instead of being
  sized from the netlist
- the spare cells below
- a clock-sink ECO on the routed database (``make clock-eco GRADE=900``),
  whose result is the grade's database: a leaf clock net with a clock pin
  above 54 ps at TT gives its sinks more than 20 um from the leaf buffer to
  the nearest sibling leaf within 20 um, or to a new leaf buffer of the same
  cell on the same parent net. Sign-off holds clock pins to 60 ps at TT, and
  the tree builder had hung three of the grade's registers on leaf buffers
  38 to 45 um away (runs/release_8.rst).

The functional constraints differ from release 1.0's in the period and in the
reset pin's bound of one period, which follows the period. The shift
constraints differ in the reset pins. The scan protocol holds both reset pins
high throughout shift, and the synchronizers' first stages take scan data in
that mode, so the grade gives the reset pins the functional mode's treatment
(a bound of one period and no hold check). Release 1.0's shift constraints
timed them as data inputs with a 0 ps hold budget, which put hold buffers
between each pin and its synchronizer.

Timing at 1.111 ns
~~~~~~~~~~~~~~~~~~

A core cycle leaves 1,111 - 30 = 1,081 ps after setup uncertainty. The port
budgets stay as released in time, so the part inside the block shrinks by the
139 ps that the period loses.

==================================== ========= ============ ====================================================
Path                                 Budget ps Estimate ps  Made of
==================================== ========= ============ ====================================================
header inputs to first register      581       about 250    1,111 - 500 - 30
``hdr_ready`` to its pin             581       about 300    clock latency, clock to output, pin driver
grant and response links             431       about 300    1,111 - 650 - 30
pass-through, both ends and between  -         -            as released, since ``dp_clk`` is unchanged
SRAM read into C2                    1,081     about 710    as in Timing budgets
distance-two forward                 1,081     about 810    as in Timing budgets
address fan-out to farthest macro    1,081     about 690    as in Timing budgets
grant scheduler entry update         1,081     about 1,100  measured on release 1.0's netlist (runs/grade_gap.rst)
==================================== ========= ============ ====================================================

Release 1.0's database timed at 1.111 ns misses by 79.9 ps (97.1 ps for the
ECO at the raised capacitance), on 782 endpoints, 733 of them in the grant
scheduler (runs/grade_gap.rst). The worst paths run from the scheduler's
shared registers (quantum, refresh limit, the state word just read) through an
adder and a wide compare into an entry's grant room or owed flag, 28 to 31
stages of which up to 28 are already SLVT. The clock tree takes another 55 to
96 ps from them, since the entries' registers sit behind their clock gates.
The reset pin's path misses too, through its eight shift-mode hold buffers.

We close these paths by the following means, in this order.

1. Synthesis at the grade's period on the updated kit. Release 1.0's netlist
   was mapped for 1.25 ns, and a flavour swap has little left to give on its
   worst paths, so the grade is synthesized afresh with the 1.111 ns
   constraints and the banned masters barred.
2. Repair at SS and FF after the tree and at global route, with the release's
   margins, with SLVT allowed up to the specification's 32% of cells.
3. The corrected shift constraints, which take the hold buffers off the reset
   pins' paths.
4. The clock tree as released (BUFx12 tree with a 25 ps skew bound, SRAM clocks
   on their own buffers). If the entries' early capture still binds after
   repair, the next step is useful skew on the shared registers' leaf nets
   (insert_buffer on the capture side), not a new tree.

The grant scheduler's cells are spread over the north band because its
entries read the shared registers and each feeds the grant mux. We set no
region for it: a fence would need channels for the clock and repair buffers,
which join no group, and the band leaves only 59.8 um north of the macros.
The floorplan, macros and pins are fixed by the outline, so nothing there
moves. If the three means above leave the scheduler's paths failing, the
record shows each attempt with its slack before any RTL change is weighed.

Power and drop at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

About four fifths of the block's switching power is on ``core_clk`` (every
register but the pass-through's and the SRAMs), so the 12.5 % rise in
frequency and the 8 % rise in wire capacitance give about 56.5 x (0.2 + 0.8 x
1.125) x 1.03, or 64 mW, against 56.5 mW for release 1.0 (estimate). The drop
scales with it, from 0.93 % and 1.24 % to about 1.06 % and 1.41 % on VDD and
VSS, on the unchanged bump plan and grid, within the 2.5 % per rail.

Spare cells
~~~~~~~~~~~

Release 1.0's databases have no spare cells, so a fix after tape-out needs
every layer. The grade and the grade with the grant hold have them, so that a
small logic fix can be made in the metal layers alone. Each of twelve groups
holds two NAND2, two NOR2, two INV, one BUF, one AOI22, one OAI22, one NAND3,
one XOR2 and two scan flops, all RVT and of the smallest drive the flow
allows, with a tie cell of its own on every input. The groups are spread over
each unit's registers from west to east: four for the grant scheduler, two
each for the sender state, the tracker and the pass-through, and one each for
the intake and the acknowledgment builder. They are placed after global
placement, at the centre of their unit's share of registers, and the detailed
placement legalizes them. The gates are dont-touch, so repair neither sizes
nor removes them. The flops take their unit's clock and ``scan_en``, and the
stitch stage puts them into the chains, so they shift and are tested like
every other flop. The 168 cells cost about 20 um2 of the core.


The grant hold
--------------

``CTRL.GRANT_HOLD`` (Interface, Grant hold) comes after release 1.1 and is
delivered in a database of its own, the grade built from the changed RTL. The
RTL of the other databases stays as it is, and the change is a patch in eco/
that make applies to a copy of the RTL, the reference model and the
testbench. Release 1.0's two databases and the grade are built from the
unpatched files.

The hold acts on the pick and nowhere else. The output stage already lowers
``pick_enable`` when its skid buffer is full or a size-0 grant is queued, and
the hold joins that term. With ``pick_enable`` low no entry sees a pick, so no
credit edge or round-robin pointer moves, while the size-0 queue, the entries'
eligibility, their idle and residency counts and every scheduler op carry on
unchanged. An eligible entry refreshes its idle deadline, so a held entry is
never given up as idle.

Exactly two registers lie on the hold's path, and the equivalence check at
sign-off compares them register for register, so they are fixed here, ahead of
the RTL and the layout:

============================== ========================== ===========================================
Register                       Loads                      Placed near
============================== ========================== ===========================================
``u_intake.grant_hold``        the write of CTRL bit 1    the configuration decode at C1
``u_grant_sched.grant_hold_q`` ``grant_hold``, each cycle the grant output stage and its pick enable
============================== ========================== ===========================================

Both reset to 0 with the core reset. The second register takes the wire
between the intake and the scheduler off the pick, which lies on the grade's
worst paths (the grant link's ready into its skid buffer, +60.1 ps in run
release_2). With a write carried out at edge w, the intake's register is 1
after edge w, the scheduler's after edge w + 1, and the last pick that can
still happen is the one taken into the output buffer at edge w + 1. The
output buffer holds two grants, which gives the bounds in the interface.

A read of ``CTRL`` returns the intake's register, so it shows a write from
the next descriptor on, one cycle before the pick sees it.

Layout
~~~~~~

Release 1.2 made the hold in the metal layers of the grade's routed database,
with nine of its spare cells (runs/grant_hold_me1.rst). The wider room of the
grant scheduler's entries changes the cells of every database, so the grade is
laid out again, and a metal-only change would have to be worked out anew on
its netlist. The grade with the hold is therefore laid out from its own RTL
by the grade's flow and settings (``make final GRADE=900 VARIANT=hold``, in
build/flow_900_hold/). It takes release 1.0's die, pins and pin order, as the
grade does, and it has the grade's twelve groups of spare cells, all unused.
The metal-layer patch and its scripts (eco/grant_hold_me1.txt, flow/me1.tcl,
flow/me1.mk) stay in the tree for that release and run at commit 2354dde.

Release runs
------------

A release run rebuilds every database from an empty build folder, so that each
checksum can be held to the last run's, and signs off each one with
``--release`` and its own checks. ``make signoff`` builds the two families
side by side, release 1.0 then its ECO and the grade then the grade with the
hold, and signs off each database as soon as it is built and its lane is free.
Two whole sign-offs at a time are what the 47 GB hold, since a third run
beside two was killed for want of memory twice (runs/release_6.rst), so there
are two lanes, and each takes one grade database and one of the release
family: the ECO, the longest run, with the grade, and release 1.0 with the
grade with the hold. A run's first minutes take the most memory, and two that
started in the same minute were killed in release_7, so no sign-off starts
within 15 minutes of another, and each runs four jobs (runs/release_8.rst).

The sign-off of one database cannot end before its constraint audits, two
single-threaded sessions that start only when its timing sessions end and go
through every port twice. In run release_6, release 1.0's sign-off took 123
minutes, 100 of them in the audits, and a whole run of the grade with the hold
took 111 minutes (so_hold_record). In release_9, at 0be12e1 with every
database already built, the four took 90 to 125 minutes each and 3 hours 51
minutes in all (runs/release_9.rst); from an empty build folder the builds
add up to 50 minutes before the second lane starts (runs/release_6.rst). A
change that moves the figures in runs/signoff.csv needs a run with ``--record`` for each database it touches before the release
run, because a release run compares them and cannot write them.
