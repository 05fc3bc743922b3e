Slice global route
==================

The slice does not route globally yet. Three floorplans were routed from the clock
tree of C2 (``slice_clock.rst``), and each failed with GRT-0116. The slice routes on M2
to M5, so M2 and M4 are its only horizontal layers, and every memory closes M1 to M4
over its whole area.

Macros as placed in S4 (G1)
---------------------------

::

    [INFO GRT-9038] Overflow of the first routes: 66335 tracks on 33175 gcell edges
    [INFO GRT-9038] Overflow: 8855 tracks on 5733 gcell edges, 2687 edges short of tracks.
    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 207% near (38.8, 1.1) um.

Nearly all of it (8,856 of 9,888 units in the congestion report) is horizontal, and it
lies in the two corners below the bank pairs, between x = 20 and 60 um and between
x = 120 and 140 um, up to y = 60 um. The outer queue-state macros stand in those
corners and face the inner ones, and the outer banks face the outer columns. All of
their wires must pass the inner queue-state macros to reach the centre, and the only
horizontal way is the 10 um band between the register files and the banks. The
packet pins under the corners add to it.

Row lifted, wider band, central packet pins (G2)
------------------------------------------------

The register files stood 4.32 um above the core's edge, to open a channel under them,
the band grew to 13 um, and the lookup and response pins were held to the central
column. Placement timing improved (setup -2.1 ps) but the band above the banks shrank
to 3.6 um and took the overflow (12,830 tracks, 10% of the die, up to 160% above
bank 0).

Outer register files in the centre (G3)
---------------------------------------

The outer queue-state macros moved into the central column, each facing an inner one
across a 14 um strip, with the band at 10 um and the packet pins central. The trial
route at placement was worse (14% of the die, up to 253%), and global routing ended
at 10,847 tracks, 16% of the die over, up to 263% at the foot of bank 2, where the
outer bank's wires now meet the register files' strips.

=====================  =======  =======  =======
Figure                 G1       G2       G3
=====================  =======  =======  =======
First overflow         66,335   72,404   78,859
Final overflow         8,855    12,830   10,847
Die over capacity      10%      10%      16%
Worst gcell            207%     160%     263%
=====================  =======  =======  =======

G1 to G3 share the fault: horizontal capacity round the memories, not cell density.

Banks under the north edge (G4)
-------------------------------

The bank pairs moved up to 3 um below the north edge, which leaves the whole band
under them (about 18 um above the register files) free of macros, and the inner
queue-state macros and the parking macro moved into the south of the central column.
The outline and the pins' edges stayed as they were. Global routing closed::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill,
    up to 135% near (85.5, 0.0) um. With 456 tracks over 115% and 0 gcell edges
    short of free tracks (0.1 tracks a crowded gcell), most such dies close.

Detailed routing stopped with 661 faults, 461 of them within 10 um of one macro's
pins: queue-state macro 1, which faced the parking macro's pins across the central
column. The other register files, in the same orientation, had a handful each.

Arrangements tried from G4
--------------------------

=====  ==========================================  ========  =========  ==========
Run    Change from G4                              Placed    Global     Faults
                                                   WNS (ps)  route WNS  left by
                                                             (ps)       the router
=====  ==========================================  ========  =========  ==========
G4     none                                        -66.5     -89.5      661
G5     memories clocked from the net above their   -66.5     -159.5     not routed
       leaf                                                          
G6     queue-state macros as facing pairs across   -48.1     -270.6     not routed
       14 um lanes at the central column's edges
G7     inner queue-state macros under the inner    -59.8     -177.6     800
       banks
G8     G7, with the parking macro facing east      -53.5     -187.6     916
G9     G4, every macro on a 0.432 um grid          +25.6     -159.1     439
G10    G7, every macro on a 0.432 um grid          +36.1     -51.1      368
=====  ==========================================  ========  =========  ==========

G4 to G8 ran on the netlist of the 15:59 synthesis, G9 and G10 on the current RTL
(registered slice inputs), which accounts for the better placed slack. Global-route
slack moves by tens of picoseconds between runs that differ only in pin places, so
only large differences decided.

