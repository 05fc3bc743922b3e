Runs
====

Each row is one layout run, timed at the slow corner with 5% on-chip variation and the
specification's uncertainty. Placed runs have ideal clocks and wires estimated from the
placement, runs from the clock tree on have the built tree, and global-route runs have
wires estimated from the global routes. Routed runs are timed by sign-off on its own
extraction. Hold is read at the fast corner. For runs up to global routing the
overflow column gives the share of the die that global routing finds over capacity,
and for routed runs the router's faults left. A global route that fails stops before
its timing repair, so its slack is not read. Area counts the cells, taps and macros.
The record of each run that decided something is named in the last column.

===  =========  ======  ========  =========  =================  =====================  =================  =======================
Run  Level      Stage   WNS (ps)  TNS (ns)   Hold WNS/TNS (ps)  Overflow               Area (um2, util.)  Record
===  =========  ======  ========  =========  =================  =====================  =================  =======================
S1   rdc_slice  placed  -252.7    -56.84     -14.0/-3,003.4     25% (up to 600%)       16,336 (68%)       ``slice_floorplan.rst``
S2   rdc_slice  placed  -11.3     -0.02      -14.9/-3,711.6     10% (up to 359%)       16,375 (68%)       ``slice_floorplan.rst``
S3   rdc_slice  placed  -16.9     -0.02      -13.8/-3,236.8     6% (up to 182%)        16,326 (68%)       ``slice_floorplan.rst``
T1   rdc_top    placed  -828.1    -1,262.11  -9.9/-52.7         11% (up to 202%)       216,240 (89%)      ``top_floorplan.rst``
T2   rdc_top    placed  -2,785.0  -3,267.36  -7.9/not read      37% (up to 900%)       217,640 (89%)      ``top_floorplan.rst``
T3   rdc_top    placed  -548.3    -150.34    -9.0/-15.6         none over real tracks  214,566 (79%)      ``top_floorplan.rst``
T4   rdc_top    placed  -451.6    -293.37    +9.5/0.0           11% (up to 316%)       216,580 (80%)      ``top_floorplan.rst``
S4   rdc_slice  placed  -135.9    -48.28     -14.1/-3,149.0     7% (up to 204%)        16,340 (68%)       ``slice_floorplan.rst``
T5   rdc_top    placed  -243.2    -12.53     +9.8/0.0           none over real tracks  189,176 (70%)      ``top_floorplan.rst``
C1   rdc_slice  cts     not read  not read   not read           not routed             not read           ``slice_clock.rst``
C2   rdc_slice  cts     +27.1     0.00       +6.0/0.0           not routed             17,320 (72%)       ``slice_clock.rst``
G1   rdc_slice  grt     failed    failed     failed             10% (up to 207%)       17,320 (72%)       ``slice_route.rst``
G2   rdc_slice  grt     failed    failed     failed             10% (up to 160%)       not read           ``slice_route.rst``
G3   rdc_slice  grt     failed    failed     failed             16% (up to 263%)       not read           ``slice_route.rst``
G4   rdc_slice  grt     -89.5     not read   not read           6% (up to 135%)        not read           ``slice_route.rst``
G7   rdc_slice  grt     -177.6    not read   not read           8% (up to 133%)        not read           ``slice_route.rst``
G9   rdc_slice  grt     -159.1    not read   not read           9% (up to 131%)        not read           ``slice_route.rst``
G10  rdc_slice  grt     -51.1     not read   not read           9% (up to 137%)        not read           ``slice_route.rst``
S5   rdc_slice  placed  +25.5     0.00       -14.3/-4,316.7     6% (up to 135%)        16,320 (68%)       ``slice_route.rst``
C3   rdc_slice  cts     +33.0     0.00       +6.0/0.0           not routed             17,139 (71%)       ``slice_route.rst``
G11  rdc_slice  grt     -77.6     -39.79     +6.2/0.0           8% (up to 136%)        17,325 (72%)       ``slice_route.rst``
R1   rdc_slice  routed  not read  not read   not read           2 to 7 faults left     17,325 (72%)       ``slice_route.rst``
T6   rdc_top    placed  -257.5    -2.03      not read           none over real tracks  not read           ``top_floorplan.rst``
T9   rdc_top    placed  -102.9    -0.63      +9.8/0.0           none over real tracks  190,383 (70%)      ``top_floorplan.rst``
R2   rdc_slice  routed  -8.0      -0.25      +2.7/0.0           no fault               not read           ``slice_route.rst``
G12  rdc_slice  grt     -74.1     -33.67     +7.5/0.0           none over real tracks  not read           ``slice_route.rst``
E1   rdc_slice  grt     -139.3    -18.63     -16.1/-34.5        none over real tracks  not read           ``slice_route.rst``
R3   rdc_slice  routed  -10.8     -0.21      -1.6/-1.6          no fault               not read           ``slice_route.rst``
R4   rdc_slice  routed  +13.1     0.00       +2.8/0.0           no fault               17,376 (72%)       ``slice_route.rst``
R5   rdc_slice  routed  not read  not read   not read           87 to 816, stopped     not read           ``slice_route.rst``
R7   rdc_slice  routed  -2.4      -0.00      +3.6/0.0           no fault               not read           ``slice_route.rst``
R8   rdc_slice  routed  -16.3     -0.37      +6.2/0.0           no fault               not read           ``slice_route.rst``
R9   rdc_slice  routed  +13.1     0.00       +2.8/0.0           no fault               17,376 (72%)       ``slice_route.rst``
T10  rdc_top    routed  +36.3     0.00       -49.9/-99.0        no fault               not read           ``top_route.rst``
T11  rdc_top    routed  +12.0     0.00       +10.1/0.0          no fault               not read           ``top_route.rst``
T12  rdc_top    routed  +43.8     0.00       +8.2/0.0           no fault               not read           ``top_route.rst``
R10  rdc_slice  routed  not read  not read   not read           62 to 104, stopped     not read           ``slice_route.rst``
R11  rdc_slice  routed  +6.8      0.00       +3.6/0.0           no fault               17,218 (71%)       ``slice_route.rst``
T13  rdc_top    routed  +32.7     0.00       +7.1/0.0           no fault               191,099 (71%)      ``top_route.rst``
R12  rdc_slice  routed  -5.3      -0.04      +4.9/0.0           no fault               17,216 (71%)       ``slice_route.rst``
R13  rdc_slice  routed  +22.3     0.00       +3.8/0.0           no fault               17,302 (72%)       ``slice_route.rst``
T14  rdc_top    routed  +45.1     0.00       +10.1/0.0          no fault               not read           ``top_route.rst``
R14  rdc_slice  routed  +27.1     0.00       +3.4/0.0           no fault               17,413 (72%)       ``slice_route.rst``
T15  rdc_top    routed  +21.2     0.00       +5.4/0.0           no fault               191,420 (71%)      ``top_route.rst``
R15  rdc_slice  routed  +14.8     0.00       +4.7/0.0           no fault               17,045 (71%)       ``slice_route.rst``
R16  rdc_slice  routed  +16.8     0.00       +5.4/0.0           no fault               16,976 (70%)       ``slice_route.rst``
R17  rdc_slice  routed  +16.8     0.00       +5.1/0.0           no fault               not read           ``slice_route.rst``
R18  rdc_slice  routed  +27.9     0.00       +5.6/0.0           no fault               17,149 (71%)       ``slice_route.rst``
T16  rdc_top    routed  +9.0      0.00       +6.9/0.0           no fault               191,592 (71%)      ``top_route.rst``
R19  rdc_slice  routed  +23.3     0.00       +4.0/0.0           no fault               17,062 (71%)       ``slice_route.rst``
T17  rdc_top    routed  +32.8     0.00       +5.5/0.0           no fault               191,346 (71%)      ``top_route.rst``
U1   rdc_slice  ECO     +16.6     0.00       +4.7/0.0           no fault               not read           ``kit_update.rst``
U2   rdc_top    ECO     +19.4     0.00       +10.1/0.0          no fault               not read           ``kit_update.rst``
R20  rdc_slice  routed  +14.7     0.00       +3.8/0.0           not read               not read           ``slice_margins.rst``
R21  rdc_slice  routed  +3.1      0.00       +4.6/0.0           not read               not read           ``slice_margins.rst``
R22  rdc_slice  routed  +25.5     0.00       +5.3/0.0           not read               not read           ``slice_margins.rst``
R23  rdc_slice  routed  +31.6     0.00       +5.8/0.0           not read               16,944 (70%)       ``slice_margins.rst``
R24  rdc_slice  routed  -8.4      -0.09      +6.9/0.0           not read               not read           ``slice_margins.rst``
R25  rdc_slice  routed  +34.6     0.00       +7.8/0.0           no fault               16,890 (70%)       ``slice_margins.rst``
R26  rdc_slice  routed  +15.0     0.00       +7.5/0.0           not read               16,742 (70%)       ``slice_margins.rst``
R27  rdc_slice  routed  +37.2     0.00       +9.1/0.0           not read               16,832 (70%)       ``slice_margins.rst``
T18  rdc_top    routed  +30.6     0.00       +8.9/0.0           no fault               191,017 (70%)      ``hold_cells.rst``
R28  rdc_slice  routed  +18.0     0.00       +7.2/0.0           not read               not read           ``slice_margins.rst``
R29  rdc_slice  routed  -67.5     -28.77     +7.3/0.0           not read               not read           ``slice_margins.rst``
U3   rdc_slice  ECO     +27.6     0.00       +7.9/0.0           no fault               not read           ``kit_update.rst``
U4   rdc_top    ECO     +27.4     0.00       +9.4/0.0           no fault               not read           ``kit_update.rst``
===  =========  ======  ========  =========  =================  =====================  =================  =======================

