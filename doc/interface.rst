Interface of the receive reliability engine
===========================================

The engine ``rce`` takes one header descriptor per cycle from the receive
parser, keeps a 64-record received bitmap and a state word for each of 2,048
senders, answers every data packet with a selective acknowledgment, and grants
credit to senders that ask for it. This page gives what can be seen at the
ports: the links, the descriptor and response formats, the registers, the
resets, and the outcome wherever two requests meet on one sender, entry, bank
or register. Everything here is checked by the testbench.

All sequence numbers (packet, record, window base, consumed edge, credit edge,
request edge) are 16 bits and compared modulo 2^16. "a is ahead of b" means
that ``(a - b) mod 2^16`` lies in 1 to 32,767. "The signed difference a - b"
is ``(a - b) mod 2^16`` read as a two's complement number.

Ports
-----

Every link uses a valid/ready handshake. A transfer happens at a rising edge
of its clock at which both valid and ready are high. A valid, once high, stays
high with its data unchanged until the transfer. Every output is driven from a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - engine clock, 1.25 ns
   * - ``dp_clk``
     - in
     - 1
     -
     - south
     - pass-through clock, 1.00 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - engine reset, active low
   * - ``dp_rst_n``
     - in
     - 1
     - async
     - south
     - pass-through reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - core_clk
     - west
     - header descriptor offered
   * - ``hdr_ready``
     - out
     - 1
     - core_clk
     - west
     - header descriptor taken
   * - ``hdr_data``
     - in
     - 128
     - core_clk
     - west
     - header descriptor
   * - ``gnt_valid``
     - out
     - 1
     - core_clk
     - north
     - grant descriptor offered
   * - ``gnt_ready``
     - in
     - 1
     - core_clk
     - north
     - grant descriptor taken
   * - ``gnt_data``
     - out
     - 64
     - core_clk
     - north
     - grant descriptor
   * - ``ack_valid``
     - out
     - 1
     - core_clk
     - north
     - response offered
   * - ``ack_ready``
     - in
     - 1
     - core_clk
     - north
     - response taken
   * - ``ack_data``
     - out
     - 128
     - core_clk
     - north
     - acknowledgment or configuration read response
   * - ``pt_in_data``
     - in
     - 512
     - dp_clk
     - west
     - receive payload of port 0
   * - ``pt_in_side``
     - in
     - 64
     - dp_clk
     - west
     - payload sideband
   * - ``pt_out_data``
     - out
     - 512
     - dp_clk
     - east
     - ``pt_in_data`` two cycles later
   * - ``pt_out_side``
     - out
     - 64
     - dp_clk
     - east
     - ``pt_in_side`` two cycles later
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 18
     - both
     - south
     - scan chain inputs, chains 0 to 15 on core_clk, 16 and 17 on dp_clk
   * - ``scan_out``
     - out
     - 18
     - both
     - south
     - scan chain outputs, low in the RTL; the chains are stitched in layout

``scan_en`` must be low in functional mode. The testbench holds it low and
leaves ``scan_in`` at zero.

Header descriptor
-----------------

Bits not listed are reserved. The engine ignores them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Data
     - Request-to-send
     - Configuration
   * - 127:126
     - type
     - 0
     - 1
     - 2
   * - 125:115
     - sender
     - sender ID
     - sender ID
     - ignored
   * - 111:96
     -
     - packet sequence
     -
     - address
   * - 95:80
     -
     - first record sequence
     - request edge
     -
   * - 79:75
     -
     - record count
     -
     -
   * - 87:80
     -
     -
     -
     - tag
   * - 72
     -
     -
     -
     - 1 for a write, 0 for a read
   * - 63:0
     -
     -
     -
     - write data

Type 3 is reserved. A reserved descriptor, and a data descriptor whose record
count is 0 or above 16, is dropped and counted in ``BAD_DESC_COUNT``. It
produces no response.

While ``CTRL.ENABLE`` is 0, every well-formed data and request-to-send
descriptor is dropped and counted in ``DISABLED_DROP_COUNT``, with no
acknowledgment and no grant. A descriptor that is both is counted only in
``BAD_DESC_COUNT``. Configuration descriptors are always carried out. ``CTRL.ENABLE`` is 0
after a core reset, so a sender whose state was lost in a reset gets neither
acknowledgments nor grants until software has restored its state words and set
the bit.

