Slice floorplan
===============

The slice's outline is sized from its synthesized netlist at the specification's 62%
utilization (37,260 instances, 14,882 um2 with the ten memories), which gives a core of
23,987 um2. The die is 175.4 by 140.7 um at an aspect of 0.80 (run T3 in
``top_floorplan.rst`` says why it is not squarer). The register files stand along the
south edge, the four cache banks above them in two back-to-back pairs, and the reorder
buffer at the north edge between the pairs, each memory with its pins towards the
logic that it serves.

Logic behind the banks (S1 to S3)
---------------------------------

The first layout gave each outer bank a 22 um column in front of its pins, and the
central column only the reorder buffer and two 14 um gaps. In S1 the trial global route
found a quarter of the die over capacity::

    [WARNING GRT-9012] 25% of the die asks for more than detailed routing can fill,
    up to 600% near (44.5, 29.6) um.

The worst path crossed 440 um of wire between two flops one micron apart
(``parking.retry_entry[4]`` to ``parking.retry_queue[3]``, 345.7 ps of wire), and 1,677
of the parking table's 2,860 registers sat in the west column. Cells behind a bank can
reach the centre only round its ends, because the memories block M1 to M4 and M5 runs
north and south. The placer had filled the outer columns with logic that belongs in the
centre.

The fix keeps the outer columns at 12 um, which holds the outer banks' interface
registers, and gives the rest of the width to the central column. Strips of half
density in front of every memory's pins (10 um deep at the reorder buffer, whose data
pins take every M4 track) keep room for the pins' wires and the memories' hold buffers,
and are dropped before legalization. The outer register files moved to the core's
corners, so that the logic in front of their pins has room below the banks.

Synthesis changed the netlist between S1 and S3 (58,355 to 37,260 cells), so S2 is the
first layout placed again on the netlist of S3.

=================  =========  =====  =====
Figure             S1         S2     S3
=================  =========  =====  =====
Setup WNS (ps)     -252.7     -11.3  -16.9
Setup TNS (ps)     -56,842.9  -23.5  -16.9
Die over capacity  25%        10%    6%
Worst gcell        600%       359%   182%
=================  =========  =====  =====

The last failing path in S3 is the queue-state update, as the plan expects: from
``queue_state.bank[3]`` read data to ``queue_state.write_state[63]``, with 589.5 ps of
logic, 25.5 ps of buffers and 56.1 ps of wire. It is within the 48 ps that the clock
tree and repair are expected to recover, and it is logic, not placement.

Still open
----------

The 6% left over capacity lies where the inner register files meet the band below the
banks, at (41, 44.5) um and its mirror, where the register files' and banks' pins
escape into the centre. Whether the router closes it is not known until the slice is
routed. Hold (-13.8 ps) is read with ideal clocks and is repaired after the clock tree.

Current RTL (S4)
----------------

S4 places the netlist of the current slice RTL (37,887 cells, against 37,260 in S3)
with the same floorplan. The worst path is new logic, not placement: the refill-wanted
bit that a drop now keeps for a queue with parked packets lies behind the update
stage's write state, with 641 ps of logic in 22 gates::

    -135.9  refills.wanted[355]  from queue_state.write_state[16]  logic 641.2  buffers 125.4  wire 205.4
    -85.4   queue_state.forward_previous  from enable  logic 510.3  buffers 224.6  wire 185.6
    -45.5   parking.retry_link  from responses.answer_room[0]  logic 651.8  buffers 75.4  wire 161.2

The write state fans out to all 512 wanted bits, which stand over 200 um of the die.
Setup TNS went from -0.02 to -48.3 ns, nearly all of it on those bits and the 256 line
owners' clock gate enables behind the same register. The share of gcells over capacity
rose from 6% to 7% (up to 204%, at the west queue-state macro's pins).
