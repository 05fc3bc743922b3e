Slice
=====

A slice (``rdc_slice``) owns 512 local queues. Every change to a queue's
state passes through one queue-state pipeline, one event per cycle, so that
a queue's cached count, fetch-in-flight flag and indices are always read and
written in event order. Around that pipeline sit the line table, the
refill-wanted bits, the parking table, the descriptor cache, the reorder
buffer and the two response outputs. The slice's ports and their fields are
given in the Interface document, section Slice boundary.

Pipeline
--------

An event goes through three stages.

============  ================================================================
Stage         Work
============  ================================================================
Arbitration   The event arbiter picks one event. Its local queue addresses
              the queue-state macros (bits 8:7 select the macro, bits 6:0 the
              row), a retry or time-out addresses the parking macro, and the
              queue is compared with the queues of the two older events
Update        The entry arrives from its macro or from one of the two older
              updates. The new entry, the answer, the cache lookup, the line
              table and the parking flops are computed and written in this
              one cycle
Write         The new entry is written into its macro. The refill-wanted bit
              of the queue is recomputed from the new entry and registered,
              the parking macro is written for a packet that parked, and a
              refill that was issued goes to the reorder buffer and the read
              request register
============  ================================================================

Event kinds
~~~~~~~~~~~

=============  ===============================================================
Kind           Source and effect
=============  ===============================================================
Lookup         Head of the request buffer. Answers with the descriptor at the
               consumer index, or parks the packet, or answers NO_DESC_FULL or
               NO_DESC_OFF
Retry          A parked packet at the head of its queue whose queue has had a
               landing. Answers it with the descriptor at the consumer index
Doorbell       Head of the doorbell buffer. Sets the producer index
Landing        The reorder buffer, once every cache write of a read is done.
               Adds the read's descriptors to the cached count and clears the
               fetch-in-flight flag
Refill issue   A queue whose refill-wanted bit is set. Sizes the read from the
               entry at that time, takes a line if the queue holds none, and
               sends the read
Time-out       The time-out scan. Answers the head of a queue's parked
               packets with NO_DESC_TIME
Drop           A refill issue that took a line from another queue. Clears
               the former owner's ``cached`` and ``line_valid``
=============  ===============================================================

Arbitration
~~~~~~~~~~~

No event is started until the queue-state table is cleared. After that the
arbiter takes the first ready source in this order:

#. a drop, which always starts in the cycle after its line was taken,
#. a retry,
#. a time-out,
#. a landing,
#. a refill issue, a doorbell or a lookup, in round robin.

Retries go ahead of new lookups, so that parked packets leave first. A retry
is bounded by the descriptors of a landing, and time-outs and landings by
the parking table and the 32 reorder-buffer slots, so these never hold off
the last group for long. Within the last group the kind that was served
last has the lowest priority, so a steady stream of lookups can't starve a
doorbell or a refill issue.

An event that can answer (lookup, retry, time-out) is started only while
the response output of its Ethernet port has room for five more answers.
While the descriptor cache raises its release request, no lookup or retry is
started, which leaves the cache one cycle without a lookup for the waiting
fill. A refill issue is started only when the reorder buffer has a free
slot, a read request credit is held, a line candidate exists, and no other
refill issue has started in the last three cycles. The gap lets the slot,
credit, line and refill-wanted state settle before the next issue reads
them.

Queue-state entry
~~~~~~~~~~~~~~~~~

=======  ================  ===================================================
Bits     Field             Meaning
=======  ================  ===================================================
15:0     ``producer``      Producer index from the last doorbell
31:16    ``consumer``      Index of the next descriptor to hand out
34:32    ``cached``        Descriptors in the line, 0 to 4, from ``consumer``
35       ``fetching``      A read of the queue is outstanding
43:36    ``line``          Cache line of the queue
44       ``line_valid``    ``line`` is meaningful
45       ``parked``        The queue has parked packets
61:46    ``last_lookup``   Low 16 bits of the cycle count at the last lookup
62       ``seen``          A lookup has been made since the clear
63       ``fast``          The last two lookups were at most ``RATE_GAP``
                           cycles apart
=======  ================  ===================================================

Descriptor ``consumer + k`` (``k`` below ``cached``) is in bank
``(consumer + k) mod 4`` of ``line``. The next index to fetch is always
``consumer + cached``.

Update stage and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update stage takes its entry from the newest of three places: the
result of the previous event (still in the write register), the result of
the event before that (being written into the macro at this edge), or the
macro's read data. The arbiter compares the queue of every source with the
queues of those two events, ahead of its choice, and registers the two
matches of the event that it starts, so the update stage only selects. The
macro is never relied on when it is read at the edge that writes the same
row, since the second forwarding path covers exactly that case.

Within the cycle the update stage computes, from the selected entry:

- the owner check, which clears ``cached`` and ``line_valid`` for a drop
  event and for an event of the queue whose line was taken in the previous
  cycle,
