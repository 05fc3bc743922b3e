Interface
=========

The receive descriptor prefetch cache (RDC) hands each packet descriptor
request the next receive descriptor of its queue. This page gives what you
see at the ports and registers of ``rdc_top`` and at the boundary of the
hardened slice ``rdc_slice``. It is written so that you can verify the block
from it alone.

Conventions
-----------

Every interface except APB is valid/ready. A transfer happens on a rising
edge of ``clk`` at which both valid and ready are high. Once valid is high it
stays high, with its data unchanged, until the transfer. Ready may rise and
fall at any time. Bit 0 is the least significant bit of every field.

Queue ``q`` (12 bits) belongs to slice ``q % SLICES`` as local queue
``q / SLICES``. ``SLICES`` is the parameter of ``rdc_top`` (5 to 8, default
7), and the block serves queues ``0`` to ``512 * SLICES - 1`` (0 to 3,583 with
seven slices). A request or
doorbell for a queue outside that range is accepted and dropped, and a
request gets no response.

Ring indices are 16-bit counters that wrap at 65,536. The driver keeps at
most ``RING_SIZE - 1`` descriptors posted and not yet handed out, so the
number posted is always ``(producer - consumer) mod 65536``. Every ring has
the size that ``RING_LOG2`` gives.

Ports of rdc_top
----------------

=================  =====  ======  ========================================
Port               Dir    Width   Description
=================  =====  ======  ========================================
``clk``            in     1       Core clock, 1.05 GHz in functional mode
``rst_n``          in     1       Core reset, active low
``db_valid``       in     1       Doorbell valid
``db_ready``       out    1       Doorbell ready
``db_data``        in     48      Doorbell, see below
``fr_valid``       out    1       Fetch request valid
``fr_ready``       in     1       Fetch request ready
``fr_data``        out    96      Fetch request, see below
``cpl_valid``      in     1       Completion beat valid
``cpl_ready``      out    1       Completion beat ready
``cpl_tag``        in     8       Tag of the read that the beat belongs to
``cpl_data``       in     256     Beat data, two descriptors
``pr0_valid``      in     1       Packet request valid, Ethernet port 0
``pr0_ready``      out    1       Packet request ready, port 0
``pr0_data``       in     64      Packet request, see below
``pr1_*``          ..     ..      The same for Ethernet port 1
``rsp0_valid``     out    1       Response valid, port 0
``rsp0_ready``     in     1       Response ready, port 0
``rsp0_data``      out    192     Response, see below
``rsp1_*``         ..     ..      The same for Ethernet port 1
``apb_pclk``       in     1       APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``    in     1       APB reset, active low
``apb_psel``       in     1       APB select
``apb_penable``    in     1       APB enable
``apb_pwrite``     in     1       APB write
``apb_paddr``      in     12      APB byte address
``apb_pwdata``     in     32      APB write data
``apb_prdata``     out    32      APB read data
``apb_pready``     out    1       APB ready
``apb_pslverr``    out    1       APB error
``scan_en``        in     1       Scan shift enable, 0 in functional mode
``scan_in``        in     37      Scan chain inputs
``scan_out``       out    37      Scan chain outputs
=================  =====  ======  ========================================

The scan ports are ``4 * SLICES + 9`` wide.
Scan chains ``4s`` to ``4s+3`` run through slice ``s``, chains
``4 * SLICES`` to ``4 * SLICES + 7`` through the top's ``core_clk``
registers, and the last chain through the ``apb_clk`` registers. In the RTL
the scan outputs are tied low. The chains are stitched after placement.

Field layouts
-------------

Doorbell (``db_data``)

=========  ==========================================================
Bits       Field
=========  ==========================================================
11:0       Queue
15:12      Reserved, ignored
31:16      Producer index: one past the last descriptor posted
47:32      Reserved, ignored
=========  ==========================================================

A doorbell that moves the producer index backwards or by more than
``RING_SIZE - 1`` past the consumer index breaks the driver's rule above,
and the outcome is undefined.

Packet request (``pr0_data``, ``pr1_data``)

=========  ==========================================================
Bits       Field
=========  ==========================================================
11:0       Queue
15:12      Reserved, ignored
47:16      Request ID, returned in the response
63:48      Reserved, ignored
=========  ==========================================================

