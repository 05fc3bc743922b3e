Slice clock tree
================

The slice's tree starts at its clock pin in the middle of the west edge and reaches
12,347 registers, 584 clock gates and the clock pins of the ten memories. The
memories' clock pins are taken off the clock net before the tree is built and hung
on the nearest leaf that drives registers alone afterwards
(``flow/common/clock_prepare.tcl`` and ``clock_finish.tcl``), so that they are clocked
with the registers and not by a tree of their own. Clock wires are priced as M5, the
constraints are read again once the tree stands, and setup and hold are then repaired
at both corners with a hold margin of 6 ps. Both runs below start from placement S4.

First tree (C1)
---------------

The tree builder kept to one family of LVT buffers and put BUFx2 and BUFx3 in the
middle of an 11-level tree::

    [INFO CTS-0901]  Latency 272.2 - 292.6 ps, skew 20.4 ps, largest slew at a register 39.6 ps
    [INFO CTS-0934] Fewer kinds of cells cost less here, so the tree keeps to the families of BUFx10_ASAP7_75t_L.

That is 12.6 ps over the slice's insertion budget of 280 ps. The memories were hung on
the nearest leaf of any kind, and some of those leaves drive clock gates, which the
tree clocks about 150 ps early. The queue-state macro 1 was clocked at 194 ps and the
reorder buffer, on a BUFx3 leaf 22 um away, at 398 ps, against 272 to 292 ps at the
registers.

Second tree (C2)
----------------

The tree is now built from SLVT buffers of drive 6 to 16, which the kit update does
not ban, and a memory is hung only on a leaf that drives registers alone. With the
timer's derates the report reads (``4_cts_report.log``):

==========================  ==================  ==================
Clock pins                  Slow, late (ps)     Fast, early (ps)
==========================  ==================  ==================
12,347 registers            266.7 to 301.8      145.5 to 172.6
584 clock gates             143.3 to 251.2      83.9 to 148.3
15 memory clock pins        288.5 to 344.9      164.9 to 211.2
==========================  ==================  ==================

The tree builder's own figure, without derates, is 253.8 to 279.1 ps with 25.3 ps of
skew, inside the budgets of 280 ps and 45 ps. With the late derate the registers
spread over 35.1 ps. The memories stand 20 to 40 ps after the registers, since each
adds 25 fF and its wire to a leaf sized for registers. That is not timing critical
(setup is met everywhere) but it is outside the slice's insertion budget, and is open.

=================  ======  =====
Figure             C1      C2
=================  ======  =====
Insertion (ps)     292.6   279.1
Tree skew (ps)     20.4    25.3
Setup WNS (ps)     n/a     +27.1
Setup TNS (ps)     n/a     0.0
Hold WNS (ps)      n/a     +6.0
=================  ======  =====

C1 was not repaired to the end and its slack was not read. Timing repair after the
tree took setup from -135.9 ps at placement to +27.1 ps, mostly by sizing and
buffering the refill-wanted and line-owner paths behind the queue-state write
register. Area grew from 16,340 to 17,320 um2 (68% to 72%).
