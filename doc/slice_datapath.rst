Slice Datapath
==============

The datapath of a slice moves descriptors from the completion pins into the
descriptor cache, and from the cache to the response pins. It has three
modules: the reorder buffer (``rdc_reorder_buffer``), the descriptor cache
(``rdc_descriptor_cache``) and the response output
(``rdc_response_output``). The queue-state pipeline of the
:doc:`Slice <slice>` chapter drives them and decides every access. The
datapath decides only the order of accesses to its own macros.

Reorder buffer
--------------

The reorder buffer holds up to 32 reads, one per slot, in one
``fakeram7_64x256``. Beat ``b`` of the read in slot ``s`` is stored at row
``2 * s + b``. The slot's queue, line, first bank and descriptor count are
kept in flops.

Slots
~~~~~

A free list of 32 bits gives ``free_slot``, the lowest free slot, and
``slot_available``, both registered. A refill issue asserts ``allocate`` for
one cycle with the read's queue, line, first bank (``f mod 4``) and count,
and takes ``free_slot``. The two outcomes of the next ``free_slot``, with
and without an allocation, are encoded from registers ahead of time, so
``allocate`` only selects between them. The slot's fields are written one
edge after ``allocate``. A beat of the slot must therefore not reach the
slice's completion pins before the second cycle after ``allocate``, which
the read round trip always ensures.

Beats
~~~~~

The completion pins (``cpl_valid``, ``cpl_slot``, ``cpl_beat`` and
``cpl_data``) are registered at the slice edge. In the next cycle the beat
is written into its row. Beats always have the macro, so a beat never waits
and the top needs no credit for it. A read of one or two descriptors is
complete on its beat. A read of four is complete on its second beat. A
complete read's slot enters a 32-entry completion queue.

Release
~~~~~~~

The oldest complete read is released in the cycles that carry no beat. Its
rows are read from the macro one per free cycle, and each row's data is
loaded into the fill registers of its banks in the next cycle. The
descriptor at position ``k`` of a read goes to bank ``(p + k) mod 4``,
where ``p`` is the first bank. The first descriptor of a beat is in bits
127:0 and the second in bits 255:128. A read of one descriptor fills only
bank ``p`` and ignores the upper half of its beat.

================  ==========================  ==============================
Descriptors       Row 0 fills                 Row 1 fills
================  ==========================  ==============================
1                 bank ``p`` from [127:0]     none
2                 banks ``p`` and ``p + 1``   none
4                 banks 0 and 1               banks 2 and 3
================  ==========================  ==============================

The slot is freed when its last row is read. Each fill register raises its
bit of ``fill_enable`` until the cache grants it (``fill_grant``). In the
cycle after the last grant the read lands. Its queue, line and count enter
a two-entry landing queue, whose head drives ``landing_valid``,
``landing_queue``, ``landing_line`` and ``landing_count`` until
``landing_ready``. All cache writes of the read are done at least one edge
before ``landing_valid`` shows it, so the landing event never sees a
descriptor that is not yet in the cache. The next release starts in the
cycle in which a read lands, and it waits while both landing entries are
full. No grant and no ``landing_ready`` reaches more than the fill enables
and the landing queue's pointers, which keeps both late signals off wide
loads.

Reads leave in the order in which they complete, not in the order in which
they were issued. Each queue's reads still land in issue order, because a
queue has at most one read outstanding (Interface, section Refills).

Descriptor cache
----------------

The cache holds 256 lines of four descriptors in four ``fakeram_256x128``
banks. Slot ``b`` of line ``L`` is row ``L`` of bank ``b``, and descriptor
index ``i`` of a queue is in slot ``i mod 4``.

Lookups
~~~~~~~

The update stage drives ``lookup_valid``, ``lookup_line`` and
``lookup_bank``, and the cache passes them to the bank's pins in the same
cycle through a decoder and an address multiplexer. The bank's output is
loaded into the cache data register in the next cycle. ``lookup_data`` is
therefore valid exactly two cycles after ``lookup_valid`` and holds until
the next lookup's data.

