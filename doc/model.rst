Model checking of the ordering rules
====================================

The engine's main job is ordering. Records, requests and grants cross a lossy
network, and inside the block the header pipeline reads a sender's state word
in C1 and writes it back in C5, while the grant scheduler owns the credit edge
and demand of resident senders and moves them to and from the same memory.
We checked both levels in Murphi while the RTL was being written, with one model of
the messages (``model/rce_messages.m``) and one of the pipeline and scheduler,
cycle by cycle (``model/rce_pipeline.m``).

``make model`` runs both. It translates each model with rumur, compiles the
checker with ``-O2 -mcx16 -march=x86-64``, runs it on two threads with a
limit of 300 seconds, and fails on any error, time-out or missing tool. The
products go to ``build/model/``. The target is not part of CI.

Message model
-------------

The model has one sender and the engine, joined by two links that lose,
duplicate and reorder. The engine follows the specification descriptor by
descriptor: the bitmap merge and base advance of a data descriptor, the
absolute request edge of a request-to-send, grants limited by the window, the
limit and the quantum, and zero-size grants for requests that add nothing. The
sender asks for credit in two steps, sends records only within the credit it
has been granted, resends any record that is not yet acknowledged, and repeats
its request until the credit edge reaches it. The engine may take a core reset
whenever no restore is under way. Software then restores each state word and
bitmap and sets ``ENABLE``, and data and requests are dropped until it does.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Senders
     - 2,048
     - 1
   * - Window
     - 64 records
     - 4 records
   * - Sequence numbers
     - modulo 2^16
     - modulo 16, starting at 13 so that the stream wraps
   * - Records per data descriptor
     - 1 to 16
     - 1 or 2
   * - Records sent
     - unbounded
     - 5
   * - Quantum and limit
     - 16 and 4 x (L + 1)
     - 2 and 3
   * - Messages in flight
     - unbounded
     - 2 different messages on each link

A single sender is enough here because senders share no state in the
protocol. Everything they share, the active set, the pending set and the
banks, is in the pipeline model. Each link holds a set of messages: a
delivery may leave its message in place, which stands for any number of
duplicates.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Check
     - Form
   * - No record is acknowledged, cumulatively or in the bitmap, that the engine did not receive
     - assertion at every acknowledgment
   * - The cumulative edge never moves back, across resets too
     - assertion at every acknowledgment
   * - The credit edge never moves back, never passes base + window, the limit or the highest request edge taken, and no record is granted twice
     - assertions at every grant, invariant
   * - Credit edge plus demand always covers the highest request edge taken (demand is never lost)
     - invariant
   * - Every record is eventually delivered, given fair delivery
     - rumur liveness
   * - No acknowledgment leaves between a core reset and ``ENABLE``, and no grant for a sender before its state word is restored
     - assertions
   * - A message that its receiver cannot expect in its state (data beyond the credit edge or the window, a grant beyond the request, an acknowledgment beyond the credit edge) is an error
     - assertions

rumur's liveness property means that from every reachable state a state is
reachable in which the property holds. In a finite model in which every
enabled step is eventually taken, that means it holds infinitely often. It
covers the recovery of a lost grant, because only a repeated request and its
zero-size grant get the sender going again.

The model leaves out the packet sequence echoed in the acknowledgment, the
duplicate and out-of-window flags, the configuration read path, the counters,
and demand saturation, since no request here reaches ``DEMAND_MAX``. It
restores each state word after a reset to the value it had at the reset, so
it checks the engine and not the source of those values.

Pipeline model
--------------

The model runs one clock edge per step, with every register of the design that
touches a state word:

- stages C1 to C5, with a data, request-to-send, or configuration read or
  write of a state word in each;
- one state bank, its macro and a two-entry write buffer that drains in order
  whenever the macro is not read, shared by header writes and write-backs;
- the C2 read with forwarding from C4, C5 and the buffer, youngest first, and
  the stall at a distance of one;
