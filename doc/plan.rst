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
reliability engine*, called the interface page below. A figure marked as an
estimate comes from this plan's own arithmetic, and runs/ holds the measured
figures.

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
positions, the op kinds and ``ACTIVE_DEPTH_DEFAULT = 64``.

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

Besides the distance-one stall, the scheduler can hold ops at C1 by sender,
by bank after 8 cycles of waiting, and for an eviction (see Scheduler port).

The intake lowers ``hdr_ready`` only when a write buffer, the acknowledgment
queue or the scheduler's queue of zero-size grants could really overflow. It
counts what can still arrive in each and not every write in flight, because
that would cost about a tenth of the throughput (see Throughput below). Across
the two streams, at most one op per sender is in flight from its read until
its write is in the write buffer, except header after header, which forwards.

Grant scheduler
---------------

The active set has ``ACTIVE_DEPTH`` entries, 64 planned and 32 to 96 allowed,
set after the first synthesis to bring the cell count nearest 50,000. Each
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
cases. It retires when D is 0 and no zero-size grant is owed. It is evicted
when a sender is pending and the entry has been ineligible for ``IDLE_LIMIT``
consecutive cycles, or resident for ``RESIDENCY_LIMIT`` cycles, eligible or
not, so busy senders cannot hold every entry while others starve. After these
two evictions the sender becomes pending again if its D is nonzero. The fourth
case is a configuration access (below).

A write-back freezes its entry from the cycle in which the scheduler starts it.
The frozen entry is never picked, but it still applies the broadcasts of ops of
its sender that had passed C1 before ``hold_valid`` stopped the rest. The
pipeline accepts the write only when none of those ops is left, so the word
that it takes at the accept edge holds every grant and every request. The
outcome is decided at that edge. A retirement is cancelled, and the entry stays
and thaws, if D is nonzero or a zero-size grant is owed. An eviction that meets
an owed zero-size grant is cancelled in the same way and started again once the
grant has gone, so that the grant is not lost. Otherwise the entry is freed at
that edge. The scheduler has one op outstanding at a time, a configuration
eviction first, and otherwise write-backs and admissions take turns.

A configuration access to a state word waits at C1 with ``evict_req`` raised.
A resident sender's entry is written back as above, and ``evict_done`` follows
once its write is in the write buffer. The access then works on the SRAM word
and at C4 broadcasts the word's values after the access (kind 2), which sets
the pending bit if the demand is nonzero. Configuration thus never sees or
leaves a stale credit edge.

Scheduler port
--------------

The header pipeline (``rce_sender_state`` and the units around it) and
``rce_grant_sched`` meet at this port, on ``core_clk``. A broadcast is made in
the cycle in which an op's C4 logic runs, and the scheduler applies it at the
edge that ends that cycle. Directions are the scheduler's, and its parameter
``ACTIVE_DEPTH`` defaults to 64.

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
``evict_done``              out 1     ``evict_sender`` is not resident and its write-back, if any, is in the write buffer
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
request-to-send, ``bc_adds``, ``bc_demand`` > 0, not resident   allocate a free entry with ``bc_base``, ``bc_consumed``, ``bc_credit``, ``bc_demand`` and ``bc_limit`` if the pending set is empty, no admission is under way and an entry is free, else set the pending bit
request-to-send, no ``bc_adds``, not resident                   put a zero-size grant with credit edge ``bc_credit`` into the zero-size-grant queue, which drains into the grant link ahead of picks
kind 2, ``bc_demand`` > 0, not resident                         set the pending bit
=============================================================== ==================================================================

The pipeline keeps these rules.

- It accepts a scheduler op only when no op of ``sop_sender`` has passed C1
  and not yet put its writes into the write buffers, and when the bank
  port (read) or the write buffer (write) has room.
- It holds at C1 every op of ``hold_sender`` while ``hold_valid`` is high, and
  every op of bank ``sop_sender[2:0]`` while ``sop_starved`` is high, and it
  gives the starved op the port.
- For a configuration access to a state word it raises ``evict_req`` at C1 and
  holds the op there until ``evict_done``. At its C4 it broadcasts kind 2 with
  the word's values after the access.
