Top
===

The top (``rdc_top``) connects ``SLICES`` slices to the block's ports. It
steers packet requests and doorbells to the slice that owns their queue,
sends the slices' reads to host memory with a tag from its pool, returns
each completion beat to the slice and reorder-buffer slot that its tag
names, and merges the slices' responses onto the two response ports. It
also holds the statistics counters and the APB registers, which are the only
registers in the ``apb_clk`` domain. Ports, fields and registers are given
in the Interface document. This page gives what the top adds to them.

Every port of ``rdc_top`` is registered. An input goes into a register with
at most a few gates of decoding in front of it, and every output, ready
signals included, comes straight from a register. ``fr`` is the exception on
both counts: ``fr_ready`` goes into a register with no logic but its reset,
and ``fr_valid`` and ``fr_data`` are chosen between two registers by that
register (see Read requests and the tag pool). Bits that are constant
(``fr_data[95:75]``, ``fr_data[3:0]``, ``rsp0_data[175:174]``,
``rsp1_data[175:174]`` and ``scan_out`` outside the slices' chains) are tied
low. Between the top and a slice, every signal is registered on the top's
side too, except the request path, where the steering queue falls through
to the slice's own input register.

=================================  ===========================================
Module                             Job
=================================  ===========================================
``rdc_request_steering``           Input registers of ``pr0`` and ``pr1``,
                                   one steering queue per slice and the
                                   request credits
``rdc_request_queue``              The four-entry steering queue of one slice
``rdc_doorbell_routing``           Input register of ``db``, the discard
                                   window and the doorbell credits
``rdc_request_arbiter``            The slices' read request buffers, the
                                   round robin, the address pipeline and the
                                   ``fr`` output
``rdc_tag_pool``                   Free list and tag table
``rdc_completion_distribution``    Input register of ``cpl``, tag look-up and
                                   the broadcast registers
``rdc_response_arbiter``           One per Ethernet port, the response
                                   buffers, the two nodes and the root
``rdc_round_robin``                Round-robin arbiter used by the three
                                   arbiters
``rdc_gated_register``             A register behind a clock gate
``rdc_queue_split``                Queue number to slice and local queue
``rdc_queue_join``                 Slice and local queue to queue number
``rdc_statistics``                 Statistics counters and their snapshot
``rdc_core_control``               Core reset, the configuration that the
                                   core holds, the core state level and the
                                   discard window
``rdc_apb_registers``              The APB registers and the ``apb_clk`` side
                                   of every crossing
=================================  ===========================================

Request steering
----------------

Each packet port has an input register, which holds the request ID and
the queue number as two one-hot halves of six bits. ``pr0_ready`` and
``pr1_ready`` come from one register and are always equal, so the two input
registers load at the same edge and hold a pair of requests of the same
age. In the next cycle ``rdc_queue_split`` turns each queue number into its
slice and local queue, and the pair moves into the steering register. A
request leaves the steering register into the steering queue of its slice,
or straight to the slice when that queue is empty and the slice has a
credit. The steering register is free again once both requests have left.

While the steering register waits, a spare register takes the next pair, and
the input registers hold the pair after that. The ready register falls as
soon as the input registers and the spare register may both be full in the
next cycle, so no request is lost although ready is a cycle late, and the
ports still take one pair in every cycle in which the steering register
empties.

The split looks up the quotient and the residue by ``SLICES`` of each half
of the queue number in constant tables. The two residues give the slice and
a carry, and the carry selects between two sums of the quotients that are
formed without it, so that the split fits in one cycle between the input
register and the steering register.

The steering queue of a slice holds four requests and takes up to two in
one cycle, one from each port. In each cycle it sends one request to the
slice when a credit is held. The oldest request goes first: the head of the
queue, else the ``pr0`` request of the waiting pair, else the ``pr1``
request. Of a pair whose requests go to one slice, the ``pr1`` request never
leaves ahead of the ``pr0`` request, which keeps the order of two requests
of one queue accepted at the same edge. A pair waits as long as the queue of
one of its slices is full, and holds the next pair of both ports behind it.

A request for a queue at or above ``512 * SLICES`` is dropped as it leaves
the input register and gets no response.

The credits toward each slice's four-entry request buffer are counted by
``rdc_credit_counter``. The slice returns a credit for every request that
leaves its buffer.

Doorbell routing
----------------

The doorbell input register is followed by a routed register and a send
register whose data goes to every slice, with one valid per slice. A doorbell
moves from the input register to the routed register whenever the routed
register frees, and its slice is found on the way. It leaves the routed
register when its slice holds a doorbell credit, and otherwise waits there.
The next doorbell then waits in the input register, and a second register
behind it takes one more while the ready register falls a cycle late. The
local queue is found between the routed and send registers. Doorbells
therefore go out one per cycle, in acceptance order.

The slice of a queue number is its residue modulo ``SLICES``, read from two
tables of 64 entries for the two 6-bit halves of the queue number. The local
queue is the queue number less its slice, divided exactly by ``SLICES``, which
is a product with a constant modulo 512.

A doorbell is accepted and dropped, and never reaches a slice, when its
queue is at or above ``512 * SLICES`` or when the core is in its
discard window as the doorbell enters the routed register. The window opens at a core reset and closes at the edge at
which the core takes a configuration with ``ENABLE`` = 1. A doorbell
accepted in the window is counted nowhere.

Read requests and the tag pool
------------------------------

A slice sends a read request only when it holds a free reorder-buffer slot
and a request credit. The top's buffer for each slice holds four read
requests and returns a credit for each request that leaves it. The arbiter
takes one request per cycle, in round robin over the slices, when a tag is
free, the output has room and the core holds ``ENABLE`` = 1. A request then
passes six registers:

#. grant, which holds the request and its tag,
#. join, the queue number ``q = local * SLICES + slice`` and the index
   ``i mod RING_SIZE``, with ``i`` the first index,
#. offset, ``q * RING_SIZE + (i mod RING_SIZE)``,
#. sum, bits 31:4 of ``RING_BASE`` plus the offset, in two 14-bit halves,
   the upper half both with and without the carry of the lower half,
#. address, the upper halves chosen by the carries, with bits 63:32 of
   ``RING_BASE`` or that plus one,
#. the ``fr`` output register and its spare.

Bits 63:32 of ``RING_BASE`` plus one are kept in a register, added in two
16-bit halves. They are exact two cycles after ``RING_BASE`` changes, and
the first grant that uses a new base reaches the address register four
cycles after the change.

The join, offset and sum registers take ``RING_LOG2`` and ``RING_BASE`` from
a copy that follows the core's configuration only while the block is
disabled and no grant is in those registers. A read request that waits in
its buffer while the block is disabled is therefore sent after the next
``ENABLE`` = 1, at the ring's base and size of that time, also after an APB
reset has set ``RING_BASE`` to 0. A change of ``RING_BASE`` or
``RING_LOG2`` made while the block is enabled takes effect at the next
disable.

``fr_ready`` is loaded into a ready register at the pin, and the valid that
the port offered is registered beside it. The arbiter learns of a transfer
from these two registers in the cycle after it, so ``fr_ready`` has no other
load. The output register holds the request that the port offered in the
last cycle, and the spare register holds the request after it. In the cycle
after a transfer the request that left is still in the output register, so
the port offers the spare. At the next edge the offered request moves into
the output register and the request after it into the spare. A request that
is offered is therefore held until it transfers, and a steady ``fr_ready``
takes one request in every cycle.

The ready register alone selects what the port offers. After a cycle in
which the port offered nothing, the spare is loaded with a copy of the
output register, so the port offers the same request whatever the ready
register holds.

=====================  =====================================================
Port                   Source
=====================  =====================================================
``fr_ready``           Ready register, with no logic but its reset
``fr_valid``           Valid of the spare while the ready register is 1,
                       else valid of the output register
``fr_data``            The spare while the ready register is 1, else the
                       output register
=====================  =====================================================

A six-entry queue behind the spare takes the requests that ``fr_ready``
holds back. The arbiter counts eight places for the queue, the spare and the
output register, takes one at each grant and gets one back in the cycle after
each transfer on ``fr``, when the request leaves the output register. Eight
places cover the eight cycles from a grant to the return of its place.

The tag pool holds the free tags in a list of 256 entries in flops, which
holds every tag after reset, in order from tag 0. Two slots ahead of the list
offer the tags, one at a time in turn, and a grant takes the offered tag. A
slot that was empty at the start of a cycle is loaded from the head of the
list, so that a grant changes only a slot's full bit and which slot is
offered, and the two slots still give one tag per cycle. A tag that is
freed goes to the tail of the list, and with an empty list it can be granted
two cycles after it is freed. The tag table holds, for each tag, the slice, the
reorder-buffer slot, whether the read has two beats, whether its first beat
has arrived, and an outstanding bit. The grant register writes the row of its
tag, and the outstanding bit is set in the cycle after the read's transfer on
``fr``. A beat on a tag that has been granted and not yet sent is therefore a
beat on a tag that is not outstanding.

The list entries and the table rows take their reset from sixteen copies of
the tag pool's reset register in ``rdc_core_control``, one for each sixteen
rows. All copies load at the same edge as the other unit reset registers,
so the copies change only the fan-out of each, not when the pool is reset.

Completion distribution
-----------------------

``cpl_ready`` is high in every cycle from the end of the slices' table clear
until the next core reset, so the block takes a beat in every such cycle. A
beat passes three registers in the top:

#. the input register, which also holds the tag as two one-hot halves of
   16 bits,
#. the look-up register, loaded with the beat, the slice's valid, the slot
   and the beat number that the tag table gives,
#. the broadcast register of the beat's pair of slices.

The tag table is read and written in the cycle between the input and look-up
registers. A row is selected by one bit of each one-hot half, and each row
updates its own beat state from its own bits. A beat whose tag is
outstanding goes to its slice. It is beat 0 when the first-beat bit is clear,
and beat 1 otherwise. On the read's last beat (the only beat of a one-beat
read, or beat 1) the outstanding bit is cleared, and in the next cycle the
tag goes to the tail of the free list. A beat whose tag is not outstanding
goes to no slice and is counted in ``STAT_BAD_TAG``.

