Top clock tree and route
========================

Trunk and tree (T10)
--------------------

The tree builder stopped with ``CTS-0900`` when the seven slices' clock pins were
sinks. ``flow/rdc_top/clock_trunk.tcl`` now builds the trunk by hand: 32
``BUFx16f_ASAP7_75t_SL`` from ``clk`` up the west side, along the channel between the
rows and through an H-tree to one leaf for each column, which drives its slices' clock
pins. The top's registers hang on 13 taps (each column's north strip, south strip and
channel, and the free slot) fed beside the column leaf, clock gates far from their
registers are moved to them, and the tree builder builds trees on the gated nets and
then on the taps alone (``-clk_nets``). ``flow/rdc_top/clock_balance.tcl`` then pads
the early taps until every group meets the slices' pins plus the slices' own tree
latency, which the slice's routed timing view gives (``max_clock_tree_path``, 282 to
302 ps at the slow corner), and runs the stock repair.

Views written from a placed slice carry no tree latency and price the slice's clock pin
at its whole unbuffered net (2,950 fF). Balanced to those, the slices' flops would have
come about 250 ps after the top's registers, so the top now waits for the routed
slice's views.

T10 is the first routed top, on the views of slice run R4. Detailed routing and the
route ECO ended without a fault, and the routed timing repair ended at +40.1 ps setup
and +5.0 ps hold in the flow. Sign-off's layout and timing checks then read::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[30]
    FAIL  slack        32 of 36 items passed
          fail hold/func/FF: -0.001964 ns, response_arbiter0.slice[2].response_buffer.entries[1][153]
          to core_control.slice[4].slice_copy_register.q[13]/SI
          fail hold/shift/SS: -0.067091 ns, scan_in[30] to completion_distribution.pair_cpl_data[82]/SI
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.036281 hold_slack_ns=-0.067091

The project's flat timing of T10 with the routed slice under every instance
(``flat_timing.rst``) gave setup +9.7 ps and hold +1.8 ps in func, hold -46.1 ps in
shift on eight scan port paths, and the clock at 525.1 to 614.3 ps at the slow corner
(skew 89.2 ps) and 323.5 to 386.9 ps at the fast one (skew 63.4 ps), inside the
specification's 650 ps and 120 ps.

Scan ports (T11, T12)
---------------------

The scan inputs' hold misses came from two causes. The top's constraints dropped every
path from ``scan_in`` and to ``scan_out`` in func, the mode that the layout's repairs
work in, so no repair ever saw their hold, and one chain of the top's own began at a
flop's scan input right at the port. The func exceptions now drop setup only (hold
is the same in both modes), and the scan stitch puts a buffer beside each of the top's
scan inputs. The routed repair keeps 10 ps of hold in hand at the top, where the flow
read 5.0 ps on the endpoint that sign-off read at -2.0 ps.

A second session in shift mode on the routed database was tried first, to repair hold
with the shift constraints. Its incremental global route rerouted the nets around a
crowded spot and left detailed routing with over 5,000 faults, so it was dropped.

T11 (on the views of slice run R7) placed at -84.9 ps, met +4.8 ps after the tree and
-5.1 ps at global routing, and its routed repair ended at +12.0 ps setup and +10.1 ps
hold with 412 hold buffers and no fault. T12 is the same flow on the views of R9.

T12's whole sign-off run (``signoff run signoff/rdc_top.toml --record``) had not ended
when the session closed: its mutant check (which ``make check`` passes at 27 of 30 and
19 of 20), DRC and record were still running, so ``runs/signoff.csv`` holds no top row
yet. Up to then it passed slack in every mode and corner (setup +43.8 ps, hold +8.2 ps), electrical,
clocks, routing, LVS, crossings once the configuration listed ``core_running`` and the
slices' scan inputs, and gate-level simulation. Its static drop missed the top's share::

    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.173 % (at most 2), 15.2 mV at slice[2].slice_core (271.269, 268.877)

The drop sits at slice 2's supply pins, fed by the M8 and M9 mesh (10.8 um and 21.6 um
pitch) through vias onto the slices' M5 straps. It stands in the pending list.
