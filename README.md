# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Top level after routing (run T18), seven slices in two rows](runs/rdc_top_final.png)

The layouts of this commit are R25 (slice) and T18 (the top on R25's views), built by one run of `make
signoff-original` in a fresh clone of commit `774bf5a` with an empty build folder (`runs/clean_signoff.rst`). Both
levels are **signed off**: the slice's whole sign-off run gave SIGNOFF PASS (27 checks) and the top's SIGNOFF PASS
(28 checks), and flat timing, the clock across the levels, the floorplan check, scan shift, the four-state reset,
reset edges and equivalence passed on the same layouts. R25 and T18 differ from R19 and T17, the layouts signed off
before, in the memories' clock and the scan order, which are now set after the clock tree by timing and by clock leaf
(`runs/slice_margins.rst`, `runs/hold_cells.rst`). The RTL was frozen with the slice at 175.7 x 141.0 um and the die
at 742.9 x 371.4 um (`doc/plan.rst`, RTL freeze), which the specification's outline goals now hold.

The kit-update ECO (`make eco`, `runs/kit_update.rst`) was built on R18 and T16 as runs U1 and U2. It left no banned
cell at either level, and flat timing at the raised capacitance passed there. It is still to be built on R25 and T18
and signed off whole at both levels.

## Targets and results

Routed figures are sign-off's, at the slow corner for setup and the fast one for hold, with 5% on-chip variation and
the specification's uncertainty, on its own extraction of the routed layout. R25 and T18 are built by commit
`774bf5a`, and U1 and U2 (on R18 and T16) by `0581690` (`runs/runs.rst`).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` | met |
| Hit latency | at most 11 cycles | 10 | bench `+test=hit_latency` | met |
| Slice setup and hold, routed | 0 ps | setup +34.6 ps, hold +7.8 ps, in both modes | R25 (whole sign-off run) | met |
| Slice slew and capacitance | 320 ps | worst 265.5 ps at the slow corner, clock 28.4 ps at TT (limit 60 ps) | R25 (whole sign-off run) | met |
| Top setup and hold, routed | 0 ps | setup +30.6 ps, hold +8.9 ps, in both modes; worst slew 303.6 ps | T18 (whole sign-off run) | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +28.6 ps and hold +8.5 ps in func, setup +746.3 ps and hold +8.5 ps in shift | T18 with R25 (`make flat-timing`) | met |
| Slice clock tree | 280 ps, 45 ps skew | registers 227.2 to 262.3 ps, memories 216.2 to 243.0 ps after the slice's clock pin, routed, slow corner with the late derate on every pin; 46.1 ps from the first memory to the last register | T18 with R25 (`make clock-levels`) | insertion met; skew 1.1 ps over the plan's share |
| Clock insertion and skew across levels | 650 ps, 120 ps | 521.7 to 581.9 ps (skew 60.2 ps) slow, 326.2 to 363.5 ps (skew 37.2 ps) fast | T18 with R25 (`make clock-levels`) | met |
| SLVT share | at most 28% | slice 8.9%, top 3.1% of placed cells | R25, T18 (`make check-floorplan`) | met |
| Slice utilization | starts at 62% | 62.0% at floorplan, 70% routed | R25 | met |
| Channels between slices | at most 12 um | 11.85 to 11.91 um | T18 (`make check-floorplan`) | met |
| Die outline | 2:1, wider than tall; slice 24,800 um2 and die 276,000 um2 at most | 742.9 x 371.5 um (275,974 um2); slice 175.7 x 141.0 um (24,782 um2) | R25, T18 (sign-off's goals) | met |
| Routing and DRC | slices M1 to M5, top M1 to M7, no fault | no router fault and no DRC violation at either level | R25, T18 (sign-off) | met |
| IR drop | 1% slice, 2% top | slice 0.50% (VDD) and 0.46% (VSS); top 1.41% and 1.37% | R25, T18 (sign-off) | met |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 99.9% and 99.7% | whole sign-off runs | met |
| Mutants | 26 of 30 and 14 of 20 | slice 27/30 and 19/20, top 28/30 and 19/20 | whole sign-off runs (`runs/mutants.rst`) | met |
| Sign-off | SIGNOFF PASS at every level | slice: PASS (R25); top: PASS (T18) | whole sign-off runs of `774bf5a` | met |
| Kit update: banned cells | none after the ECO | none at either level (17 SLVT scan flops replaced in the slice) | U1, U2 (`make check-banned`) | met |
| Kit update: timing at the raised capacitance | every target | flat setup +12.8 ps, hold +5.1 ps, clock 557.5 to 630.9 ps (skew 73.4 ps); slice sign-off setup +16.6 ps, hold +4.7 ps (partial run) | U1, U2 (`make flat-timing-eco clock-levels-eco`) | met on R18 and T16, not signed off |

## Size

The first synthesis gave 37,250 cells for `rdc_slice` and 74,493 for `rdc_top` at eight slices, or 372,500 in all.
Seven slices come nearest the planned 312,000, so `SLICES` is 7 (3,584 queues, 70 SRAM macros). At this commit
synthesis gives 37,658 cells for the slice and 72,614 for the top, about 336,200 in all (sign-off counts 336,081).
`doc/plan.rst` (Cells by unit) gives the cells and registers of every unit from `make unit-cells`: half of the top is
its fourteen response buffers, and the parking table with its CAM is a third of the slice.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, Verilator, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs packages, then `make check` (54 minutes, `runs/ci_time.rst`) |
| `make check` | Sign-off's lock, design, bench, coverage and mutants of both levels, synthesis and layout to GDS of both levels, the floorplan and scan check with its bad cases, early sign-off on both placed layouts, sign-off's layout and timing checks on both routed layouts, and equivalence of both levels' last netlists, in parallel chains (`scripts/run_steps.sh`) |
| `make signoff` | `make signoff-original` (every level to GDS, one whole sign-off run a level, and beside them the floorplan check, flat timing, the clock across the levels, scan shift, the four-state reset, reset edges and equivalence), then `make signoff-kit-update` (the ECO, its sign-off and its checks) |
| `make bench` | The twelve bench runs in Verilator |
| `make bench-pending` | The bench runs that `signoff/pending` lists as known misses, each of which must still fail |
| `make synth-slice`, `make synth-top` | Synthesis of each level |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice`, `final-slice` | The slice's layout stages, each rerun only when its inputs' content changes |
| `make views-slice` | The slice's LEF, Liberty, netlist and SPEF, from its routed database once it has one |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | The top's layout stages |
| `make handoff` | The original kit's hand-off set of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC by mode and sign-off timing reports) in `build/handoff/original/` |
| `make check-handoff`, `check-handoff-broken` | Fails if the original set lacks a file or holds an empty one, and shows on a copy with files taken away or emptied that the check fails on exactly those |
| `make check-layout-rdc_slice`, `check-layout-rdc_top` | Sign-off's layout and timing checks on each routed level |
| `make check-floorplan` | The floorplan, scan, SLVT, channel and outline check of both placed levels |
| `make check-floorplan-cases` | The same check on the bad layouts of `tests/cases/floorplan`, each of which must fail as its case says |
| `make hold-cells`, `make hold-cells-top` | The hold repair's cells of each routed level by class, with area and power |
| `make unit-cells` | Cells and registers of each unit of both levels (`doc/plan.rst`, Cells by unit) |
| `make flat-timing`, `make clock-levels` | Flat timing of the top with every slice's netlist and parasitics, and the clock's insertion and skew across the levels |
| `make equivalence-slice`, `make equivalence-top` | Equivalence of each level's last netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | Scan shift simulation through every chain |
| `make reset-x`, `make reset-edges` | The four-state simulation in which no control output is unknown after reset, and the edges at which each level's ports go quiet in reset |
| `make check-mutants-rdc_slice`, `check-mutants-rdc_top` | Sign-off's mutant check of each level (19 and 29 minutes on three cores each) |
| `make raised-trial` | Flat timing and the clock of the routed layouts with the kit update's wire capacitance, before the ECO |
| `make eco` | The kit-update ECO on both levels' routed databases, in the flow variant `kit_update` (`make eco-slice`, `eco-views-slice`, `eco-top` for its steps) |
| `make check-banned` | Fails if either ECO layout holds a cell that the kit update bans |
| `make flat-timing-eco`, `make clock-levels-eco` | Flat timing and the clock across the levels after the ECO, at the raised capacitance |
| `make signoff-rdc_slice_eco`, `signoff-rdc_top_eco` | Sign-off of each level after the ECO (`signoff/*_eco.toml`), with the original layout as frozen start |
| `make handoff-eco` | The kit update's hand-off set of both levels after the ECO in `build/handoff/kit_update/` |
| `make check-handoff-eco` | Fails if the kit update's set lacks a file or holds an empty one |
| `make model` | The two Murphi models (needs the `rumur` package), outside CI |

## Closed and open

Closed: both levels' sign-off in one clean run of `make signoff-original` (R25 and T18, SIGNOFF PASS), with flat
timing, the clock across the levels, the floorplan check, scan shift through every chain, the four-state reset, reset
edges and equivalence passing on the same layouts (`runs/clean_signoff.rst`); the memories' clock, now within the
registers' arrivals and with the queue-state macros clocked with the first register, which took the slice's setup
from +23.3 to +34.6 ps, and +37.2 ps with another repair setting (`runs/slice_margins.rst`); the scan order by clock
leaf, which took the hold cells from 44,760 to 23,248 over the block and hold from +4.0 to +7.8 ps in the slice
(`runs/hold_cells.rst`); the cells of every unit in the plan; the hand-off set of the original kit (`make handoff`,
`make check-handoff`); the specification, interface and review documents, the Murphi models, the full RTL of both
levels, the self-checking bench, coverage and mutants of both levels with every survivor answered
(`runs/mutants.rst`), the supply grids, the routed repairs, the top's clock trunk, flat timing, the
raised-capacitance trial (`runs/kit_update_trial.rst`), and the kit-update ECO's scripts and checks
(`runs/kit_update.rst`).

Open, with the reason:
- The slice's sinks spread over 46.1 ps at the slow corner, 1.1 ps over the plan's 45 ps share: the queue-state
  macros lead the first register by 11 ps, and the registers alone spread 35.1 ps, 7.5 ps more than in R19, since
  the memory buffers' loads delayed some leaves. The skew across the levels is 60.2 ps of 120. A target a few ps
  later for those macros and a firmer limit on the delay that a memory buffer adds to a leaf are the next change.
- With the router's default repair effort the slice kept 14.99 ps of setup (R26), 0.01 ps short of the 15 ps that
  the slice is to keep with any repair setting; the project's setting and one without the area price kept 34.6 and
  37.2 ps.
- Cache bank 0's write-data pins face the slice's west edge, so the reorder buffer's fields reach them by routes of
  225 to 262 um round banks 0 and 1. Two of the runs on R19's placement broke the slew limit there (R22, R23); R25
  passes.
- A synthesis run that lets equal and constant registers go found 37 registers that serve no function (32 in the
  slice, 5 at the top; `doc/plan.rst`, Cells by unit). Their removal is written and passes the bench, coverage, the
  reset checks and equivalence, but is not in this commit, since the signed-off layouts were built without it; it
  goes in with the next whole run.
- `make check` took 54 minutes in a fresh clone, against the 30-minute aim (`runs/ci_time.rst`): the path through
  both levels' layouts to the top's routed checks takes 25 minutes before its last step, which took 29 more.
- The kit-update ECO is still to be built on R25 and T18 and signed off whole at both levels.
- The slice's assertions judge the random start state before the slice's reset register has taken the reset; the
  bench turns them off until the fifth edge of the first reset.
