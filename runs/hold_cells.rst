Hold cells by class
===================

``make hold-cells`` (``scripts/hold_cells.tcl``) counts the cells that the hold repair
inserted in a routed level, by the path that each chain of them mends, with their area
and power (default activity of 0.1 at the inputs, no activity file). The repair names
every cell that it inserts ``hold<N>``, at the clock tree and at global routing alike.
The check fails on a missing database and on a database without such a cell
(``make hold-cells-broken``, seen to fail on both).

R19
---

R19 held 4,688 hold cells in the slice, 9.7% of its logic cells and 4.1% of their
area::

    class                   chains   cells  buffers    delay  area um2
    scan shift                2130    2605      782     1823    172.93
    memory inputs              865    1624      403     1221    130.27
    register to register        43      43       38        5      3.06
    ports                      321     416      114      302     32.69
    total                     3359    4688     1337     3351    338.96

The top level of T17 held 11,944 more, 4,169 of them on scan shift paths. Scan shift
is the largest class at both levels.

Cause
-----

Every scan hold cell of R19 stood on a link between two flops on different clock
leaves. The chains are stitched by location after global placement, before the tree
exists, so 7,724 of the slice's 12,423 flop-to-flop links crossed leaves. None of the
4,699 links within one leaf needed a cell (0.3 ps of skew, 20.9 ps of hold slack at the
fast corner without one). Between leaves the skew was 14.3 ps at the slow corner and
8.2 ps at the fast one, and in a run without derates 6,650 of the 7,724 links were
within 5 ps, so most of that skew is the 5% derate on the two paths' unshared
branches. The memory inputs, the second class, need the memories' 50 ps of hold with
a clock that reached the memories 25.5 ps after the registers that launch into them.

Fix
---

``flow/common/scan_order.tcl``, run from the tree's completion ahead of its repair,
traces each chain from its scan input and wires it again so that it runs through all
flops of one leaf before it moves to the next leaf, the leaves in the order in which the
old chain met them and each leaf's flops from the one nearest the last. Each chain
keeps its flops, ports and length. The memories' clock arrival was moved at the same
time (``slice_margins.rst``), which serves the memory inputs.

R25 is R19's placement with both changes (``slice_margins.rst``)::

    scan order: chain 0, 3106 flops on 255 clock nets, links across nets 1949 before and 254 after
    scan order: chain 1, 3107 flops on 294 clock nets, links across nets 2130 before and 293 after
    scan order: chain 2, 3107 flops on 355 clock nets, links across nets 1872 before and 354 after
    scan order: chain 3, 3107 flops on 227 clock nets, links across nets 1773 before and 226 after

=====================  ==============  ==============
Slice                  R19             R25
=====================  ==============  ==============
Links across leaves    7,724           1,127
Scan shift cells       2,605           537
Memory input cells     1,624           1,033
Register cells         43              131
Port cells             416             622
All hold cells         4,688           2,323
Area                   338.96 um2      182.96 um2
Leakage, slow corner   19,271 nW       12,307 nW
Hold slack, sign-off   +4.0 ps         +7.8 ps
=====================  ==============  ==============

At the top, T18 is the top built on R25's views (the top's own cells only)::

    class                   chains   cells  buffers    delay  area um2
    scan shift                 505     654      654        0     51.88
    slice outputs              232     730      730        0     59.22
    register to register       886    3269     3269        0    242.28
    ports                      541    2334     2334        0    200.21
    total                     2164    6987     6987        0    553.59

=====================  ==============  ==============
Top level              T17             T18
=====================  ==============  ==============
Scan shift cells       4,169           654
All hold cells         11,944          6,987
Area                   927.87 um2      553.59 um2
Hold slack, sign-off   +5.5 ps         +8.9 ps
=====================  ==============  ==============

Over the block (seven slices and the top) the hold cells fall from 44,760 to 23,248.
The top's register-to-register and port cells keep far more slack than they need
(means of 45 and 34 ps on T17); why was not found.

Not checked here: the scan shift simulation and the floorplan check on R25's chains (both
run on the layouts of the sign-off run), and the power at the bench's activity.
