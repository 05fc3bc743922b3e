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
Outline             667.2 x 333.6 um (*estimate* of the plan, fixed at RTL
                    freeze and then given by the LEF view)
Signal layers       M1 to M7. The LEF view blocks every layer over the
                    outline, so your wiring goes around the block
Supply              ``VDD`` and ``VSS`` straps on M9, which are the block's
                    supply pins. M8 and M9 inside the block carry its power
                    mesh
Current             266 mA per rail at 0.70 V (*estimate*, replaced by the
                    workload power on the routed netlists)
IR drop             3% of the supply inside the block, from its M9 pins
                    (2% in the top, 1% in each slice). Your grid's drop up
                    to the M9 pins comes on top of it and is yours to budget
==================  ========================================================

========================================  =====  ======  ===================
Ports                                     Pins   Layer   Edge
========================================  =====  ======  ===================
``db_*``, ``fr_*``, ``cpl_*``             414    M7      North
``pr0_*``, ``pr1_*``, ``rsp0_*``,         520    M7      South
``rsp1_*``
``clk``, ``rst_n``, ``apb_*``             85     M6      West, at the
                                                         southwest corner
``scan_en``, ``scan_in``, ``scan_out``    83     M6      West, above the
                                                         clock and APB pins
========================================  =====  ======  ===================

Place the DMA engine's read channel and the doorbell source toward the north
edge and the Ethernet ports' packet pipelines toward the south edge. The
NIC's clock spine should end at the southwest corner, where ``clk`` enters.

Clocks
------

``clk`` is the core clock, 1.05 GHz in functional mode and 100 MHz during
scan shift. The block's clock tree takes at most 650 ps from the ``clk``
pin to its registers, so that it matches the NIC's receive pipeline, and
its skew stays within 120 ps across the hierarchy. The Liberty views give
the clock latency that the block has as built.

``apb_pclk`` runs at 100 MHz and is asynchronous to ``clk``. Every crossing
between the two is inside the block, so you need no relation between them.

Time your side of each port with the outside delays of the plan (Port
budgets), counted from the mean clock arrival at the block's port
registers. Drive each input with a cell of at least the strength of
``BUFx4_ASAP7_75t_L``, and load each output with no more than 5 fF beyond
the pin, or time the real load with the block's Liberty view.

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
   ``STATUS.CORE_RESET``. A write of ``ENABLE`` = 1 before ``CORE_READY``
   is ignored.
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