Grant descriptor
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:53
     - sender ID
   * - 52:48
     - grant size, 0 to 16 records
   * - 47:32
     - new credit edge
   * - 31:0
     - zero

A grant of size k moves the sender's credit edge from G to G + k and carries
G + k. A grant of size 0 repeats the current credit edge (see request-to-send
below).

Response descriptor
-------------------

Acknowledgments and configuration read responses share the ``ack_`` link.

.. list-table::
   :header-rows: 1

   * - Bits
     - Acknowledgment (kind 0)
     - Read response (kind 1)
   * - 127:126
     - kind = 0
     - kind = 1
   * - 125:115
     - sender ID
     - zero
   * - 114:112
     - zero
     - zero
   * - 111:96
     - packet sequence, echoed
     - zero
   * - 95:80
     - cumulative record sequence (new window base)
     - tag, in bits 87:80; bits 95:88 zero
   * - 79
     - duplicate flag
     - zero
   * - 78
     - out-of-window flag
     - zero
   * - 77:64
     - zero
     - zero
   * - 63:0
     - received bitmap, bit i for record base + i, after the update
     - read data

Responses leave in the order in which their descriptors were accepted. Every
accepted data descriptor gives exactly one acknowledgment, and every accepted
configuration read exactly one read response. Request-to-send and
configuration write descriptors give no response.

Sender state
------------

Sender s is held in bank ``s[2:0]`` at word ``s[10:3]`` of both arrays. Its
state is:

.. list-table::
   :header-rows: 1

   * - Name
     - Bits of the state word
     - Meaning
   * - base B
     - 15:0
     - window base, the first record not yet received
   * - consumed edge C
     - 31:16
     - one past the highest record received
   * - credit edge G
     - 47:32
     - one past the highest record granted
   * - demand D
     - 59:48
     - records asked for and not yet granted, 0 to 4,095
   * - limit code L
     - 63:60
     - the sender may hold 4 x (L + 1) granted records that it has not sent
   * - bitmap M
     - tracker word, 63:0
     - bit i is set when record B + i has been received

A core reset clears every state word and bitmap to zero.

Data descriptor
~~~~~~~~~~~~~~~

A data descriptor for sender s with packet sequence p, first record f and
record count n (1 to 16) covers records f to f + n - 1. Let o be the signed
difference f - B. Record f + i lies at offset o + i:

- at an offset below 0 it is behind the window, and is a duplicate;
- at an offset of 0 to 63 it is a duplicate if its bit in M is already set,
  and is otherwise recorded by setting that bit;
- at an offset of 64 or more it is beyond the window, and is not recorded.

The duplicate flag is set when any record of the descriptor is a duplicate,
and the out-of-window flag when any lies beyond the window. Let M' be the
bitmap after recording and t the number of consecutive set bits of M' from
bit 0 (0 to 64). The new base is B + t and the new bitmap is M' shifted down by
t, with zeros coming in at the top. If h is one more than the highest set bit
of M' (0 when M' is zero), the new consumed edge is B + max((C - B) mod 2^16,
h), so it never moves back. The acknowledgment carries p, the new base, the
new bitmap and both flags.

Example: B = 100, M = 0, C = 100. Records 104 to 107 arrive (o = 4), so M' has
bits 4 to 7 set, t = 0, the base stays 100 and the consumed edge becomes 108.
Records 100 to 103 then arrive (o = 0): M' has bits 0 to 7 set, t = 8, the new
base is 108 and the new bitmap is 0. Records 96 to 99 after that are
duplicates (o = -12), and leave everything as it was.

Request-to-send descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request-to-send for sender s carries a request edge E, the record sequence
up to which the sender asks for credit. Let the want be the signed difference
E - G, taken as 0 when it is not positive and 4,095 when it is larger. The new
demand is max(D, want). When the new demand equals D, the request adds nothing,
and the engine sends a grant of size 0 that repeats the current credit edge G,
so a sender that lost a grant can recover it. A repeated or reordered request
changes nothing but that.

G and D are taken from the active-set entry while the sender is resident (see
below), so a repeated request after some grants is judged against the credit
edge already granted.