The beat data reaches the slices in two hops of one cycle each, with no
logic between registers. The look-up register sits at the north edge by
the completion pins. Each broadcast register holds the data, the slot, the
beat number and one valid for each of its two slices (slices ``2k`` and
``2k + 1``, or slice ``SLICES - 1`` alone when ``SLICES`` is odd). The two
slices of a pair stand in one column, slice ``2k`` in the north row, and
the pair's broadcast register is placed in the north strip above that
column. No net of the completion bus then crosses the die in one cycle.

Response arbiters
-----------------

Each Ethernet port has a ``SLICES``-to-1 tree of two levels. The first level
is two nodes, a 4-to-1 node for slices 0 to 3 and a node for slices 4 to
``SLICES - 1`` (3-to-1 with seven slices). Each input of a node is a
four-entry buffer that takes the slice's response register straight from the
pins and returns a credit for every response that leaves it. In each cycle
the root takes one response when it has room. It chooses between the two
nodes in round robin, and the chosen node chooses among its buffers in round
robin. The response is written into the root, which is the ``rsp0`` or
``rsp1`` output register, with its local queue turned into the queue number.

The root has a second register behind the output register, because
``rsp0_ready`` and ``rsp1_ready`` reach only the output register in the
cycle in which they arrive. The root takes a response whenever the second
register is empty. Responses of one slice leave in the order in which the
slice sent them. Responses of one queue on one port therefore leave in
acceptance order, except that a NO_DESC_FULL or NO_DESC_OFF answered at its
lookup can pass the queue's parked requests (see the interface's ordering
rules).

