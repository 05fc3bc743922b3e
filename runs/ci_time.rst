CI time
=======

``bash .ci/run`` ran once in a fresh clone of commit ``774bf5a`` with an empty home
folder, with no other run on the machine (15 cores). It passed (22 steps, 0 failed) in
3,229 s, 53.8 minutes, of which ``make check`` took 3,216 s. Before the change, CI took
7,539 s (about 126 minutes) on the last landing, with every step in a row and only the
mutant runs beside them.

``make check`` now runs seven chains side by side (``scripts/run_steps.sh``), and a
chain waits where a step needs another chain's result. Sign-off's lock, design and
bench checks run within the two coverage runs, so the bench no longer runs twice.
Flat timing, the clock across the levels, scan shift and the reset checks moved to
``make signoff``. The routed layout checks leave unconstrained endpoints and
exceptions to the early runs on the placed layouts, which read the same constraints;
on the routed top those two had taken 36 of the step's 58 minutes.

==========================  =====  ========  ==========================================
Step                        Start  Time (s)  Chain
==========================  =====  ========  ==========================================
check-lock                  0      2         lock and coverage
check-coverage-rdc_slice    2      220       lock and coverage
check-coverage-rdc_top      222    245       lock and coverage
check-mutants-rdc_slice     0      1,140     own, three cores
check-mutants-rdc_top       0      1,729     own, three cores
synth-slice                 0      12        slice layout
place-slice                 12     116       slice layout
check-floorplan-slice       128    17        slice layout
check-early-rdc_slice       130    212       slice checks
final-slice                 145    513       slice layout
views-slice                 658    22        slice layout
check-layout-rdc_slice      662    601       slice checks
equivalence-slice           680    91        slice layout
synth-top                   0      16        top layout
place-top                   687    172       top layout
check-floorplan-top         859    26        top layout
check-early-rdc_top         861    438       top checks
check-floorplan-cases       885    67        top layout
final-top                   952    532       top layout
equivalence-top             1,484  91        top layout
check-layout-rdc_top        1,489  1,727     top checks
==========================  =====  ========  ==========================================

The top's routed checks end the run alone: for their last 20 minutes only the
routing check ran, on the four cores that every such step then had. They now get
twelve; that change was made after this run and its time was not measured. The
30-minute aim is not met: the path through both levels' layouts to the top's routed
checks takes 1,489 s before the last step starts.

A full disk
-----------

The CI run of ``f9be84e`` failed after 928 s: the machine's disk had filled with
earlier build folders, and both mutant steps, the slice's routed checks and the top's
placement ended with ``OSError(28, 'No space left on device')``. ``.ci/run`` now
starts with a step that fails, naming the figure, when the folder of ``build/`` has
less than 20 GB free (a fresh ``make check`` wrote about 12 GB in the trial above). It
was seen to fail on a copy whose bound was raised past the free space (``ci: only 73
GB free for build/, 20 GB needed``) and to pass with the bound of 20 GB (73 GB free).
