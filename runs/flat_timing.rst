Flat timing and clock levels
============================

``make flat-timing`` and ``make clock-levels`` time ``rdc_top`` flat, with the slice's
routed netlist under each of the seven slice instances and the slice's parasitics read
at each instance. The top's netlist and SPEF are written from its final database
(``6_final.odb``) by extraction. Each corner and mode runs in a session of its own,
with the corner's LVT, SLVT and memory libraries and never the slice's timing model.
The checks write to ``checks/flat`` in the build folder.

Final layouts
-------------

The top's final database and the slice's hand-off netlist and SPEF came from one build
of the final layouts, made at commit ``8147618``::

    make flat-timing clock-levels

=========  ======  ======  ===========  ====================
Check      Mode    Corner  Worst slack  Endpoints that miss
=========  ======  ======  ===========  ====================
Setup      func    slow    +9.7 ps      0
Setup      shift   slow    +434.5 ps    0
Hold       func    fast    +1.8 ps      0
Hold       shift   fast    -46.1 ps     8 (total -111.0 ps)
=========  ======  ======  ===========  ====================

The worst setup path lies inside slice 0 (``parking.retry_port`` to
``parking.retry_link[5]``), 0.3 ps below the slice's own +10.0 ps. Of the paths that
cross a slice's edge, the worst in func are +50.2 ps into slice 6 and +71.2 ps out of
slice 5 for setup, and +64.2 ps in and +14.4 ps out for hold.

The hold misses in shift are all port paths. Four run from ``scan_in[28]`` to
``scan_in[32]`` into the top's own chains, and four from the ends of the chains in
slices 0 and 1 to ``scan_out``::

    -46.1 ps  scan_in[30] -> completion_distribution.pair_cpl_data[82]$_SDFF_PP0_/SI
    -12.2 ps  slice[0].slice_core/lines.line[67].owner_register[4]$_SDFF_PP0_/QN -> scan_out[0]
    FAIL hold/fast/shift: worst slack -46.1 ps, 8 endpoints missing, total -111.0 ps

The clock of ``clk`` was measured at all 109,553 register and memory clock pins, with
the derates of the constraints:

===========  ================  ================  ================  =========
Corner       Slice clock pins  Slice registers   Top registers     Skew
             (ps)              (ps)              (ps)              (ps)
===========  ================  ================  ================  =========
slow, late   283.0 to 298.3    525.1 to 586.0    560.1 to 614.3    89.2
fast, early  187.1 to 198.6    323.5 to 360.9    347.5 to 386.9    63.4
===========  ================  ================  ================  =========

Insertion is 614.3 ps at most (top registers), and the slices' memories reach 602.0 ps.
Both corners pass the specification's 650 ps and 120 ps.

Port budgets count from the mean clock arrival at the registers that the constraints'
helper finds. Flat, it first found every slice register as well, which moved the
reference, and on the routed top 133 port inputs missed hold in func (worst -15.2 ps,
``db_data[11]``). The check now hides the slices' registers while the constraints are
read, so that the ports are timed as in the top's own timing, and hold in func is met
(+1.8 ps worst).

Bad inputs
----------

The slice's ``clk`` port net was given 1,000 times its resistance in copies of both
SPEFs, and the checks were pointed at them::

    awk -v net=$NET '$1 == "*D_NET" { inside = ($2 == net) } inside && $1 == "*RES" { res = 1 }
      inside && $1 == "*END" { res = 0 } inside && res && NF == 4 { $4 = $4 * 1000 } { print }' \
      rdc_slice_slow.spef > bad/rdc_slice_slow.spef
    make clock-levels flat-timing FLAT_SLICE_DIR=$PWD/bad

Both failed with exit status 2::

    FAIL clock/insertion/slow: late insertion 560.1 to 774.1 ps, the limit is 650 ps
    FAIL clock/skew/slow: late skew 214.1 ps, the limit is 120 ps
    FAIL clock/skew/fast: early skew 174.8 ps, the limit is 120 ps
    FAIL setup/slow/func: worst slack -101.0 ps, 976 endpoints missing, total -20026.1 ps
    FAIL hold/fast/func: worst slack -129.6 ps, 2038 endpoints missing, total -131390.3 ps

A folder without ``rdc_slice_slow.spef`` stops both slow runs before timing
(``FAIL inputs/slow/func: missing .../rdc_slice_slow.spef``), a SPEF cut off halfway
stops the run with ``the run stopped with status 2 and no verdict``, and a missing top
database stops ``flat-top`` (``FAIL inputs: no top database``). Each ended with exit
status 2.

An earlier global-routed top, whose tree had been balanced against the placed slice's
views without the slice's own tree, also failed. The slices' registers and memories
came 853 to 927 ps after ``clk`` and the top's 587 to 679 ps, a skew of 340 ps, and
flat setup was -206.9 ps from slice 1's responses into the top.

Top T12 on slice R9
-------------------