- the C4 broadcast and the scheduler's rules at a broadcast;
- an active set of two entries and a pending set of three senders;
- scheduler ops one at a time: admission reads and write-backs for
  retirement, idle or residency eviction and configuration, with
  ``hold_sender``, ``sop_starved``, ``evict_req`` and ``evict_done``;
- one pick per cycle among the eligible entries.

Each run takes up to four descriptors in any order and timing, from three
senders of one bank. A request edge is the credit edge plus 0, 1 or 2, and a
configuration write sets the credit edge to its value or one more and the
demand to 0 or 1. A data descriptor advances the base by one. Credit edges and
bases are held relative to the reference, which is moved to zero at every edge,
so that their values stay small. While a sender is resident its entry owns the
credit edge and demand, and the model drops every other copy of them, so that
using one is an error. The scheduler starts a retirement or
admission as soon as it can, and a configuration write-back before either. The
idle and residency limits are left open: an entry may be written back in any
cycle while a sender is pending. ``sop_starved`` rises after 2 cycles rather
than 8. With five descriptors per run the checker had not finished exploring
after 300 s and 17.7 million states, so the model takes four.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Check
     - Form
   * - A sender holds at most one entry, and is never both resident and pending
     - invariants
   * - While resident, the entry holds the credit edge, demand and base of a sequential reference
     - invariant, and assertion at every write-back
   * - The macro and its buffer, with any C5 write, hold the sequential reference, so no write is lost or overwritten by an older one
     - invariant
   * - Every C4 result (base, credit edge, demand and ``bc_adds``) and every admission read equals the reference, which applies descriptors in acceptance order
     - assertions
   * - A sender with demand is resident or pending, or a configuration access to its word is between C1 and C4
     - invariant
   * - A request-to-send never takes an entry while a sender is pending
     - assertion
   * - The write buffer never overflows
     - assertion
   * - Every scheduler op is accepted within 5 cycles
     - assertion
   * - Every op completes, and every pending sender is admitted
     - rumur liveness

It leaves out the tracker bitmap, the window and limit terms of eligibility,
quanta above one record, the zero-size grant queue and the grant link, which
is always ready, the acknowledgment queue, and a second bank. Any eligible
entry may be picked, which covers round-robin.

Runs
----

Both runs used two threads on the project machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``rce_messages``
     - 4,376,348
     - 49,984,165
     - 175 s
   * - ``rce_pipeline``
     - 1,883,463
     - 3,121,014
     - 114 s

About two thirds of each time is spent proving the liveness properties.

Findings and decisions
----------------------

The message model found no fault in the protocol as the specification states
it. The pipeline model found four faults in the port contract between the
pipeline and ``rce_grant_sched``. Each trace below starts from an idle engine,
with ``gnt_ready`` and ``ack_ready`` high and senders A, B and C in one bank.
"Cycle n" is the cycle in which a descriptor first reaches C1, and G is A's
credit edge at the start. Each trace is a case for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trace
     - Fault
     - Decision
   * - Request-to-send for A with edge G + 2 (cycle 0), configuration write of A's state word (cycle 1)
     - ``evict_done`` is true at C1 because A is not yet resident. The request then allocates A's entry at its C4, and the write reaches C4 with A resident, so the entry keeps the old credit edge and demand.
     - A configuration access waits at C1 while an op on the same sender is between C2 and C4, and only then raises ``evict_req``.
   * - Data for A (cycle 0), configuration write giving B demand 1 (cycle 1), data for A (cycles 2 and 5)
     - B's admission read is accepted in a cycle with a full write buffer and a C5 write. The read stops the drain, and the buffer overflows.
     - An admission read, like a header read at C1, is accepted only if the buffer can take that cycle's C5 write without draining.
   * - Configuration write giving A demand 1 (cycle 0), configuration write of A's state word with demand 0 (cycle 6)
     - The second write is not held by ``hold_sender`` during A's admission, reads the old word, and meets the new entry at C4.
     - ``hold_sender`` applies to a configuration access by the sender of the addressed state word.
   * - Request-to-send for A with edge G + 1 (cycle 0), data for A (cycle 1); or requests for A with edges G + 1 (cycle 0) and G + 2 (cycle 1)
     - With ``sop_wdata`` held from the rise of ``sop_valid``, the retirement write-back carries the base and demand from before the second descriptor's C4. The base moves back, or the added demand is lost with the entry.
     - The write-back carries the entry's word as it is in the accept cycle, and the retirement is decided there and cancelled if the demand is nonzero. The entry is not picked from the rise of ``sop_valid``.

