Models
======

The ordering rules of the queue protocol are checked with two Murphi models
before and beside the RTL. The message model (``model/queue_protocol.m``)
follows each message of one queue's life, from doorbell to answer, with
every event taken whole. The pipeline model (``model/queue_pipeline.m``)
follows the slice's queue-state pipeline cycle by cycle, as the
:doc:`Slice <slice>` chapter gives it. Both are explicit-state models: the
checker visits every reachable state of the small configuration and stops
at the first state that breaks a check.

Running the models
------------------

You need the model checker (``apt-get install rumur``). Then run::

    make model

For each model, ``make model`` generates the checker's C with rumur,
compiles it with ``cc -O2 -mcx16``, runs it with four threads and keeps its
log in ``build/model/``. It fails when rumur is missing, when the checker
reports an error or a deadlock, and when the log has no final verdict.

``make model-mutants`` builds one copy of a model per rule of the
specification with that rule taken out, and fails unless the checker of
every copy reports an error. It shows that the checks can fail, and its logs
hold the counterexamples of the table under `Counterexamples and bench
cases`_.

The runs below were made with ``make model`` on the committed models (rumur
v2025.02.02, four threads).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Checker
     - States
     - Rules fired
     - Time
     - Result
   * - ``queue_protocol``
     - 4,230,272
     - 58,320,982
     - 126 s
     - no error
   * - ``queue_pipeline``
     - 13,119,516
     - 39,595,066
     - 188 s
     - no error
   * - ``queue_pipeline_burst``
     - 18,277,024
     - 59,400,676
     - 270 s
     - no error

``queue_pipeline_burst`` is the pipeline model with packets for one queue
only, up to three of them, which ``make model`` makes from
``model/queue_pipeline.m`` by editing two constants. The pipeline model at
its full size, two queues with up to three packets each, was run once and
is left out of ``make model``: it took 877 s for 56,408,184 states without
an error, on the version of the model before the refill-wanted bit was
written a cycle late and the retry start was guessed.

Message model
-------------

The message model holds two queues, one cache line, two parking entries and
two reads in flight (tags and reorder-buffer slots are one pool here). Rings
have eight entries and indices run up to 9, so every ring wraps once. A ring
of four would be smaller, but it holds at most three posted descriptors, so
the read of four descriptors, and with it counterexample 1 below, can't
happen there.