Example: E = 40 with G = 0 and D = 0 gives D = 40. After grants to G = 32 and
D = 8, a repeat of E = 40 gives want 8, so D stays 8 and a grant of size 0 with
credit edge 32 is sent.

Grants
~~~~~~

A sender with nonzero demand is either resident in the active set or pending.
The active set has 32 entries, each holding one sender. A resident sender is
eligible when its grant size is above zero, or when it owes a grant of size 0
that a request asked for. The grant size is computed as follows:

- space for the limit: 4 x (L + 1) minus the signed difference G - C, where a
  negative difference counts as 0 and a negative space as 0;
- space in the window: 64 minus the signed difference G - B, with the same
  rules;
- grant size = min(D, quantum, limit space, window space), where the quantum is
  ``QUANTUM``.

Each cycle in which the grant link can take a descriptor and ``CTRL.GRANT_HOLD``
is 0, the engine picks one eligible entry round-robin and issues its grant, adding the size to G and
taking it from D. The same sender can be granted on consecutive cycles. A grant
of size 0 that a request asked for is sent from the entry's current G, and
goes in the same round-robin order; if the grant size is above zero by then,
a normal grant serves instead. Requests that reach a resident entry before its
owed grant of size 0 leaves share that one grant. The credit edge therefore
never passes B + 64 or C + 4 x (L + 1) at the time of the grant, and never
moves back.

The order of grants between different senders is free. Per sender, grants
leave in the order of their credit edges.

Admission and residency
~~~~~~~~~~~~~~~~~~~~~~~

When a request gives a non-resident sender nonzero demand, the sender gets a
free entry at once if no sender is pending and no admission is under way.
Otherwise it is marked pending. Pending senders are admitted round-robin by
sender ID whenever an entry is free. A sender is never resident in two entries,
and never both resident and pending.

A resident sender leaves the active set, and its G and D are written back to
its state word, when:

- its demand is 0 and no grant of size 0 is owed (retirement; it is cancelled
  if demand has come back by the time the write-back is made);
- some sender is pending and the entry has been ineligible for
  ``IDLE_LIMIT`` consecutive cycles, that is, cycles in which it had neither a
  grant size above zero nor a grant of size 0 owed;
- some sender is pending and the entry has been resident for
  ``RESIDENCY_LIMIT`` cycles, eligible or not;
- a configuration access reaches its state word.

In the second and third case the sender becomes pending again if its demand is
nonzero. An entry that owes a grant of size 0 is therefore never given up by
``IDLE_LIMIT``, for example while ``gnt_ready`` stays low. Its grant leaves
through the pick, or from the queue when the entry is written back once
``RESIDENCY_LIMIT`` runs out. This is the rule of every database, from release
1.0 on. An entry is never granted in or after the cycle in which its
write-back is made. Every pending sender is therefore admitted within a
bounded time, even when every resident sender stays busy.

Configuration
-------------

A configuration descriptor reads or writes one 64-bit location. Address bits
15:12 select the space.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``CTRL``
     - read/write
     - 0
     - bit 0 ``ENABLE``: data and request-to-send descriptors are carried
       out; bit 1 ``GRANT_HOLD``: no grant of nonzero size is issued (release
       1.2 grade database only, see Grant hold)
   * - 0x0001
     - ``QUANTUM``
     - read/write
     - 16
     - bits 4:0, largest grant size; 0 and values above 16 act as 16
   * - 0x0002
     - ``IDLE_LIMIT``
     - read/write
     - 256
     - bits 15:0, cycles of ineligibility before an entry is given up
   * - 0x0003
     - ``RESIDENCY_LIMIT``
     - read/write
     - 4096
     - bits 15:0, cycles of residency before an entry is given up
   * - 0x0010
     - ``BAD_DESC_COUNT``
     - read only
     - 0
     - bits 31:0, reserved descriptors and bad record counts
   * - 0x0011
     - ``DISABLED_DROP_COUNT``
     - read only
     - 0
     - bits 31:0, descriptors dropped while ``ENABLE`` is 0
   * - 0x1000 + s
     - state word of sender s
     - read/write
     - 0
     - fields as in the table of sender state
   * - 0x2000 + s
     - bitmap of sender s
     - read/write
     - 0
     - tracker word

Unused bits read 0. The counters wrap at 2^32. A read of any other address
returns 0, and a write to it, or to a read-only register, does nothing.

