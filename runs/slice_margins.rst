Slice memory clock and setup
============================

R19 passed sign-off with two margins that would not hold: its memories were clocked
about 20 ps after its registers, so the spread from the first register to the last
memory was 47.3 ps against the plan's 45 ps share of the slice's tree, and its routed
setup had moved between -2 and +28 ps over runs that differed only in grid, repair
settings or one gate. The runs below (R20 to R27) start from R19's placement and change only the
clock tree's completion and its repair settings.

Cause
-----

The worst setup paths of R19 start at the queue-state macros' read data and end in the
line table (``lines.owned``, ``lines.busy``, the owner clock gates) and the write-back
register. The second worst of R19::

    Startpoint: queue_state.bank[3].macro.macro
    Endpoint: lines.owned[92]$_SDFFE_PP0P_
    23   54.0241    0.0592    0.0465    0.2061 ^ clkbuf_leaf_12_clk/Y (BUFx12f_ASAP7_75t_SL)
     1   25.4059    0.0454    0.0675    0.2736 ^ clkbuf_memory_2/Y (BUFx8_ASAP7_75t_SL)
                    0.0352    0.0047    0.2783 ^ queue_state.bank[3].macro.macro/rclk (fakeregfile_128x64)
     1    8.3098    0.0105    0.2398    0.5181 v queue_state.bank[3].macro.macro/rdata_out[4] (fakeregfile_128x64)
    ...
                    0.0160    0.0004    1.1526 ^ lines.owned[92]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0255   slack (MET)

The macro is clocked at 278.3 ps and the register at 200.6 ps (both with their derate),
so the path loses 78 ps to the clock before its 240 ps read and 31 cells of logic. The
memory's buffer took 67.5 ps, since it hung on the input net of the nearest register
leaf: here a net of 160 um and 23 loads, whose far end had a 59 ps edge. All ten
memories were clocked this way, 20 to 40 ps after the registers. How much setup the
repair leaves on these paths then follows its settings and the route, which is why the
slack moved between runs.

Fix
---

``flow/common/clock_finish.tcl`` gives each memory clock pin a buffer of its own beside
the pin and tries the buffer's input on the tree nets whose driver lies within 90 um and
is clocked 15 to 90 ps ahead of the target, nearest first, twelve at most. It keeps the
net on which the timer, on placement wires, puts the pin nearest its target, and counts
twice any delay that the buffer's load adds to the latest register. The target is the
median of the registers' arrivals, and for the queue-state macros the first register's,
since their reads start the longest paths while the paths into them have 90 ps or more
in hand. The scan chains are also wired again by clock leaf (``hold_cells.rst``).

Runs
----

Setup is sign-off's at the slow corner and hold at the fast one (``--only
parasitics,slack,clocks,electrical``). The repair settings are the project's (high
effort, ``-area_per_period 20``) or the router's defaults, from the clock tree on.

=====  ============================  ===========  =========  ========  ========  ===================
Run    Memory clock                  Scan order   Repair     Setup     Hold      Slew
=====  ============================  ===========  =========  ========  ========  ===================
R19    nearest register leaf's feed  by location  project    +23.3 ps  +4.0 ps   pass
R20    timed, median                 by location  project    +14.7 ps  +3.8 ps   pass
R21    timed, median                 by location  default    +3.1 ps   +4.6 ps   pass
R22    timed, queue-state early      by location  project    +25.5 ps  +5.3 ps   9 pins over
R23    timed, queue-state early      by location  default    +31.6 ps  +5.8 ps   5 pins over
R24    as R22                        by leaf      project    -8.4 ps   +6.9 ps   pass
R25    R22, with leaf load counted   by leaf      project    +34.6 ps  +7.8 ps   pass
R26    as R25                        by leaf      default    +15.0 ps  +7.5 ps   pass
R27    as R25                        by leaf      no price   +37.2 ps  +9.1 ps   pass
=====  ============================  ===========  =========  ========  ========  ===================