- G5 hung each memory's clock pin one level up the tree, to clock the queue-state
  reads earlier. The long wires that this added to upper tree nets slowed the leaves
  under them, and register skew rose from 34 to 84 ps. The change was dropped.
- G6 put the register files' pins into two shared lanes. Both lanes' wires then met
  the update stage, and global-route slack fell to -270.6 ps.
- In G7 and G8 the faults followed queue-state macro 1 to its new place, which showed
  that the macro, not the spot, drew them. Its ``x`` was not a whole number of sites
  and M3 and M5 pitches away from queue-state macro 0, which had few faults in the
  same orientation. With every macro's ``x`` on a grid of 0.432 um from the core's
  edge (G9, G10), the cluster at its pins was gone.

The flow keeps G10. Its remaining faults were spread, and three rounds of routing
the faulty nets again (``flow/common/route_repair.tcl``: take up their wires, route
them from their guides) brought them from 368 to 47: 11 north pins on M5 beside a
supply strap, 24 faults among packet pins on M4 at the south edge, and single ones
beside the parking macro. The pin script now keeps pins off the M5 straps.


Register-file pin edges and the first clean route (R2)
-------------------------------------------------------

R1's last faults all stood at register-file pins that share a track with one of the
macro's own M4 supply rails. The routed DEF showed how each arose::

    - net7327 ( hold8515 Y ) ( queue_state.bank\[2\].macro.macro wdata_in[11] ) ...
      NEW M5 ( 130284 2508 ) ( * 14460 )
      NEW M4 ( 130284 14460 ) VIA45

The router ran an M5 wire along the macro's pin edge, 36 nm inside it, and dropped a
via onto the pin. The register file's abstract leaves M4 open for 0.1 um inside its
pin edge, and its rails start 24 nm past the pins, so the via's M4 landing reached the
rail. The banks' abstract closes that strip, and their pins never drew a fault. The
floorplan script now puts an M5 obstruction over each register file's pin edge, from
0.05 um outside to 0.1 um inside, and the router then reached every pin on M4 from
outside. Two more changes went into the same run: the reorder buffer moved 3 um below
the north edge (the read requests' wires crossed the 1.4 um above it, which G11 showed
as the most crowded strip), and each memory clock pin got a buffer of its own
(``slice_clock.rst`` has the earlier arrangement). Detailed routing of R2 ended with
no fault, before any repair round::

    [INFO DRT-0199]   Number of violations = 0.

Sign-off's layout and timing checks (``--only`` placement, macros, grid, routing,
parasitics, slack, electrical, clocks, sdc, constrained, exceptions) passed routing
and failed two::

    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 7 pins over; worst _38914_/Y 0.3862 ns (at most 0.32)
          fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2]
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.00799 ns (at least 0), queue_state.bank[1].macro.macro/rdata_out[19]
          to lines.busy[42]$_SDFFE_PP0P_/D; 76 of 26641 endpoints miss, by 0.2512 ns in all

Global routing had read -82.2 ps for the same layout, so extraction, not the
estimate, decides closure at this level.

Trials on R2's layout
---------------------

- G12 lowered the global router's derating on M4 and M5 from 0.25 to 0.10. Edges over
  the derated capacity fell from 2,558 to 1,069, but slack stayed at -74.1 ps: the long
  queue-state paths run far because their cells stand far apart, not round congestion.
  Not kept.
- E1 put the four queue-state macros back to back in two pairs 20 um either side of the
  parking macro. Register clock arrival then spread from 284 to 454 ps, and global-route
  slack fell to -139.3 ps. Not kept.

Scan outputs, slew and the routed repair (R3, R4)
-------------------------------------------------

R3 drove each scan output through a buffer of its own beside the port and gave global
routing's buffering a fifth of the slew limit in hand. Sign-off then read setup -10.8 ps
(46 endpoints), hold -1.6 ps at one queue-state write input, and five slews over.