The RTL closes the first fault another way, which the model does not check.
The scheduler gives ``evict_done`` from a registered check made in a cycle
with no broadcast at C4, and for three cycles after it a request-to-send for
that sender sets its pending bit instead of allocating an entry. A request
ahead of the configuration access therefore leaves the sender pending with
its demand in the state word, where the access finds it. The bench's
``hazards`` run holds the trace of the first row as a directed case. The
model also settled three smaller points:

- A header does not issue its C1 read while the buffer is full and C5
  writes, or the buffer overflows (request-to-send for A with edge G + 1,
  data for B and C, configuration write of C's word, cycles 0 to 3).
- A write-back is raised only for an entry that owes no zero-size grant. If
  one becomes owed while it waits, the entry is still written back and the
  grant is queued with the written credit edge. The model does not check that
  queue.
- The condition that no admission is under way at a C4 allocation adds
  nothing, because the sender being admitted stays pending until its entry is
  allocated. The model passes without it.

Rules broken on purpose
-----------------------

Each model was run once with one of its rules removed, to see that the checks
catch it. Every run failed with a short trace.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed
     - Result
   * - messages
     - demand is the larger of the old demand and the want (added instead)
     - credit edge beyond the request, after a duplicated request-to-send
   * - messages
     - a core reset clears ``ENABLE``
     - grant before the state word was restored, from a request taken after the reset
   * - messages
     - a request that adds nothing is answered by a zero-size grant
     - liveness "every record is delivered" violated after a lost grant
   * - pipeline
     - the stall at a distance of one
     - pipeline base differs from the reference, with two data descriptors for A on consecutive cycles
   * - pipeline
     - the entry is not picked while its write-back waits
     - the write-back carries a stale word: request-to-send for A with edge G + 2 (cycle 0), configuration write of A's word (cycle 1)
   * - pipeline
     - write-backs go through the ordered buffer
     - the macro no longer holds the reference: request-to-send for A with edge G + 1 (cycle 0), data for B (cycle 5)
   * - pipeline
     - a matched request-to-send uses the credit edge after the same cycle's pick
     - the entry's demand differs from the reference: two requests for A with edge G + 2 (cycles 0 and 1)
   * - pipeline
     - a matched request-to-send ignores ``bc_demand``
     - read of a stale demand: requests for A with edges G + 2 (cycle 0) and G (cycle 1)
   * - pipeline
     - a C4 allocation waits for an empty pending set
     - a request overtakes a pending sender: request for A (cycle 0), write giving B demand 1 (cycle 1), request for C (cycle 2)
   * - pipeline
     - ``sop_starved`` holds C1
     - scheduler op waits too long: write giving A demand 1 (cycle 0), data for A (cycle 3), data for B (cycle 8)
   * - pipeline
     - a configuration access evicts the entry first
     - configuration broadcast for a resident sender, with the first trace above
   * - pipeline
     - admission reads are issued
     - liveness "every pending sender is admitted" violated

The pipeline rows cover findings 1, 2, 4 and 5 of the design review: a
request lost at a retiring entry (the fourth trace of the findings), a
buffered header write landing after a write-back (the ordered buffer), a
configuration access that misses the entry, and new requests overtaking
pending senders.
