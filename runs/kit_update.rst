Kit-update ECO
==============

The kit update bans SLVT flip-flops, latches and clock gates and the smallest drive of
every AOI and OAI cell with more than four inputs, and raises wire capacitance by 8% on
M1 to M5 and 5% on M6 and M7 (plan, Kit update). ``make eco`` applies it to the
signed-off layouts, R25 for the slice and T18 for the top, without changing the RTL,
the outline or the pins. Runs U3 (slice) and U4 (top) are the ECO built by the run of
release 1.0 (``release_1_0.rst``, commit ``c925fbe``) at eight layout threads. U1 and U2
were the same scripts on R18 and T16 (``0581690``); their figures are in ``runs.rst``.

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

The original top holds none. The original slice holds 17 SLVT scan flops (13
``SDFHx1``, 3 ``SDFHx2``, 1 ``SDFHx3``, all ``_ASAP7_75t_SL``), put there by the
threshold-voltage move of the floorplan stage's repair (``doc/plan.rst``, Threshold
voltage). Each was replaced by its LVT twin; no gate of the banned AOI and OAI drives
was found at either level. ``make check-banned`` fails on the original slice and
passes on both ECO layouts::

    FAIL banned/.../rdc_slice/final.def: 17 banned instances among 98694
      SDFHx1_ASAP7_75t_SL: 13, such as arbiter.event_kind\[1\]$_SDFF_PP0_
      SDFHx2_ASAP7_75t_SL: 3, such as arbiter.event_queue\[0\]$_SDFF_PP0_
      SDFHx3_ASAP7_75t_SL: 1, such as arbiter.event_queue\[3\]$_SDFF_PP0_

    PASS banned/.../rdc_slice/kit_update/final.def: no banned cell among 98694 instances
    PASS banned/.../rdc_top/kit_update/final.def: no banned cell among 443227 instances

What the ECO changed
--------------------

The slack figures in this table are the layout tool's own, on its extraction with the
update's rules, at the slow corner for setup and the fast one for hold, from the ECO's
logs (``5_eco.log``, ``5_eco_slew.log``). On the same report after its routed repair, with
the kit's own rules, R25 had +29.0 ps of setup and T18 +37.0 ps.

=================================  =========================  =========================
Step                               Slice (U3)                 Top (U4)
=================================  =========================  =========================
Banned cells replaced              17 scan flops to LVT       none
Setup after the replacement, at    +7.7 ps                    +34.2 ps
the raised capacitance
Hold after the replacement         +8.6 ps                    +10.1 ps
Slew and load repair (10% in       1 buffer on 1 net (2 pins  7 buffers in 7 nets and
hand)                              over the limit less its    7 cells sized (157 long
                                   margin)                    wires found)
Setup repair (10 ps in hand in     1 endpoint under the       none needed
the slice, 15 ps at the top)       margin, +7.7 ps into the
                                   parking table's
                                   ``retry_queue[1]``: 1
                                   cell sized up
Hold repair                        none needed                none needed
Cells new, resized or moved        2                          15
Nets at them, wires taken up and   4 nets, 2 wires            30 nets, 16 wires
routed again
Routed slew repair                 nothing to mend            nothing to mend
Setup after the ECO                +11.6 ps                   +34.2 ps
Hold after the ECO                 +8.6 ps                    +10.1 ps
=================================  =========================  =========================

No path missed: the raised capacitance and the LVT flops took the slice's worst setup
from +29.0 to +7.7 ps on the layout tool's report, 2.3 ps inside the repair's 10 ps
margin at one endpoint, which one sizing took to +11.6 ps. At the top the raised
capacitance took the worst setup from +37.0 to +34.2 ps, and no path needed repair.

Flat timing and the clock after the ECO
----------------------------------------

``make flat-timing-eco clock-levels-eco`` times U4 flat with U3 under every slice,
both extracted with the update's rules (run of release 1.0):

==========================  ==========================  ==========================
Figure                      Original (R25, T18)         Kit update (U3, U4)
==========================  ==========================  ==========================
Flat setup, func (SS)       +28.6 ps                    +11.0 ps
Flat setup, shift (SS)      +746.3 ps                   +744.1 ps
Flat hold, func and shift   +8.5 ps                     +8.6 ps
(FF)
Clock insertion, SS late    521.7 to 581.9 ps           531.8 to 591.0 ps
Skew, SS late               60.2 ps                     59.2 ps
Clock insertion, FF early   326.2 to 363.5 ps           332.6 to 370.4 ps
Skew, FF early              37.2 ps                     37.8 ps
Slice clock pins, SS        305.5 to 313.6 ps           311.9 to 320.3 ps
Slice sinks after the pin,  216.2 to 262.3 ps (46.1)    219.9 to 267.2 ps (47.3)
SS
==========================  ==========================  ==========================

Of the 10 ps of skew kept back for the update, the ECO used none at the slow corner
(the skew fell by 1.0 ps) and 0.6 ps at the fast one. The insertion rose by 9.1 ps,
within the 40 ps kept back. ``make scan-shift-eco`` shifted through all 4 and 37
chains of the ECO netlists, ``make equivalence-eco`` proved both levels' ECO netlists
equal to the RTL, and ``make slvt-share-eco`` counted 13.9% SLVT cells in the slice
(14.0% before) and 8.4% at the top.

Sign-off after the ECO
----------------------

``signoff/rdc_slice_eco.toml`` and ``rdc_top_eco.toml`` hold the same limits as the
original configurations, extract every corner with the update's rules, and compare
each layout with its signed-off original as frozen start (logic, ports, pins, pin
order, outline and clock tree kept). Whole runs:

- ``rdc_slice_eco`` (U3): SIGNOFF PASS in the run of release 1.0 with ``--record``
  (``release_1_0.rst``), 29 checks passed; not applicable: antenna, rebuilt, levels,
  faults, record (the figures were written, not compared). The run of ``1e91fae`` with
  ``--release`` passed 30 checks, the record among them, with the same figures. Frozen
  passes with the original R25 as start. Setup +27.6 ps (R25: +34.6 ps), hold +7.9 ps
  (+7.8 ps), worst slew 286.0 ps (265.5 ps) of 320 ps, IR drop 0.52% VDD and 0.46% VSS
  (0.50% and 0.46%), power 66.1 mW (66.0 mW), coverage 100% and 99.7%, mutants 27/30
  and 19/20, DRC on 54 of 270 windows. The gate-level runs of the bench on U3's netlist
  give 2,000 lookups and 1,000 completion beats per 1,000 cycles and a hit latency of
  10 cycles, as on R25 (``signoff_rdc_slice_eco.txt``).
- ``rdc_top_eco`` (U4): the run of release 1.0 was stopped unfinished after 27
  passing checks. The run of ``1e91fae`` (``assertion_arming.rst``) gave SIGNOFF PASS,
  30 checks passed with ``--record``; not applicable: antenna, rebuilt, faults,
  record. Its next run, with ``--release``, passed 31 checks, the record among them.
  Frozen passes with T18 as start, and levels on U3. Setup +27.4 ps (T18:
  +30.6 ps), hold +9.4 ps (+8.9 ps), worst slew 305.4 ps (303.6 ps) of 320 ps, IR drop
  1.41% VDD and 1.38% VSS (1.41% and 1.37%), power 513.1 mW (511.6 mW), coverage 99.9%
  and 99.7%, mutants 28/30 and 19/20, DRC on 570 of 2,850 windows
  (``signoff_rdc_top_eco.txt``).