Each rule of the model is one event, taken whole: a doorbell, a lookup
(answered, parked or answered NO_DESC_FULL), a retry of a queue's oldest
parked request, a time-out of it, a refill issue (with the clock scan, which
may take any line that isn't busy), a completion beat, the reorder buffer's
release of a read into the cache, and the landing. The threshold of each
event is any of 0, 1 and 2. Messages that the protocol does not expect are
errors: a landing of a queue without a read in flight, a release into a line
that another queue owns, and a landing that overfills the line.

Pipeline model
--------------

The pipeline model holds three queues, two lines, three parking entries and
two reorder-buffer slots, with rings of four. Its parts are those of the
Slice chapter:

- the event arbiter with the drop first, then retry, time-out and landing,
  and issue, doorbell and lookup in turn,
- the one-cycle update stage, which takes the entry from the result of the
  previous event, from the event before it (whose macro write is at the edge
  of the read), or from the macro; a macro read at the edge that writes the
  same row is marked and may not be used,
- the line table in flops, the registered line candidate with its re-check
  at the update stage, the drop event of a taken line and the compare of the
  one event between the take and the drop, and the return of an empty line,
- the refill-wanted bits written in the write stage, and at least four
  cycles between refill issues,
- the parking flops with valid, head, tail and ready bits and links, the two
  registered free-entry candidates, and the parking flops that a retry or
  time-out reads as it starts, with the update stage's change forwarded,
- the registered retry source with its early head for the next entry of a
  starting retry or of a removal in the update stage,
- the time-out source, held until its event starts or its packet leaves,
- the cache's release stall, which may hold off lookups and retries in any
  cycle, and the retry source, which takes its registered retry as started
  even when the arbiter holds it back.

Queues 0, 1 and 2 start at ring indices 3, 2 and 1, and queue 0 starts with
two descriptors posted, so that its first read starts at an odd index one
before the end of the ring. That index is also where the queue restarts
when its line is taken, and only a read of one descriptor is legal there.
Packets arrive for queues 0 and 1, and queue 2 only rings doorbells and
takes lines. A run holds up to two packets per queue, three more posted
descriptors, and one time-out. At most one input arrives in a cycle: a
packet, a doorbell of one or two descriptors, the last beat of a read, the
time-out scan raising a parked head, or the cache's release stall.

Checks
------

The models make these checks on every state that they reach.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Error when
   * - Ownership
     - A descriptor is handed out from a line that its queue doesn't own, or
       a queue holds a line pointer to a line that it doesn't own, or the
       clock scan takes a line whose owner has a read outstanding or a parked
       packet
   * - Data
     - The descriptor handed out is not the one that the driver posted at
       the consumer index (queue and index are compared), or a slot that
       holds no descriptor is read
   * - Order
     - A request gets a descriptor while an older request of its queue still
       waits, or the ring index handed out is not the next in ring order
   * - No index twice
     - A ring index is handed out again, or a request is answered twice
   * - Room
     - A read is written into a slot that still holds a cached descriptor,
       crosses the end of the ring, or fetches a descriptor that isn't
       posted
   * - Deadlock
     - Once the driver stops, the model reaches a state where nothing can
       move and a packet waits although its queue has a descriptor posted
       and a line could be had; the message model also proves that from
       every such state a settled state can be reached
   * - Pipeline only
     - The update stage uses a macro read of the edge that writes the row,
       a time-out answers another packet than the one that expired, or a
       lookup is answered NO_DESC_FULL while a parking entry is free

What the models leave out
-------------------------

Both models leave out the disabled slice (NO_DESC_OFF), resets and the
table clear, the APB registers, the top's credit interfaces, tag pool and
response arbiters, and the two Ethernet ports (a slice sees one stream of
requests). Request IDs are sequence numbers per queue. The message model
treats tags and reorder-buffer slots as one pool of two, and takes each
event whole, so it has no pipeline hazards.

The pipeline model also leaves out:

- the answer room of the response outputs and the read request credits,
  which are taken to be always there,
- the cache's bank arbitration, apart from the release stall,
- the parking macro and the time-out scan's epochs and pointer; a time-out
  may be raised for any valid head in any cycle that doesn't follow a
  retry or time-out start, at most once per run,
- the two-step round robin of the refill issue source, which is replaced by
  any queue whose refill-wanted bit is set, and the turn between issue,
  doorbell and lookup, which may go to any of the three that can start,
- the predictor, with the threshold fixed at 2,
- reads of four descriptors, which a ring of four never has (the message
  model has them),
- a landing queue in the reorder buffer (the lowest released slot lands
  first).

Two rules of the Slice chapter are not forced at these sizes: a copy of the
model without them passes. The update stage's re-check of the line
candidate's busy bit is not needed while refill issues are four cycles apart
and an empty line is given back, because a line that is owned and not busy
then holds descriptors, and its owner becomes busy only by its own refill
issue. The clear of a pending time-out when its packet leaves is not needed
because a pending time-out goes ahead of every lookup, so no packet can park
in the freed entry before the time-out starts. Both stay in the RTL as
cheap guards.

Rules that the models decided
-----------------------------

Each rule below was a choice that the models' writer had to make or
confirm, and each is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Name
     - Rule
     - Where it stands
   * - R1
     - A read is requested only while the cached count is at most 2. Parked
       packets lift only the threshold
     - Interface, Refills
   * - R2
     - The update stage takes the result of the previous event, then that
       of the event before it, then the macro, and never uses a macro read
       of the edge that writes the row
     - Slice, Update stage and forwarding
   * - R3
     - An event of the queue whose line was taken in the previous cycle is
       treated as holding no line and no descriptor
     - Slice, Owner check
   * - R4
     - A lookup parks behind parked packets even when descriptors are
       cached
     - Slice, Parking
   * - R5
     - Only the head of a queue's parked packets times out
     - Slice, Parking time-out
   * - R6
     - A retry or time-out reads its entry's tail bit and link as it starts,
       with a packet that parks behind it in that cycle forwarded, and reads
       the valid and head bits with the removal in the update stage
       forwarded
     - Slice, Retries
   * - R7
     - The free-entry candidates skip the entry that the previous event
       took
     - Slice, Parking
   * - R8
     - A packet that parks behind others while its queue holds cached
       descriptors is ready at once
     - Slice, Retries
   * - R9
     - A drop keeps the refill-wanted bit of a queue with parked packets
     - Slice, Refills
   * - R10
     - The clock scan takes only a line whose owner has no read outstanding
       and no parked packet, and the owner's next read starts at its
       consumer index
     - Interface, Refills, and Slice, Line table

Counterexamples and bench cases
-------------------------------

Two counterexamples were found against the specification as it stood, and
each was fixed there. The others come from ``make model-mutants``: each
shows what fails when one rule is taken out, and each becomes a bench case
that fails on an RTL without the rule. Cycles are slice cycles, and an event
reaches the update stage in the cycle after the slice's arbiter takes it. Where the bench can't place an event on an exact slice
cycle, the case is repeated for every offset of the late event from four
cycles before to four after the cycle given.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 48

   * - No.
     - What fails
     - Rule
     - Bench case and stimulus
   * - 1
     - Message model, against Interface as first written. A read of four
       lands while a packet is parked, the landing asks for a read at
       ``f = consumer + 4``, and its descriptors overwrite slots still
       cached: the next packet gets descriptor 5 under ring index 1
     - R1
     - ``+test=parking``, case ``landing_with_parked_refill``: RING_LOG2 3,
       an empty queue, doorbell producer 6, one packet (it parks). Return
       the read of four, then any later read. A second packet must get ring
       index 1 and the descriptor posted at index 1
   * - 2
     - Pipeline model, against Slice before R9. A refill issue takes the
       line of queue V, which holds descriptors and nothing else. V's packet
       is the one event between the take and the drop: it parks and wants a
       read, and the drop then clears V's wanted bit. The packet waits with
       descriptors posted until its time-out
     - R9
     - ``+test=line_eviction``, case
       ``victim_packet_between_take_and_drop``: all lines of one slice
       owned, V with two descriptors cached and four posted, PARK_TIMEOUT 0.
       A doorbell of a queue without a line starts the refill that takes
       V's line. Send V's packet so that it reaches the update stage in the
       cycle after the take. It must get a descriptor once the traffic
       drains
   * - 3
     - Without the comparison with the drop's queue, V's event between the
       take and the drop writes back its old line pointer, and its next
       packet reads the new owner's line
     - R3
     - The same case as 2, once with V's packet and once with a doorbell of
       V as the event between. V's next two packets must get V's own
       descriptors
   * - 4
     - Without the second forwarding path, the third of three packets of an
       empty queue reads the queue's entry at the edge that writes the
       first packet's update
     - R2
     - ``+test=parking``, case ``back_to_back_empty_queue``: eight packets
       of one empty queue in eight cycles on ``pr0``, then landings of two
       and four. All eight leave in ring order, and ``pr0_ready`` stays high
   * - 5
     - A packet that arrives as its parked predecessor's read lands is
       answered first, if it may hit past parked packets
     - R4
     - ``+test=parking``, case ``packet_at_landing``: one packet parks on an
       empty queue with one descriptor posted. Send the second packet so
       that it reaches the update stage in the cycle after the landing. The
       first packet gets the descriptor, and the second waits for the next
       one
   * - 6
     - A parked head times out in the cycle that a second packet parks
       behind it. Without the forwarded tail bit the time-out clears the
       queue's parked flag, the line is no longer busy, and another queue
       takes it while the second packet waits
     - R6
     - ``+test=parking``, case ``timeout_while_parking_behind``:
       PARK_TIMEOUT 1, a lone packet parks on a queue with nothing posted,
       and a second packet of the queue reaches the update stage as the
       first one's time-out starts (about 256 to 512 cycles later; sweep the
       arrival). Then post two descriptors and send a third packet. The
       second and the third packet get the two descriptors in ring order
   * - 7
     - Without the skip, the second of two back-to-back packets of one
       queue parks into the entry that the first has just taken
     - R7
     - Case ``back_to_back_empty_queue`` above
   * - 8
     - A parked packet's time-out starts in the cycle after the landing's
       retry of it. Without the forwarded removal the packet is answered
       twice, once with a descriptor and once NO_DESC_TIME
     - R6
     - ``+test=parking``, case ``timeout_races_landing``: PARK_TIMEOUT 1, a
       lone packet parks on an empty queue, and its read is returned so
       that it lands in each cycle around the time-out (sweep the return
       over 16 cycles about 256 cycles after the park). Exactly one response
       per request ID
   * - 9
     - A read of two lands for one parked packet, a second packet parks
       behind it in the next cycle, and the head times out. Without the
       ready bit the second packet waits with descriptors cached
     - R8
     - ``+test=parking``, case ``park_behind_after_landing``: the stimulus
       of case 8, with a second packet of the queue arriving in the cycle
       after the first one's landing. The second packet must get a
       descriptor
   * - 10
     - Message model without the owner check: a queue whose line was taken
       hands out the new owner's descriptors
     - R3, R10
     - ``+test=line_eviction``, case ``victim_next_cycle`` (all 256 lines
       owned, a refill of a 257th queue, the victim's packet in the next
       cycle)
