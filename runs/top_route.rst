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

Supply mesh over the slice rows (T13)
-------------------------------------

The drop analysis takes a slice as one load, joined to every shape of its supply pins.
The slice's pins are its M5 straps, whole, and the short pieces where a strap meets the
slice's edge, and the current that reaches the mesh through them leaves the M5 straps
where an M8 strap crosses them. In T12 the M8 pairs stood at a plain 10.8 um pitch from
the core's edge. Over the south row a ground strap crossed the slices 0.4 um inside
their south edge and 0.2 um inside their north edge. Over the north row the first
crossing lay 9.4 um inside the south edge, the edge pieces there drew 0.008 A of the
slice's 0.095 A (against 0.034 A in the south row), and the north slices dropped 2.17%
against the south row's 0.94%.

The top's grid script now finds the slice rows and puts an M8 pair 0.2 um inside each
row's south edge, one 0.2 um inside its north edge (power strap first, so that ground
lies nearest that edge too), and one across the middle of the row, with the others at
10.8 um from the middle. The strips and the channel get pairs at 10.8 um from the
rows' edge pairs. Each pair is two 1.6 um straps 1.0 um apart, the spacing that M8
wires of the die's length need. The M9 pairs went from 21.6 um to 10.8 um, which
halves the longest M8 run to a source; M8 and M9 carry no signals, so the denser M9
costs no tracks. T13 is this grid on the views of slice run R11, whose own pairs
beside its macros add supply pins too.

The grid was judged before layout by laying it on T12's placed floorplan and running the
drop analysis of OpenROAD (the one that sign-off runs) with each slice at 66.3 mW: 2.17%
on VSS for T12's grid, which is sign-off's figure, and 0.76% for the new one.

================================  ================  ================
Figure                            T12               T13
================================  ================  ================
VSS drop                          2.17% (15.2 mV)   1.17% (8.19 mV)
VDD drop                          1.67%             1.16% (8.13 mV)
Worst VSS drop at                 slice 2's pins    a leaf buffer in the north strip
Setup, slow corner                +43.8 ps          +32.7 ps
Hold, fast corner                 +8.2 ps           +7.1 ps
Placed setup                      -303 ps           -41.8 ps
Cell and macro area, routed       not read          191,099 um2 (71%)
================================  ================  ================

T13's figures are from ``signoff run --only
placement,macros,grid,routing,parasitics,slack,electrical,clocks,constrained,exceptions,power,ir``.
Routing, electrical, clocks, power and the drop passed; slack failed on one item::

    fail min_period/func/SS: -0.00226 ns (at least 0), slice[0].slice_core/clk; 7 of 7 endpoints miss

The slice's timing view gives a minimum period of 954.26 ps, the flow's own worst path
inside R11 (the flow's extraction read R11 at -1.9 ps where sign-off read +6.8 ps), so
the slice's own flow must meet the clock on its extraction too.

T14 is the top on the views of slice run R13 (flow's own figures: +45.1 ps setup,
+10.1 ps hold after the routed repair). T15 is the top on R14's views, the slice with
the refill fix: routed without a fault, sign-off's layout and timing checks read
+21.2 ps setup and +5.4 ps hold, and the slice's view gives a minimum period of
934.66 ps.

Top T16 on slice R18
--------------------

T16 is the top of commit ``9918a2c`` on the views of R18, the slice that passed its
whole sign-off run. The flow needed one fix first: clock completion, which the top
shares with the slice, read the slice's new ``CLOCK_SINK_REACH`` unconditionally, and
the top's tree step stopped on it. The top leaves the variable unset, since its taps are
padded to the slices' latency before completion, and no register moves off its leaf.
T16 routed without a fault, added 589 hold buffers in the tree step's repair, and the
routed slew stage found no pin over. Its cells and macros take 191,592 um2 (71%).

A whole run of ``signoff run signoff/rdc_top.toml --record`` was started on T16, on
a machine that also ran a CI rebuild and a mutant run. These checks passed::

    PASS  slack        36 of 36 items passed    (setup +9.0 ps at SS, hold +6.9 ps at FF)
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed      (VDD 1.21%, VSS 0.94%)
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      (27 of 30, 19 of 20, bench before the new cases)

with lock, size, structure, design, bench, placement, crossings, equiv, coverage, rtl,
grid, macros, parasitics, corners and power, 21 in all. Four checks share the
constraint audit of the flat top at the slow corner, which did not end in time::

    ERROR sdc          0 of 1 items passed, 5570 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

``signoff/rdc_top.toml`` now sets ``patience = 3``. With it, ``signoff run
signoff/rdc_top.toml --only sdc,exceptions,constrained,clocks`` on T16, beside the CI
rebuild (and for its first 12 minutes beside the whole run), passed the four in 66
minutes, 33 of them in the audit::

    PASS  exceptions   3 of 3 items passed, 3948 s
    PASS  clocks       16 of 16 items passed, 3950 s
    PASS  constrained  19 of 19 items passed, 3950 s
    PASS  sdc          21 of 21 items passed, 3952 s
    SIGNOFF PARTIAL rdc_top (not signed off): 4 passed

The drc check cuts the top into 10 um windows and runs the deck on a fifth of them,
about 550. It had finished 119 windows in 47 minutes when the whole run was ended to
free the machine, so drc and levels have no verdict on T16, and the run wrote nothing
to ``runs/signoff.csv``. The routing check passed on the same DEF in ``make check``
on a clean build of commit ``f7339c3`` (``PASS  routing      6 of 6 items passed``). At that rate drc alone takes over three hours, so the
next whole run of the top is started with the machine to itself.

Whole run of T16 to its end
---------------------------

The levels check reads the slice's own run, which must be on the same GDS. The slice's
GDS had been written again since R18's whole run (same DEF, new time stamps), so the
slice's whole run was repeated first (``SIGNOFF PASS rdc_slice: 27 passed``, 23
minutes, with the line eviction cases in the bench), and the top's run then ran to its
end in 1 hour 58 minutes on 12 cores, recorded in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed    (setup +9.0 ps at SS, hold +6.9 ps at FF)
    PASS  mutants      2 of 2 items passed      (28 of 30, 19 of 20)
    PASS  clocks       16 of 16 items passed, 3322 s
    PASS  routing      6 of 6 items passed, 3534 s
    FAIL  drc          3 of 7 items passed, 7028 s
            fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (48.93, 319.83) in rdc_top ...
            fail rule/M4.W.3: 2706 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (229.15, 203.38) in rdc_top ...
            fail rule/M6.W.2: 1078 of 'Max. vertical width of M6 : 640nm' at (371.52, 36.18) in rdc_top ...
            fail rule/V6.S.1-2-3: 114438 of 'Min. spacing between V6 : 45nm' at (371.45, 36.84) in rdc_top ...
            note: the deck ran on 570 of the die's 2850 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rdc_top (not signed off): 28 passed; failed: drc