T1 to T4 hold eight slices and T5 on the design's default of seven. Routed runs from
R2 on are timed by sign-off's layout and timing checks, except R8, T11, R12 and T14,
whose figures are the flow's own after its routed timing repair (extracted, each corner
annotated). R9 is R4 built again from the same inputs. R14 is the slice on the RTL with the
refill fix, and T15 the top on its views. R14 meets slack but misses the slew limit on
five pins; R15 to R18 clear them (``slice_route.rst``). R18 is the slice that the flow
now builds, and T16 the top on R18's views. ``make final-slice`` and ``make final-top``
write these figures to the logs under ``build/pnr``. R19 and T17 are R18 and T16 with
the grid fix. U1 and U2 are the kit-update ECO of R18 and T16, timed with the update's
extraction: U1 by sign-off's slack check, U2 by the router's own timing after the ECO.
R20 to R27 start from R19's placement and change the memory clock, the scan order
and the repair settings from the clock tree on (``slice_margins.rst``); they are timed
by sign-off's slack check alone, and their router faults were not read except R25's. T18 is the
top on R25's views with the scan order by leaf. The clean sign-off run of ``774bf5a`` built R25
and T18 again byte for byte and signed both off whole (``clean_signoff.rst``). The pictures here are drawn by ``flow/common/picture.tcl``, the slice's from R25 and
the top's from T18, and ``rdc_*_kit_update.png`` from U3 and U4. R28 and R29 clock the
queue-state memories after the first register, R28 on the RTL without the 37 registers
that serve no function and R29 on R25's placement at four threads; their figures are the
flow's own after its routed timing repair, and R28 was stopped in its routed slew repair.
U3 and U4 are the kit-update ECO of R25 and T18 built by the run of release 1.0
(``release_1_0.rst``), timed by sign-off's whole runs with the update's extraction.
The runs of ``1e91fae`` built R25, T18, U3 and U4 again in an empty build folder, with
the same synthesized netlists and the same figures, signed off R25, T18 and U3 again and
U4 for the first time (``assertion_arming.rst``).
