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

RESULTS_TABLE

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
  cycle.

Queues 0, 1 and 2 start at ring indices 3, 2 and 1, so that queue 0's first
read starts one before the end of the ring. Packets arrive for queues 0 and
1; queue 2 only rings doorbells and takes lines. A run holds up to three
packets and four posted descriptors. At most one input arrives in a cycle: a
packet, a doorbell or the last beat of a read.

Checks
------

Both models make these checks on every state that they reach.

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

LEFT_OUT

RULES

COUNTEREXAMPLES
