Integration
===========

You receive the receive descriptor prefetch cache as one hard block,
``rdc_top``, with seven copies of the hardened slice ``rdc_slice`` inside.
It has two clocks, two resets, valid/ready interfaces on its north and south
edges and an APB port at its southwest corner. This page gives what you need
to place it, connect it, time it and bring it up. Ports, fields and
registers are specified in :doc:`Interface <interface>`, and the figures
behind the floorplan and the budgets are derived in :doc:`Plan <plan>`.

The block
---------

==================  ========================================================
Item                Value
==================  ========================================================
Outline             742.932 x 371.466 um (275,974 um2), origin at the
                    southwest corner, as the top's DEF gives it. Seven slice
                    blocks of 175.734 x 141.019 um stand inside it
Signal layers       M2 to M7 inside the block. The block's signal pins are on
                    M4 (west edge) and M5 (north and south edges)
Supply              ``VDD`` and ``VSS`` on M9: 68 ``VDD`` and 69 ``VSS``
                    straps of 1.6 um, running north to south over the whole
                    height, in pairs every 10.8 um. They are the block's
                    supply pins. Below them an M8 mesh runs east to west in
                    pairs every 10.8 um, with via stacks down to the slices'
                    M5 straps and the top's M5 straps and rails
Power               511.6 mW in the top's sign-off power check (T18), about
                    731 mA per rail at 0.70 V
IR drop             The block is signed off at 2% of the supply in the top
                    (measured 1.41% VDD, 1.37% VSS, T18) and 1% in each slice
                    (0.50% and 0.46%, R25), counted from the M9 pins. Your
                    grid's drop up to the M9 pins is outside these figures
                    and is yours to budget
==================  ========================================================

========================================  =====  ======  ===================
Ports                                     Pins   Layer   Edge
========================================  =====  ======  ===================
``db_*`` (50), ``fr_*`` (98),             414    M5      North
``cpl_*`` (266)
``pr0_*``, ``pr1_*`` (66 each),           520    M5      South
``rsp0_*``, ``rsp1_*`` (194 each)
``clk``, ``rst_n``, ``apb_*`` (83)        85     M4      West, at the
                                                         southwest corner
``scan_en``, ``scan_in[36:0]``,           75     M4      West, above the
``scan_out[36:0]``                                       clock and APB pins
========================================  =====  ======  ===================

The pin counts and layers are read from the top's final DEF (T18). Place the
DMA engine's read channel and the doorbell source toward the north edge and
the Ethernet ports' packet pipelines toward the south edge. The NIC's clock
spine should end at the southwest corner, where ``clk`` enters (``clk`` at
y = 15.8 um on the west edge).

Clocks
------

``clk`` is the core clock, 1.05 GHz in functional mode and 100 MHz during
scan shift. The block's clock tree takes at most 650 ps from the ``clk``
pin to its registers, so that it matches the NIC's receive pipeline, and
its skew stays within 120 ps across the hierarchy.

Clock insertion to present to the chip's clock spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's flat clock script (``make clock-levels``) times every register
and memory clock pin of the top and of all seven slices from the ``clk`` pin,
on the extracted wires of both levels, with the sign-off derates (late at
SS, early at FF). Balance the spine to the middle of the range, and count the
half-range as the block's share of your skew.

==================  ===================  ===================  ==============
Release             SS, late (ps)        FF, early (ps)       Source
==================  ===================  ===================  ==============
Original            521.7 to 581.9,      326.2 to 363.5,      R25 and T18,
                    middle 551.8,        middle 344.9,        release 1.0
                    skew 60.2            skew 37.2            run
Kit update          531.8 to 591.0,      332.6 to 370.4,      U3 and U4,
                    middle 561.4,        middle 351.5,        release 1.0
                    skew 59.2            skew 37.8            run
==================  ===================  ===================  ==============