Fills
~~~~~

A bank with a pending fill is written in every cycle in which no lookup
uses it. ``fill_grant`` is ``fill_enable`` without the bank of the lookup of
the same cycle. A lookup of one bank and fills of the three others go
together.

A fill that is refused in eight cycles in a row raises ``release_urgent``
in the next cycle. The pipeline then starts no lookup or retry for one
cycle within two cycles, and the fill takes every bank that it still needs
in that cycle. ``release_urgent`` falls in the cycle after the fill's last
grant.

Response output
---------------

The response output builds each answer into a response and sends it on
``rsp0`` or ``rsp1`` toward the top's four-entry buffer.

Answers
~~~~~~~

An answer (``answer_valid`` and its fields) arrives in the update stage,
in the same cycle as its cache lookup when it carries a descriptor, and is
registered as it comes. In the next cycle it is stored in the eight-entry
queue of its port. The descriptor reaches the cache data register in the
cycle after that and is stored in the same entry. The queue head is loaded
into the slice output register when a credit is held. A head whose
descriptor arrives in that same cycle takes it from the cache data register
directly, so an answer into an empty queue is sent without delay. An answer
with a NO_DESC status gets descriptor 0 and ring index 0, whatever its
fields carry.

``answer_room`` holds one bit per port. It is high when the port's stored
answers and the answer in the register number at most three, so that the
queue has room for the answer of an event started in this cycle and for
those of up to four events started in the four cycles before.

Credits
~~~~~~~

Each port starts with four credits, spends one for each response and gets
one back for each ``rsp0_credit`` or ``rsp1_credit`` pulse. The pulse is
registered, and its credit can be spent in the cycle after. Four credits
then cover the loop from the slice output register through the top's
buffer and back, and a port can send a response in every cycle.

Slice output
~~~~~~~~~~~~

``rsp0_data`` and ``rsp1_data`` follow the Interface document, section
Slice boundary.

=========  ===============================================================
Bits       Field
=========  ===============================================================
127:0      Descriptor, 0 with NO_DESC
159:128    Request ID
168:160    Local queue
170:169    Status
186:171    Ring index, 0 with NO_DESC
=========  ===============================================================

``rsp0_valid`` and ``rsp1_valid`` are high for one cycle per response.

Hit path
--------

A lookup in the update stage in cycle ``U`` passes these registers of the
datapath when the queue of its port is empty and a credit is held.

======  ==============================  ======================================
Edge    Register                        Loaded from
======  ==============================  ======================================
U       Cache bank address              ``lookup_line`` through the bank
                                        multiplexer
U       Answer register                 The answer fields
U + 1   Cache data register             The bank's output
U + 1   Queue entry                     The answer register
U + 2   Slice output register           The queue head and the cache data
                                        register
======  ==============================  ======================================

``rsp_valid`` leaves the slice in cycle ``U + 3``. The edges ``U`` to
``U + 2`` are edges 4 to 6 of the Plan, section Hit path.

Waits
-----

=============================  ==============================================
Access                         Waits for
=============================  ==============================================
Beat write                     Nothing. It is written in the cycle after it
                               arrives
Row read of a release          A cycle without a beat
Fill of a bank                 A cycle without a lookup of that bank, at
                               most until ``release_urgent`` makes a gap
Release of the next read       The landing of the read before
Landing                        Every fill of its read and a free landing
                               entry, then ``landing_ready``
Response                       A credit and the responses ahead of it on
                               its port
=============================  ==============================================

Clock gates
-----------

Wide registers that load rarely have their clock gated by ``rdc_clock_gate``
with the test enable on ``scan_en``, so every one of them shifts in scan.
These are the completion data register, the slot fields and the four fill
registers of the reorder buffer, the cache data register, and every queue
entry and output register of the response output. Each gate is also enabled
while ``rst_n`` is low, so that its registers take their reset values.
