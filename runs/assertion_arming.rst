Assertions in scan shift
========================

The slice's four assertions (the landing check in ``rdc_slice``,
``queue_never_overflows`` in the response output, ``allocate_needs_slot`` and
``beat_needs_read`` in the reorder buffer) were disabled only while the reset was
asserted. Scan shift is a mode of the block, so they also judged the state that a
shift leaves in the registers. The bench could not see this, because no run shifted,
and it turned the assertions off until the fifth edge of the first reset.

Runs before the change
----------------------

The bench run ``scan_shift`` runs traffic on both ports until reads are in flight and
responses are queued, stops the traffic, shifts random bits through every chain at
100 MHz for 100 cycles with random inputs, holds ``rst_n`` low for 20 cycles and
``apb_presetn`` for 5, brings the block up as Integration (Software after a reset)
says and checks traffic end to end. ``reset_sweep`` ends with the same sequence. On
the RTL of ``6bd802c`` both fail in the shift, on every seed tried (Verilator, seeds
1 to 5):

===========  ====  ==================  =========================================
Run          Seed  Cycle (shift edge)  Assertion
===========  ====  ==================  =========================================
scan_shift   1     3579 (47)           landing check, ``slice[0]``
scan_shift   2     3570 (38)           landing check, ``slice[6]``
scan_shift   3     3546 (14)           ``beat_needs_read``, ``slice[0]``
scan_shift   4     3542 (10)           ``beat_needs_read``, ``slice[0]``
scan_shift   5     3570 (38)           landing check, ``slice[0]``
reset_sweep  1     8382 (24)           landing check, ``slice[0]``
reset_sweep  2     7968 (20)           landing check, ``slice[0]``
reset_sweep  3     8387 (39)           landing check, ``slice[4]``
reset_sweep  4     8570 (65)           landing check, ``slice[0]``
reset_sweep  5     8486 (12)           ``beat_needs_read``, ``slice[0]``
===========  ====  ==================  =========================================

The four-state simulator fails both runs in the same two assertions.

Fix
---

Each module with assertions keeps a simulation-only flag, clear at time 0 and while
``scan_en`` is 1, and set once the module's reset has been low for eight consecutive
edges. Its assertions are disabled while the flag is clear. The flag stands in the
same block as its assertions, which synthesis does not read: in a block of its own,
sign-off's design check failed it as code that one tool reads and another doesn't. The bench keeps the
assertions on from time 0 in every run, and so does the reset-edge bench.

A first version set the flag at the first edge with the reset low. It passed the
bench, but ``make reset-edges`` failed on random start 7 (``beat_needs_read`` in
slice 4 at edge 3), and 6 of 40 random starts failed, as did 8 of 30 random starts of
``macro_models``. From a random start the slice's reset register can read low for up
to three edges before the reset reaches it through the top's synchronizer and the
slice reset register, and a random 1 can follow. Every legal reset keeps it low for
at least 16 edges, so eight low edges arm the checks only after a real reset.

``make bench`` and ``make bench-four-state`` counted failed runs but exited 0. Both
now end with the same test as ``reset-edges``: with ``BENCH_RUNS="hit_latency
no_such_run"`` each prints ``1 passed, 1 failed`` and make exits with status 2.

Runs after the change
---------------------

==============================  ===================================================
Run                             Result
==============================  ===================================================
``make bench``                  13 of 13 pass (``scan_shift`` 3.9 s)
Seeds 1 to 8                    ``scan_shift`` and ``reset_sweep`` pass
Bench from random start state   ``macro_models``, ``scan_shift``, ``reset_sweep``,
                                ``hit_latency`` and ``core_reset`` pass from 10
                                random starts each, all 13 runs from all ones
``make bench-four-state``       ``scan_shift``, ``reset_sweep`` and
                                ``macro_models`` pass
``make reset-edges``            9 of 9 pass, and 40 of 40 more random starts
==============================  ===================================================

The flag and its assertions stand in one block that synthesis does not read. Synthesis
of the changed RTL gives the netlists of the signed-off layouts byte for byte at both
levels, so the layouts stand: ``make final-slice``, ``views-slice``, ``final-top`` and
``eco`` in an empty build folder rebuilt them, and the own checks gave the release's
figures again (flat setup +28.6 ps and hold +8.5 ps, skew 60.2 ps and 37.2 ps; after
the ECO +11.0 ps, +8.6 ps, 59.2 ps and 37.8 ps; SLVT 14.0% and 8.4%, 13.9% and 8.4%).
``make equivalence-slice``, ``equivalence-top`` and ``equivalence-eco`` prove the
final netlists of both levels of both releases equal to the changed RTL.

Sign-off again
--------------

Each configuration ran whole sign-off runs at ``1e91fae``,
one at a time on the rebuilt layouts, with ``-j 14`` for the slice (the own checks of
the changed RTL ran beside it) and ``-j 15`` for the others:

==================  ======  ================  ======  ========  =========  =========  =================
Configuration       Layout  Verdict           Checks  Time (s)  Setup      Hold       Flags
==================  ======  ================  ======  ========  =========  =========  =================
``rdc_slice``       R25     SIGNOFF PASS      29      1,039     +34.6 ps   +7.8 ps    ``--release``
``rdc_top``         T18     SIGNOFF PASS      30      3,328     +30.6 ps   +8.9 ps    ``--release``
``rdc_slice_eco``   U3      SIGNOFF PASS      30      1,062     +27.6 ps   +7.9 ps    ``--release``
``rdc_top_eco``     U4      SIGNOFF PASS      30      3,348     +27.4 ps   +9.4 ps    ``--record``
``rdc_top_eco``     U4      SIGNOFF PASS      31      3,394     +27.4 ps   +9.4 ps    ``--release``
==================  ======  ================  ======  ========  =========  =========  =================

In the runs with ``--release`` every figure that the record holds lies within its 2%,
and the first three equal those of release 1.0's run. ``rdc_top_eco``, whose run of
release 1.0 was stopped unfinished, had no figures recorded, so its first run wrote
them (``--record``) and its second ran with the release bars. The top's DRC ran on the same 570 of 2,850 windows. None of these runs
noted the twelve bench runs as over sign-off's 40 s. ``make handoff`` and
``make check-handoff`` then passed with all 26 files, and ``make handoff-eco-slice``
wrote the slice's half of the kit update's set (15 files, its LEF equal byte for byte
to the original's). Once ``rdc_top_eco`` had passed, ``make handoff-eco`` and
``make check-handoff-eco`` passed with all 26 files of the kit update's set.

Not checked: in RTL simulation the SRAM contents survive the shift, since the bench
does not reach inside the design, and the APB inputs stay idle during the shift.
Sign-off's gate-level runs of ``reset_sweep`` shift the netlists' real chains.
