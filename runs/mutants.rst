Surviving mutants
=================

Sign-off's mutant check passed its bars at both levels, with nine mutants left alive:
five in the slice (R18's whole run) and four in the top (a run of ``signoff run
signoff/rdc_top.toml --only mutants`` on commit ``93f21da``). Two of them show a fault
at the ports that the bench did not reach, and two new cases of the line eviction run
now catch them. The other seven change nothing that the interface specification
constrains, so no check written from it can fail them.

New cases
---------

Both cases run at the end of ``+test=line_eviction``, so the bench still has twelve runs.

=========================  ===================================================  =============================
Case                       What it checks                                       Mutant caught
=========================  ===================================================  =============================
``idle_line_among_busy``   After a core reset, queues 0 to 255 of slice 0       slice 93 (``lines.scan[5]``
                           take one line each, and the owners of every line     stuck at 1)
                           whose index has bit 5 set stay busy with a parked
                           packet. A queue without a line must get its read
                           within 400 cycles while idle lines exist
                           (Interface, Operation, Refills). The read
                           comes after 22 cycles.
``every_line_taken_once``  Every slice gets 256 owners with two descriptors     top 18 (the owner register of
                           each, then 256 newcomers that read two each, so      line 93 of slice 5 loads in
                           every line is taken once. Every owner is then        every cycle)
                           looked up, and the reference model checks each
                           descriptor and ring index. 1,792 owners fetch again
                           from their consumer index.
=========================  ===================================================  =============================

==============  ==================  ===================  =========================================
Level           Before              After                Run
==============  ==================  ===================  =========================================
Slice, all      27 of 30            27 of 30             ``--only mutants``, with the first case
Slice, control  18 of 20            19 of 20             ``--only mutants``, with the first case
Top, all        27 of 30            28 of 30             ``--only mutants``, with both cases
Top, control    19 of 20            19 of 20             ``--only mutants``, with both cases
==============  ==================  ===================  =========================================

In the slice's run after the change, mutant 93 was caught, one mutant hung the bench
and counted as caught, and one more was proved equivalent and replaced by another.
The bench's twelve runs pass on the RTL (``make bench``). The line eviction run now
takes about 6 s alone and about 19 s in ``make bench`` on a loaded machine. Sign-off
notes that bench runs over 40 s in all make the gate-level and mutant checks slow.

Mutants that no port shows
--------------------------

The reasons below come from reading the RTL. None of these seven mutants was simulated
here beyond sign-off's own runs, and no assertion was added for them.

==========  ================================================  ================================================
Mutant      Change                                            Why no port shows it
==========  ================================================  ================================================
slice 1     Reset value of ``reorder.slot[17].queue``         The slot's queue is read only when the slot's
                                                              read is released, which needs a completion beat
                                                              on the slot. Beats come only for allocated
                                                              slots, and the allocation writes the queue two
                                                              edges later. The ``beat_needs_read`` assertion
                                                              holds in every run.
slice 103   Fields of ``responses.port[0].entry[2]`` not      The fields reach ``rsp0_data`` only through a
            reset                                             pop of an entry written after the reset, and
                                                              the output register loads only on a pop.
slice 10    The line scan does not step past a line just      The line just taken is busy in the next cycle,
            taken                                             so the scan steps on one cycle later. Only which
                                                              idle line is taken, and when, can change, and
                                                              the specification allows any idle line and gives
                                                              no cycle bound for a read that waits for a line.
slice 21    Bit 5 of the time-out scan's next entry cleared   The scan lands up to 32 entries early after a
                                                              time-out, so the next packet of that queue times
                                                              out up to 32 cycles later. The time-out
                                                              bound (Interface, Operation, Parking
                                                              time-out) already allows 128 cycles for a
                                                              request behind an earlier one of its queue.
top 21      Reset value of the round-robin priority in        Only the first grant after reset changes, and
            ``response_arbiter0.lower_node``                  the order between slices is free.
top 25      Bit 6 of the retry link stuck at 1 for parking    A wrong entry is taken as the head one cycle
            entries 24 to 31 of slice 4                       early. Its retry finds at the update stage that
                                                              it is not the head and does nothing, so only the
                                                              retry's speed changes.
top 108     One bank's lookup decode stuck true in slice 6    Fills to that bank are refused during every
                                                              lookup. After eight cycles the fill takes the
                                                              bank and lookups stall one cycle, so only latency
                                                              changes, which is all that the specification
                                                              lets a bank conflict show.
==========  ================================================  ================================================

Not run
-------

The first whole sign-off runs of R18 and T16 were made with the bench before these two
cases. The whole runs made since with the new cases give the same figures as the
``--only mutants`` runs: slice 27 of 30 and 19 of 20 (R18 again, and R19), top 28 of 30
and 19 of 20 (T16), with the same survivors.