- for a lookup or retry, whether it hits (``cached`` not 0 and, for a
  lookup, no parked packets) and the new ``consumer`` and ``cached``,
- for a landing, ``cached`` plus the read's count,
- for a refill issue, the read's size and whether it may go out,
- the new ``parked`` flag and the line table's busy bit,
- the predictor fields for a lookup.

Every event writes its entry back, also when nothing but the owner check
changed it.

Every lookup of an enabled slice and every retry reads bank
``consumer mod 4`` of ``line`` from the descriptor cache, whether it hits or
not. The read address then depends on no decision about the entry and
leaves early in the update stage. Only a hit takes the data.

Predictor
~~~~~~~~~

A free-running 16-bit cycle counter runs from reset. A lookup of an enabled
slice sets ``fast`` when ``seen`` is set and the counter is at most
``RATE_GAP`` past ``last_lookup`` (modulo 65,536), and clears it otherwise.
It then stores the counter in ``last_lookup`` and sets ``seen``. The
threshold of a queue is ``THRESH_FAST`` when ``fast`` is set and
``THRESH_SLOW`` otherwise.

Refills
~~~~~~~

Let ``n = producer - consumer - cached`` (modulo 65,536), the descriptors
posted and not cached, and ``f = consumer + cached``. A queue wants a read
when the slice is enabled, ``fetching`` is clear, ``n`` is at least 1,
``cached`` is at most 2, and ``cached`` is at most the threshold or
``parked`` is set. Parked packets lift only the threshold, and the limit of 2
keeps every read inside the line's free banks. The read is

- one descriptor at ``f``, when ``f`` is odd or ``n`` is 1,
- four descriptors at ``f``, when ``cached`` is 0, ``f`` is a multiple of
  four and ``n`` is at least 4,
- otherwise two descriptors at ``f``.

The write stage recomputes the queue's refill-wanted bit from the new entry
after every event and registers it with the queue number. The bit is
written into the 512 refill-wanted flops one cycle later. A drop clears it
instead, unless the queue has parked packets. A queue whose line was taken
fetches again only on its own next event, because a read wanted at once
would take yet another queue's line, and with more active queues than lines
the drops would never end. A queue with parked packets keeps its wanted
read, because the one event between the take and the drop may have parked a
packet, and that packet needs the read. Its read can't start such a chain,
since only lines whose owners have no parked packets are taken.

The issue source takes the wanted queues in round robin, in two registered
steps. The first picks a group of sixteen queues, and the second the queue
within the group. A new bit reaches the candidate register at the end of
the second cycle after the write stage. The registered bits are written in
event order, so the last event of a queue always decides its bit and no
wanted read is lost, also at a drop. The refill issue event checks the same
conditions again on the entry that it reads, so a wanted bit that is out of
date never sends a read. Since the bit is written late, a queue whose read
has just gone out can be the candidate of the next refill issue four cycles
later, when no queue after it in the round robin is wanted. That event
finds ``fetching`` set and sends nothing.

When the read goes out, ``fetching`` is set, the reorder buffer takes its
free slot for the queue, its line, the first bank ``f mod 4`` and the count,
and the read request register is loaded with the queue, ``f``, the slot and
the count. The refill-wanted bit stays set when the read can't go out for
want of a line, and is cleared one cycle after the write stage that sets
``fetching``.

Line table
~~~~~~~~~~

The line table holds, for each of the 256 lines, its owner (a local queue),
an owned bit and a busy bit, in flops. A line is busy while its owner has a
read outstanding or parked packets.

A refill issue of a queue that holds no line takes the line candidate. The
candidate is the lowest free line when there is one. With no free line, a
scan pointer walks the lines and stops at the first one that is not busy.
At the update stage the candidate's busy and owned bits are read again, and
a candidate that has become busy or has been taken in the meantime leaves
the read unissued. A line taken from an owner drops that owner's cached
descriptors, which are only copies of host memory. A queue whose line holds
no descriptor, with no read outstanding and no parked packet, gives its line
back, so that lines are taken from other queues only when none is free.

Owner check
~~~~~~~~~~~

The owner of a line is compared with the queue when the line changes owner.
A refill issue that takes a line from another queue starts a drop event for
the former owner in the next cycle, ahead of every other source. The drop
event treats the queue as holding no line and no cached descriptor and
writes ``line_valid`` = 0 and ``cached`` = 0 back. The one event that can
reach the update stage in between, the former owner's own, gets the same
treatment from a comparison with the drop event's queue. A stale line
pointer therefore never reaches the cache, and the queue's next read starts
again at its ``consumer`` index. The line's new descriptors arrive no
earlier than a read round trip later, long after both events.

Parking
~~~~~~~

A lookup parks when the queue has no cached descriptor or already has
parked packets, and the slice is enabled. The parking table has 128 entries.
The parking macro holds each entry's request ID, Ethernet port, park time
and local queue, and flops hold, for each entry, its local queue, port, a valid bit, a
link to the next entry of the same queue, head and tail bits and a ready
bit. Parking a packet is one macro write. The tail of the queue is found by
matching the queue against the 128 valid tail entries, and its link and tail
bit are written in the same cycle.

