Design Review
=============

Before any design work, the plan was read against the requirements by
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and each finding below comes with the case that
fails. A second reading of the fixed plan found four more cases. The plan,
:doc:`Interface <interface>` and the unit chapters carry every fix, and
each row names the bench run (``+test=NAME``) or the flow run that covers
it.

Counterexamples from the models and failures found by the bench are added
to the last table as they are found, with the same columns. Later changes to
the architecture get the same review and add their rows here.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - With all 256 lines of a slice owned, a refill of another queue takes
       queue A's line, but A's entry still points at it. A's next packet
       reads the new owner's descriptor from the same slot.
     - high
     - The line table (owner, busy) is in flops. An event whose queue no
       longer owns its line treats the queue as holding no line and writes
       that back. Only lines that are not busy are taken.
     - ``+test=line_eviction``, and the pipeline model of :doc:`Models
       <model>`, where a stale line read is an error
   * - 2
     - With plain valid and ready registered on both sides of a slice port,
       ready reaches the sender a cycle late. The top takes one fetch twice,
       with two tags, and responses repeat or are lost the same way.
     - high
     - Every top-to-slice interface uses valid with credit return and a
       four-entry receive buffer.
     - ``+test=credits`` (``fr_ready`` held high, and ``rsp0_ready`` and
       ``rsp1_ready`` toggling every cycle)
   * - 3
     - Reads sized as four minus the cached count give one or three
       descriptors and half-empty beats, which caps the block at 1,000 to
       1,670 lookups per 1,000 cycles. A read across the ring's end needs
       three beats for four descriptors.
     - high
     - Reads of two descriptors from an even index, or four from a multiple
       of four into an empty line. Thresholds at most 2, ring sizes powers
       of two. Plan, Throughput.
     - ``+test=workload`` and ``+test=workload_thresh1``, with rings that
       wrap, counting part-filled beats
   * - 4
     - The kit update bans SLVT flops. Swapping one to LVT costs 23 to 27 ps
       on a flop-to-flop path at SS, more than the planned 20 ps reserve, and
       most banned AOI and OAI functions have no other drive to swap to.
     - high
     - Every banned cell is on the don't-use list from the first synthesis.
       The ECO still finds and replaces banned cells by query, and the
       reserve comes from a raised-capacitance trial. Plan, Kit update.
     - A query of both routed databases for banned cells, the
       raised-capacitance timing run on the routed original, and the ECO's
       sign-off
   * - 5
     - ``rst_n`` is pulsed alone with 100 reads outstanding. The pool
       restarts with every tag free, a new read gets tag 0, and an old tag-0
       completion fills the new read's slot with another queue's descriptors.
     - high
     - ``rst_n`` only while the DMA engine holds no read of the block, or
       with its read channel's reset (Integration). Each tag has an
       outstanding bit, and a beat on a tag that isn't outstanding is dropped
       and counted.
     - ``+test=core_reset``, with the host model keeping its reads (bad-tag
       count, no descriptor in the wrong queue)
   * - 6
     - A core reset alone clears the core's configuration and ring indices
       while the APB registers read back the old values, so the block fetches
       from base 0 or hands out used descriptors. An APB reset alone gives the
       opposite mismatch.
     - high
     - The core comes up disabled with rings at 0, and the APB side sets
       ``STATUS.CORE_RESET``. Nothing is fetched until software sends the
       configuration and ``ENABLE`` again. An APB reset sets ``ENABLE`` to 0
       on both sides and keeps ring positions.
     - ``+test=core_reset`` and ``+test=apb_reset``
   * - 7
     - The tag table holds only slice and slot, and a beat carries no
       last-beat flag. Freeing on the first beat sends a two-beat read's
       second beat to a reissued tag, and freeing after two beats leaks every
       one-beat read.
     - medium
     - The tag table keeps the beat count and the beats received, and a tag
       is freed on its last beat.
     - ``+test=tag_pool``
   * - 8
     - Three packets of one empty queue arrive in three cycles. Parking the
       second writes its own row and the first one's link, two writes to a
       one-write-port macro, and the CAM can't tell which entry is last.
     - medium
     - Links, head and tail bits are flops beside the CAM, so parking is one
       macro write, and a fresh link is forwarded to a retry of the same
       queue.
     - ``+test=parking`` (eight back-to-back packets, landings of two and
       four), and the pipeline model with three parking entries
   * - 9
     - The hit path was counted at eight cycles without the slice input
       register and with a three-level response tree as one stage. Counted
       in full it takes ten or eleven against a limit of eleven.
     - medium
     - The steering queue falls through when empty and the tree has two
       levels, whose root is the output register. Plan, Hit path, lists the
       registers and the cycles, nine and ten since timing closure added the
       steering register.
     - ``+test=hit_latency`` on every slice and both ports, against the
       plan's register list
   * - 10
     - The kit's SRAM models can't serve. The register file's model has the
       wrong ports, every model ORs a write into the old word, and
       ``fakeram7_64x256`` is an empty stub, so a bench on them corrupts
       every reused entry.
     - medium
     - The project writes a model of each macro from its Liberty pins, with
       X on a read of an address written at the same edge.
     - ``+test=macro_models``, and the gate-level runs of the bench
   * - 11
     - The skew split gave 50 ps to the slice tree and 70 ps to the trunk and
       top, with nothing kept. The raised capacitance slows M1 to M5 by up to
       8% and M6 and M7 by 5%, which moves skew after the ECO.
     - low
     - 45 ps for the slice tree, 65 ps for the trunk and top tree, 10 ps
       kept for the update. Plan, Clock distribution.
     - The project's flat clock script on the original and the ECO
       databases

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 12
     - A queue loses its line while its consumer index is odd. Its next
       fetch index is then odd, no read of two or four descriptors may start
       there, and the queue stalls for good.
     - high
     - A read of one descriptor at an odd index (Interface, Refills). The
       next read starts from an even index again.
     - ``+test=line_eviction`` (a queue left at an odd index after an
       eviction)
   * - 13
     - After a core reset alone, a configuration transfer still pending on
       the APB side, or any later write, carries the old ``ENABLE`` = 1 and
       restarts the core with every ring at 0.
     - high
     - The APB side clears ``ENABLE`` and drops the pending transfer when it
       sees the core reset, and the core takes no configuration until then.
       Top, Crossings.
     - ``+test=core_reset`` (an old ``ENABLE`` never restarts the core), and
       ``+test=reset_sweep`` at each cycle offset of a transfer
   * - 14
     - It was open whether a disabled block stores or discards doorbells.
       Discarding loses the doorbells rung while an APB reset holds the
       block disabled, and storing lets doorbells of the old rings through
       after a core reset.
     - high
     - Doorbells are stored, except between a core reset and the next
       ``ENABLE`` = 1 that the core takes, when they are discarded. Software
       rings again after ``STATUS.ENABLED`` reads 1 (Interface, Doorbells).
     - ``+test=core_reset`` (a doorbell in the first cycle after the clear),
       and ``+test=apb_reset`` (doorbells rung while disabled are served
       after ``ENABLE``)
   * - 15
     - A parking time-out handled outside the queue-state pipeline leaves the
       queue's parked flag set, which blocks the queue, and can answer a
       packet that a retry answers too.
     - high
     - The time-out is an event of the queue-state pipeline, which checks
       again at its update stage that the packet is valid and the head of its
       queue (Slice, Parking time-out).
     - ``+test=parking`` (time-out of a lone parked packet, then a doorbell
       and a hit)