Every other check passed: coverage 99.9% of lines and 99.7% of branches, drop 1.21%,
clock latency 582.2 ps with 40.6 ps of skew at the top's own registers, and 336,081
cells over both levels.

Each marker was traced to its shapes in the merged GDS:

- M4.W.3 lies inside every slice, at the memories. The slice's memory grid ties each
  memory's M4 supply rails (0.096 um tall in the kit's abstract, whose layout is empty)
  to the slice's M5 straps with vias ``via4_5_216_96_2_1``, whose M4 pads are 0.096 um
  tall, four times the minimum width. The slice's own drc check did not report them.
- M4.S.2 lies inside slices 0, 5 and 6, at the east edge of cache bank 1: the M4 pad
  of a supply via (``VIA45``) under an M5 strap stands 27 nm from a routed M4 stub of a
  memory pin.
- M6.W.2 and V6.S.1-2-3 lie along the top's M5-to-M8 via stacks, over the strips and
  over the slices. The stacks' M6 pads take the height of the 1.6 um M8 straps, above
  the 0.64 um maximum, and their V6 cuts stand 34 nm apart, against 45 nm.

The four rules stand in ``signoff/pending``. The fixes are in the grids: vias on the
memories' rails whose M4 pads are an odd multiple of the minimum width, a supply via
kept clear of the memory pins' access, and M5-to-M8 stacks limited in rows with a
wider cut pitch. Each changes the slice or the top's grid, so both levels are built
and signed off again after it.

Top T17: the grid fix
---------------------

``flow/rdc_top/pdn.tcl`` now limits each M5-to-M8 stack to seven rows of cuts at a
0.078 um pitch, in the core grid and in the grid over the slices. The stacks' M6 pads
are then 0.522 um tall (1.572 um before, against the 0.64 um maximum) and their V6 cuts
stand 46 nm apart (34 nm before, against 45 nm). The slice's part of the fix is R19's
(``slice_route.rst``). The kit's deck on 10 um clips of T17's merged GDS at four of
T16's marker places (two stacks in the south strip, a memory via in slice 2 and cache
bank 1's edge in slice 0) found none of the four rules, apart from two M4.W.3 markers
on a clip's cut edge. Clips of T16 at three of the places held 234 to 383 V6 markers
and 2 to 4 M6 markers each, 20 to 28 of M4.W.3 and 6 of M4.S.2. The stacks hold 21
cuts a level in place of up to 72.

T17 is the top of commit ``89d450d`` on R19's views. It routed without a fault; the
flow's own timing after the routed repair reads +41.3 ps setup and +5.9 ps hold, and
its cells and macros take 191,346 um2 (71%).

The whole sign-off run of T17 (``signoff run signoff/rdc_top.toml --record``, on all
15 cores) gave the top's first SIGNOFF PASS, recorded in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 2898 s
    PASS  clocks       16 of 16 items passed, 3452 s
    PASS  routing      6 of 6 items passed, 4000 s
    PASS  drc          3 of 3 items passed, 5931 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +32.8 ps at SS and hold +5.5 ps at FF. The drop is 1.41% (VDD)
and 1.11% (VSS), up from 1.21% and 0.94% in T16 with the fewer cuts in each stack.