The slices' clock pins are reached 305.5 to 313.6 ps after ``clk`` at SS
(the top's trunk), and each slice adds 216.2 to 262.3 ps (R25); after the
ECO 311.9 to 320.3 ps and 219.9 to 267.2 ps. With the kit update, present
the kit update's figures: its wires are slower.

``apb_pclk`` runs at 100 MHz and is asynchronous to ``clk``. Every crossing
between the two is inside the block, so you need no relation between them.

Port budgets
~~~~~~~~~~~~

The block was closed with these outside delays, counted from the mean clock
arrival at the block's port registers (:doc:`Plan <plan>`, Port budgets).
Your logic must meet them. Minimum input and output delays are 0, so hold
at the ports needs no more of you than a delay of 0 at the pin.

=============================  ======  =================  =====================
Ports                          Mode    Yours (ps)         The block's, after
                                                          29 ps of uncertainty
                                                          (ps)
=============================  ======  =================  =====================
``db_*``, ``fr_*``, ``cpl_*``  func    476                447
``pr*_*``, ``rsp*_*``          func    381                542
``apb_*``                      both    4,000 (40%)        5,971
``rst_n``, ``scan_*``          func    381 (40%)          542
Every port                     shift   4,000 (40%)        5,971
=============================  ======  =================  =====================

Drive each input with a cell of at least the strength of
``BUFx4_ASAP7_75t_L``, and load each output with no more than 5 fF beyond
the pin. The hand-off sets give each mode's constraints as the sign-off run
applied them.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB registers. Both may
be asynchronous to their clocks, since each passes a synchronizer inside the
block. Hold ``rst_n`` low for at least 16 ``clk`` cycles with ``clk``
running, and ``apb_presetn`` low for at least 4 ``apb_pclk`` cycles with both
clocks running. :doc:`Interface <interface>` (Resets) states what each reset
does, alone or with the other.

Core reset and the DMA engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Assert ``rst_n`` only while the DMA engine holds no read of this block, or
together with the reset of the DMA engine's read channel.

A core reset frees every tag of the block's pool. A read that the DMA engine
still holds then returns its beats on a tag that the block no longer counts
as outstanding. Such a beat is dropped and counted in ``STAT_BAD_TAG``, as
long as the tag has not been granted again. Once it has, the beat lands in
the new read's slot and hands another queue's descriptors to the new read,
which nothing in the block can detect. After a core reset the block grants
no tag until software writes ``ENABLE`` = 1, so every late beat that arrives
before then is counted. A ``STAT_BAD_TAG`` above 0 after a core reset shows
that the rule was broken.

To reset the core alone, quiesce it first:

#. Write ``CTRL.ENABLE`` = 0, and wait until ``STATUS.ENABLED`` and
   ``STATUS.BUSY`` read 0. The block then starts no read, while reads in
   flight still land.
#. Keep ``fr_ready`` high, so that the read requests that the block still
   holds leave within a few cycles. Then wait until ``TAGS_OUT`` reads 0 in a
   read made at least 3 us after step 1, since a statistics copy may be up
   to 2 us old.
#. Assert ``rst_n``.

Software after a reset
~~~~~~~~~~~~~~~~~~~~~~

Until the block is enabled, it answers every packet with NO_DESC_OFF.

After power-on, or a reset of both domains:

#. Wait until ``STATUS.CORE_READY`` reads 1, then write 1 to
   ``STATUS.CORE_RESET`` to clear it.
#. Write ``RING_BASE_LO``, ``RING_BASE_HI``, ``RING_LOG2``, ``PREDICT`` and
   ``PARK_TIMEOUT``.
#. Write ``CTRL.ENABLE`` = 1, and wait until ``STATUS.ENABLED`` reads 1.
#. Ring a doorbell for every ring that holds posted descriptors.

After a core reset alone, every ring of the block restarts at index 0, and
the APB registers keep their values except ``ENABLE``:

#. Wait until ``STATUS.CORE_READY`` reads 1, then clear
   ``STATUS.CORE_RESET``.
#. Restart every ring of the driver at index 0 and post its descriptors
   again from there.
#. Write ``CTRL.ENABLE`` = 1, which sends the whole configuration to the
   core, and wait until ``STATUS.ENABLED`` reads 1.
#. Ring the doorbells again. Doorbells rung between the core reset and this
   point were discarded.

After an APB reset alone, the APB registers hold their defaults, and the
core is disabled but keeps its ring positions, cached descriptors and reads
in flight. It stores the doorbells that arrive meanwhile.

#. Write the configuration registers again, with the same ring base and
   ring size as before the reset.
#. Write ``CTRL.ENABLE`` = 1, and wait until ``STATUS.ENABLED`` reads 1.
   No doorbell needs to be rung again.

Scan
----

The block has 37 scan chains: four through each of the seven slices, eight
through the top's ``core_clk`` registers and one through its ``apb_clk``
registers. Hold ``scan_en`` at 0 in functional operation. ``scan_out`` is
read only in shift, so the scan ports' paths are timed for setup in shift
alone and for hold in both modes. In shift, set ``scan_en`` to 1 and run
``clk`` and ``apb_pclk`` at 100 MHz. The chain lengths are those of the
routed netlist that you receive.

Hand-off sets
-------------

You receive one hand-off set for each kit release. ``make handoff`` writes
the installed kit's set to ``build/handoff/original/``, and ``make
handoff-eco`` writes the kit update's set, built after the ECO, to
``build/handoff/kit_update/``. Each set holds a folder for each level, a
``README.txt`` with the verdict of each level's sign-off run, and a
``SHA256SUMS`` file for ``sha256sum -c``. The README of the repository
states the sign-off result of each release.

===================================  ============  ==========================================
File                                 Corners,      Source
                                     modes
===================================  ============  ==========================================
``rdc_top/rdc_top.gds``                            The top's GDS step, with the slice's GDS
                                                   merged in
``rdc_slice/rdc_slice.gds``                        The slice's GDS step
``rdc_slice/rdc_slice.lef``                        The slice's views step
``rdc_slice/rdc_slice_CORNER.lib``   slow,         The slice's views step, one session for
                                     typical,      each corner
                                     fast
``rdc_top/rdc_top.v``                              The top's final stage, routed and with
                                                   scan
``rdc_slice/rdc_slice.v``                          The slice's views step, routed and with
                                                   scan
``rdc_top/rdc_top.spef``             every corner  The top's final stage
``rdc_slice/rdc_slice_CORNER.spef``  slow,         The slice's views step
                                     typical,
                                     fast
``LEVEL/LEVEL_MODE.sdc``             func, shift   The level's sign-off run, as applied at SS
``LEVEL/timing/MODE_SS_setup.rpt``   func, shift   The level's sign-off run, setup at SS
``LEVEL/timing/MODE_FF_hold.rpt``    func, shift   The level's sign-off run, hold at FF
===================================  ============  ==========================================

The original set takes its layouts and views from the routed databases and
its constraints and reports from the whole sign-off runs ``rdc_slice`` and
``rdc_top``. The kit update's set takes them from the ECO's flow variant
``kit_update`` and from the runs ``rdc_slice_eco`` and ``rdc_top_eco``. A
set is written only once the level's sign-off run has ended, and
``HANDOFF_SIGNOFF_DIR`` points the targets at the runs of another build.

The kit's extraction rules hold one model, so the top is extracted once and
``rdc_top.spef`` serves every corner. The slice's three SPEF files are
extracted with the same rules, once in each corner's session of the views
step.

The block's constraints serve both modes from one file for each level, with
``scan_en`` held by case analysis at 0 in func and at 1 in shift. Each
mode's SDC file in the set is what the sign-off run applied at SS. Its port
delays are referred to the register clock pin at the mean clock arrival,
which the run picks at each corner. The timing reports carry 5% on-chip
variation and the specification's clock uncertainty. The top's own
abstract and timing models are not written.

``make check-handoff`` and ``make check-handoff-eco`` list the files of a set
and fail, with a FAIL line for each, when a file is missing or empty. They
read the set as it stands and build nothing. ``make check-handoff-broken``
copies the original set, takes away or empties the files that
``tests/cases/handoff_broken.txt`` names, and passes only when the check
fails on exactly those files.

The corners are SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, and TT at
0.70 V and 25 C. Each timing model is written in a session that loads its
corner alone, from constraints without a driving cell on the clock port, so
the arcs hold no driver delay of yours. The LEF views of the two releases
will be equal, because the ECO changes neither the outline nor the pins. The
updated kit's wire capacitance is 8% higher on M1 to M5 and 5% higher on M6
and M7, so use the ``kit_update`` set's parasitics with that kit.

The two releases
----------------

Both releases have the same outline, pins, pin order, logic and clock tree,
which the kit update's sign-off checks against the original layouts, so the
netlists are equal to the same RTL (proved at both levels for both releases),
and the slice's LEF files of the two sets compare equal byte for byte. The
slice's Liberty views differ in their delays and pin loads, the update's wires
being heavier: its ``clk`` pin takes 2.69 fF at SS against 2.66 fF. The kit update's set differs in these cells
and figures (``runs/kit_update.rst``):

=================================  =========================  =========================
Item                               Original (R25, T18)        Kit update (U3, U4)
=================================  =========================  =========================
Banned cells                       17 SLVT scan flops in the  none; the 17 flops are
                                   slice, which the           their LVT twins
                                   installed kit allows
Cells changed by the ECO                                      slice: 17 flops replaced,
                                                              1 cell sized, 1 buffer;
                                                              top: 7 cells sized, 7
                                                              buffers
Nets routed again                                             slice 2, top 16
Flat setup, func / shift (SS)      +28.6 / +746.3 ps          +11.0 / +744.1 ps
Flat hold (FF)                     +8.5 ps                    +8.6 ps
SLVT share, slice / top            14.0% / 8.4%               13.9% / 8.4%
=================================  =========================  =========================

After the ECO the slice signed off with setup +27.6 ps and hold +7.9 ps
(original +34.6 and +7.8 ps) and IR drop 0.52% and 0.46% (0.50% and 0.46%),
and the top with setup +27.4 ps and hold +9.4 ps (+30.6 and +8.9 ps), worst
slew 305.4 ps (303.6 ps) and IR drop 1.41% and 1.38% (1.41% and 1.37%).

Known open items
----------------

- The top's own LEF and timing views are not written; the hand-off sets
  give its GDS, netlist, SPEF, constraints and timing reports.
- The memories are the kit's fake SRAM and register-file models. Their
  timing views are typical only, so sign-off counts the paths that touch
  them as estimates, and their power is what their views state.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and its DRC ran on a sample of
  windows (570 of the top's 2,850 in release 1.0).
- IR drop is static, from ideal supplies at the M9 pins.