A repair on the routed database had to see what sign-off sees. Extraction in the flow's
session annotates one corner, and the slow corner was then timed on pin loads alone:
the flow read +25.8 ps where sign-off read -10.8 ps, and a queue-state read wire of
35 fF as 2 fF. Writing the extracted parasitics once and reading them into each corner
brought the flow to -25.7 ps and hold +2.6 ps, within a few picoseconds of sign-off
path by path. Four repairs were tried on R3's routed database:

===========================================  =========  =======  ============  =======
Repair                                       Resized    Hold     Setup after   Faults
                                             / buffers  buffers  rerouting     left
===========================================  =========  =======  ============  =======
all moves, one corner annotated              3,840 / 0  146      not read      817 at
                                                                               pass 2
all moves, hold margin 6 ps                  131 / 231  1,354    -43.2 ps      0
all moves, hold margin 4 ps, 1% cap          131 / 231  550      -46.6 ps      0
sizing only, hold only where it misses       109 / 0    1        -5.2 ps       0
===========================================  =========  =======  ============  =======

Buffers added on the routed layout were legalized away from their paths, and their
new wires cost more than the repair had gained (one inverter pair on a queue-state read
went from 17 to 115 ps). The hold repair padded scan paths that already met the margin.
The flow keeps sizing alone, with hold repaired only where it misses
(``flow/common/route_timing.tcl``, run after the route ECO).

The queue-state reads' worst endpoints were the line table's clock gates, which the
tree's repair had sized up to ``ICGx8DC``. The dual-clock gates have an enable setup of
75 to 150 ps at the slow corner against about 45 ps for the plain ones, so they are now
kept out with the build's other excluded cells. R4 has both changes. Its routed timing
repair started at +0.9 ps and ended at +10.0 ps (hold +4.0 ps) after resizing 18 cells
and rerouting 75 nets, with no fault left. Sign-off's layout and timing checks all passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: die_area_um2=24779 core_area_um2=24086 cell_area_um2=8679
    wire_length_um=5.0326e+05 period_ns=0.952 setup_slack_ns=0.013071 hold_slack_ns=0.00276

At global routing R4 still read -73.8 ps. Estimates at that stage are kept only to
steer buffering.

Supply drop beside the memories (R5 to R8)
------------------------------------------

R4's whole sign-off run passed every layout and timing check but the static drop,
where VSS dropped 1.35% against the slice's 1% (9.42 mV at ``clkbuf_memory_1``, the
buffer of queue-state macro 3's clock). The rows beside a memory end at its halo, so
their rails are fed from one side only, and that row ran 9.3 um from its last M5 strap
with the two clock buffers of the macro on one rail.

- R5 halved the strap pitch to 5.4 um. Detailed routing did not converge (105 faults
  after its passes, then 87 to 816 through the repair rounds), and the run was stopped.
- R7 moved each memory clock buffer beside the first ground strap past the halo. The
  drop moved to a leaf buffer of the register tree at another row end beside queue-state
  macro 1 and grew to 1.76% (12.3 mV at ``clkbuf_leaf_7_clk``), and the queue-state
  clocks came later, which left setup at -2.4 ps on one endpoint and one slew 6 ps over.
- R8 keeps R4's buffer places, two rows apart for the two clocks of one macro, so that
  they don't share a rail.

A pitch that routes and feeds every row end beside a macro from both sides, or straps
at the macros' sides, is the remaining fix.

Strap pairs beside the macros (R10, R11)
----------------------------------------

The grid script now asks ``flow/rdc_slice/side_straps.tcl`` where a row end beside a
macro lies more than half a strap pitch (5.4 um) from the last regular pair on its side
of the halo. A uniformly loaded rail fed from one end drops as much at 5.4 um as the
middle of a rail between two pairs 10.8 um apart, so that is the reach allowed. Each
such row end gets a pair of its own 0.3 um outside the halo, on the regular straps'
track lattice, and two wanted pairs within 2 um on one side become the one farther from
the macros. Six pairs came out: west of bank 0, west of queue-state macro 1, east of
queue-state macro 1 and bank 1 (one pair for both), east of the parking table, west of
queue-state macro 2 and west of queue-state macro 3.

