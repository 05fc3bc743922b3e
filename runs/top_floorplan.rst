Top floorplan
=============

Runs T1 to T4 placed eight slices, slices 0 to 3 in the south row and 4 to 7 in the
north row. Run T5 places the design's default of seven slices by column, as the
section on seven slices below describes. Otherwise the array is unchanged: the top
holds the placed slices in two rows of four, all in the same orientation,
with channels of 11.88 um (a whole number of rows and sites under the 12 um limit)
that carry only repeaters and the clock trunk. The die is four slices and three
channels wide inside a 2.16 um margin, and half as tall as it is wide. The height left
over goes to the two strips, 60% of it to the south strip, since the response trees
hold most of the top's registers.

Strip height (T1, T3)
---------------------

With the slice at an aspect of 0.89 (166.4 by 148.3 um) the die was 705.5 by 352.8 um
and the strips had 40 um between them. Placement filled them to 54% before any repair,
and in T1 the slices' response buffers and lookup queues gathered round the response
arbiters' pins, up to 520 um from their slices. The worst functional path ran from
``slice[3]`` to ``response_arbiter0.slice[3].response_buffer.entries[1][158]`` with
817 ps of buffers and 655 ps of wire.

The slice's aspect went to 0.80 (175.4 by 140.7 um), which makes the die 741.5 by
370.7 um and the strips 73 um. In T3 the trial global route found no gcell edge over
its real tracks::

    [INFO GRT-9010] 691 gcell edges exceed the adjusted capacity by 697 tracks;
    all have free tracks.

=================  ========  ======
Figure             T1        T3
=================  ========  ======
Setup WNS (ps)     -828.1    -548.3
Setup TNS (ns)     -1,262.1  -150.3
Die over capacity  11%       none
=================  ========  ======

Fences for the slices' registers (T2, T4)
-----------------------------------------

Fences held each slice's response buffers, lookup queue, read request buffer and
completion register in a band beside its column. The placer closes a fence to all other
cells, and the multiplexers of those buffers, which synthesis names apart from their
module, stayed outside. In T2 (40 um strips) this took the worst slack to -2,785 ps and
37% of the die over capacity. In T4 (73 um strips) the worst slack was -451.6 ps but the
total doubled to -293.4 ns and 11% of the die went over capacity, so the flow places
without fences.

Failing paths of T3
-------------------

============================================  =================================================  ==========  ======================================
End                                           Start                                              Slack (ps)  Cause
============================================  =================================================  ==========  ======================================
``scan_out[28]`` and ``slice[3]/scan_in[2]``  ``slice[7]/scan_out``, ``scan_in[14]``             -548.3      wire from the west edge, timed in func
``response_arbiter1.slice[4]`` buffer         ``slice[4]/rsp1_data``                             -364.1      wire (694 ps buffers, 412 ps wire)
``response_arbiter0.slice[7]`` buffer         ``slice[7]/rsp0_data``                             -356.5      wire (750 ps buffers, 366 ps wire)
``statistics.bad_tag_count``                  ``completion_distribution.bad_tag_event``          -324.9      logic, 632 ps in 25 gates
``tag_pool.tags_out``                         ``request_arbiter.slice[0].request_buffer.count``  -288.8      logic 298 ps, wire 429 ps
``slice[7]/req_valid``                        ``request_steering.slice[7].request_credits``      -192.1      wire
``completion_distribution.bad_tag_event``     ``completion_distribution.lookup_tag``             -113.2      logic 327 ps, wire 326 ps
``request_arbiter.base_upper_next``           ``core_control.configuration_register``            -103.7      logic, 518 ps in 20 gates
``core_control.ports_open``                   ``slice[7]/init_done``                             -95.5       wire
``request_arbiter.address_entry``             ``core_control.configuration_register``            -36.7       logic, 497 ps in 24 gates
``tag_pool.tag``                              ``request_arbiter.slice[0].request_buffer.count``  -11.0       logic, 545 ps in 20 gates
============================================  =================================================  ==========  ======================================

The paths with 300 ps or more of logic need pipelining in the RTL. The wire-bound paths
between the slices and the strips are placed before any timing repair, which the flow
runs after the clock tree. The scan ports carry the catch-all port budget in the
functional mode, where no scan data moves.

Seven slices (T5)
-----------------

Column k holds slice 2k in the north row and slice 2k+1 in the south row, so that each
completion pair {0,1}, {2,3}, {4,5} and {6} is one column, and slice 6 stands alone in
the north slot of column 3. The die keeps four columns, so the outline, the strips and
the channels are those of T3. Channels are kept out only where a slice stands on both
sides of the gap, which leaves eight channels of 11.86 to 11.91 um.

The free south slot of column 3 is left open to the south strip's logic. Slice 6's
packet pins face it, and the placer puts slice 6's response buffers there with some of
slices 3 to 5's, beside the rsp1 pins, and the repeaters that carry slice 6's lookups
and responses down to the south edge::

    slot repeater 801
    slot response_arbiter1.slice[6] 243
    slot response_arbiter1.slice[4] 65
    slot response_arbiter1.slice[3] 62
    slot response_arbiter1.slice[5] 55

