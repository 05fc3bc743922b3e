# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Top level after routing (run T16), seven slices in two rows](runs/rdc_top_final.png)

The slice is **signed off**: its whole sign-off run on R18 gave SIGNOFF PASS. The top is **not signed off** yet. The
RTL was frozen with the slice at 175.7 x 141.0 um and the die at 742.9 x 371.4 um (`doc/plan.rst`, RTL freeze), and
has changed once since, for a failing bench run: a queue with parked packets now keeps its refill request while the
slice is disabled (review row 19). Both levels are routed to GDS without a router fault. The slice's slew misses of
R14 were cleared by delay cells for the tree's hold repair, a rule that keeps each register's clock leaf near it, and
a routed slew repair stage (`runs/slice_route.rst`). The top on R18's views (T16) passed 21 checks of a whole
sign-off run, slack and drop among them, before the run was ended in DRC, which checks about 550 windows of the top
and takes several hours. Four checks of that run timed out in the constraint audit. With the top's time-outs now
tripled, a run of those four alone passed them (`runs/top_route.rst`).

## Targets and results

Layout figures come from commit `9918a2c` and the runs named (`runs/runs.rst`); later commits change only the bench
and the records. Routed figures are sign-off's, at the slow corner for setup and the fast one for hold, with 5%
on-chip variation and the specification's uncertainty, on its own extraction of the routed layout.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` | met |
| Hit latency | at most 11 cycles | 10 | bench `+test=hit_latency` | met |
| Slice setup and hold, routed | 0 ps | setup +27.9 ps, hold +5.6 ps, in both modes | R18 (whole sign-off run) | met |
| Slice slew and capacitance | 320 ps | worst 313.3 ps at the slow corner, clock 47.0 ps at TT (limit 60 ps) | R18 (whole sign-off run) | met |
| Top setup and hold, routed | 0 ps | setup +9.0 ps, hold +6.9 ps, in both modes | T16 (sign-off, slack check) | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +2.6 ps and hold +6.1 ps in func, setup +725.2 ps and hold +6.1 ps in shift | T16 with R18 (`make flat-timing`) | met |
| Slice clock tree | 280 ps, 45 ps skew | registers 258 to 292 ps (skew 34 ps), memories 277 to 303 ps, after the tree with estimated wires | R18 | up to 23 ps over |
| Clock insertion and skew across levels | 650 ps, 120 ps | 546.7 to 622.5 ps (skew 75.8 ps) slow, 335.8 to 391.5 ps (skew 55.6 ps) fast | T16 with R18 (`make clock-levels`) | met |
| SLVT share | at most 28% | slice 8.9%, top 3.0% of placed cells | R18, T16 (`make check-floorplan`) | met |
| Slice utilization | starts at 62% | 62.0% at floorplan, 71% routed | R18 | met |
| Channels between slices | at most 12 um | 11.85 to 11.91 um | T16 (`make check-floorplan`) | met |
| Die outline | 2:1, wider than tall | 742.9 x 371.5 um | T16 | met |
| Routing | slices M1 to M5, top M1 to M7, no fault | no router fault; sign-off's routing passes at both levels | R18, T16 (the top's in `make check` on a clean build of `f7339c3`, same DEF) | met |
| IR drop | 1% slice, 2% top | slice 0.47% (VDD), 0.44% (VSS); top 1.21% (VDD), 0.94% (VSS) | R18, T16 (sign-off) | met |
| Coverage | 90% of lines and branches | slice 100% and 99.7% | R18 (whole sign-off run) | met |
| Mutants | 26 of 30 and 14 of 20 | slice 27/30 and 19/20, top 28/30 and 19/20 | `--only mutants` runs (`runs/mutants.rst`) | met |
| Sign-off | SIGNOFF PASS at every level | slice: PASS (R18); top: 21 checks pass in a whole run and 5 more in runs of their own, DRC and levels not finished (T16) | `make signoff` | slice met, top open |

## Size

