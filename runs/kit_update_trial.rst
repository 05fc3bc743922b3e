Raised-capacitance trial
========================

The kit update raises wire capacitance by 8% on M1 to M5 and by 5% on M6 and M7
(plan, Kit update). Before the ECO, the routed layouts of T16 and R18 were timed flat
with that capacitance, as they stand, to find the setup and hold that the ECO must win
back. ``scripts/kit_update_rc.py`` writes the updated extraction rules from the kit's
own (the coupling and fringe columns of every capacitance table of M1 to M7 are
scaled, and resistance is kept), and the router's wire estimates with the same
factors. ``make raised-trial`` extracts the routed slice and the routed top with those
rules and runs the flat timing and clock checks on them, in the checks' folder
``checks/raised``. It was run at commit ``d00e703`` plus the trial's own scripts, on
the layouts built by ``9918a2c``.

Results
-------

===================================  ======================  ======================
Figure                               Kit as installed        Raised capacitance
===================================  ======================  ======================
Flat setup, func, slow               +2.6 ps                 -13.3 ps (2 endpoints,
                                                             -22.0 ps in all)
Worst setup inside a slice           +24.3 ps                +13.2 ps
Flat setup, shift, slow              +725.2 ps               +721.3 ps
Flat hold, both modes, fast          +6.1 ps                 +5.2 ps
Insertion across levels, slow        546.7 to 622.5 ps       557.5 to 630.9 ps
Skew across levels, slow             75.8 ps                 73.4 ps
Insertion across levels, fast        335.8 to 391.5 ps       342.9 to 401.5 ps
Skew across levels, fast             55.6 ps                 58.6 ps
===================================  ======================  ======================

Inside a slice, the worst path at the installed kit runs into ``lines.busy[6]`` and at
the raised capacitance into a line-owner clock gate, so the update takes about 11 ps from
the slices' own paths and 16 ps from the path into slice 6.

The two misses are the paths from the steering queue of slice 6 in the top into that
slice's request register::

    -13.3 ps  request_steering.slice[6].steering_queue.head[1]$_SDFF_PP0_/QN -> slice[6].slice_core/request_in_data[31]$_SDFF_PP0_/D
     -8.7 ps  request_steering.slice[6].steering_queue.queued$_SDFF_PP0_/QN -> slice[6].slice_core/request_in_data[7]$_SDFF_PP0_/D

Each crosses the top on a chain of six repair buffers, four of them of drive 2 or 3,
with slews of 74 to 130 ps between them. The launching register is clocked at 614 ps
and the capturing one at 514 ps after reconvergence, so the path also carries about
100 ps of clock skew. The next worst paths are the slices' line-owner clock gates fed
from the queue-state reads, at +13.2 ps.

What follows
------------

The ECO must recover about 13 ps on the top's side of the slice 6 request paths, with
margin for the 6.4 ps by which flat timing read worse than the top's own timing on
the slice's views in T16. Sizing the weak buffers of that chain is the first fix to
try. Hold and the clock keep their limits at the raised capacitance, and the slices'
own paths keep 13 ps.

Not checked here: slew and capacitance limits at the raised capacitance, the IR drop
(the update changes no current), and sign-off's own timing of each level, which reads
the slice's timing views; those come with the ECO's own sign-off.
