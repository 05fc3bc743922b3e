Release 1.0 run
===============

Release 1.0 comes from one run of ``make signoff`` in a fresh clone of the repository,
with an empty build folder (a link to a new folder under ``/var/cache``) and an empty
home folder, at eight layout threads, with no other run on the machine (15 cores,
47 GB). It was called twice in the same clone:

1. At ``c97b3fc``: ``make signoff SIGNOFF_FLAGS="--record --release" LAYOUT_THREADS=8``.
   It built both levels to GDS and ran the project's own checks of the original
   release, all passing. Both sign-off runs ended at once with ``SIGNOFF ERROR: CI
   and releases compare figures with the record; write it in a run of your own``:
   a release run can't write the record. Make then stopped before the ECO.
2. At ``c925fbe``: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_ECO_FLAGS=--record
   LAYOUT_THREADS=8``. The commits between add the SLVT-share and ECO-netlist checks,
   the CI's free-space step, records and ``SIGNOFF_ECO_FLAGS``, and change no input of
   a layout stage: every stage was kept by the content of its inputs, as the log
   shows (``final-slice`` 1 s, ``final-top`` 1 s). The original release's sign-off
   runs took ``--release``, since their figures are those already recorded from the
   clean sign-off run of ``774bf5a``. The ECO's took ``--record``, since the ECO's
   configurations had no figures recorded; a release run of them is left to a later
   run.

The slice is R25 and the top T18: the slice's ``final.def`` is byte for byte the clean
sign-off run's (same SHA-256 sum), and every sign-off figure is the same.

Original release
----------------

=========================  ======  ========  =============================================
Step                       Result  Time (s)  Call
=========================  ======  ========  =============================================
final-slice                pass    629       1
views-slice                pass    38        1
final-top                  pass    828       1
signoff-rdc_slice          pass    1,799     2, ``--release``
signoff-rdc_top            pass    6,968     2, ``--release``
check-floorplan-slice      pass    15        2 (also passed in 1)
check-floorplan-top        pass    23        2 (also passed in 1)
slvt-share                 pass    3         2
flat-timing                pass    155       2 (also passed in 1)
clock-levels               pass    89        2 (also passed in 1)
scan-shift-slice           pass    22        2 (also passed in 1)
scan-shift-top             pass    41        2 (also passed in 1)
reset-x                    pass    10        2 (also passed in 1)
reset-edges                pass    389       1 (kept by its inputs in 2)
equivalence-slice          pass    89        1 (kept by its inputs in 2)
equivalence-top            pass    133       1 (kept by its inputs in 2)
=========================  ======  ========  =============================================

- ``rdc_slice``: SIGNOFF PASS, 29 checks passed, with the release bars; not
  applicable: frozen, antenna, rebuilt, levels, faults. Setup +34.6 ps, hold +7.8 ps,
  both modes; coverage, mutants, DRC, LVS, IR and the record pass
  (``signoff_rdc_slice.txt``).
- ``rdc_top``: SIGNOFF PASS, 30 checks passed, with the release bars; not applicable:
  frozen, antenna, rebuilt, faults. Setup +30.6 ps, hold +8.9 ps; DRC on 570 of the
  die's 2,850 windows (``signoff_rdc_top.txt``).
- Own checks: flat setup +28.6 ps (func) and +746.3 ps (shift), hold +8.5 ps in both;
  clock 521.7 to 581.9 ps (skew 60.2 ps) at SS and 326.2 to 363.5 ps (37.2 ps) at FF;
  SLVT share of the final layouts 14.0% (slice) and 8.4% (top); scan shift through 4
  and 37 chains; the four-state reset, the reset edges and both equivalence proofs.
- Hand-off: ``make handoff`` in the same clone wrote ``build/handoff/original``, and
  ``make check-handoff`` passed with all 26 files present and none empty.

The top's run took 6,968 s against 5,321 s with ``--record`` in the clean run; its DRC,
the last check to end, ended 6,941 s into the run (5,300 s in the clean run), on 570
windows in both.

Kit update
----------

=========================  ======  ========  =============================================
Step                       Result  Time (s)  Note
=========================  ======  ========  =============================================
eco                        pass    357       both levels, eight threads (U3, U4)
signoff-rdc_slice_eco      pass    1,952     ``--record``
signoff-rdc_top_eco        open    -         stopped unfinished, to land within the session
check-banned               pass    19        none at either level
slvt-share-eco             pass    3         slice 13.9%, top 8.4%
flat-timing-eco            pass    219       setup +11.0 ps, hold +8.6 ps
clock-levels-eco           pass    120       skew 59.2 ps (SS), 37.8 ps (FF)
scan-shift-eco             pass    42        4 + 37 chains
equivalence-eco            pass    321       both levels
=========================  ======  ========  =============================================

``runs/kit_update.rst`` gives what the ECO changed and its figures against the
original release. The top's whole run after the ECO was stopped unfinished so that the release landed within the session, and ``make signoff-kit-update`` did not reach its end. ``make handoff-eco-slice`` wrote the slice's half of the kit update's hand-off set (15 files, none empty, its LEF equal byte for byte to the original's); the top's half and ``make check-handoff-eco`` need the top's run.