Hit path
--------

A packet request that hits passes nine registers, four of them in the
top. The slice's registers are listed in the Slice document, section Hit
path registers.

======================  ======================================  ============
Register                Module                                  Edge
======================  ======================================  ============
Input register          ``rdc_request_steering``                0
Steering register       ``rdc_request_steering``                1
Slice input register    in the slice. The steering queue falls  2
                        through when empty
(slice registers)       ``rdc_slice``                           3 to 6
First tree level        buffer of ``rdc_response_arbiter``      7
Root                    ``rsp0`` or ``rsp1`` output register    8
======================  ======================================  ============

Edge 0 is the edge that accepts the request, and ``rsp_valid`` is first
sampled high at edge 9. Counting the cycle that accepts the request as the
first, the hit takes ten cycles, against a limit of eleven. No stage of
the top may be added to this path without adding it to this table.

Statistics
----------

The counters are in the ``core_clk`` domain and count events at the ports
of the top, from registered copies of each event. Each event is registered
once more in the statistics unit, and each 32-bit counter adds it to its low
16 bits and carries into its high 16 bits one cycle later, so a count moves
within three cycles of its event. ``TAGS_OUT`` is counted there too, from
the registered transfers on ``fr`` and the registered frees of the tag pool.

==================  ==========================================================
Counter             Counts
==================  ==========================================================
``STAT_DESC``       Transfers on ``rsp0`` and ``rsp1`` with status DESC
``STAT_NO_DESC``    Transfers on ``rsp0`` and ``rsp1`` with any other status
``STAT_FETCH``      Transfers on ``fr``
``STAT_BEAT``       Beats accepted on ``cpl``, those on a bad tag included
``STAT_BAD_TAG``    Beats on a tag that is not outstanding
``STAT_TIMEOUT``    Transfers on ``rsp0`` and ``rsp1`` with status
                    NO_DESC_TIME