Response (``rsp0_data``, ``rsp1_data``)

=========  ==========================================================
Bits       Field
=========  ==========================================================
127:0      Descriptor, as read from host memory. Zero with NO_DESC
159:128    Request ID
171:160    Queue
173:172    Status, see below
175:174    Zero
191:176    Ring index of the descriptor. Zero with NO_DESC
=========  ==========================================================

A request that arrives on port ``p`` is answered on ``rsp<p>``.

========  =============  ===================================================
Status    Name           Meaning
========  =============  ===================================================
0         DESC           The descriptor is valid
1         NO_DESC_FULL   The ring had no cached descriptor and the parking
                         table was full
2         NO_DESC_TIME   The request waited parked past ``PARK_TIMEOUT``
3         NO_DESC_OFF    The block was disabled when the request was
                         looked up
========  =============  ===================================================

Fetch request (``fr_data``)

=========  ==========================================================
Bits       Field
=========  ==========================================================
63:0       Byte address of the first descriptor
71:64      Tag
74:72      Descriptor count: 1, 2 or 4
95:75      Zero
=========  ==========================================================

The address of descriptor ``i`` of queue ``q`` is
``RING_BASE + 16 * (q * RING_SIZE + (i mod RING_SIZE))``. Descriptors are
128 bits, and a read never crosses the end of a ring.

Completion beat (``cpl_tag``, ``cpl_data``)

A read of one or two descriptors returns one beat, and a read of four
returns two beats, in order, under the read's tag. The first descriptor of a
beat is in ``cpl_data[127:0]`` and the second in ``cpl_data[255:128]``. A
read of one descriptor carries it in ``cpl_data[127:0]``, and the upper half
is ignored. Beats of different tags may interleave, and reads may complete in
any order.

Operation
---------

Lookups
~~~~~~~

Each packet request is a lookup of its queue. When the queue holds a cached
descriptor and has no parked requests, the response carries the next
descriptor in ring order, at index ``consumer``, and the consumer index
advances by one. Otherwise the request is parked until a refill lands, and is
then answered in arrival order. The parking table of a slice has 128 entries.
A request that would park when all 128 are in use is answered
NO_DESC_FULL at once. A parked request that has waited more than the parking
time-out is answered NO_DESC_TIME.

Requests of one queue receive descriptors in the order in which they were
accepted, and every ring index goes out at most once until the ring wraps.
Of two requests of one queue accepted at the same edge, the one on ``pr0``
comes first. A request answered with NO_DESC consumes no index.

A request that is answered at its lookup with NO_DESC_FULL, or with
NO_DESC_OFF while the block is disabled, does not wait for the parked
requests of its queue, so its response can leave ahead of theirs, also on
the same port. Parked requests leave oldest first, each with a descriptor
or with NO_DESC_TIME, and never with NO_DESC_FULL or NO_DESC_OFF. Apart
from these two answers, no response leaves ahead of the response to an
earlier request of its queue on the same port.

A lookup that hits, with no other traffic, is answered within 11 cycles.
Latency counts cycles inclusively: the cycle in which the request transfers
is the first, and the first cycle in which ``rsp_valid`` is high with its
response is the last. The design takes ten.

Parking time-out
~~~~~~~~~~~~~~~~

Each slice measures parking time in periods of 256 cycles. After a core
reset, let edge ``R`` be the first rising edge of ``clk`` at which ``rst_n``
is high. Period ``n`` is the 256 cycles that follow edge
``R + 3 + 256 * n``. A request that transfers at edge ``A`` is looked up in
the cycle after edge ``A + 3`` at the earliest. With ``T`` the value of
``PARK_TIMEOUT``, a parked request expires at the start of the period that
lies ``T + 1`` periods after the period of its lookup. Call the edge that
starts that period ``X``. Only the oldest parked request of a queue can time
out, and it is answered NO_DESC_TIME once it has expired. A ``T`` of 0
turns the time-out off.

The response never transfers before edge ``X + 8``, with ``X`` taken from
edge ``A + 3`` and the smallest ``T`` in effect while the request waited.
The slice's time-out scan reads one parking entry in every cycle in which
no retry or time-out reads the table, so it reads every entry within 128
cycles. On a slice that has no other request, doorbell or read in that
time, the response therefore transfers at edge ``X + 135`` at the latest,
and one cycle later for each cycle in which its port holds a response that
it does not take, or takes a response from another slice.