T12 buffers the top's scan inputs and times their hold in func as well as in shift,
so the layout's repairs pad them (``top_route.rst``). On T12 with the routed slice R9
under every instance, every check passed::

    PASS setup/slow/func: worst slack +9.7 ps, 0 endpoints missing, total 0.0 ps
    PASS setup/slow/shift: worst slack +461.5 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/func: worst slack +4.0 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/shift: worst slack +4.0 ps, 0 endpoints missing, total 0.0 ps
    PASS clock/insertion/slow: late insertion 525.4 to 608.8 ps, the limit is 650 ps
    PASS clock/skew/slow: late skew 83.3 ps, the limit is 120 ps
    PASS clock/insertion/fast: early insertion 323.7 to 373.5 ps, the limit is 650 ps
    PASS clock/skew/fast: early skew 49.8 ps, the limit is 120 ps

Top T16 on slice R18
--------------------

T16 is the top of commit ``9918a2c`` on the views of slice run R18. ``make flat-timing``
and ``make clock-levels`` on it passed every check::

    PASS setup/slow/func: worst slack +2.6 ps, 0 endpoints missing, total 0.0 ps
    PASS setup/slow/shift: worst slack +725.2 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/func: worst slack +6.1 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/shift: worst slack +6.1 ps, 0 endpoints missing, total 0.0 ps
    PASS clock/insertion/slow: late insertion 546.7 to 622.5 ps, the limit is 650 ps
    PASS clock/skew/slow: late skew 75.8 ps, the limit is 120 ps
    PASS clock/insertion/fast: early insertion 335.8 to 391.5 ps, the limit is 650 ps
    PASS clock/skew/fast: early skew 55.6 ps, the limit is 120 ps

The worst flat setup path runs from the steering queue of slice 6 into that slice's
request register (``request_in_data[31]``), with 2.6 ps to spare. Each level's own
sign-off times its half of that path against the slices' port budget, and only flat
timing times it whole. The worst path out of a slice has +53.1 ps. The top's and the
slice's own halves of this path were not read separately.

Top T17 on slice R19
--------------------

T17 and R19 are T16 and R18 with the grid fix, built by commit ``89d450d``. ``make
flat-timing`` and ``make clock-levels`` on them passed every check::

    PASS setup/slow/func: worst slack +9.9 ps, 0 endpoints missing, total 0.0 ps
    PASS setup/slow/shift: worst slack +725.4 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/func: worst slack +4.1 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/shift: worst slack +4.1 ps, 0 endpoints missing, total 0.0 ps
    PASS clock/insertion/slow: late insertion 516.7 to 577.5 ps, the limit is 650 ps
    PASS clock/skew/slow: late skew 60.8 ps, the limit is 120 ps
    PASS clock/insertion/fast: early insertion 316.4 to 359.7 ps, the limit is 650 ps
    PASS clock/skew/fast: early skew 43.2 ps, the limit is 120 ps

The worst setup path now lies inside slices 4 and 5 (into ``parking.retry_queue[2]``).
The slices' clock pins are reached in 288.4 to 294.2 ps at the slow corner, and the
slices' registers 228.3 to 255.9 ps after their pins, within the plan's shares of 330
and 280 ps.

Top T18 on slice R25
--------------------

R25 and T18 come from the whole ``make signoff-original`` run of commit ``774bf5a`` in
a fresh clone (``clean_signoff.rst``). They add the memory clock by timing and the scan
order by clock leaf to R19 and T17 (``slice_margins.rst``, ``hold_cells.rst``)::

    PASS setup/slow/func: worst slack +28.6 ps, 0 endpoints missing, total 0.0 ps
    PASS setup/slow/shift: worst slack +746.3 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/func: worst slack +8.5 ps, 0 endpoints missing, total 0.0 ps
    PASS hold/fast/shift: worst slack +8.5 ps, 0 endpoints missing, total 0.0 ps
    PASS clock/insertion/slow: late insertion 521.7 to 581.9 ps, the limit is 650 ps
    PASS clock/skew/slow: late skew 60.2 ps, the limit is 120 ps
    PASS clock/insertion/fast: early insertion 326.2 to 363.5 ps, the limit is 650 ps
    PASS clock/skew/fast: early skew 37.2 ps, the limit is 120 ps

The slices' clock pins are reached in 305.5 to 313.6 ps at the slow corner. Inside a
slice the registers follow their pin by 227.2 to 262.3 ps (35.1 ps of spread) and the
memories by 216.2 to 243.0 ps, so the slice's sinks spread over 46.1 ps, 1.1 ps over
the plan's 45 ps share (R19: 47.3 ps, memories last). The queue-state macros lead the
first register by 11 ps, on purpose, since their reads start the slice's longest paths.

Not checked
-----------

The typical corner and the clock of ``apb_pclk`` were not measured. The clock is
measured in func only, since the clock gates pass no edge in shift. The kit's extraction
rules have one model, so one top SPEF serves both corners.
