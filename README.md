# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Top level after routing (run T17), seven slices in two rows](runs/rdc_top_final.png)

The layouts of this commit are R19 (slice) and T17 (the top on R19's views). They differ from R18 and T16 only in
the supply grids, which were changed to clear the four DRC rules that failed the first whole sign-off run of the top
(T16, `runs/top_route.rst`). The slice is **signed off**: R19's whole sign-off run gave SIGNOFF PASS. The top is
**signed off** too: T17's whole sign-off run gave SIGNOFF PASS (29 checks). The RTL was frozen with the slice at 175.7 x 141.0 um and
the die at 742.9 x 371.4 um (`doc/plan.rst`, RTL freeze), and has changed once since, for a failing bench run (review
row 19).

The kit-update ECO (`make eco`, `runs/kit_update.rst`) was built on R18 and T16 as runs U1 and U2. It left no banned
cell at either level, and flat timing at the raised capacitance passes (setup +12.8 ps, hold +5.1 ps, clock 630.9
ps and 73.4 ps of skew). Its own sign-off has only a partial run of the slice so far, and the ECO is to be built
again on R19 and T17.

## Targets and results

Routed figures are sign-off's, at the slow corner for setup and the fast one for hold, with 5% on-chip variation and
the specification's uncertainty, on its own extraction of the routed layout. R19 and T17 are built by commit
`89d450d`, R18 and T16 by `9918a2c`, and U1 and U2 by `0581690` (`runs/runs.rst`).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` | met |
| Hit latency | at most 11 cycles | 10 | bench `+test=hit_latency` | met |
| Slice setup and hold, routed | 0 ps | setup +23.3 ps, hold +4.0 ps, in both modes | R19 (whole sign-off run) | met |
| Slice slew and capacitance | 320 ps | worst 305.4 ps at the slow corner, clock 27.2 ps at TT (limit 60 ps) | R19 (whole sign-off run) | met |
| Top setup and hold, routed | 0 ps | setup +32.8 ps, hold +5.5 ps, in both modes | T17 (whole sign-off run, slack check) | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +9.9 ps and hold +4.1 ps in func, setup +725.4 ps and hold +4.1 ps in shift | T17 with R19 (`make flat-timing`) | met |
| Slice clock tree | 280 ps, 45 ps skew | registers 228.3 to 255.9 ps (spread 27.6 ps), memories 249.3 to 275.6 ps from the slice's clock pin, routed, slow corner with the late derate on every pin; first register to last memory 47.3 ps | T17 with R19 (`make clock-levels`) | insertion met; skew met at the registers, 2.3 ps over with the memories |
| Clock insertion and skew across levels | 650 ps, 120 ps | 516.7 to 577.5 ps (skew 60.8 ps) slow, 316.4 to 359.7 ps (skew 43.2 ps) fast | T17 with R19 (`make clock-levels`) | met |
| SLVT share | at most 28% | slice 8.9%, top 3.0% of placed cells | R19, T17 (`make check-floorplan`) | met |
| Slice utilization | starts at 62% | 62.0% at floorplan, 71% routed | R19 | met |
| Channels between slices | at most 12 um | 11.85 to 11.91 um | T17 (`make check-floorplan`) | met |
| Die outline | 2:1, wider than tall | 742.9 x 371.5 um | T17 | met |
| Routing and DRC | slices M1 to M5, top M1 to M7, no fault | no router fault at either level; slice DRC and routing pass (R19); the top's drc failed four grid rules on T16 and passes on T17 | R19, T17 (sign-off) | met |
| IR drop | 1% slice, 2% top | slice 0.43%; top 1.41% (VDD) and 1.11% (VSS) | R19, T17 (sign-off) | met |
| Coverage | 90% of lines and branches | slice 100% and 99.7% (R19), top 99.9% and 99.7% (T17) | whole sign-off runs | met |
| Mutants | 26 of 30 and 14 of 20 | slice 27/30 and 19/20 (R19), top 28/30 and 19/20 (T17) | whole sign-off runs (`runs/mutants.rst`) | met |
| Sign-off | SIGNOFF PASS at every level | slice: PASS (R19); top: PASS (T17) | whole sign-off runs | met |
| Kit update: banned cells | none after the ECO | none at either level (17 SLVT scan flops replaced in the slice) | U1, U2 (`make check-banned`) | met |
| Kit update: timing at the raised capacitance | every target | flat setup +12.8 ps, hold +5.1 ps, clock 557.5 to 630.9 ps (skew 73.4 ps); slice sign-off setup +16.6 ps, hold +4.7 ps (partial run) | U1, U2 (`make flat-timing-eco clock-levels-eco`) | met on R18 and T16, not signed off |

## Size

The first synthesis gave 37,250 cells for `rdc_slice` and 74,493 for `rdc_top` at eight slices, or 372,500 in all.
Seven slices come nearest the planned 312,000, so `SLICES` is 7 (3,584 queues, 70 SRAM macros). At this commit
synthesis gives 37,658 cells for the slice and 72,614 for the top, about 336,200 in all.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, Verilator, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs packages, then `make check` |
| `make check` | Sign-off's lock, design, bench, coverage and mutants of both levels, synthesis and layout to GDS of both levels, the floorplan and scan check with its bad cases, early sign-off on both placed layouts, sign-off's layout and timing checks on both routed layouts, and equivalence of both levels' last netlists, in parallel chains (`scripts/run_steps.sh`) |
| `make signoff` | `make signoff-original` (every level to GDS, one whole sign-off run a level, and beside them the floorplan check, flat timing, the clock across the levels, scan shift, the four-state reset, reset edges and equivalence), then `make signoff-kit-update` (the ECO, its sign-off and its checks) |
| `make bench` | The twelve bench runs in Verilator |
| `make bench-pending` | The bench runs that `signoff/pending` lists as known misses, each of which must still fail |
| `make synth-slice`, `make synth-top` | Synthesis of each level |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice`, `final-slice` | The slice's layout stages, each rerun only when its inputs' content changes |
| `make views-slice` | The slice's LEF, Liberty, netlist and SPEF, from its routed database once it has one |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | The top's layout stages |
| `make handoff` | The hand-off views of both levels in `build/handoff/` |
| `make check-layout-rdc_slice`, `check-layout-rdc_top` | Sign-off's layout and timing checks on each routed level |
| `make check-floorplan` | The floorplan, scan, SLVT, channel and outline check of both placed levels |
| `make check-floorplan-cases` | The same check on the bad layouts of `tests/cases/floorplan`, each of which must fail as its case says |
| `make hold-cells`, `make hold-cells-top` | The hold repair's cells of each routed level by class, with area and power |
| `make unit-cells` | Cells and registers of each unit of both levels (`doc/plan.rst`, Cells by unit) |
| `make flat-timing`, `make clock-levels` | Flat timing of the top with every slice's netlist and parasitics, and the clock's insertion and skew across the levels |
| `make equivalence-slice`, `make equivalence-top` | Equivalence of each level's last netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | Scan shift simulation through every chain |
| `make reset-x`, `make reset-edges` | The four-state simulation in which no control output is unknown after reset, and the edges at which each level's ports go quiet in reset |
| `make check-mutants-rdc_slice`, `check-mutants-rdc_top` | Sign-off's mutant check of each level (about 12 and 26 minutes) |
| `make raised-trial` | Flat timing and the clock of the routed layouts with the kit update's wire capacitance, before the ECO |
| `make eco` | The kit-update ECO on both levels' routed databases, in the flow variant `kit_update` (`make eco-slice`, `eco-views-slice`, `eco-top` for its steps) |
| `make check-banned` | Fails if either ECO layout holds a cell that the kit update bans |
| `make flat-timing-eco`, `make clock-levels-eco` | Flat timing and the clock across the levels after the ECO, at the raised capacitance |
| `make signoff-rdc_slice_eco`, `signoff-rdc_top_eco` | Sign-off of each level after the ECO (`signoff/*_eco.toml`), with the original layout as frozen start |
| `make handoff-eco` | The hand-off views of both levels after the ECO in `build/handoff/kit_update/` |
| `make model` | The two Murphi models (needs the `rumur` package), outside CI |

## Closed and open

Closed: both levels' sign-off (R19 and T17, SIGNOFF PASS), with scan shift through every chain, equivalence, the
four-state reset simulation, flat timing and the clock across the levels passing on the same layouts; the specification, interface and review documents, the Murphi models, the full RTL of both levels, the
self-checking bench (twelve runs, all passing, also on both levels' netlists from random start states), coverage and
mutants of both levels with every survivor answered (`runs/mutants.rst`),
the slice's floorplan, clock tree and route (`runs/slice_route.rst`), the supply grids of both levels, the routed
timing and slew repair, the top's clock trunk and route (`runs/top_route.rst`), GDS of both levels, hand-off views,
flat timing and the clock across the levels on T17 (`runs/flat_timing.rst`), the raised-capacitance trial
(`runs/kit_update_trial.rst`), and the kit-update ECO's scripts with their own checks (`runs/kit_update.rst`).

Open, with the reason:
- The slice's routed setup moves between -2 and +28 ps over runs that differ only in their grid, repair settings or
  one gate of RTL (R19 +23.3 ps, R18 +27.9 ps). The queue-state reads into the line table's clock gates are its
  longest paths. Hold inside a slice has 4.0 ps (R19).
- The slice's memories are clocked about 20 ps after its registers, so the spread from the first register to the
  last memory clock pin is 47.3 ps at the slow corner with the late derate on every pin (R19), over the plan's 45 ps
  share of the slice's tree; the registers alone spread 27.6 ps, and the skew across the levels is 60.8 ps of 120.
- The slice's own drc check did not report the M4 faults at its memories that the top's found (sampled windows and
  empty memory layouts); they are cleared in R19's grid, and only the top's run judges them.
- The kit-update ECO was built and checked on R18 and T16, before the grid fix. It is to be built again on R19 and
  T17 (`make eco`), and signed off whole at both levels (`make signoff-rdc_slice_eco signoff-rdc_top_eco`). The ECO
  sign-off configurations hold the same limits as the originals and compare with them as frozen start.
- The slice's assertions judge the random start state before the slice's reset register has taken the reset; the
  bench turns them off until the fifth edge of the first reset.