The first synthesis gave 37,250 cells for `rdc_slice` and 74,493 for `rdc_top` at eight slices, or 372,500 in all.
Seven slices come nearest the planned 312,000, so `SLICES` is 7 (3,584 queues, 70 SRAM macros). At this commit
synthesis gives 37,658 cells for the slice and 72,614 for the top, about 336,200 in all.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, Verilator, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs packages, then `make check` (about 75 minutes) |
| `make check` | Sign-off's lock, design and bench of both levels, synthesis, layout to GDS of both levels with sign-off's layout and timing checks, the floorplan check, early sign-off on both placed layouts, flat timing and the clock across the levels, equivalence, scan shift, the four-state reset checks, coverage and mutants of both levels |
| `make signoff` | Every level to GDS, one whole sign-off run a level, and the project's own checks |
| `make bench` | The twelve bench runs in Verilator |
| `make bench-pending` | The bench runs that `signoff/pending` lists as known misses, each of which must still fail |
| `make synth-slice`, `make synth-top` | Synthesis of each level |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice`, `final-slice` | The slice's layout stages, each rerun only when its inputs' content changes |
| `make views-slice` | The slice's LEF, Liberty, netlist and SPEF, from its routed database once it has one |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | The top's layout stages |
| `make handoff` | The hand-off views of both levels in `build/handoff/` |
| `make check-layout-rdc_slice`, `check-layout-rdc_top` | Sign-off's layout and timing checks on each routed level |
| `make check-floorplan` | The floorplan, scan, SLVT, channel and outline check of both placed levels |
| `make flat-timing`, `make clock-levels` | Flat timing of the top with every slice's netlist and parasitics, and the clock's insertion and skew across the levels |
| `make eqcheck-slice`, `make eqcheck-top` | Equivalence of each level's last netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | Scan shift simulation through every chain |
| `make reset-x`, `make reset-edges` | The four-state simulation in which no control output is unknown after reset, and the edges at which each level's ports go quiet in reset |
| `make check-mutants-rdc_slice`, `check-mutants-rdc_top` | Sign-off's mutant check of each level (about 12 and 26 minutes) |
| `make model` | The two Murphi models (needs the `rumur` package), outside CI |

## Closed and open

Closed: the specification, interface and review documents, the Murphi models, the full RTL of both levels, the
self-checking bench (twelve runs, all passing, also on both levels' netlists from random start states), coverage and
mutants of both levels with every survivor answered (`runs/mutants.rst`), the slice's sign-off (R18, SIGNOFF PASS,
`runs/signoff.csv`), the slice's floorplan, clock tree and route (`runs/slice_route.rst`), the supply grids of both
levels, the routed timing and slew repair, the top's clock trunk and route (`runs/top_route.rst`), GDS of both
levels, hand-off views, and flat timing and the clock across the levels on T16 (`runs/flat_timing.rst`).

Open, with the reason:
- The top has no whole sign-off run to its end. T16's run passed 21 checks, and sdc, exceptions, constrained and
  clocks timed out after 60 minutes in the constraint audit on a loaded machine. `signoff/rdc_top.toml` now triples
  the time-outs, and a run of those four alone passed them. DRC samples a fifth of the top's 10 um windows (about
  550) and was ended after 119 of them, so the top's DRC and levels checks have no verdict on T16 (routing passed in
  `make check` on the same DEF). At that rate DRC alone takes over three hours, so the next whole run is started
  with the machine to itself.
- Flat setup across the hierarchy has 2.6 ps to spare (T16 with R18), on the path from a slice's steering queue in
  the top into that slice's request register.
- The slice's routed setup moved between -2 and +27 ps over runs that differ only in their grid, repair settings or
  one gate of RTL. The queue-state reads into the line table's clock gates are its longest paths.
- The slice's clock arrives at registers in 258 to 292 ps and at the memories in 277 to 303 ps after the tree (R18,
  estimated wires, slow corner with derates), up to 23 ps over the plan's 280 ps share. The total across the levels
  is within 650 ps (622.5 ps).
- The whole sign-off runs of R18 and T16 were made with the bench before the two line eviction cases that answer
  mutants; the mutant figures after them come from `--only mutants` runs.
- The kit-update ECO and its sign-off are not done.
- The slice's assertions judge the random start state before the slice's reset register has taken the reset; the
  bench turns them off until the fifth edge of the first reset.
