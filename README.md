# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Slice after global routing (run G11)](runs/rdc_slice_grt.png)

The design is **not signed off**, and the RTL is not frozen. Both levels are synthesized and placed. The slice has a
clock tree and routes globally and in detail, but its detailed route still ends with two to seven faults, so it has
no extracted timing, GDS or full sign-off run. The top has no clock tree yet.

## Targets and results

Figures come from commit `429b0c9` and the runs named (`runs/runs.rst`). Placed timing is at the slow corner with
5% on-chip variation and the specification's uncertainty, on estimated wires with ideal clocks, before timing repair.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` | met |
| Hit latency | at most 11 cycles | 10 | bench `+test=hit_latency` | met |
| Slice setup slack, placed | 0 ps (placement aim -48 ps) | +25.5 ps | S5 | met |
| Slice setup and hold after the clock tree | 0 ps | +33.0 ps, hold +6.0 ps | C3 | met |
| Slice setup slack, global route | 0 ps | -77.6 ps, TNS -39.8 ns | G11 | open |
| Top setup slack, placed | 0 ps (placement aim -48 ps) | -102.9 ps, TNS -0.63 ns | T9 | open |
| Slice clock tree | 280 ps, 45 ps skew | registers 243 to 273 ps (skew 30 ps), memories to 323 ps | C3 | memories open |
| Clock insertion and skew across levels | 650 ps, 120 ps | not measured | no top tree | open |
| SLVT share | at most 28% | slice 10.3%, top 6.9% | S5, T9 | met |
| Slice utilization | starts at 62% | 62.0% at floorplan, 72% after global route | S5, G11 | met |
| Channels between slices | at most 12 um | 11.88 um | T9 | met |
| Die outline | 2:1, wider than tall | 742.9 x 371.4 um | T9 | met |
| Routing | slices M1 to M5, top M1 to M7, no fault | slice routed on M2 to M5 with 2 to 7 faults left | R1 | open |
| IR drop | 1% slice, 2% top | not measured | | open |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 99.9% and 99.7% | `make check` | met |
| Mutants | 26 of 30 and 14 of 20 | slice 25/30 and 17/20, top 27/30 and 19/20 | `make check-mutants-*` | slice open |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PARTIAL (lock, design, bench, coverage, early) | `make check` | open |

## Size

The first synthesis gave 37,250 cells for `rdc_slice` and 74,493 for `rdc_top` at eight slices, or 372,500 in all.
Seven slices come nearest the planned 312,000, so `SLICES` is 7 (3,584 queues, 70 SRAM macros). At this commit
synthesis gives 37,658 cells for the slice and 72,505 for the top, about 336,100 in all.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, Verilator, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs packages, then `make check` (about 40 minutes) |
| `make check` | Sign-off's lock, design and bench of both levels, synthesis and placement of both levels, the floorplan check, early sign-off on both placed layouts, the slice's equivalence, scan shift of both levels, the four-state reset check and coverage of both levels |
| `make bench` | The twelve bench runs in Verilator |
| `make synth-slice`, `make synth-top` | Synthesis of each level |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice`, `final-slice` | The slice's layout stages, each rerun only when its inputs' content changes |
| `make views-slice` | The slice's LEF and Liberty views, from its routed database once it has one |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | The top's layout stages |
| `make check-floorplan` | The floorplan, scan, SLVT and outline check of both placed levels |
| `make eqcheck-slice`, `make eqcheck-top` | Equivalence of each level's last netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | Scan shift simulation through every chain |
| `make reset-x` | The four-state simulation in which no control output is unknown after reset |
| `make check-mutants-rdc_slice`, `check-mutants-rdc_top` | Sign-off's mutant check of each level (20 to 30 minutes each) |
| `make model` | The two Murphi models (needs the `rumur` package), outside CI |

## Closed and open

Closed: the specification, interface and review documents, the Murphi models, the full RTL of both levels with
registered packet inputs, slice inputs and `fr_ready`, the self-checking bench (twelve runs, all passing), coverage in
CI, synthesis and placement of both levels in CI with the floorplan check and early sign-off, the slice floorplan that
routes (`runs/slice_route.rst`), the slice's clock tree, and the scripted route ECO that takes the router's last faults
from 181 to a handful.

Open, with the reason:
- The slice's detailed route ends with two to seven faults at register-file pins that lie on the macros' own supply
  stripes and among the packet pins under the parking macro. Repeated ECO rounds move them but do not remove them.
  The extractor refuses a layout with a short, so the slice has no routed timing, no GDS and no full `signoff run`.
- Global-route setup of the slice is -77.6 ps (queue-state reads into the line table and its clock gates).
- The top's tree builder stops (`CTS-0900`) with the slices' clock pins as sinks. The plan's trunk needs its own
  script, and the top's routing waits for it (`runs/top_floorplan.rst`).
- Placed top setup is -102.9 ps: the doorbell data register drives all seven slices from one place, and slice 1's read
  requests and slice 0's responses cross about 400 to 550 um to their buffers.
- `make eqcheck-top` ends inconclusive (no relation between registers found within 1,200 s) on the current top RTL,
  so it is not a step of `make check`. It passed on the top RTL of an earlier commit.
- The slice's mutant check catches 25 of 30 (26 needed). The survivors and why no short test reaches them are listed
  in the commit messages of the bench.
- The SLVT and die-outline checks of `scripts/check_floorplan.tcl` have not yet been seen to fail on a bad input.
- Flat timing across the hierarchy, skew and insertion across levels, IR drop, the hand-off views target and the RTL
  freeze are not done.