Other work of the slice delays the answer further. The response transfers
at edge ``S + 138 + D`` at the latest. ``S`` is the latest of
``A + 256 * (T + 1)``, the transfer of the response to the previous
request of the same queue, and 1 us after the last write of
``PARK_TIMEOUT``. ``D`` adds up the work in the table below, counted from
edge ``A - 32`` up to the response. A request that times out with another
request of its queue parked behind it sends the scan on to that request,
which can cost the other requests of the slice almost a whole pass of the
table.

======  ===========================================================
Cycles  Work of the slice or its ports
======  ===========================================================
2       Another request of the slice, unanswered at edge ``A``
6       A request for the slice that transfers at edge ``A - 32`` or
        later
128     In addition, either of the above while an earlier request
        of its queue is unanswered
2       A doorbell for the slice
4       A read that the slice issues before the response (its
        transfer on ``fr`` may come later)
8       A read of the slice whose last beat arrives
1       A cycle in which ``rsp0`` or ``rsp1`` holds a response that
        it does not take, or takes a response from another slice
======  ===========================================================

The age of a parked request is kept modulo 512 periods, so a request that
has waited more than 512 periods when ``PARK_TIMEOUT`` is raised from 0
can wait up to ``T + 1`` periods longer.

Refills
~~~~~~~

The block fetches descriptors that the driver has posted, ahead of their
use. A queue has at most one read outstanding. A queue wants a read while
the block is enabled, no read of the queue is outstanding, at least one
descriptor is posted and not cached, the cached count is at most 2, and
either the cached count is at most the threshold or the queue has parked
requests. Every event of the queue decides this again from the state that
it leaves. The slice sends a wanted read later, sized from the queue's state
at that time, and sends none if a later event has left the queue wanting
none. The limit of 2 keeps every read inside the line's free slots, also for
a queue with parked requests. Let ``f = consumer + cached``, the index
of the next descriptor to fetch, and ``n`` the number posted beyond it. The
read is

- one descriptor at ``f``, when ``f`` is odd or ``n`` is 1;
- four descriptors at ``f``, when the queue holds no cached descriptor,
  ``f`` is a multiple of four and ``n`` is at least 4;
- else two descriptors at ``f``.

The threshold is ``THRESH_FAST`` when the queue's last two lookups were at
most ``RATE_GAP`` cycles apart, counted modulo 65,536 cycles, and
``THRESH_SLOW`` otherwise. Both are at most 2.

A read lands once all its beats have arrived. A queue's reads land in issue
order, and the descriptors of a landing are cached before any later lookup
of the queue is answered.

Each slice caches up to four descriptors of each of up to 256 queues. When a
read needs a line and none is free, a line whose queue has no read
outstanding and no parked request is taken, and that queue's cached
descriptors are dropped. Its next lookup then fetches them again from its
consumer index.

Doorbells
~~~~~~~~~

A doorbell sets the producer index of its queue. Doorbells are stored while
the block is enabled or disabled, except between a core reset and the next
write of ``ENABLE`` = 1, when they are accepted and discarded. After a core
reset, software restarts every ring at index 0, sets ``ENABLE``, waits until
``STATUS.ENABLED`` reads 1 and then rings the doorbells again.

Disabled block
~~~~~~~~~~~~~~

While the core holds ``ENABLE`` at 0, every lookup is answered NO_DESC_OFF
at once and changes nothing, no read is requested and doorbells are
stored. Requests that are parked when the block is disabled stay parked.
Reads in flight still land and serve them in acceptance order, and
time-outs still run, so NO_DESC_OFF is never the answer to a parked
request. Once the core holds ``ENABLE`` at 1 again, a queue with parked
requests and descriptors posted beyond those it holds requests a read of
them without a further lookup or doorbell, and its parked requests are
answered with descriptors in acceptance order. With ``PARK_TIMEOUT`` at 0
a parked request leaves only this way or through a core reset.

Completions
~~~~~~~~~~~

