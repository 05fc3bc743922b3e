Plan
====

The receive descriptor prefetch cache (RDC) of the 2x400GbE RDMA NIC hands
each arriving packet the next receive descriptor of its queue, so that the
NIC never waits on host memory for a descriptor. It keeps up to four
descriptors of each active queue on chip, fetches more ahead of use from the
doorbells and the recent packet rate, and parks packets whose queue has none
until a refill lands. You build it on the ASAP7 kit at 1.05 GHz as one top
level, ``rdc_top``, with seven copies of one hardened partition,
``rdc_slice``. The block holds about 336,000 cells and 70 SRAM macros.

This plan is the specification's main document. It gives the data flow, the
clocks, modes and resets, the hit path and the throughput argument, the
floorplan with its derivations, and the budgets of every level. What is seen
at the ports and registers is binding in :doc:`Interface <interface>`. The
units are specified in :doc:`Slice <slice>`, :doc:`Slice Datapath
<slice_datapath>` and :doc:`Top <top>`, and the protocol models in
:doc:`Models <model>`. The findings of the plan's review are kept in
:doc:`Design Review <design_review>`, and what chip integration needs is in
:doc:`Integration <integration>`.

Figures marked *estimate* come from this plan and are replaced by the run
named with them, which is listed again under `Estimates`_.

Data flow
---------

A packet descriptor request enters on ``pr0`` or ``pr1`` at the south edge.
The top registers it and steers it by queue number to the slice that owns
the queue. The slice's queue-state pipeline reads the queue's state and, on a
hit, reads the descriptor at the consumer index from the descriptor cache.
The answer leaves through the slice's response output for the request's
Ethernet port, and the top's response arbiter of that port merges the
slices onto ``rsp0`` or ``rsp1``.

Refills run the other way. The slice's predictor decides on a read, and the
top's request arbiter takes one slice's read per cycle, gives it a tag from
the tag pool, forms the host address and sends it on ``fr`` at the north
edge. Completions return on ``cpl`` out of order. The top's tag table sends
each beat to the slice and reorder-buffer slot that its tag names. The
reorder buffer releases each queue's reads into the cache in the order in
which they were sent, the landing updates the queue's state, and parked
packets of the queue are retried oldest first. Doorbells enter on ``db`` at the north edge and go to
the owning slice, where they set the queue's producer index.

Every change to a queue's state passes through its slice's queue-state
pipeline, one event per cycle. Between the top and a slice, every interface
except completions uses valid with credit return, so that both sides
register every signal at the slice edge.

Sizing and queue mapping
------------------------

The sizing parameter is ``SLICES``, the number of slices of ``rdc_top``. It
was planned at 8 (4,096 queues), and the design accepts 5 to 8. The first
synthesis set it to 7 (3,584 queues), as `Slice area`_ derives. Queue ``q``
(12 bits) belongs to slice ``q mod SLICES`` as local queue ``q div SLICES``.
With ``SLICES`` = 8 these are ``q[2:0]`` and ``q[11:3]``, so consecutive
queue numbers fall on different slices and a driver's queues spread over
all of them. Each slice serves 512 local queues (9 bits). The slice has no
parameter that the top overrides, and the scan ports of ``rdc_top`` are
``4 * SLICES + 9`` wide.

The floorplan, the clock trunk and the sign-off are for ``SLICES`` = 7.
Another value needs its own floorplan, because the die holds two rows of
four slice places.

Cells by unit
~~~~~~~~~~~~~

The requirements estimate 35,000 cells for a slice and 32,000 for the top.
The planned sizes are now the synthesized ones, from ``make synth-slice
synth-top`` at the RTL of this document's commit.

===================  ======================  =======  =========  ============
Level                Requirements' estimate  Cells    Registers  Cell area
===================  ======================  =======  =========  ============
``rdc_slice``        35,000                  37,658   12,427     6,365.0 um2
``rdc_top``          32,000                  72,614   23,127     11,542.6 um2
Block, 7 slices      312,000 at 8 slices     336,220  110,116
===================  ======================  =======  =========  ============

``make unit-cells`` gives the cells of each unit. It synthesizes each level
again with the same libraries, threshold voltages, don't-use list and
settings, keeps the modules named below as levels of hierarchy, and counts
the cells under each instance. Clock gates count as cells. The registers of
each unit equal those that the flat netlist names under the unit's
instances, so the register columns are exact.

======================================  ==================================  ======  =========  =====
Slice unit                              Instances                           Cells   Registers  Share
======================================  ==================================  ======  =========  =====
Slice registers                         ``rdc_slice`` itself: reset,           373        107   1.0%
                                        configuration, cycle count and
                                        input registers
