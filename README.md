# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Top level after routing (run T12), seven slices in two rows](runs/rdc_top_final.png)

The design is **not signed off**. The RTL is frozen, with the slice at 175.7 x 141.0 um and the die at
742.9 x 371.4 um (`doc/plan.rst`, RTL freeze). Both levels are routed to GDS without a router fault.
The slice's whole sign-off run passes every check but its static supply drop (1.35% against 1%). The top's whole run
passed every check that it reached but its drop (2.17% against 2%); its DRC and record were still running when the
session ended. Both drops stand in `signoff/pending`. `make check`, the CI test, passes every one of its 29 steps.

## Targets and results

Figures come from commit `24b025c` and the runs named (`runs/runs.rst`). Routed figures are sign-off's, at the slow
corner for setup and the fast one for hold, with 5% on-chip variation and the specification's uncertainty, on its
own extraction of the routed layout.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` | met |
| Hit latency | at most 11 cycles | 10 | bench `+test=hit_latency` | met |
| Slice setup and hold, routed | 0 ps | +13.1 ps, hold +2.8 ps, in both modes | R9 (sign-off) | met |
| Top setup and hold, routed | 0 ps | +43.8 ps, hold +8.2 ps, in both modes | T12 (sign-off) | met |
| Flat setup and hold across the hierarchy | 0 ps | setup +9.7 ps and hold +4.0 ps in func, setup +461.5 ps and hold +4.0 ps in shift | T12 with R9 (`make flat-timing`) | met |
| Slice clock tree | 280 ps, 45 ps skew | registers 253 to 283 ps (skew 30 ps), memories 265 to 302 ps | R9 | memories 22 ps over |
| Clock insertion and skew across levels | 650 ps, 120 ps | 525 to 609 ps (skew 83 ps) slow, 324 to 374 ps (skew 50 ps) fast | T12 with R9 (`make clock-levels`) | met |
| SLVT share | at most 28% | slice 8.4%, top 2.9% | R9, T12 (`make check-floorplan`) | met |
| Slice utilization | starts at 62% | 62.0% at floorplan, 72% routed | R9 | met |
| Channels between slices | at most 12 um | 11.86 to 11.92 um | T12 | met |
| Die outline | 2:1, wider than tall | 742.9 x 371.4 um | T12 | met |
| Routing | slices M1 to M5, top M1 to M7, no fault | no router fault, sign-off's routing, DRC and LVS pass on the slice | R9, T12 | met |
| IR drop | 1% slice, 2% top | slice 1.35%, top 2.17% (VSS) | R9, T12 (sign-off) | open |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 99.9% and 99.7% | `make check` | met |
| Mutants | 26 of 30 and 14 of 20 | slice 27/30 and 18/20, top 27/30 and 19/20 | `make check` | met |
| Sign-off | SIGNOFF PASS at every level | slice: all checks pass but `ir`; top: every check reached passes but `ir`, DRC not yet run | `make signoff` | open |

## Size

The first synthesis gave 37,250 cells for `rdc_slice` and 74,493 for `rdc_top` at eight slices, or 372,500 in all.
Seven slices come nearest the planned 312,000, so `SLICES` is 7 (3,584 queues, 70 SRAM macros). At this commit
synthesis gives 37,648 cells for the slice and 72,614 for the top, about 336,200 in all.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, Verilator, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs packages, then `make check` (about 75 minutes) |
| `make check` | Sign-off's lock, design and bench of both levels, synthesis, layout to GDS of both levels with sign-off's layout and timing checks, the floorplan check, early sign-off on both placed layouts, flat timing and the clock across the levels, equivalence, scan shift, the four-state reset checks, coverage and mutants of both levels |
| `make signoff` | Every level to GDS, one whole sign-off run a level, and the project's own checks |
| `make bench` | The twelve bench runs in Verilator |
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
routed timing repair, the top's clock trunk and route (`runs/top_route.rst`), GDS of both levels, hand-off views,
flat timing and the clock across the levels (`runs/flat_timing.rst`), and the slice's whole sign-off run but for
its supply drop.

Open, with the reason:
- The slice's static drop on VSS is 1.35% against its 1% share: rows that end at a register file's halo are fed
  from one side only. A 5.4 um strap pitch left detailed routing without convergence, and moving the memory clock
  buffers moved the drop elsewhere (`runs/slice_route.rst`, R5 to R8). Straps at the macros' sides are the next try.
- The slice's routed setup is met with 13 ps in hand, and runs that differ only in cell places ranged from -16 to
  +13 ps. The queue-state reads into the line table's clock gates are the slice's longest paths.
- The memories' clock arrives up to 302 ps inside the slice, 22 ps over the plan's 280 ps share; the total across
  the levels is within 650 ps.
- Placed top setup is -303 ps (the request arbiter's ring register placed 310 um from its adders); the tree's and
  global routing's repairs bring the top to +36 ps before detailed routing.
- The top's static drop on VSS is 2.17% against its 2% share, at slice 2's supply pins, through the top's M8 and M9
  mesh (10.8 um and 21.6 um pitch) down to the slices' M5 straps. With the slice's drop the two levels use 3.5% of the
  specification's 3%.
- The kit-update ECO and its sign-off are not done.
- The slice's assertions judge the random start state before the slice's reset register has taken the reset; the
  bench turns them off until the fifth edge of the first reset.