- R10 ran the pairs over the whole core height, and the pin script kept pins off them.
  That moved 747 of the 780 signal pins, the placement changed everywhere, and routing
  after the routed timing repair did not converge at the parking table's north-west
  corner (62, 80 and 104 faults after three repair rounds). The run was stopped.
- R11 cuts each pair back to its macros' rows and 1 um past them
  (``flow/rdc_slice/post_pdn.tcl``: straps, their vias and the supply pin boxes), so
  the pairs stay clear of the edge pins, and the pin script is R9's. Routing ended with
  no fault before any repair round, and sign-off's layout and timing checks, power and
  drop pass::

    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    FAIL  ir           2 of 3 items passed
          fail pending/drop/VSS: nothing fails under the pending row rdc_slice:ir:drop/VSS: remove the row
    figures: ... power_mw=66.244 period_ns=0.952 setup_slack_ns=0.006828 hold_slack_ns=0.00365

The pending row was removed.

=============================  =====================  =======================
Figure                         R9                     R11
=============================  =====================  =======================
VSS drop                       1.35% (9.42 mV)        0.45% (3.17 mV)
VDD drop                       0.78%                  0.49% (3.44 mV)
Worst VSS drop at              ``clkbuf_memory_1``    ``clkbuf_leaf_42_clk``
Setup, slow corner             +13.1 ps               +6.8 ps
Hold, fast corner              +2.8 ps                +3.6 ps
Cell and macro area, routed    17,376 um2             17,218 um2
=============================  =====================  =======================

Setup came out 6.3 ps worse on a placement that moved only through the grid's new
blockages, which shows again how little margin the slice's queue-state reads into the
line table's clock gates keep. The R11 figures are from ``signoff run --only
placement,macros,grid,routing,parasitics,slack,electrical,clocks,constrained,exceptions,power,ir``;
its whole run is in ``runs/signoff.csv``.

Repair effort and the slice's timing view (R12, R13)
----------------------------------------------------

The top's run on R11's views (T13, ``top_route.rst``) failed sign-off's slack on the
slice's minimum period: the slow timing view gives 954.26 ps against the 952.38 ps
clock. The view is written from the flow's own extraction, which read R11 at -1.9 ps
where sign-off's read +6.8 ps. Its worst path starts at queue-state macro 0's read
data and ends at a line's owner clock gate::

    queue_state.bank[0].macro.macro/rdata_out[5] (fakeregfile_128x64)   492.1
    remap17298/A1 (AO21x2_ASAP7_75t_SL)                                   615.6
    ...
    lines.line[174].owner_gate.gate/ENA (ICGx3_ASAP7_75t_L)              1059.1
                                                       slack (VIOLATED)    -5.7

The macro sits in the south-west corner and its read data runs 123.5 ps of wire to the
first gate, across the new pairs beside queue-state macro 1. Global routing's repair had
left these paths 12.4 ps short by its estimate, and the routed repair, which only sizes
cells, gave up where a step cost more area than the router's default price of 1.2% of
area for 1% of the period.

- R12 let both repairs pay 20% of area for 1% of the period. Global routing's repair
  ended at -7.6 ps, but the routed repair did less than before and the flow read
  -5.3 ps after routing.
- R13 also runs both repairs at the router's high effort. The flow reads +11.7 ps
  setup and +5.0 ps hold after routing, and the view's minimum period is 940.77 ps.
  Sign-off's slack check reads +22.3 ps setup and +3.8 ps hold, and its routing, LVS,
  equivalence and electrical checks pass.

Both settings stand in ``tools/repair_settings.tcl``, since they are the router's own.

The refill fix and the slice's slew (R14)
-----------------------------------------

R14 is the flow of R13 on the RTL that keeps a parked queue's refill-wanted bit while
the slice is disabled (review row 19). Synthesis gives 37,658 cells, 10 more. The flow
routes it without a fault and reads +17.7 ps setup and +4.1 ps hold, and the slice's
slow view gives a minimum period of 934.66 ps. Sign-off's electrical check fails on
five pins at the slow corner::

    hold6763/A                               0.320  0.520  (VIOLATED)
    reorder.field[0].value[121]$_SDFF_PP0_/SI 0.320  0.433  (VIOLATED)
    reorder.field[0].value[56]$_SDFF_PP0_/QN  0.320  0.433  (VIOLATED)
    load_slew17887/A                         0.320  0.395  (VIOLATED)
    hold7416/A                               0.320  0.347  (VIOLATED)