Request and doorbell buffers            ``request_buffer``,                  1,148        284   3.0%
                                        ``doorbell_buffer``
Event arbiter                           ``arbiter``                            539         74   1.4%
Queue-state table                       ``queue_state``                        762        151   2.0%
Update stage                            ``update``                             460          0   1.2%
Line table                              ``lines``                            7,285      2,853  18.9%
Parking table and its CAM               ``parking``                         12,417      2,870  32.3%
Demand predictor and read requests      ``refills``                          3,555        638   9.2%
Reorder buffer                          ``reorder``                          5,008      1,818  13.0%
Descriptor cache                        ``cache``                              598        136   1.6%
Response outputs                        ``responses``                        6,237      3,484  16.2%
Credit counters                         ``refills.credits``,                    63         12   0.2%
                                        ``responses.port[*].counter``
Sum of the units                                                            38,445     12,427
Flat synthesis                                                              37,658     12,427
======================================  ==================================  ======  =========  =====

The request and refill pipelines are the slice's own registers, the two
buffers, the event arbiter, the update stage and the read request registers
of ``refills``. The CAM holds 1,152 of the parking table's registers, a
9-bit queue number for each of its 128 entries, and the predictor's
refill-wanted bits are 512 of the registers of ``refills``.

======================================  ==================================  ======  =========  =====
Top unit                                Instances                           Cells   Registers  Share
======================================  ==================================  ======  =========  =====
Request steering                        ``request_steering``                 5,959      1,753   7.7%
Doorbell routing                        ``doorbell_routing``                   546        128   0.7%
Credit counters toward the slices       14 ``rdc_credit_counter``              326         56   0.4%
Request arbiter                         ``request_arbiter``                  3,236        961   4.2%
Read request buffers                    7 ``rdc_credit_buffer`` of           3,800        980   4.9%
                                        ``request_arbiter``
Tag pool                                ``tag_pool``                        11,895      4,917  15.3%
Completion distribution                 ``completion_distribution``          3,584      1,624   4.6%
Response arbiters                       ``response_arbiter0``,               4,403        788   5.7%
                                        ``response_arbiter1``
Response buffers                        14 ``rdc_credit_buffer`` of         39,998     10,584  51.5%
                                        the response arbiters
Statistics                              ``statistics``                       1,502        423   1.9%
Core control                            ``core_control``                       650        272   0.8%
APB registers                           ``apb_registers``                    1,687        623   2.2%
Synchronizers                           3 ``rdc_sync``,                         50         18   0.1%
                                        2 ``rdc_reset_sync``
Ties                                    ``rdc_top`` itself                      47          0   0.1%
Sum of the units                                                            77,683     23,127
Flat synthesis                                                              72,614     23,127
======================================  ==================================  ======  =========  =====

The top is more than twice its estimate because it buffers responses in
flops. Each of its 14 response buffers, one for each slice and Ethernet
port, holds four responses of 187 bits, and with their read multiplexers
they make up half of the top. The tag pool's free list and tag table, also
in flops, add 15%. The 256-bit completion path takes 4.6% (six 256-bit
registers, the input, the look-up and four broadcast copies), and the
crossings take 50 cells of synchronizers beside the 1,687 cells of the APB
registers.

With its units kept, each level has more cells than the flat run, because
synthesis can't merge logic over a kept border: 787 more in the slice (2.1%)
and 5,069 at the top (7.0%). A border of the slice kept alone changes its
count by 446 cells down (the line table, ``make unit-cells
SLICE_UNITS=rdc_line_table``) to 516 up (the descriptor cache). At the top
two borders make most of the difference. Kept alone, the credit buffers add
2,578 cells, because each buffer's read multiplexer no longer merges with
the arbiter's choice among the buffers (``TOP_UNITS=rdc_credit_buffer``),
and core control adds 1,140 cells in the units that take their resets and
configuration from it (``TOP_UNITS=rdc_core_control``). Read a unit's cells
as its size with its border kept.

Hit path
--------

A hit without contention passes nine registers. The hit latency is counted
in cycles from the cycle in which the request is accepted (cycle 1) to the
first cycle in which ``rsp0_valid`` or ``rsp1_valid`` is high with its
response, both included. With the accepting edge as edge 0, a response that
is first seen at edge ``N`` has a latency of ``N + 1`` cycles. The
specification's limit is 11 cycles, and the plan takes 10.

=====  ==================================================  ====================
Edge   Register                                            Specified in
=====  ==================================================  ====================
0      Top input register of ``pr0`` or ``pr1``            Top
1      Steering register, loaded with the slice and local  Top
       queue that the queue number splits into