A configuration access to a state word first writes back the sender's
active-set entry if the sender is resident, and then reads or writes the word.
A read therefore returns the current G and D. After the access, the sender is
marked pending if the word's demand is nonzero, so a write that gives a sender
demand leads to grants. Grants do not depend on ``ENABLE``. A write of a zero
demand leaves a pending sender pending, and it is dropped at admission.

Grant hold
~~~~~~~~~~

Software sets ``CTRL.GRANT_HOLD`` to stop credit grants while it changes the
receive buffer pool, for example a sender's limit L or window base B in its
state word, without losing data. While the bit is 1, no entry of the active
set is picked, so no credit edge moves. Everything else goes on as usual:
headers are taken and acknowledged at full rate, request-to-send descriptors
change demand, configuration accesses are carried out, and senders are
admitted, given up and written back.

Grants of size 0 from the queue still leave during a hold, because they only
repeat a credit edge. These are the grants that a request-to-send asks of a
non-resident sender, and those owed by a sender whose entry is written back.
Holding them would fill that queue and stop the intake, and with it the write
that clears the bit. A grant of size 0 owed by a resident sender goes through
the pick like any other grant, so it waits until the hold ends or until the
sender is written back, whichever comes first.

The hold does not make an entry ineligible, and an entry that owes a grant of
size 0 stays eligible under the hold as at any other time. ``IDLE_LIMIT``
therefore gives up no entry because of a hold, while ``RESIDENCY_LIMIT`` keeps
counting, so pending senders are admitted at the same rate as without a hold.
An entry that owes a grant of size 0 when the hold is set keeps it until the
hold is cleared, when the grant goes through the pick, or until
``RESIDENCY_LIMIT`` writes the entry back, when the grant leaves from the queue
during the hold. Either way it carries the credit edge as it stood. When the bit
is cleared, grants resume from the credit edges as they stand, as if the hold
had not been: no grant is lost or repeated, and none goes beyond B + 64 or
C + 4 x (L + 1) with B and L as they stand at the time of the grant. The order
between senders after a hold is free, as in Grants.

The bounds count from edge w, the clock edge at which the write of ``CTRL`` is
carried out and the register takes its new value. This is not the edge at
which the descriptor is accepted, because a write can wait at C1 for several
cycles, for example behind a response that can't be queued while
``ack_ready`` is low. Without a wait at C1, a write accepted at edge a is
carried out at edge a + 2, and its response leaves as in Throughput and
latency.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
   * - Hold set at edge w
     - a grant of nonzero size can be taken into the link's two-entry output
       buffer at edge w + 1 at the latest, and never later while the bit is 1
   * - After edge w + 1
     - at most two grants of nonzero size leave the link, both picked before
       the hold (with ``gnt_ready`` high from edge w + 1, the last leaves by
       edge w + 3)
   * - Hold cleared at edge w
     - the first grant of nonzero size can be taken into the output buffer at
       edge w + 2 at the earliest, and leave at edge w + 3
   * - Hold cleared at edge w, a resident entry owing a grant of size 0
     - with ``gnt_ready`` high from edge w and no grant of size 0 waiting in
       the queue, at most 31 grants of other entries go ahead of it in the
       round-robin order, so it leaves by edge w + 34

``ENABLE`` and ``GRANT_HOLD`` are independent, and one write sets both. With
``ENABLE`` at 0 and ``GRANT_HOLD`` at 1, data and request-to-send descriptors
are dropped and counted, no grant of nonzero size is issued, and only the
size-0 grants owed by written-back entries leave. A read of ``CTRL`` returns
both bits. A core reset clears both, so the engine starts without a hold.

Only the 900 MHz grade's database of release 1.2 has ``GRANT_HOLD``. On
release 1.0's database, its kit-update ECO and the grade as released at 1.1,
bit 1 of ``CTRL`` is unused: a write of it does nothing and it reads 0.

Ordering
--------

Descriptors take effect in the order in which they are accepted, whatever
their sender, bank or type. In particular:

- two descriptors for one sender give the results of doing them one after the
  other, whatever their distance;
- a configuration read returns the value left by every earlier descriptor, and
  a write is seen by every later one;