- Every read of a state word, by a header op or an admission, sees the write
  buffer, youngest entry first. Write-backs and header writes of one bank go
  through one ordered buffer.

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
hold at SS and FF. Nothing crosses between the clocks, so they are declared
asynchronous, and the only other exception is each reset pin's path into its
synchronizer.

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

Every flop is a scan flop, stitched by location after the first global
placement into 18 chains. Chains 0 to 15 are on ``core_clk`` with about 710
flops each, and chains 16 and 17 hold the 1,152 pass-through flops, so no chain
mixes clocks (estimate). ``scan_en`` gets its own buffer tree.

Clock gates sit on the active-set entries, the pending set, the pipeline
registers and the acknowledgment queue, with ``scan_en`` as their test enable
so that every flop shifts. The SRAM clocks are not gated and hang on the
register tree. Flops and clock buffers are RVT, and SLVT is held to at most 32%
of cells.

Size
----

We expect about 52,000 cells at synthesis, 12,500 of them flops, with about
27,000 in the grant scheduler at 64 entries and 6,000 in the pending set and
its picker (estimate). Hold buffers at the 1,184 SRAM inputs add 2,400 to 5,900
cells in layout. The die follows from the specification's 53% starting
utilization of cells and macros at 1.5:1.

=============================== =========================== ==========
Item                            Arithmetic                  Area, um2
=============================== =========================== ==========
flops (``SDFHx1``)              12,500 x 0.3645             4,560
other cells                     39,500 x about 0.08         3,160
macros                          16 x 16.72 x 42.0           11,236
core at 53%                     18,956 / 0.53               35,770
=============================== =========================== ==========

A core of 35,770 um2 at 1.5:1 is 231.6 by 154.4 um. We round the core to 231.93
by 153.90 um (4,295 sites of 0.054 um and 570 rows of 0.27 um), which gives
53.1%. The die adds 1.08 um on every side for the pins and is 234.09 by 156.06
um, exactly 1.5:1. The hold buffers later raise the utilization to about 54%
(estimate).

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
(MY) and the state macros are not (R0). Each of the four columns is a
tracker macro with its pins facing east, a 16.0 um channel and a state macro
with its pins facing west. A column is 16.72 + 16.00 + 16.72 = 49.44 um wide,
and the columns abut back to back, so the band is 197.76 um wide. Bank b sits
in the upper row and bank b + 4 below it, so both bank pairs of a column share
its channel, which holds their address and data registers and write buffers
(about a third full, estimate). The bank data runs vertically on M5 and M7
over the macros of its column, which their obstructions leave free.

The rows are 51.84 um apart, origin to origin. That distance is a multiple of
the M6 pitch (810 x 0.064 um), of the M4 pitch and of the row height (192 x
0.27 um). With the lower row's origin at y = 1.248 um in die coordinates, every
M4 supply stripe of both rows is centred on an M6 track and every M4 pin on an
M4 track. The cell-free corridor between the rows is 51.84 - 42.0 = 9.84 um,
and the band is 2 x 42.0 + 9.84 = 93.84 um high. The band starts at x = 18.144
um, which leaves a strip of about 17 um at each end. Stage one of the pass-
through sits in the west strip and stage two in the east strip (about 20% full,
estimate). North of the band, 59.9 um of core hold the intake in the north-west
by the header pins, the merge datapath in the centre above the channels, and
the grant scheduler and acknowledgment builder under their pins (about 40%
full, estimate).

Pins
~~~~

====== ======== ====== ===== ==============================================
Edge   Length   Pins   Layer Place
====== ======== ====== ===== ==============================================
West   156.1 um 576    M6    pass-through in, across the band's 93.84 um
West            130    M4    header link, north of the band in 59.9 um
East   156.1 um 576    M6    pass-through out, on the same tracks as the inputs
North  234.1 um 196    M5    grant (66) and acknowledgment (130) links
South  234.1 um 41     M5    clocks, resets and scan, in the channels
====== ======== ====== ===== ==============================================

The 576 pass-through pins on each side are 0.16 um apart on average, two and a
half M6 pitches, and each takes one straight track. The header pins use 130 of
the 1,248 M4 tracks north of the band and the north edge 196 of 4,877 M5
tracks. The pass-through pins sit in bit order from the
south, data bits 0 to 511 and then sideband bits 0 to 63, one on each free
straight M6 track (below), and bit i leaves at the height at which it enters.
The flow writes this pin order out for integration.

