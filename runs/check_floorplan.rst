Floorplan check on a bad layout
===============================

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds each placed level to the
specification's floorplan and scan targets. To see it fail, the reorder buffer of the
placed slice (run S3) was turned to R90 and one scan input was cut out of its net in a
copy of the DEF, which was then checked with ``CHECK_DEF``::

    sed -e '/reorder.memory.macro fakeram7_64x256/s/ N ;/ W ;/' \
        -e '78002s/( [^ ]* SI )//' placed.def > bad_slice.def
    make check-floorplan-slice CHECK_DEF=$PWD/bad_slice.def

The check failed with exit status 2::

    FAIL macros/orientation: 10 macros, 1 turned {reorder.memory.macro R90}
    FAIL macros/rows: reorder buffer north, register files south, banks between: 1 out of place reorder.memory.macro
    FAIL keepout/halos: 1927 cells within 2 um of a macro
    FAIL scan/chains: 4 chains traced, 1 faults {chain 0 has 0 next steps after 546 flops}
    FAIL scan/coverage: 2540 scan flops on no chain
    FAIL scan/balance: chains of clk hold 546 to 3087 flops
    check_floorplan: 6 checks failed

A missing layout also fails (``CHECK_DEF=/nonexistent.def`` stops with ``ORD-0003``
and exit status 2). On the layouts of S3 and T3 every check passes.

SLVT share and die outline
--------------------------

Two more copies were made from the placed layouts of a clean build of commit
``c150572``. In the slice's, every LVT cell was renamed to its SLVT twin, and in the
top's the die was made 464.0 um tall::

    sed -e 's/\(_ASAP7_75t\)_L /\1_SL /' placed.def > slvt_slice.def
    sed -e '7s/( 742878 371439 )/( 742878 464000 )/' placed.def > aspect_top.def

Both checks failed, with exit status 2::

    FAIL cells/slvt: 41470 of 41470 cells are SLVT, 100.0%, the limit is 28%
    FAIL outline/aspect: die 742.9 x 464.0 um, width 1.601 times the height, the target is 2.0

The taller die also moved the north pins off their edge (``pins/sides``). Every other
check passed on both copies, as on the unchanged layouts.