- after a write of ``QUANTUM`` carried out at edge w (as in Grant hold), every
  grant taken into the grant link's output buffer from edge w + 2 on has the
  new quantum;
- a write carried out at edge w that changes ``IDLE_LIMIT`` or
  ``RESIDENCY_LIMIT`` restarts the idle and residency counts of every resident
  entry with the new values at edge w + 2;
- a grant, an active-set entry update and a write-back of one sender never
  lose one another's changes.

Throughput and latency
----------------------

With ``ack_ready`` and ``gnt_ready`` high, the engine takes one header per
cycle and issues one grant per cycle on a uniform mix of senders. It lowers
``hdr_ready`` when the acknowledgment queue, a write buffer or the queue of
size-0 grants could overflow, while a descriptor waits at C1 (a distance-one
wait, a hold for an active-set write-back or admission, or a bank held for a
scheduler op that has waited 8 cycles), and during a reset. While two grants
wait in the queue of size-0 grants, which needs ``gnt_ready`` low, no
descriptor leaves the intake's skid buffer (C0), including those already
accepted into it, so their responses wait for the grant link too. The
transmit scheduler must therefore not hold ``gnt_ready`` low while it waits
for a response.

Let a be the edge at which a data or configuration read descriptor is
accepted. When it meets no hold and the queue ahead of it is empty,
``ack_valid`` for its response is first high in the cycle after edge a + 6, so
with ``ack_ready`` high the response is taken at edge a + 7. On a uniform mix
of senders with ``ack_ready`` high, the response is taken by edge a + 9,
except behind a full write buffer, which a burst of descriptors to one bank
causes for a few descriptors in 10,000.
A descriptor for the sender of the descriptor just before it waits one cycle.
A descriptor for a sender whose active-set entry is being written back or
admitted waits until that ends. A configuration access to a state word counts
as a descriptor for the sender that it addresses. It also waits at C1 for the
scheduler to confirm that the sender is not resident (or to write its entry
back): at least one cycle, and more while other descriptors pass C4. Its
response is therefore taken at edge a + 8 at the earliest.

One sender is bounded by its credit loop. With n records per descriptor, a
64-record window and a loop of L cycles from the acceptance of a header,
through the grant that it frees, to the acceptance of the sender's next
header, one sender gets at most 64 / (n x L) headers per cycle.

Resets
------

Each reset pin is asynchronous and is taken through a two-flop synchronizer
on its own clock. Count the rising edges of a clock from the first one at
which the pin is seen at its new level (edge 1). The logic behind the
synchronizer changes state at edge 2, and registers reset by it load their
reset value at edge 3. The minimum pulse on either reset pin is 4 cycles of its
own clock.

Core reset, ``core_rst_n``:

- From the cycle after edge 2 of its fall, ``hdr_ready``, ``gnt_valid`` and
  ``ack_valid`` are low, and they stay low while the reset is held.
  Descriptors accepted at edge 1 and edge 2 are lost with the rest of the work
  in flight.
- Every register of the engine is cleared, and all 2,048 state words and
  bitmaps are cleared by a sweep that writes word a of all 16 memories at
  edge 3 + a of the rise (a = 0 to 255).
- ``hdr_ready`` is first high in the cycle after edge 259 of the rise, so the
  first header can be accepted at edge 260. ``gnt_valid`` and ``ack_valid``
  stay low until grants or responses are due.
- The pass-through keeps running.

Pass-through reset, ``dp_rst_n``:

- The stage registers load zero into their sideband bits at every edge that
  comes two edges after one at which the pin is seen low. For a long pulse
  these are the edges from edge 3 of the fall up to and including edge 2 of
  the rise. The data bits are never reset.
- ``pt_out_side`` is therefore zero from the cycle after edge 3 of the fall,
  and shows the sideband of ``pt_in_side`` sampled at edge 3 of the rise from
  the cycle after edge 4 of the rise.
- The engine keeps running.

Pass-through
------------

``pt_in_data`` and ``pt_in_side`` are sampled at every rising edge of
``dp_clk`` into the first stage and appear on ``pt_out_data`` and
``pt_out_side`` after the next edge: a beat sampled at edge k is on the outputs
from just after edge k + 1 until edge k + 2. There is no valid bit and no flow
control. Bit i of ``pt_in_data`` leaves on bit i of ``pt_out_data``.
