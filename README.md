# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Top level after routing (run T15), seven slices in two rows](runs/rdc_top_final.png)

The design is **not signed off**. The RTL was frozen with the slice at 175.7 x 141.0 um and the die at
742.9 x 371.4 um (`doc/plan.rst`, RTL freeze), and has changed once since, for a failing bench run: a queue with
parked packets now keeps its refill request while the slice is disabled (review row 19). Both levels are routed to
GDS without a router fault. The supply drop, which failed at both levels, now passes: strap pairs beside the slice's
macros took the slice from 1.35% to 0.45% (R11), and an M8 mesh laid to the slice rows took the top from 2.17% to
1.17% (T13). The slice built on the fixed RTL (R14) meets setup and hold but misses the slew limit on five pins,
which stand in `signoff/pending`. The top on its views (T15) passes sign-off's layout and timing checks.

## Targets and results

Figures come from commit `24aa0e9` and the runs named (`runs/runs.rst`). Routed figures are sign-off's, at the slow
corner for setup and the fast one for hold, with 5% on-chip variation and the specification's uncertainty, on its
own extraction of the routed layout.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` | met |
| Hit latency | at most 11 cycles | 10 | bench `+test=hit_latency` | met |
| Slice setup and hold, routed | 0 ps | +27.1 ps, hold +3.4 ps, in both modes | R14 (sign-off) | met |
| Slice slew | 320 ps | 5 pins over at the slow corner, worst 520 ps | R14 (sign-off) | open |
| Top setup and hold, routed | 0 ps | +21.2 ps, hold +5.4 ps, in both modes | T15 (sign-off) | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +9.7 ps and hold +4.0 ps in func, setup +461.5 ps and hold +4.0 ps in shift | T12 with R9 (`make flat-timing`); not yet read on T15 | met on T12 |
| Slice clock tree | 280 ps, 45 ps skew | registers 253 to 283 ps (skew 30 ps), memories 265 to 302 ps | R9 | memories 22 ps over |
| Clock insertion and skew across levels | 650 ps, 120 ps | 525 to 609 ps (skew 83 ps) slow, 324 to 374 ps (skew 50 ps) fast | T12 with R9 (`make clock-levels`); not yet read on T15 | met on T12 |
| SLVT share | at most 28% | slice 5.5%, top 0.6% at synthesis | synthesis of `24aa0e9` | met |
| Slice utilization | starts at 62% | 62.0% at floorplan, 72% routed | R14 | met |
| Channels between slices | at most 12 um | 11.86 to 11.92 um | T12 (same floorplan in T15) | met |
| Die outline | 2:1, wider than tall | 742.9 x 371.4 um | T15 | met |
| Routing | slices M1 to M5, top M1 to M7, no fault | no router fault, sign-off's routing passes at both levels | R14, T15 | met |
| IR drop | 1% slice, 2% top | slice 0.60% (VDD), 0.42% (VSS); top 1.16% (VDD), 1.17% (VSS) | R14, T13 (sign-off) | met |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 99.9% and 99.7% | `make check` | met |
| Mutants | 26 of 30 and 14 of 20 | slice 27/30 and 18/20, top 27/30 and 19/20 | `make check` | met |
| Sign-off | SIGNOFF PASS at every level | slice: slew open (R14); top: layout and timing checks pass (T15), no whole run yet | `make signoff` | open |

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
mutants of both levels, the slice's floorplan, clock tree and route without a fault (`runs/slice_route.rst`), the
supply grids of both levels, the routed timing repair, the top's clock trunk and route (`runs/top_route.rst`), GDS of
both levels, hand-off views, and flat timing and the clock across the levels on T12 (`runs/flat_timing.rst`).

Open, with the reason:
- The slice's slew misses the limit on five pins in R14 (worst 520 ps against 320 ps). They are repair buffers and
  scan nets of the reorder buffer's fields that legalization moved up to 49 um from their drivers, out of the crowded
  column between bank 1 and the reorder buffer. R13, the same flow on the RTL before the refill fix, passed every
  layout and timing check. Keeping those buffers near their drivers is the next fix (`runs/slice_route.rst`, R14).
- No whole sign-off run of T15 has been recorded, so `runs/signoff.csv` has no top row. The top's drop comes from
  T13, which has the grid that the flow now builds.
- Flat timing and the clock across the levels were last read on T12 with R9; `make check` reads them on the current
  layouts.
- The slice's routed setup moved between -2 and +27 ps over runs that differ only in their grid, repair settings or
  one gate of RTL. The queue-state reads into the line table's clock gates are its longest paths.
- The memories' clock arrives up to 302 ps inside the slice (R9), 22 ps over the plan's 280 ps share; the total
  across the levels is within 650 ps.
- The kit-update ECO and its sign-off are not done.
- The slice's assertions judge the random start state before the slice's reset register has taken the reset; the
  bench turns them off until the fifth edge of the first reset.
