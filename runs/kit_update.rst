Kit-update ECO
==============

The kit update bans SLVT flip-flops, latches and clock gates and the smallest drive of
every AOI and OAI cell with more than four inputs, and raises wire capacitance by 8% on
M1 to M5 and 5% on M6 and M7 (plan, Kit update). ``make eco`` applies it to the
signed-off layouts, R18 for the slice and T16 for the top, without changing the RTL,
the outline or the pins. Runs U1 (slice) and U2 (top) are the ECO of commit
``0581690``, built with eight router threads.

How the ECO works
-----------------

``scripts/kit_update_rc.py`` writes the update's extraction rules and wire estimates
from the kit's own, and ``scripts/banned_cells.py`` the 126 banned cells. For each
level, ``flow/common/kit_update.tcl`` then works on a copy of the routed database
(``6_final.odb``) in a flow variant of its own (``kit_update``):

1. Every instance of a banned cell is found by query and replaced by its LVT twin
   (a register) or by the next larger drive of its function (a gate).
2. The fill cells are taken out, and the layout is extracted with the update's rules.
3. Slew and load are repaired with a tenth of each limit in hand, setup by sizing
   (10 ps in hand in the slice, 15 ps at the top) and hold where it misses. No
   threshold voltage is swapped.
4. New and changed cells are legalized with every other cell held, the wires of their
   nets are taken up, and those nets are routed again.
5. The flow's routed slew repair (``flow/common/route_slew.tcl``) mends the slews that
   are left, and the rows are filled again.

The slice's views are then written again from its ECO database, one corner a session
and with the update's rules, and the top's ECO times the seven slices by them.

Banned cells
------------

The original top holds none. The original slice holds 17 SLVT scan flops, although
every banned cell has been on the don't-use list since the first synthesis: the flow's
timing repair at the floorplan swapped these registers' threshold voltage
(``2_1_floorplan.log``: "Resized 11082 instances: 9152 up, 0 up match, 0 down, 1930
VT"), and the list did not hold against it. ``make check-banned`` fails on the
original slice and passes on both ECO layouts::

    FAIL banned/build/pnr/rdc_slice/final.def: 17 banned instances among 102619
      SDFHx1_ASAP7_75t_SL: 13, such as arbiter.event_kind\[1\]$_SDFF_PP0_
      SDFHx2_ASAP7_75t_SL: 3, such as arbiter.event_queue\[0\]$_SDFF_PP0_
      SDFHx3_ASAP7_75t_SL: 1, such as arbiter.event_queue\[3\]$_SDFF_PP0_

    PASS banned/build/pnr/rdc_slice/kit_update/final.def: no banned cell among 102626 instances
    PASS banned/build/pnr/rdc_top/kit_update/final.def: no banned cell among 452117 instances

What the ECO changed
--------------------

The slack figures in this table are the router's own, on its extraction with the
update's rules, at the slow corner for setup and the fast one for hold.

=================================  =======================  =======================
Step                               Slice (U1)               Top (U2)
=================================  =======================  =======================
Banned cells replaced              17 scan flops to LVT     none
Setup after the replacement        +13.3 ps                 -12.9 ps (2 endpoints,
                                                            -21.4 ps in all)
Hold after the replacement         +5.1 ps                  +10.1 ps
Slew and load repair               13 cells sized, 9        2 cells sized, 5
                                   buffers                  buffers on long wires
Setup and hold repair              none needed              4 cells sized
Cells changed, nets routed again   28 and 56                11 and 18
Routed slew repair                 2 drivers sized, 2       none needed
                                   buffers
Router faults left                 0                        0
Setup after the ECO                +12.9 ps                 +19.4 ps
Hold after the ECO                 +5.0 ps                  +10.1 ps
=================================  =======================  =======================

The top's two misses are the paths into slice 6 that the raised-capacitance trial
found (``kit_update_trial.rst``); sizing four cells of their buffer chain took them
to +19.1 ps in flat timing.

Flat timing and the clock after the ECO
----------------------------------------

``make flat-timing-eco clock-levels-eco`` times U2 flat with U1 under every slice,
both extracted with the update's rules::

    PASS setup/slow/func: worst slack +12.8 ps, 0 endpoints missing, total 0.0 ps
    PASS setup/slow/shift: worst slack +721.3 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/func: worst slack +5.1 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/shift: worst slack +5.1 ps, 0 endpoints missing, total 0.0 ps
    PASS clock/insertion/slow: late insertion 557.5 to 630.9 ps, the limit is 650 ps
    PASS clock/skew/slow: late skew 73.4 ps, the limit is 120 ps
    PASS clock/insertion/fast: early insertion 342.9 to 401.5 ps, the limit is 650 ps
    PASS clock/skew/fast: early skew 58.6 ps, the limit is 120 ps

The worst setup path now runs inside each slice, from a queue-state read into the
line-owner clock gate of line 47. The worst path into slice 6 has +19.1 ps.

Sign-off after the ECO
----------------------

``signoff/rdc_slice_eco.toml`` and ``rdc_top_eco.toml`` hold the same limits as the
original configurations, extract every corner with the update's rules, and compare
each layout with its signed-off original as frozen start (logic, ports, pins, pin
order, outline and clock tree kept). A run of the slice's configuration on U1 with
``--only lock,frozen,parasitics,corners,slack,electrical,clocks`` passed all seven,
beside the top's whole run::

    PASS  frozen       6 of 6 items passed, 213 s
    PASS  electrical   13 of 13 items passed, 560 s
    PASS  slack        36 of 36 items passed, 568 s     (setup +16.6 ps, hold +4.7 ps)
    PASS  corners      14 of 14 items passed, 568 s
            note: SS takes the project's own build/kit_update/rcx_patterns.rules as given
    PASS  clocks       10 of 10 items passed, 1980 s
    SIGNOFF PARTIAL rdc_slice_eco (not signed off): 7 passed

Not run: the ECO's whole sign-off at either level, and the scan shift and four-state
reset checks on the ECO netlists. The grid fix that followed (R19 and T17) changed both
original layouts, so U1 and U2 are not the ECO of the current release: ``make eco``
builds it again on R19 and T17, and its whole sign-off runs follow.