Cases found by the models and the bench
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 16
     - The protocol model, ring of 8: one packet parks, a read of four lands
       while it is still parked, and the landing asks for two more at index
       4, into slots 0 and 1. The retry takes index 0, index 1 is
       overwritten by index 5, and the next packet gets descriptor 5 under
       index 1.
     - high
     - A read is requested only while the cached count is at most 2. The
       parked clause lifts only the threshold (Interface, Refills).
     - ``+test=parking``, case ``landing_with_parked_refill``
   * - 17
     - The top's equivalence proof, with the netlist's registers free at power-up:
       the request arbiter's spare register reads its six-entry queue at a
       three-bit head pointer, and a pointer of 6 or 7 reads past the last entry.
       The RTL gives an unknown value there and synthesis picks one, so no
       register relation holds.
     - low
     - The head entry is read by comparing the pointer with each entry, which
       leaves no unknown value. Reachable states are unchanged, since the
       pointer wraps at 5.
     - ``make equivalence-top``
   * - 18
     - Gate-level bench runs from random start states: the slice's ``fr_valid``
       is high at the first edge with ``rst_n`` low, before the slice's reset
       register has taken the reset, and the bench counted a fetch while the
       block was disabled.
     - medium
     - The interface states the edge from which each level's ports are quiet in
       reset and that no port transfers while ``rst_n`` is low (Interface,
       Resets). The bench's partners follow that.
     - sign-off's ``gatesim`` at both levels, ``make reset-edges``
   * - 19
     - Parked packets across a disable, with ``PARK_TIMEOUT`` at 0: a doorbell
       or a landing of the queue while the slice is disabled clears the
       queue's refill-wanted bit, and once ``ENABLE`` is 1 again no later event
       sets it, so the parked packets are never answered (queue 211, two
       packets still waiting 3,000 cycles after the enable).
     - high
     - A queue with parked packets keeps its wanted bit while the slice is
       disabled, and its read is issued once the slice is enabled. RTL change
       after the freeze, for this failing bench run.
     - bench run ``parked_reenable`` (sign-off's ``bench`` at both levels)