R27 keeps the project's high effort without its area price. R26's setup is 14.99 ps, 0.01 ps
short of the 15 ps that the slice is to keep at sign-off; with the router's
default effort and price the repair stops once the paths meet its margin. A run of R25
with a routed setup margin of 20 ps in place of 10 gave the same DEF as R25, since the
routed repair found nothing to mend, which also shows the flow repeats exactly at eight
threads.

With the memories at the median (R20, R21) the queue-state paths stayed the worst, and with
the router's default repair R21 kept only 3.1 ps. Clocked with the first registers (R22,
R23), the same paths gained about 50 ps of clock: in R25 queue-state macro 3 is clocked at
227.3 ps against 278.3 ps in R19. R24 put four memory buffers on one leaf net, which
moved that leaf's registers 12 ps later, and missed by 8.4 ps; R25 counts that delay and
chose other nets. A run that clocked the queue-state macros 10 ps ahead of the first
register spread the memories and registers over 50.6 ps on placement wires, past the
share, and was not routed to sign-off.

Slew
----

R22 and R23 broke the slew limit on nets from the reorder buffer's fields to cache bank
0's write data, whose pins face the west edge: the routes go round banks 0 and 1 and
reach 225 to 262 um, and the routed slew repair's rounds moved the misses between nets
without removing them. R19, R20, R24 and R25 passed on the same placement. The floorplan
that sets these routes is unchanged and the risk stands.

Not checked here: the whole sign-off run, the clock across the levels and flat timing
of these runs; those are read on the layouts of the sign-off run.

Memories after the first register (R28, R29)
---------------------------------------------

The clean sign-off run measured the slice's sinks at 216.2 to 262.3 ps after its clock
pin (slow corner, late derate; ``clean_signoff.rst``): the queue-state macros 11 ps
ahead of the first register, so 46.1 ps from first to last against the plan's 45 ps
share. Two runs clocked those macros after the first register instead, with the target
6 ps after it and a pin that the timer puts before the first register counting that
lead twice, as the delay added to the latest register already counts.

- R28 carried this change together with the removal of the 37 registers that serve no
  function (``doc/plan.rst``, Cells by unit), from a new placement at eight threads. On
  placement wires the memories came 259.9 to 275.0 ps, within the registers' 256.7 to
  287.0 ps. The flow's own routed setup was +17.96 ps (R25: +29.03 ps on the same
  report), and its routed slew repair found 22, 25, 10 and 14 pins over the limit in
  four rounds, on the reorder buffer's fields at cache bank 0, without converging. The
  run was stopped there. The two changes are not separated by R28.
- R29 is R25's placement (kept, byte for byte) with the clock change alone, from the
  clock tree on, at four threads. The search put the queue-state macros 16 to 21 ps
  after the target (257.7 to 261.9 ps, against 223.1 to 248.7 ps in R25), since no
  tree net near banks 2 and 3 gave a pin between the first register and the median
  without a lead. The flow's own routed setup was -67.45 ps (TNS -28.8 ns) and hold
  +7.25 ps, with no slew over the limit.

============  ===================  ====================  ==================
Run           Queue-state macros   Routed setup          Slew repair
                                   (the flow's report)
============  ===================  ====================  ==================
R25           first register       +29.03 ps             nothing to mend
R28           first register + 6   +17.96 ps             not converging
              ps, new RTL
R29           first register + 6   -67.45 ps             nothing to mend
              ps
============  ===================  ====================  ==================

Clocking the queue-state macros with the registers costs the slice's longest paths far
more setup than the 1.1 ps of share that it would win, so R25's memory clock stays, and
the plan's split of the 120 ps now gives the slice tree 60 ps and the top's trunk 50 ps,
from the measured spreads (``doc/plan.rst``, Clock distribution). Not checked here:
sign-off's slack on R28 and R29 (the figures above are the flow's report after its
routed timing repair), and R29's layout at eight threads.
