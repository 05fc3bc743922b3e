Clean sign-off run
==================

``make signoff-original SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` ran once in a fresh
clone of commit ``774bf5a`` with an empty build folder and an empty home folder, with
no other run on the machine (15 cores, 47 GB). It built both levels to GDS, ran one
whole sign-off run of each level with ``--record`` on all cores, and ran the project's
own checks on the same layouts beside the sign-off runs.

The slice that it built is R25 and the top T18: their DEFs are byte for byte those of
the runs of the same scripts on R19's placement (``slice_margins.rst``), since the flow
repeats exactly at eight threads and the synthesis and placement of R19 are rebuilt
unchanged.

Steps
-----

=========================  ======  =======
Step                       Result  Time (s)
=========================  ======  =======
final-slice                pass    571
views-slice                pass    29
final-top                  pass    742
signoff-rdc_slice          pass    1531
signoff-rdc_top            pass    5321
check-floorplan-slice      pass    15
check-floorplan-top        pass    23
flat-timing                pass    151
clock-levels               pass    102
scan-shift-slice           pass    17
scan-shift-top             pass    37
reset-x                    pass    11
reset-edges                pass    434
equivalence-slice          pass    127
equivalence-top            pass    146
=========================  ======  =======

The whole run took 8,194 s (2 h 17 min), of which the top's sign-off run took 89
minutes, most of them in drc. The project's own checks ran beside the slice's sign-off
run and added no time.

Verdicts
--------

Both whole runs gave SIGNOFF PASS: the slice with 27 checks, the top with 28, its
levels check reading the slice's run on the same GDS. The lock comparison has nothing
to compare in a clone outside the project's workspace and stands as not applicable in
these two runs; ``signoff run --only lock`` passes for both levels in the project's
checkout. Excerpts: ``signoff_rdc_slice.txt`` and ``signoff_rdc_top.txt``. The figures
are recorded in ``signoff.csv``.

=================================  ======================  ======================
Figure                             rdc_slice (R25)         rdc_top (T18)
=================================  ======================  ======================
Setup, slow corner                 +34.6 ps                +30.6 ps
Hold, fast corner                  +7.8 ps                 +8.9 ps
Worst slew, slow corner            265.5 ps (limit 320)    303.6 ps (limit 320)
Clock latency, skew                226.6 ps, 31.6 ps       555.0 ps, 46.1 ps
IR drop, VDD and VSS               0.50%, 0.46%            1.41%, 1.37%
DRC windows, violations            54 of 270, 0            570 of 2,850, 0
Lines and branches covered         100%, 99.7%             99.9%, 99.7%
Mutants caught                     27 of 30, 19 of 20      28 of 30, 19 of 20
Die area                           24,781.8 um2            275,974.0 um2
Cells (synthesis, all levels)      37,658                  72,614, 336,081
=================================  ======================  ======================

Project's checks
----------------

=====================  ==================================================================
Check                  Result
=====================  ==================================================================
Flat timing            setup +28.6 ps (func), +746.3 ps (shift); hold +8.5 ps in both
Clock across levels    slow 521.7 to 581.9 ps, skew 60.2 ps; fast 326.2 to 363.5 ps,
                       skew 37.2 ps
Slice tree             registers 227.2 to 262.3 ps after the slice pin, memories 216.2 to
                       243.0 ps; 46.1 ps from the first memory to the last register
Floorplan              utilization 62.0%, SLVT 8.9% (slice) and 3.1% (top), channels
                       11.85 to 11.91 um, die 742.9 x 371.5 um
Scan shift             4 chains of the slice, 37 of the top
Four-state reset       RTL and netlist pass; reset edges 9 of 9 start states
Equivalence            both levels' last netlists equal their RTL
=====================  ==================================================================

Not run here: the kit update's part of ``make signoff`` (the ECO and its sign-off,
``make signoff-kit-update``), and the hand-off set, which was written from this build
afterwards (``make handoff``, 26 files, ``make check-handoff`` passes).