A tag is outstanding for the beats accepted after the edge at which its
read transfers on ``fr``, up to and including its last beat. A beat accepted
at the same edge as the read's transfer finds the tag not outstanding. A beat on a tag that is outstanding goes to the read
that the tag names. A tag is freed on the last beat of its read, and it
can be issued again from the second cycle after that beat. A beat on a tag that is not outstanding is dropped and counted in
``STAT_BAD_TAG``. ``cpl_ready`` is high whenever the block is out of reset
and its queue-state tables are cleared.

Where requests meet
-------------------

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
Both ports on one queue in one cycle   ``pr0`` first, then ``pr1``
Both ports on one slice in one cycle   Both are accepted. The order between
                                       the two queues is free
Lookup and landing on one queue        The landing's descriptors serve the
                                       lookup if the lookup is not answered
                                       yet. Order of service is by
                                       acceptance, as above
Lookup and doorbell on one queue       Order free. A doorbell never makes a
                                       descriptor available before its read
                                       lands
Lookup of a queue whose line was       The queue holds no cached
taken                                  descriptor, and the lookup parks and
                                       starts a read at its consumer index
Retry and new request, one queue       Parked requests are served first
Lookup where requests are parked       It parks behind them. When it is
                                       answered NO_DESC_FULL or NO_DESC_OFF
                                       instead, that response can leave
                                       ahead of theirs on either port
Parked requests of one queue           Oldest first, each with a
                                       descriptor or NO_DESC_TIME. Only the
                                       oldest can time out
``ENABLE`` 0 with requests parked      They stay parked. Landings serve
                                       them and time-outs run. After
                                       ``ENABLE`` 1 their queue fetches
                                       what is posted
Retry and new request, other queues    Retries are served ahead of new
                                       lookups of the same slice
Two slices' reads, one cycle           Round robin, one read per cycle
Two slices' responses, one port        Round robin. Order between slices is
                                       free. Responses of one queue on one
                                       port leave in acceptance order,
                                       except NO_DESC_FULL and NO_DESC_OFF
                                       as above
Cache bank: lookup and landing         The lookup goes first. A landing that
                                       has waited eight cycles takes the
                                       bank, and lookups stall one cycle.
                                       Only the latency shows this
Reorder buffer: beat and release       The beat goes first. ``cpl_ready``
                                       never falls for this reason
Tag reuse                              A tag can be issued again from the
                                       second cycle after its last beat
Beat on a freed tag                    Dropped and counted
Statistics snapshot and a transfer     A response or read request that
                                       transfers at edge ``e`` is in every
                                       snapshot from edge ``e + 3`` on, a
                                       beat from edge ``e + 4`` on
APB access during APB reset            ``apb_pready`` is low from the
                                       second ``apb_pclk`` edge after
                                       ``apb_presetn`` falls. A transfer that
                                       is pending when the reset ends
                                       completes normally, with up to three
                                       wait states
APB access during core reset           Served. ``ENABLE`` stays 0 and a
                                       write of it is ignored. Other
                                       configuration written then reaches
                                       the core after its reset
=====================================  ======================================

Registers
---------

Registers are 32 bits wide at word addresses, in the ``apb_clk`` domain.
Reads of unused bits return 0. A read or write of an address that is not
listed, or a write of an out-of-range value, is answered with
``apb_pslverr`` and changes nothing. A write to a read-only register is
ignored without an error. Every transfer takes one wait state
(``apb_pready`` rises in the second cycle of the access phase), except
around the end of an APB reset as the table above says.

=======  ==================  ====  =======  ================================
Offset   Name                Type  Reset    Fields
=======  ==================  ====  =======  ================================
0x000    ``CTRL``            RW    0        [0] ``ENABLE``
0x004    ``STATUS``          RO/   0        [0] ``CORE_RESET`` (sticky, write
                             W1C            1 to clear), [1] ``ENABLED``, [2]
                                            ``CORE_READY``, [3] ``BUSY``
0x008    ``RING_BASE_LO``    RW    0        [31:4] base address bits 31:4,
                                            [3:0] read 0
0x00C    ``RING_BASE_HI``    RW    0        base address bits 63:32
0x010    ``RING_LOG2``       RW    8        [4:0] log2 of ring size, 2 to 16
0x014    ``PREDICT``         RW    see      [1:0] ``THRESH_SLOW`` (reset 1),
                                   fields   [9:8] ``THRESH_FAST`` (reset 2),
                                            [23:16] ``RATE_GAP`` (reset 16)