2      Slice input register. The top's steering queue      Slice
       falls through when empty, and so does the slice's
       request buffer
3      Queue-state macro's address                         Slice
4      Cache macro's address, loaded at the end of the     Slice (update stage)
       update stage                                        into Slice Datapath
5      Cache data register                                 Slice Datapath
6      Slice output register of the response output        Slice Datapath
7      First level of the response tree (two 4-to-1        Top
       nodes, a four-entry buffer for each slice)
8      Tree root, which is the ``rsp0`` or ``rsp1``        Top
       output register
=====  ==================================================  ====================

``rsp_valid`` is seen at edge 9, which is a latency of 10 cycles. The
steering register was added during timing closure, because the split of the
queue number by the slice count does not fit behind the packet ports' input
delay. One more register may be added, not in the update
stage, whose read, update and forwarding of a queue's entry stay in one
cycle. A register that is added goes into this table and into its chapter.
The bench's isolated-hit run (``+test=hit_latency``) prints ``FIGURE
hit_latency_cycles N``, the largest latency that it sees on any slice and
either port.

Throughput
----------

The block sustains two lookups per cycle, with the two ports on different
slices, and one completion beat per cycle. The argument is as follows.

- Each port's input register takes one request per cycle, and each slice's
  pipeline takes one event per cycle. At two lookups per cycle a slice sees a
  quarter of a lookup per cycle on average, and for every two descriptors one
  refill event and one landing, so its pipeline is about half loaded. Two
  requests for one slice at one edge both enter its four-entry steering
  queue and drain one per cycle.
- A beat carries two descriptors, so one beat per cycle exactly feeds two
  lookups per cycle. Reads are therefore sized to fill their beats: two
  descriptors from an even index, or four from a multiple of four into an
  empty line. The next index to fetch stays even for as long as every read
  has two or four descriptors. A read of one descriptor, and so a part-filled
  beat, is made only when that index is odd, which follows a line taken from
  a queue whose consumer index is odd, or when exactly one descriptor is
  posted. Rings that post in pairs then see no part-filled beat.
- At one read of two descriptors per cycle and a read round trip of ``R``
  cycles, from the grant of the tag to the last beat, ``R`` reads are in
  flight. The 256 tags cover ``R`` up to 256 cycles. Each of the seven
  slices sends a seventh of the reads, so its 32 reorder-buffer slots cover
  ``R`` up to 224 cycles, which is the bound. A slice sends at most one read
  in four cycles, nearly twice the rate that its seventh needs.
- A queue has at most one read outstanding and asks for the next when its
  cached count falls to its threshold ``T`` (at most 2). With lookups spread
  evenly over ``Q`` queues, a queue consumes ``2 / Q`` descriptors per cycle,
  and its ``T`` descriptors cover the round trip when ``Q`` is at least
  ``2R / T``. At ``R`` = 224 that is 224 queues at ``T`` = 2 and 448 at
  ``T`` = 1. With fewer queues, packets park and the rate falls.
- Beats have priority on the reorder buffer, so ``cpl_ready`` never falls
  for it, and a slice receives on average a seventh of a beat per cycle,
  which leaves its releases most cycles. Lookups have priority on a cache
  bank, and a release that has waited eight cycles takes one cycle from the
  lookups of its slice, which the slice's input buffer absorbs.

The workload runs (``+test=workload`` at ``THRESH_FAST`` and ``THRESH_SLOW``
of 2, ``+test=workload_thresh1`` at 1) meet both conditions on ``R`` and
``Q`` with margin, and wrap their rings during the run. Over a steady window
of at least 2,000 cycles they print ``FIGURE lookups_per_kcycle N`` (requests
accepted on ``pr0`` and ``pr1`` together per 1,000 cycles), ``FIGURE
cpl_beats_per_kcycle N`` (beats accepted on ``cpl`` per 1,000 cycles) and the
count of part-filled beats. The specification's limits are 2,000 lookups and
1,000 beats per 1,000 cycles.

Clocks and modes
----------------

================  ============  ==========================  ========================
Clock             Source port   Period                      Registers
================  ============  ==========================  ========================
``core_clk``      ``clk``       0.952 ns in ``func``,       Every slice register and
                                10 ns in ``shift``          the top but APB
``apb_clk``       ``apb_pclk``  10 ns                       APB registers and the
                                                            APB side of the crossings
================  ============  ==========================  ========================