That is about 1,240 cells in 24,700 um2. Nothing in the data flow asks for more there:
the response trees' roots belong by the south pins, and the strips are not crowded
(the trial global route finds no gcell edge over its real tracks).

The placer first drew 69 of the 1,048 completion broadcast registers over the next
column to the east, towards the completion input register in the middle of the north
edge, which the floorplan check reported::

    FAIL slices/broadcast: 1048 completion broadcast registers, 69 not above their column

``flow/rdc_top/broadcast.tcl`` now moves each pair's registers above its own column,
2 um inside its edges, after global placement and before the scan chains are stitched
by location. The check then passes, for 1.3 ps of worst slack.

T5 was placed on the netlists that synthesis gives for the current RTL (slice 37,887
cells, top 71,085). The top's failing paths are:

============================================  =============================================  ==========  ======================================
End                                           Start                                          Slack (ps)  Cause
============================================  =============================================  ==========  ======================================
``tag_pool.tags_out``                         ``tag_pool.push``                              -243.2      logic 429 ps, 574 um apart
``scan_out``                                  ``slice[6]/clk``                               -224.1      wire from the east end, unrepaired
``slice[6]/scan_in``                          ``scan_in[25]``                                -159.4      wire from the west edge, unrepaired
``statistics.fetch_count``                    ``request_arbiter.fetch_event``                -77.4       logic, 564 ps
``response_arbiter1.slice[0]`` buffer         ``slice[0]/clk``                               -67.2       wire, 598 um to the rsp1 root
``statistics.bad_tag_count``                  ``completion_distribution.bad_tag_event``      -63.3       logic, 612 ps
``request_arbiter.fetch_event``               ``fr_ready``                                   -63.2       wire, 410 um from the pin
``request_steering.pair_target``              ``pr1_data[0]``                                -62.4       logic, 504 ps behind the pin
``slice[0]/req_valid``                        ``request_steering.slice[0]`` credits          -62.2       wire
============================================  =============================================  ==========  ======================================

The paths with 400 ps or more of logic are RTL and are being pipelined. The scan and
response paths are wire that timing repair after the clock tree buffers.

=================  ========  ========
Figure             T3        T5
=================  ========  ========
Slices             8         7
Setup WNS (ps)     -548.3    -243.2
Setup TNS (ns)     -150.3    -12.5
Hold WNS (ps)      -9.0      +9.8
Die over capacity  none      none
=================  ========  ========

Current RTL and per-slice placement (T6 to T8)
----------------------------------------------

T6 placed the netlists of the RTL with registered packet inputs, registered slice
inputs and a registered ``fr_ready`` (slice 37,658 cells, top 72,505), on views of the
slice placed with the floorplan of ``slice_route.rst`` (G10). Setup WNS was -257.5 ps
and TNS -2.03 ns, with the trial global route over no real track::

    -257.5  scan_out[25]  from slice[6]/scan_out           wire 367 ps, 565 um
    -162.4  response_arbiter1.slice[0].response_buffer     from slice[0]/rsp1_data, 558 um
    -119.2  slice[6]/scan_in  from scan_in                 wire 256 ps, 565 um
    -56.9   slice[1]/db_data  from doorbell_routing.slice_db_data, 605 um
    -26.6   request_arbiter.sum_low  from request_arbiter.ring_register, logic 487 ps

The scan ports carry data only in shift, so the constraints now drop their paths in
func, with the reason written beside the exception. The response buffer of slice 0
stood at the centre of the south strip, drawn there by the response tree's root.

Two ways of holding each slice's own registers by its column were tried and dropped:

- T7 moved the flip-flops of every ``response_arbiter*.slice[k]``,
  ``request_steering.slice[k]``, ``request_arbiter.slice[k]`` and
  ``doorbell_routing.slice[k]`` after global placement into the strip beside column
  ``k / 2``. Their logic stayed where it was, and WNS fell to -334.9 ps with TNS at
  -348.3 ns, on paths between the moved registers and their own counters.
- T8 put the same registers into a region per column and strip before global
  placement. Buffering then took up to 1.3 ns on paths into the regions, and WNS fell
  to -1,786 ps.

The flow keeps T6's placement. The response buffers need their own floorplan study,
or a register at the slice's side of each response wire in the RTL.

Top clock tree (not built)
--------------------------

The tree builder stops on T6 with ``CTS-0900 Clock core_clk: the tree does not reach
its root``. With the seven slices' clock pins taken off the clock net it builds a tree
of 1,056 buffers and 16 levels to the top's 22,494 sinks, so the slices' pins are the
cause. The plan's trunk, which drives the slices' pins from taps balanced against the
slice trees, needs a script of its own, and the top's routing waits for it.