Each is a repair buffer or scan net of the reorder buffer's fields, 35 to 38 fF of wire
long: ``hold6763`` stands at (7, 136) and its driver at (56, 135). Legalization moved
these buffers out of the column between bank 1 and the reorder buffer, which the
clock tree's hold repair (5,550 buffers) and the harder repairs of R13's settings leave
full. The flow's own timing shows the same pins, so this is not a matter of extraction.
Two trials did not clear them: the repair settings at the routed repair only (4 pins
over, worst 437 ps), and a slew repair after the routed repair's hold repair (no change,
since it works on the global routes' estimates). The rows stand in ``signoff/pending``.
Keeping the repair buffers near their drivers (a placement padding or a density limit
for that column, or a hold repair that buffers at the sink) is the next fix.

R14's whole sign-off run (``signoff run signoff/rdc_slice.toml --record``) passed 26
checks, with the slew rows open, and its figures are in ``runs/signoff.csv``::

    OPEN  electrical   7 of 13 items passed
    PASS  ir           2 of 2 items passed      (VDD 0.60%, VSS 0.42%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN rdc_slice (not signed off): 26 passed; open: electrical

Hold delay cells, far clock sinks and the routed slew ECO (R15 to R18)
------------------------------------------------------------------------

R14's slew misses came from a full column. A count of R14's cells in 10 um squares
shows the column between bank 1 and the reorder buffer (x 50 to 70 um, y 90 to
140 um) at 65 to 99% of its area in cells, with 1,800 hold buffers in it, and 8,281
hold buffers in the slice. Each input of the memories needs 50 ps of hold at every
corner, and the tree's hold repair met it with six BUFx2 an input: the reorder buffer
fields' write data into bank 1 (``wd_in``) and the reorder buffer's own write data all
face that column. Legalization then put later repair buffers in the west column, up
to 49 um from their drivers.

- R15 lets the tree's hold repair use the kit's delay cells (HB1xp67 to HB4xp67, LVT),
  which the platform's rule against cells of sub-unit drive had barred. HB4xp67 gives
  about 31 ps at the fast corner for 0.10 um2, against 14 ps for 0.07 um2 of a BUFx2.
  They are freed for that one repair and barred again after it
  (``flow/common/clock_finish.tcl``, ``HOLD_DELAY_CELLS``). The tree's hold repair
  added 3,393 cells instead of 5,550, the slice ended with 4,878 hold cells instead of
  8,281, the column fell to 52 to 71%, and the cell area to 17,045 um2 (71%). Sign-off's
  electrical check passed every slew item, with setup +14.8 ps and hold +4.7 ps. Its
  clocks check failed: one register of the reorder buffer, east of the memory, had
  been hung by the tree's clustering on a leaf whose buffer stands 47 um to its west,
  and its clock wire, routed round the memory, was 159 um long (67 um in R14): 102.7 ps
  of clock slew at TT against 60 ps.
- R16 moves a register whose leaf buffer lies more than 30 um away to the nearest leaf
  of the same source, if that is at most half as far (``CLOCK_SINK_REACH``): three
  registers moved. Its slew failed again on four pins, worst 496 ps: a buffer before
  bank 0's west pins driven by an INVx1 40 um away, from a reorder buffer field. The
  clocks check failed on seven pins of one gated leaf (76.0 ps at TT).
- R17 adds a routed slew ECO as a stage of its own after the routed repair
  (``flow/common/route_slew.tcl``). Each round reads the slews on extracted wires,
  sizes the driver of each net over the limit up within its function and Vt until the
  net and the net before it keep a tenth of the limit, or puts a BUFx12f beside the
  driver where no size meets the limit, legalizes the changed cells with every other
  cell held, and routes their nets again. It took four rounds, since rerouting
  lengthened a few other nets, and ended with no pin over. Sign-off's electrical check
  passed; the clocks check still failed on the gated leaf of R16: its buffer stands
  west of queue-state macro 2 and four of its eleven registers east of it, with 132 um
  of wire.
- R18 also moves a register whose straight line to its leaf buffer crosses a macro,
  to the nearest leaf of the same source that crosses none and lies within 30 um or at
  most half as far. 63 registers moved, and the registers' skew stayed at 33.8 ps
  (34.0 ps in R14). The slice has 5,934 hold cells and 17,149 um2 of cells (71%). The
  slew ECO took three rounds: four drivers sized and one BUFx12f added, then one
  driver sized, then no pin over. Sign-off's electrical, clocks, slack, parasitics and
  routing checks pass (setup +27.9 ps, hold +5.6 ps), run with ``--only`` on the
  experiment's own build; the main build of the same commit gives the same DEF.

R18's whole sign-off run (``signoff run signoff/rdc_slice.toml --record``, built from
commit ``1319c8e``; commit ``9918a2c`` builds the same DEF) gave the slice's first
SIGNOFF PASS, and its figures are in ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed    (worst slew 313.3 ps at the slow corner)
    PASS  slack        36 of 36 items passed    (setup +27.9 ps, hold +5.6 ps)
    PASS  clocks       10 of 10 items passed    (clock slew 47.0 ps at TT, port skew 14.2 ps)
    PASS  ir           2 of 2 items passed      (VDD 0.47%, VSS 0.44%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      (27 of 30, 18 of 20)
    SIGNOFF PASS rdc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant check left five survivors, which the bench does not yet answer, and the drc
check ran the deck on 54 of the die's 270 windows, as sign-off does by default.

R18's whole run was repeated on 25 December, since the slice's GDS had been written
again (same DEF) and the top's levels check needs the slice's run on the same GDS. With
the line eviction cases in the bench it gave ``SIGNOFF PASS rdc_slice: 27 passed`` in
23 minutes (mutants 27 of 30 and 19 of 20).

R19: the grid fix
-----------------

The top's first whole sign-off run (T16, ``top_route.rst``) failed drc on M4 faults
inside every slice, at the memories, which the slice's own drc check had not reported:
the memory grid's vias onto the memories' 0.096 um M4 rails had M4 pads of four minimum
widths (M4.W.3), and the single-cut vias where a strap of the pair at 46.3 um clips cache
bank 1's east edge stood 27 nm from that memory's routed pin stubs (M4.S.2).
``flow/rdc_slice/post_pdn.tcl`` now gives those vias one row of cuts and an M4 pad of
three widths, and drops the 109 single-cut vias, whose rails are also crossed by whole
straps. The kit's deck on 10 um clips of the GDS at the markers' places finds neither
rule in R19 (28 and 6 markers at the same places in R18).

R19 is the slice of commit ``89d450d``. The grid change moved placement, and with it
the tree and the repairs. R19's whole sign-off run (in a separate checkout of the same
commit, without ``--record``) passed::

    PASS  slack        36 of 36 items passed    (setup +23.3 ps, hold +4.0 ps)
    PASS  electrical   13 of 13 items passed    (worst slew 305.4 ps at the slow corner)
    PASS  clocks       10 of 10 items passed    (latency 226.6 ps, skew 27.5 ps, clock slew 27.2 ps at TT)
    PASS  ir           2 of 2 items passed      (0.43%)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed      (27 of 30, 19 of 20)
    SIGNOFF PASS rdc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock check had no lock to compare in that checkout, and was therefore not
applicable. A second whole run in the main checkout, with ``--record``, gave
``SIGNOFF PASS rdc_slice: 27 passed`` with the lock check passing, and its figures are
in ``runs/signoff.csv``. The routed tree now meets the plan's share: in flat timing with T17, the
slice's registers are clocked 228.3 to 255.9 ps after the slice's clock pin (27.6 ps of
spread) and its memories 249.3 to 275.6 ps, at the slow corner with the late derate,
against 250.6 to 306.3 ps (55.7 ps) in R18. Hold inside the slice has 4.0 ps at the
fast corner, 1.6 ps less than R18.