The two clocks are asynchronous in both modes. Setup is timed at SS
(0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with the
specification's uncertainty of 29 ps for setup and 8 ps for hold.

The modes are ``func`` and ``shift``, and ``scan_en`` selects between them.

- In ``func``, ``scan_en`` is 0. Every scan flop takes its functional input,
  and every clock gate follows its enable.
- In ``shift``, ``scan_en`` is 1. Every scan flop takes its scan input, so
  each chain moves one bit per clock, and the test enable of every clock gate
  (``ICGx*``, through ``rdc_clock_gate``) holds the gate open. ``core_clk``
  runs at 100 MHz on ``clk``, and the ``apb_clk`` chain shifts on
  ``apb_pclk``. Macro contents and all state are lost, and a functional run
  after a shift starts with both resets.

The chains are ordered as :doc:`Interface <interface>` (Ports of rdc_top)
states, and each chain stays inside one clock domain. No chain ends on the
first stage of a synchronizer.

The flops of each chain are chosen by location after global placement. Once
the clock tree stands, each chain is wired again so that it runs through all
the flops of one clock leaf before it moves to the next, with its flops,
ports and length unchanged. Two flops on one leaf see almost no skew, while
the late derate on the unshared branches of two leaves gives 7 to 15 ps, and
every hold cell on a shift path had stood on a link between leaves.

Resets
------

Each domain has its own reset, ``rst_n`` for ``core_clk`` and
``apb_presetn`` for ``apb_clk``. Every flop has a synchronous reset, since
the kit's scan flops have no asynchronous one. The minimum lengths and what each
reset does, alone or with the other, are binding in :doc:`Interface
<interface>` (Resets). In short:

- ``rst_n`` is held low for at least 16 ``clk`` cycles with ``clk`` running.
  A core reset alone returns every ring to index 0 and every tag to free,
  and the slices then clear their queue-state tables while no port takes a
  transfer. The APB side notices the reset, sets ``STATUS.CORE_RESET``,
  clears ``ENABLE`` and drops any configuration transfer, so the core stays
  disabled until software writes ``ENABLE`` = 1 again. Doorbells are
  discarded from the core reset until the core takes ``ENABLE`` = 1.
- ``apb_presetn`` is held low for at least 4 ``apb_pclk`` cycles with both
  clocks running. An APB reset alone returns the APB registers to their
  defaults and carries ``ENABLE`` = 0 to the core, which keeps its ring
  positions, cached descriptors and reads in flight and still stores
  doorbells.

The lengths suffice for these reasons. :doc:`Top <top>` (Resets and
Crossings) gives the edges.

- Clocks. Both resets are synchronous, so ``clk`` must run through a core
  reset. Both clocks must run through an APB reset, because the core side
  closes its half of each handshake when it sees the APB levels fall.
- Pipelines. ``rst_n`` passes a two-stage synchronizer and then one register
  for each top unit and each slice, so every core register sees the reset
  at the same edge and needs it at one edge. Of the 16 cycles, at least 15
  edges reach every register after the synchronizer's uncertainty of one
  edge, which also covers the slice's own register on its ``rst_n`` pin. The
  credit counters, buffers and valids of both sides of every slice interface
  are reset in the same window, and no port accepts a transfer until every
  slice has raised ``init_done``. ``apb_presetn`` passes a two-stage
  synchronizer, and 4 cycles reach every APB register for at least 3 edges.
- Handshakes. The crossings are four-phase handshakes of levels. The APB
  side learns of a core reset from the core's ``core_up`` level, which stays
  low until the APB side has answered, so the length of ``rst_n`` does not
  matter to it. The core takes no configuration until the APB side has
  noticed its reset and dropped the old transfer, so an old ``ENABLE`` = 1
  never restarts the core.

The rule for integration, that ``rst_n`` is asserted only while the DMA
engine holds no read of this block or together with the reset of its read
channel, is stated in :doc:`Integration <integration>`.

Floorplan
---------

Slice area
~~~~~~~~~~

The macro sizes are those of the kit's LEF views. The cell area is that of
the slice's synthesized netlist at the current RTL.

==========================  ===============  ======  ============
Item                        Size (um)        Count   Area (um2)
==========================  ===============  ======  ============
``fakeram_256x128``         16.72 x 84.0     4       5,617.9
``fakeregfile_128x64``      8.36 x 33.6      5       1,404.5
``fakeram7_64x256``         33.25 x 46.8     1       1,556.1
Macros                                       10      8,578.5
Standard cells, estimate    35,000 cells             4,500
Standard cells, synthesis   37,648 cells             6,363.6
Macros and cells                                     14,942.1
Core at 62%                                          24,086
==========================  ===============  ======  ============

The first synthesis gave 37,250 cells for the slice and 74,493 for the top
at eight slices, 372,500 in all. ``SLICES`` = 7 comes nearest the planned
312,000 (about 336,000 at the current RTL), so the design has seven slices
and 70 memories. The kit's macro views have a typical corner only, with
218 ps from clock to read data and 50 ps of setup and hold on every input.
Every timing figure that rests on them is an estimate, and the constraints
derate these instances by 10%.

Die and slice outline
~~~~~~~~~~~~~~~~~~~~~

The die is a 2:1 rectangle, wider than tall. It holds two rows of four slice
places, all in the same orientation, with channels of 11.88 um (a whole
number of rows and sites under the 12 um limit) between the rows and
between the columns, a 2.16 um margin, and a strip on the north and the
south for the top's logic. With seven slices the south place of the
easternmost column stays empty. With a slice of width ``w`` and height ``h``:

- die width ``W = 4w + 3 x 11.88 + 2 x 2.16``,
- die height ``W / 2``, of which ``2h + 11.88 + 2 x 2.16`` are slices,
  channel and margin, and the rest are the two strips.

The slice's area is fixed by 62% utilization, so its aspect sets the strip
height. At an aspect of 0.89 the strips had 40 um between them, and the
slices' response buffers and lookup queues spread up to 520 um from their
slices (runs T1 and T3 in the runs' record of the top floorplan). At 0.80
they have 73 um, which holds the top's cells at about half density.

============  ======================  =============  ========================
Level         Outline (um)            Area (um2)     Note
============  ======================  =============  ========================
Slice         175.7 x 141.0           24,779         core 24,086 um2 at 62%
Die           742.9 x 371.4           275,900        exactly 2:1, strips 73 um
============  ======================  =============  ========================

Column ``k`` (0 to 3, west to east) holds slice ``2k`` in the north row and
slice ``2k + 1`` in the south row. The two slices of a completion pair
share a column. The north strip holds doorbell routing, the request
arbiter, the tag pool and completion distribution under the north pins,
with each column's completion broadcast register above its column. The
south strip holds request steering and the response arbiters above the
south pins, and the empty place of column 3 takes some of the response
buffers. The APB registers and the clock root sit at the southwest corner.
The channels are plain: they carry repeaters and the clock trunk only, and
top signals that cross a slice row route over it on M6 and M7.

The block's host-side pins (``db_*``, ``fr_*``, ``cpl_*``) are on the north
edge and its packet pins (``pr0_*``, ``pr1_*``, ``rsp0_*``, ``rsp1_*``) on
the south edge, both on M5. ``clk``, ``rst_n`` and the APB pins are on the
west edge at the southwest corner, with the scan pins above them, all on
M4. The supply pins are the top's M9 straps.

Slice pins
~~~~~~~~~~

Host-side pins are on the slice's north edge and packet pins on its south
edge, both on M5. The clock, reset, scan and configuration pins are on the
west edge on M4, with the clock in the middle of its height, where the clock
trunk reaches it from the channel.

==========  =====  ==========================================================
Edge        Pins   Ports
==========  =====  ==========================================================
North       325    ``cpl_*`` (263), ``fr_*`` (35) and ``db_*`` (27)
South       422    ``req_*`` (44), ``rsp0_*`` and ``rsp1_*`` (189 each)
West        33     ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
                   ``cfg_*`` and ``init_done``
==========  =====  ==========================================================

The completion pins lie west of the reorder buffer, whose pins face west,
and the doorbell and read request pins east of it. No pin stands on an M5
supply strap, under a macro that touches the edge, or in the 10 um in front
of the pins of a memory on the south edge.

Macro placement in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its pins on its left edge on M4 and blocks M1 to M4 over its
whole area. M4 runs horizontally, so a macro is placed in R0 (pins west) or
MY (pins east) to face the logic that it serves, and nothing crosses a macro
horizontally inside a slice. M5 runs vertically over every macro. Every
macro's ``x`` is a whole multiple of 0.432 um from the core's edge (a whole
number of sites and of M3 and M5 pitches), so that every macro of one
orientation meets the tracks alike.

==============  ================  ==============  ======  ======================
Macro           x (um)            y (um)          Orient  Faces
==============  ================  ==============  ======  ======================
Cache bank 0    13.18-29.90       52.90-136.90    R0      West column
Cache bank 1    30.02-46.74       52.90-136.90    MY      Central column
Cache bank 2    129.38-146.10     52.90-136.90    R0      Central column
Cache bank 3    146.23-162.95     52.90-136.90    MY      East column
Queue state 0   1.08-9.44         3.26-36.86      MY      Band below bank pair
Queue state 1   37.37-45.73       3.26-36.86      MY      Central column
Queue state 2   130.25-138.61     3.26-36.86      R0      Central column
Queue state 3   166.10-174.46     3.26-36.86      R0      Band below bank pair
Parking         84.02-92.38       3.26-36.86      R0      Central column
Reorder buffer  71.50-104.75      90.10-136.90    R0      Central column
==============  ================  ==============  ======  ======================

Coordinates are from the slice's southwest corner, as the floorplan script
places them (run R2).

- The banks stand in two back-to-back pairs under the north edge, with 3 um
  above them for the north pins' wires. The inner banks face the central
  column, which holds every unit but the outer banks' interface registers.
  The outer banks face 12 um columns at the west and east edges, and their
  wires reach the centre round the pairs' south ends, through the band of
  about 18 um between the pairs and the register files.
- The reorder buffer stands in the middle of the central column, facing the
  completion pins, with 3 um above it like the banks. The read request
  registers sit west of it and their pins east of it, and their wires cross
  above it. Flush with the edge, that strip overflowed in global routing.
- The register files stand 2.16 um above the south edge, near the packet
  pins. The outer queue-state macros are in the corners and the inner ones
  under the inner banks, all facing the centre, so that no register file's
  pins face another macro. The parking macro is in the middle.
- M5 is kept off a strip 0.15 um wide along each register file's pin edge.
  The register file's abstract leaves M4 open for 0.1 um inside that edge,
  and its supply rails start 24 nm past the pins, so a via dropped onto a
  pin from M5 there touches a rail. The banks' abstract closes the strip.
- A strip of half density, 6 um deep (10 um at the reorder buffer), stands
  in front of every macro's pins during global placement, to keep tracks for
  the pins' wires and room for the memories' hold buffers.

The arrangement was chosen by global and detailed routing. The first one,
with the register files under the banks, overflowed in global routing, and
register files whose pins faced each other or the parking macro across the
central column left hundreds of routing faults. The runs' record of the
slice route gives each arrangement and its figures.

Routing layers and power
------------------------

============  =================  ==============================================
Level         Signal layers      Supply
============  =================  ==============================================
Slice         M1 to M5           M1 and M2 rails, M5 straps, which are the
                                 slice's supply pins
Top           M1 to M7           M1 and M2 rails in the strips, a mesh on M8
                                 and M9 that feeds every slice's M5 supply pins
                                 and the strips' grid
============  =================  ==============================================

The specification's IR-drop limit is 3% per rail. The drops of the two
levels add, so it is shared out: 1% inside a slice, from its M5 supply pins
to its cells and macros, and 2% at the top, from the top's M9 supply pins to
the slice pins and the top's cells. At the typical corner's 0.70 V, which
the IR check uses, these are 7.0 mV and 14.0 mV.

Each ``fakeram_256x128`` is taken at 1.5 mW and every other macro at 0.8
mW. The cell power is a first estimate at the typical corner, without clock
gating: about 7,000 flops (a fifth of the cells) at 0.8 fJ of clock-pin
energy per cycle, a clock net of about 7 pF, and the other 28,000 cells
toggling once in ten cycles.

===========================  ============  ============  ==================
Item                         Slice (mW)    Block (mW)    Note
===========================  ============  ============  ==================
Macros, 4 x 1.5 + 6 x 0.8    10.8          75.6          specification's mW
Cells, estimate              11.2          88.6          top's cells 10.2
Total, estimate              22.0          164.2
Current at 0.70 V, estimate  31 mA         235 mA
===========================  ============  ============  ==================

The power of the workload run (``+test=workload``) on the routed netlist
replaces the cell estimate.

Clock distribution
------------------

The clock enters at the southwest corner, where the NIC's clock spine ends.
The specification's limits are 650 ps of insertion delay and 120 ps of skew
across the hierarchy, shared out as follows.

======================  =============  ==========  =============================
Part                    Insertion      Skew        Measured from
======================  =============  ==========  =============================
Top trunk               330 ps         50 ps       ``clk`` to each slice's clock
                                                   pin, with the top's own tree
Slice tree              280 ps         60 ps       slice clock pin to its flops
                                                   and macros
Kept back               40 ps          10 ps       margin, and skew for the kit
                                                   update
Total                   650 ps         120 ps
======================  =============  ==========  =============================

The skew split was 65, 45 and 10 ps until the clean sign-off run of R25 and T18,
which measured the trunk at 305.5 to 313.6 ps at the slices' clock pins (8.1 ps of
spread) and the slice's sinks at 216.2 to 262.3 ps after its pin (46.1 ps), with 60.2
ps across the levels, all at the slow corner with the late derate. The slice's spread
is wide by design: its queue-state memories are clocked 11 ps before its first
register, since their reads start its longest paths. Clocking them with the registers
(runs R28 and R29) took the slice's routed setup from +29.0 ps to between +18.0 and
-67.5 ps, for 1.1 ps of skew. The trunk, built by hand and balanced to the slice's
views, needs far less than its 65 ps, so the slice gets 15 ps of it.

The trunk runs up the west margin to the channel between the rows, and
east along it to an H-tree whose center lies in the middle of the array
(``x`` about 371 um). Its two levels (about 188 um and 94 um) end at the
west edges of the four columns (``x`` = 2.2, 189.8, 377.4 and 565.0 um),
and from each a vertical branch of about 77 um reaches the west-edge clock
pins of the column's two slices. The path to every slice is about 900 um
long, so the slices are balanced by construction. All buffers stand in the
margin, the channels and the strips, and the wires run on M6 and M7. The
top's own registers hang off the trunk through branches that are padded to
the slices' flop arrival.

A repeated M6 or M7 wire takes about 35 ps per 100 um at the slow corner
(*estimate*, from the kit's layer resistance and capacitance with a
repeater every 100 to 150 um), so the trunk takes about 315 ps of its
330 ps, which leaves little margin. The top's clock tree run replaces this figure, and the project's
flat clock script measures insertion and skew across the hierarchy.

Inside a slice the tree builder clocks the registers and clock gates from
the west-edge pin. The memories' clock pins are taken off the clock net
before the tree is built, since the builder would give them a tree of their
own. Each one then gets a buffer of its own beside the pin. The buffer's
input goes on the tree net, among those whose driver is near enough, on
which the timer puts the memory pin closest to its target: the median of
the registers' arrivals, or for the queue-state memories the earliest
register's. A net whose registers would then come later than the latest
register counts that delay twice against it. The queue-state reads start
the update stage, the slice's longest paths, while the paths into these
macros have 90 ps or more in hand. Fed from the net that feeds the nearest
register leaf, as before, a memory's buffer got that net's long wire and a
slow edge, and the memories were clocked about 20 ps after the registers.

Port budgets
------------

Port timing counts from the mean clock arrival at the port registers. Every
port of ``rdc_top`` is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.
The minimum input and output delays are 0.

=============================  ======  =================  =====================
Ports                          Mode    Outside (ps)       Inside, after 29 ps
                                                          of uncertainty (ps)
=============================  ======  =================  =====================
``db_*``, ``fr_*``, ``cpl_*``  func    476                447
``pr*_*``, ``rsp*_*``          func    381                542
``apb_*``                      both    4,000 (40%)        5,971
Any other port                 func    381 (40%)          542
Every port                     shift   4,000 (40%)        5,971
=============================  ======  =================  =====================

Every slice port is registered inside the slice with at most a buffer
between pin and flop. Of each period, 60% goes to the top's side of a slice
port, which holds the long wires to the slices, and the slice is timed
with these delays:

====================  ======  ================  ================  ============
Slice ports           Mode    Input delay       Output delay      Inside
====================  ======  ================  ================  ============
Every port but        func    571 ps            571 ps            352 ps
``clk``
Every port but        shift   6,000 ps          6,000 ps          3,971 ps
``clk``
====================  ======  ================  ================  ============

The slice's ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF,
as the top's first cell on each slice wire stands next to the pin. The
project's flat timing across the hierarchy checks the real wires.

Threshold voltage
-----------------

SLVT cells make up at most 28% of the cells at each level, counted on the
slice's and the top's final netlists by the project's own script. LVT is
unrestricted. Synthesis never maps flip-flops, latches or clock gates to SLVT
(see `Kit update`_), but the flow's timing repair at the floorplan put 17 of the
slice's registers on SLVT flops past the don't-use list (R25).

Why: the floorplan stage of the flow runs the layout tool's setup repair with
the moves ``unbuffer, sizeup, swap, vt_swap``. Its threshold-voltage move picks
among a cell's twins of other threshold voltages and put banned flops in all
the same. R25's synthesized netlist holds no SLVT flop;
its database after that repair (``2_1_floorplan.odb``) holds 13 ``DFFHQNx1``,
3 ``DFFHQNx2`` and 1 ``DFFHQNx3`` of the SLVT set, counted with a query in the
layout tool. The scan swap that follows keeps each flop's threshold voltage, so
they end as ``SDFH*_ASAP7_75t_SL``. The original kit allows these cells. Taking
the move out of the floorplan stage would change the signed-off slice's timing
on the paths that it sped up, so the original release holds them, and the
kit-update ECO replaces each by its LVT twin and repairs what that costs.

Kit update
----------

A late kit update is absorbed by an ECO after closure. A script of the
project builds the updated kit from the installed one, outside the
repository. The update bans the cells in the table below, which is the
output of the project's banned-cell script (``scripts/banned_cells.py``)
on the installed kit.

===========================================  ==================================
Banned                                       Cells
===========================================  ==================================
SLVT flip-flops                              ``DFF*_ASAP7_75t_SL``,
                                             ``SDF*_ASAP7_75t_SL``
SLVT latches                                 ``DHL*_ASAP7_75t_SL``,
                                             ``DLL*_ASAP7_75t_SL``
SLVT clock gates                             ``ICG*_ASAP7_75t_SL``
Smallest drive of AOI and OAI cells with     ``A2O1A1O1Ixp25``, ``AOI221xp5``,
more than four inputs, ``A2O1A1O1I``         ``AOI222xp33``, ``AOI311xp33``,
included, in every threshold voltage (any    ``AOI321xp33``, ``AOI322xp5``,
``_ASAP7_75t_*`` suffix)                     ``AOI32xp33``, ``AOI331xp33``,
                                             ``AOI332xp33``, ``AOI333xp33``,
                                             ``AOI33xp33``, ``OAI221xp5``,
                                             ``OAI222xp33``, ``OAI311xp33``,
                                             ``OAI321xp33``, ``OAI322xp33``,
                                             ``OAI32xp33``, ``OAI331xp33``,
                                             ``OAI332xp33``, ``OAI333xp33``,
                                             ``OAI33xp33``
===========================================  ==================================

It also raises wire capacitance by 8% on M1 to M5 and by 5% on M6 and M7.

- Don't-use list. Swapping an SLVT scan flop for LVT costs 23 to 27 ps on a
  flop-to-flop path at SS, and of the banned AOI and OAI functions only
  ``AOI221`` has another drive. Every banned cell is therefore on the
  don't-use list from the first synthesis, at every level. The list did not
  hold against the threshold-voltage swap of the flow's timing repair at the
  floorplan, which left 17 SLVT scan flops in the slice (none in the top; see
  `Threshold voltage`_), so the ECO can't assume that it finds none.
- Raised-capacitance trial. Before closure, time the routed slice and top
  with the raised capacitance, and keep the setup reserve that this trial
  shows through the rest of closure.
- ECO. The ECO is a script on the routed databases of the slice master and
  the top. It finds banned cells by query, replaces any that it finds,
  extracts with the raised capacitance and repairs timing. One slice master
  serves all seven instances, and the outline and pins don't change. Its
  own sign-off holds it to the same limits, with the routed original as its
  frozen start.
- Skew. The raised capacitance slows the M1 to M5 slice trees by up to 8%
  and the M6 and M7 trunk by up to 5%. The 10 ps kept back covers the
  difference.

Estimates
---------

================================  ======================  ==========================
Figure                            Plan                    Measured
================================  ======================  ==========================
Slice cells and cell area         35,000, 4,500 um2       37,250 at the first
                                                          synthesis, 37,648 and
                                                          6,364 um2 at freeze
Top cells                         32,000, 4,100 um2       74,493 at the first
                                                          synthesis (eight
                                                          slices), 72,614 at
                                                          freeze (seven)
Slice outline and die             151.8 x 138.8 um,       175.7 x 141.0 um and
                                  667.2 x 333.6 um        742.9 x 371.4 um, fixed
                                                          at RTL freeze
Cell power                        11.2 mW a slice,        66.3 mW a slice with its
                                  88.6 mW the block       memories (sign-off's
                                                          workload power, R9)
Trunk insertion                   about 315 ps            283 to 298 ps at the
                                                          slice pins (T12, flat)
Setup reserve for the update      not yet known           16 ps on the path into
                                                          slice 6 (flat +2.6 to
                                                          -13.3 ps), 11 ps inside a
                                                          slice (+24.3 to +13.2 ps),
                                                          T16 and R18 timed flat
                                                          at the raised capacitance
Hit latency                       10 cycles               10 (``+test=hit_latency``)
Throughput                        2,000 lookups and       2,000 and 1,000
                                  1,000 beats per         (``+test=workload``)
                                  1,000 cycles
================================  ======================  ==========================

Synthesis counts are those of ``make synth-slice synth-top`` at the RTL of
this document's commit.

RTL freeze
----------

The RTL is frozen at the revision that this section first appears in. The
outline is fixed with it: the slice is 175.7 x 141.0 um (24,779 um2, a core
of 24,086 um2 at 62% utilization) and the die is 742.9 x 371.4 um
(275,900 um2, exactly 2:1), as derived above. From here on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.