``TAGS_OUT``        Tags sent on ``fr`` and not yet freed
==================  ==========================================================

The core copies all seven into a snapshot register and sends the snapshot
to the APB side by the handshake described under Crossings. The snapshot is
taken only in a cycle in which no counter has a carry on its way, so every
copy holds exact counts. A snapshot is
taken about every ten ``apb_pclk`` cycles, so the copy that a read returns
is about 100 ns old. All seven registers of one read come from one
snapshot.

APB registers
-------------

An access takes one wait state. ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` are loaded at the first edge of the access phase, and a
write takes effect at that edge. The access completes at the second edge.
The address must be word aligned, and an address whose bits 1:0 are not zero
is answered as an address that is not listed.

A write that is answered with ``apb_pslverr`` changes nothing. These writes
are refused:

- ``RING_LOG2`` with bits 4:0 outside 2 to 16,
- ``PREDICT`` with ``THRESH_SLOW`` or ``THRESH_FAST`` at 3.

A write to a read-only register (``STAT_*``, ``TAGS_OUT``) is ignored and
is answered without an error. Bits of a register that hold no field are
ignored on writes. Writing 1 to ``STATUS`` bit 0 clears ``CORE_RESET``, and
the other bits of ``STATUS`` are read-only.

A write to ``CTRL``, ``RING_BASE_LO``, ``RING_BASE_HI``, ``RING_LOG2``,
``PREDICT`` or ``PARK_TIMEOUT`` marks the configuration as changed. The
next transfer to the core then carries every configuration field, and
``BUSY`` reads 1 from the write until the core has acknowledged that
transfer. A core reset and an APB reset also mark the configuration as
changed. ``ENABLED`` is the ``ENABLE`` of the last transfer that the core
acknowledged. ``CORE_READY`` is 1 while the APB side knows the core to be
out of reset with its tables cleared.

While the APB side sees the core in reset, ``ENABLE`` stays 0, and a write
of 1 into it is ignored without an error. The other fields are written as
usual and reach the core after its reset. A write of ``ENABLE`` = 1 made
while ``rst_n`` is low is ignored. One made once ``rst_n`` has been high for
four ``apb_pclk`` cycles is kept, and the core takes it when it has cleared
its tables. One made in between may go either way, because ``core_running``
rises at the fourth ``clk`` edge after ``rst_n`` rises and then passes two
``apb_pclk`` flops.

Crossings
---------

Three crossings and a level join the two clock domains. Each is a handshake
of levels through two-flop synchronizers (``rdc_sync``), and data crosses
only on a bus that is held while its request is high.

============================  ============  ==================================
Signal                        Domain        Meaning
============================  ============  ==================================
``config_request``            ``apb_clk``   A configuration is on the bus
``config_bus``                ``apb_clk``   Every configuration field (86 bits)
``config_acknowledge``        ``core_clk``  The core has taken the bus
``core_up``                   ``core_clk``  The core is out of reset and
                                            cleared, and knows that the APB
                                            side has seen its reset
``core_running``              ``core_clk``  The core is out of reset
``reset_noticed``             ``apb_clk``   The APB side has seen the core
                                            down and not yet up again
``statistics_request``        ``core_clk``  A snapshot is on the bus
``statistics_bus``            ``core_clk``  The snapshot (201 bits)
``statistics_acknowledge``    ``apb_clk``   The APB side has taken it
============================  ============  ==================================

Configuration. When a change is marked, no transfer is under way, the
core is known to be up and ``config_acknowledge`` reads 0, the APB side
loads ``config_bus`` from the registers and raises ``config_request`` one
cycle later. The core takes the bus at the edge at which it first sees the
request, when it is up and ``reset_noticed`` reads 0, and raises
``config_acknowledge``. The APB side then drops the request and waits for
the acknowledge to fall before the next transfer. The configuration reaches
the slices one cycle after the core takes it. A write that arrives during a
transfer is carried by the next one, which starts as soon as the current one
ends.

Statistics. The core loads ``statistics_bus`` from the counters, raises
``statistics_request`` one cycle later, drops it once it sees the
acknowledge, and starts again once the acknowledge has fallen. The APB side
takes the bus into a holding register at the edge at which it first sees
the request, and copies it to the registers that reads return only if the
request is still high three cycles later. A core reset can clear the bus in
the cycle in which the APB side takes it, and the check throws such a mixed
copy away.

Core state. ``core_up`` is 0 from a core reset until the slices have
cleared their tables and the core sees ``reset_noticed`` at 1. When the APB
side sees ``core_up`` at 0 and ``reset_noticed`` is 0, it notices the core
reset: it sets ``STATUS.CORE_RESET``, clears ``ENABLE`` and ``ENABLED``,
drops a configuration transfer that is under way, marks the configuration
as changed, clears its copy of the statistics and sets ``reset_noticed``. It
clears ``reset_noticed`` when it next sees ``core_up`` at 1. Since the core
raises ``core_up`` only after it sees ``reset_noticed``, and takes a
configuration only after it sees ``reset_noticed`` fall again, no
configuration that was written or under way before the APB side noticed the
reset can reach the core. The first transfer after a core reset carries
``ENABLE`` = 0, and only a later write of ``ENABLE`` = 1 enables the core.

After its own reset the APB side waits two cycles, until its synchronizers
hold values from the core, before it judges ``core_up``. It then takes
``core_up`` at 0 as a core reset, as above, so a reset of both domains
together also sets ``STATUS.CORE_RESET``.

Resets
------

``rst_n`` and ``apb_presetn`` each pass a two-stage reset synchronizer
(``rdc_reset_sync``) in their own domain. In the core, a register for each
unit of the top and for each slice then carries the reset, so that every
core register and every slice sees the reset at the same edge. Counting from
the first ``clk`` edge that samples ``rst_n`` low as edge 0, the top's core
registers are reset from edge 3 and the slices' ``rst_n`` pins are low from
the same edge. Both run again from the third edge after the first edge that
samples ``rst_n`` high. A transfer that a port completes at edges 0 to 3 is
lost. From edge 3 on, every ready and valid of the core ports is low, and
``db_ready``, ``cpl_ready``, ``pr0_ready`` and ``pr1_ready`` stay low until
two edges after the last slice raises ``init_done``.

In the APB domain, counting from the first ``apb_pclk`` edge that samples
``apb_presetn`` low as edge 0, the APB registers are reset from edge 2, and
run again from the second edge after the first edge that samples
``apb_presetn`` high. An access that completes at edges 0 to 2 is served
before the reset takes effect, and from edge 3 on ``apb_pready`` is low
until the reset ends. An access that is held then completes after it.
Counting from the first edge that samples ``apb_presetn`` high as edge
``r``, an access whose setup phase was sampled at edge ``r`` or earlier
completes at edge ``r + 3``, so it can take up to two more wait states than
usual. An access that starts later takes its one wait state.

=================  ================  ========================================
Reset              Minimum           Why it suffices
=================  ================  ========================================
``rst_n``          16 ``clk``        A synchronous register needs the reset
                   cycles            at one edge. A low time of 16 cycles
                                     reaches every core register and slice
                                     for at least 15 edges, after the
                                     synchronizer's uncertainty of one edge,
                                     which covers the slice's own reset
                                     stages. No crossing depends on the
                                     length, because ``core_up`` stays low
                                     until the APB side has noticed the
                                     reset
``apb_presetn``    4 ``apb_pclk``    A low time of 4 cycles reaches every
                   cycles            APB register for at least 3 edges. The
                                     core side needs no reset from it. It
                                     closes its handshakes when it sees the
                                     APB levels fall, which needs ``clk`` to
                                     run
=================  ================  ========================================

A core reset alone leaves the APB registers as they are, except for the
bits that the APB side changes when it notices the reset. An APB reset alone
returns the APB registers to their reset values, marks the configuration as
changed and so sends ``ENABLE`` = 0 with the other defaults to the core,
which keeps its ring positions, cached descriptors and reads in flight.

Scan and clock gates
--------------------

Scan chains ``4s`` to ``4s + 3`` run through slice ``s``, whose scan ports
are wired to those bits of ``scan_in`` and ``scan_out``. The eight chains of
the top's ``core_clk`` registers and the chain of its ``apb_clk``
registers are stitched after placement, and their ``scan_out`` bits are tied
low in the RTL.

Wide registers that load rarely sit behind a clock gate (``rdc_clock_gate``)
whose test enable is ``scan_en``, so that they shift in scan mode. The gate
is also enabled while the registers' reset is asserted, so that the reset
reaches them. These registers are gated: the rows of the free list and of
the tag table, the entries of the steering queues, the configuration bus
and the core's and slices' copies of the configuration, and the statistics
snapshot with its holding and read copies.