0x018    ``PARK_TIMEOUT``    RW    64       [7:0] time-out in units of 256
                                            core cycles, 0 for none
0x020    ``STAT_DESC``       RO    0        Responses with a descriptor
                                            transferred on ``rsp0`` and
                                            ``rsp1``
0x024    ``STAT_NO_DESC``    RO    0        Responses with NO_DESC
                                            transferred on ``rsp0`` and
                                            ``rsp1``
0x028    ``STAT_FETCH``      RO    0        Fetch requests transferred on
                                            ``fr``
0x02C    ``STAT_BEAT``       RO    0        Completion beats transferred on
                                            ``cpl``, dropped ones included
0x030    ``STAT_BAD_TAG``    RO    0        Beats dropped on a tag that is
                                            not outstanding
0x034    ``STAT_TIMEOUT``    RO    0        Responses with NO_DESC_TIME
                                            transferred on ``rsp0`` and
                                            ``rsp1``
0x038    ``TAGS_OUT``        RO    0        [8:0] tags outstanding, from
                                            the read's transfer on ``fr``
                                            to its last beat
=======  ==================  ====  =======  ================================

``ENABLED`` is the enable that the core has acknowledged. ``CORE_READY`` is
1 when the core is out of reset and has cleared its tables. ``BUSY`` is 1
while a configuration transfer to the core is under way. ``STATUS`` shows
each change within 1 us: a core reset sets ``CORE_RESET`` and clears
``ENABLED``, the end of the table clear sets ``CORE_READY``, and ``BUSY``
falls after the last configuration write, or after ``CORE_READY`` rises if
that write came during a core reset. The thresholds accept 0 to 2, and
``RING_LOG2`` 2 to 16.

Statistics are 32-bit counters in the core that wrap. Each counts
transfers at its port, at the edge of the transfer, so a request counts
only when its response transfers on ``rsp0`` or ``rsp1``, and a read
counts in ``STAT_FETCH`` when it transfers on ``fr``, not when it lands.
The core takes a snapshot of all seven registers at one edge ``s``. It
holds the responses and fetch requests that transferred up to edge
``s - 3`` and the beats up to edge ``s - 4``, and ``TAGS_OUT`` counts the
reads that transferred up to edge ``s - 3`` less those whose last beat
transferred up to edge ``s - 4``. A read returns its register from one
snapshot, taken at most 2 us before the read and no earlier than the
snapshot of an earlier read. ``apb_pclk`` may stop between accesses. For
2 us after it runs again, a read can return a snapshot from before it
stopped. A core reset clears the counters, and a core reset or an APB reset
clears the copy that reads return until the next snapshot arrives.

Configuration reaches the core by a handshake that carries every
configuration register at once. A write starts a transfer when none is under
way, and otherwise the registers' latest values follow when it ends. A
change takes effect in the core within 1 us of the write. Configuration
must not change while the block is enabled, except ``ENABLE`` itself and
the fields of ``PREDICT`` and ``PARK_TIMEOUT``.

Resets
------

=====================  ====================================================
Reset                  Minimum length and effect
=====================  ====================================================
``rst_n``              Low for at least 16 ``clk`` cycles with ``clk``
                       running. Every ``core_clk`` register returns to its
                       reset value, every ring index to 0 and every tag to
                       free. After ``rst_n`` rises, the slices clear their
                       queue-state tables in 160 cycles or fewer. From edge
                       5 of the reset until that ends, ``db_ready``,
                       ``cpl_ready``, ``pr0_ready`` and ``pr1_ready`` are
                       low and ``fr_valid``, ``rsp0_valid`` and
                       ``rsp1_valid`` are low. The APB side sees the core
                       reset, sets ``STATUS.CORE_RESET``, clears ``ENABLE``
                       and drops any configuration transfer that was under
                       way. The core then stays disabled until software
                       writes ``ENABLE`` = 1 again
``apb_presetn``        Low for at least 4 ``apb_pclk`` cycles with both
                       clocks running. The APB registers return to their
                       reset values, ``ENABLE`` = 0 among them, and a
                       configuration transfer carries them to the core. Ring
                       positions, cached descriptors and reads in flight
                       are kept