Pass-through tracks
~~~~~~~~~~~~~~~~~~~

The bus crosses the band on M6, the one horizontal signal layer that the
macros leave free, with M5 and M7 for its short vertical jogs. The band holds
93.84 / 0.064 = 1,466 M6 tracks, 154 in the corridor and 656 over each row.
At each strap column the rail stacks in the channels and strips lie off the M6
grid and close two tracks each, and the macro stacks sit on M6 tracks and close
one each (estimate, by track arithmetic on the planned grid).

============================================== =========
Tracks over the band                           Count
============================================== =========
M6 tracks                                      1,466
closed by rail stacks of both nets             614
closed by macro supply stacks of both nets     224
closed by either, counting each track once     732
straight, free at every strap column           734
free at the worst single cut, in a channel     852
pass-through wires                             576
============================================== =========

So the bus uses 576 of 734 straight tracks (78%), a margin of 158, and jogs
give more at any single cut. Abutting rows with stripes off the grid would
leave about 464. The bus tracks are reserved in the floorplan, and the bus is
routed globally on its own before the rest competes for them.

Power grid
----------

Standard-cell rails are M1 and M2 followpins. Straps are on M8 (horizontal) and
M9 (vertical) only, 1.6 um wide, every 10.8 um for each net, with VDD and VSS
5.4 um apart, and M8 meets M9 at every crossing. Via stacks run from the rails
up to each M9 strap, and from the macros' M4 supply stripes to each M9 strap
with one row of cuts on the stripe's M6 track. M3 to M7 carry signals only.

The band draws far more than the rest. With ungated clocks each macro's Liberty
energy gives about 2.3 mW at 800 MHz, so the 16 macros take 36.8 mW, or 53 mA
at 0.70 V, over 197.76 by 93.84 um, about 2 W/mm2 (estimate, from the typical-
only model). That SRAM power is taken from Liberty and not added again on top.
The logic adds about 25 mW (estimate), so the block draws about 62 mW, or 88 mA
on each net at 0.70 V. The block is flat, so the specification's 2.5% is ours
from the feed points down to the rails, which is 17.5 mV per net at the typical
corner (0.70 V), where the drop is judged. The feed points model the bumps as
points along the M9 straps under each bump pad, every 2.16 um of strap. We
assumed 20 um pads on a 50 um grid with the two nets alternating. A resistive
mesh of the straps, with the kit's 0.34 and 0.36 ohm per square for M8 and M9,
puts the worst point at the south edge of the band between pads.

======================================== =========== ==========
Drop per net (estimate)                  mV          % of 0.70 V
======================================== =========== ==========
M8 and M9 mesh, feeds along the straps   8.7         1.2
rails and via stacks                     about 1     0.1
total                                    about 10    1.4
mesh with one feed point per pad         16.0        2.3
======================================== =========== ==========

The margin of about 7.5 mV holds only with the feeds along the straps. The drop
is run on the placed floorplan before the grid is frozen.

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
one-cycle pick with entry update     1,220     about 900    eligibility, 64-way round-robin pick, grant mux, entry update
==================================== ========= ============ ====================================================

All of these are estimates. The SRAM read of 218 ps comes from the typical-only
model and is taken with 10% derate as 240 ps. The distance-two forward is the
tightest path of the header pipeline, because the base that C4 produces goes
straight into the offset subtraction of C2. The pick is the tightest path of
the block.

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
cycle while any entry is eligible. The bench's workload run measures both rates
against the specification's 990 per 1,000 cycles.

One sender is bounded by its credit loop instead. Its credit edge never passes
base + 64, so at most 64 of its records are granted and not yet received. With
n records per header and a loop of L cycles from the acceptance of a header,
through the grant that it frees, to the acceptance of the sender's next header,
one sender gets at most 64 / (n x L) headers per cycle. The engine's share of
the loop is 7 cycles, from acceptance at edge a to the grant's transfer at edge
a + 7 at the earliest, because the C4 broadcast at edge a + 5 is picked in the
next cycle. For example, n = 16 and L = 8 give one header every two cycles, and
L = 9 gives 0.44 headers per cycle. The single-sender bench run stays within
this bound.