The entry is taken from two registered candidates, the lowest and the
highest free entry. An entry that the previous event took is skipped, so
back-to-back parks of one queue take two different entries. A lookup that
would park when no entry is free is answered NO_DESC_FULL.

Retries
~~~~~~~

A landing of a queue with parked packets sets the ready bit of every entry
of that queue. A packet that parks behind others while its queue holds
cached descriptors is ready at once. The retry source is the lowest entry
that is valid, ready and the head of its queue. A retry that hits removes
its entry, and the next entry of the queue becomes its head. A retry that
finds no cached descriptor clears the ready bits of its queue and leaves the
packet parked until the next landing.

Retries of one queue run oldest first, one per cycle. The retry source
treats the next entry of the registered retry, or of a retry or time-out in
the update stage, as the head already, so the link written in one cycle
serves the retry of the next. The link of the registered retry is read when
the retry is chosen, one cycle earlier. A retry checks at its update stage
that its entry is still valid and the head, and does nothing otherwise, so a
retry started behind one that found no descriptor does nothing either.

The retry source takes the registered retry as started when the response
output of its port has answer room, without waiting for the arbiter, which
keeps the arbiter's choice off the search. When the retry is held back all
the same (by a drop or the cache's release request), the next entry of its
queue may be chosen in the following cycle. Its retry finds that it isn't
the head and does nothing, and the held retry is chosen again a cycle
later. Such a retry answers nothing, and it clears the ready
bits of its queue only when the queue holds no cached descriptor, as the
head's own retry would. A retry of an entry whose time-out has just started
likewise finds the entry removed.

Parking time-out
~~~~~~~~~~~~~~~~

An epoch counter advances every 256 cycles. A parked packet stores the
epoch (9 bits) in the parking macro. In every cycle in which no retry or
time-out reads the parking macro, the time-out scan reads the entry at its
pointer, and in the next cycle raises a time-out of that entry when it is
valid, the head of its queue, ``PARK_TIMEOUT`` is not 0 and the epoch has
advanced by more than ``PARK_TIMEOUT`` since the packet parked. The pointer
then stays until the time-out event has started. A read of a row that is
being written, or that was written in the previous cycle, is discarded.
After a time-out the pointer goes to the packet behind it, which has often
waited as long.

The time-out event reads the queue's entry like any other event. At its
update stage it checks again that the packet is valid and the head of its
queue, answers NO_DESC_TIME, removes the entry and makes the next one the
head, and writes the ``parked`` flag and the line's busy bit together with
the entry. Since every removal checks the valid bit in the same update
stage, a packet is answered exactly once.

Only the head of a queue's parked packets can time out, and the packets
behind it are younger. A packet is answered NO_DESC_TIME only after it has
waited more than ``PARK_TIMEOUT`` x 256 cycles since it parked. Once it is
the head and has waited that long, it is answered within 256 + 160 cycles,
unless retries and other time-outs hold the parking macro for longer.
Lookups don't hold up the scan. The interface gives the exact window.

Clear after reset
~~~~~~~~~~~~~~~~~

The slice registers ``rst_n`` once at its pin and resets every other
register from that copy. After the copy rises, the slice writes zero into
the 128 rows of all four queue-state macros at once, which takes 128
cycles, and then raises ``init_done``, 130 cycles after ``rst_n`` rises.
No event is started before that. The parking macro holds nothing until a
packet parks, so it isn't cleared.

Disabled slice
~~~~~~~~~~~~~~

While ``cfg_enable`` is 0, a lookup is answered NO_DESC_OFF and changes
nothing, no read is wanted or issued, and doorbells are stored. Reads in
flight land, retries still serve parked packets from what lands, and
time-outs still run. Doorbells that arrive between a core reset and the
first ``ENABLE`` are dropped by the top and never reach the slice.

Input registers
~~~~~~~~~~~~~~~

``req_valid``, ``req_data``, ``db_valid`` and ``db_data`` go straight into
the slice input registers, and from there into the request buffer and the
doorbell buffer. Each buffer has four entries, one for each credit that
the top holds, so it can't overflow. An entry from the input register is
always written. While the buffer is empty it is also offered to the
arbiter in the same cycle, and if the arbiter takes it, it leaves with the
read pointer at once. The buffer returns a credit in the cycle after an
entry leaves.

Hit path registers
~~~~~~~~~~~~~~~~~~

The slice core holds edges 2 to 4 of the Plan, section Hit path: the
slice input register, the queue-state macro's address, and the cache
macro's address, which the update stage drives straight through the bank
multiplexer. The request buffer offers the input register's request to the
arbiter in the cycle after it arrives while the buffer is empty, so the
buffer adds no edge. The answer enters the response
output in the same update stage, and the Slice Datapath document gives the
registers that follow.