Both together          As ``rst_n``, with the APB registers at reset values
=====================  ====================================================

The edges of a core reset are the rising edges of ``clk`` at which
``rst_n`` is low, counted from 1. ``rst_n`` passes a two-stage synchronizer
and one more register before it reaches the core's units, which take their
reset values at edge 4. The outputs named above are therefore low at edge 5
and at every later edge of the reset. At edges 1 to 4 they can still show
the state from before the reset, or any value after power-up.

No transfer takes place on any port at an edge at which ``rst_n`` is low,
whatever valid and ready show, and every partner must take none. A valid
that a partner holds through the reset transfers after it. The DMA
engine's read channel must be idle or in reset together with the block, so
``rst_n`` must be asserted only while the DMA engine holds no read of this
block, or together with the reset of the DMA engine's read channel. The
packet side must likewise be idle or in reset with the block, because a
request that is not answered when ``rst_n`` falls gets no response.

Slice boundary
--------------

``rdc_slice`` is a hardened partition. Its ports are registered inside the
slice with at most a buffer between pin and register. Every interface from
the top to the slice and back, except completions, uses valid with credit
return in place of ready. The receiver has a four-entry buffer, the sender
starts with four credits, spends one for each transfer, and gets one back for
each ``*_credit`` pulse, so both sides can register every signal. Completion
beats need no credits, because the slice writes every beat into its reorder
buffer in the cycle after it arrives.

=====================  ====  =====  ========================================
Port                   Dir   Width  Description
=====================  ====  =====  ========================================
``clk``                in    1      Core clock
``rst_n``              in    1      Reset, active low, synchronous to
                                    ``clk``
``scan_en``            in    1      Scan shift enable
``scan_in``            in    4      Scan chain inputs
``scan_out``           out   4      Scan chain outputs
``cfg_enable``         in    1      ``ENABLE`` as the core holds it
``cfg_thresh_slow``    in    2      ``THRESH_SLOW``
``cfg_thresh_fast``    in    2      ``THRESH_FAST``
``cfg_rate_gap``       in    8      ``RATE_GAP``
``cfg_park_timeout``   in    8      ``PARK_TIMEOUT``
``init_done``          out   1      The queue-state clear has ended
``req_valid``          in    1      Lookup valid
``req_data``           in    42     [8:0] local queue, [40:9] request ID,
                                    [41] Ethernet port
``req_credit``         out   1      Lookup credit return
``db_valid``           in    1      Doorbell valid
``db_data``            in    25     [8:0] local queue, [24:9] producer
                                    index
``db_credit``          out   1      Doorbell credit return
``fr_valid``           out   1      Read request valid
``fr_data``            out   33     [8:0] local queue, [24:9] first
                                    index, [29:25] reorder-buffer slot,
                                    [32:30] descriptor count
``fr_credit``          in    1      Read request credit return
``cpl_valid``          in    1      Beat valid
``cpl_slot``           in    5      Reorder-buffer slot
``cpl_beat``           in    1      Beat number within the read
``cpl_data``           in    256    Beat data
``rsp0_valid``         out   1      Response valid, Ethernet port 0
``rsp0_data``          out   187    [127:0] descriptor, [159:128] request
                                    ID, [168:160] local queue, [170:169]
                                    status, [186:171] ring index
``rsp0_credit``        in    1      Response credit return, port 0
``rsp1_*``             ..    ..     The same for Ethernet port 1
=====================  ====  =====  ========================================

The slice takes ``rst_n`` into a register at its pin, and its other
registers take their reset values from that register at edge 2 of the
slice's reset, counted as for ``rdc_top``. ``fr_valid``, ``rsp0_valid``,
``rsp1_valid``, ``req_credit``, ``db_credit`` and ``init_done`` are
therefore low at edge 3 and at every later edge while ``rst_n`` is low. The
top drives each slice's ``rst_n`` from the register that also resets the
top's own units, and no transfer or credit return on a slice port counts at
an edge at which the slice's ``rst_n`` is low.

The slice sends a read request only when it holds a free reorder-buffer
slot, and the top gives it a tag from its pool. The top's tag table records
the slice, the slot, the number of beats and the beats received, and sends
each beat to its slice with the slot and beat number.
