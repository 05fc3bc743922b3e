# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Placed top level, seven slices (run T5)](runs/rdc_top_placed.png)

The design is **not signed off**. It is synthesized and placed at both levels. Clock trees, routing, GDS and the full
sign-off run are not done yet.

## Targets and results

Figures come from commit `da55300` and the runs named. Placed timing is at the slow corner with 5% on-chip
variation and the specification's uncertainty, on estimated wires with ideal clocks, before any timing repair.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` | met |
| Hit latency | at most 11 cycles | 9 | bench `+test=hit_latency` | met |
| Slice setup slack, placed | 0 ps (placement aim -48 ps) | -135.9 ps | S4 (RTL at `991f60b`) | open |
| Top setup slack, placed | 0 ps (placement aim -48 ps) | -243.2 ps | T5 | open |
| Clock insertion and skew | 650 ps, 120 ps | not measured | no clock tree yet | open |
| SLVT share | at most 28% | slice 4.0%, top 0.9% | synthesis | met at synthesis |
| Slice utilization | starts at 62% | 62% at floorplan, 68% placed | S4 | met |
| Channels between slices | at most 12 um | 11.88 um | T5 | met |
| Die outline | 2:1, wider than tall | 741.5 x 370.7 um | T5 | met |
| Layers | slices M1 to M5, top M1 to M7 | not routed | | open |
| IR drop | 1% slice, 2% top | not measured | | open |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PARTIAL (lock, design, bench, early) | `make check` | open |

The slice's worst placed path (write stage to the 512 refill-wanted bits) has since been registered in the RTL, and
trial synthesis of that RTL gives -30 ps on its worst internal path. The slice has not been placed again since that
change. The top's RTL was also re-pipelined after run T5 and has not been placed again.

## Size

The first synthesis gave 37,250 cells for `rdc_slice` and 74,493 for `rdc_top` at eight slices, or 372,500 in all.
At seven slices the top is about 69,900 cells and the whole design about 330,500, the nearest to the planned 312,000
of the counts that five to eight slices give, so `SLICES` is 7 (3,584 queues, 70 SRAM macros). The current RTL
synthesizes to 37,892 cells for the slice and 70,169 for the top.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, Verilator, and the team's
synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs packages, then `make check` |
| `make check` | Lock, design and bench of both levels in sign-off, synthesis of both levels, and the early sign-off of each synthesized netlist |
| `make bench` | The twelve bench runs in Verilator |
| `make synth-slice`, `make synth-top` | Synthesis of each level |
| `make place-slice`, `make place-top` | Floorplan, power grid, scan and placement of each level |
| `make check-floorplan` | The floorplan and scan target check of both placed levels |
| `make eqcheck-slice`, `make eqcheck-top` | Equivalence of each level's last netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | Scan shift simulation through every chain |
| `make reset-x` | The four-state simulation in which no control output is unknown after reset |
| `make model` | The two Murphi models (needs the `rumur` package), outside CI |

## Closed and open

Closed in this state: the specification (`doc/plan.rst`, `doc/interface.rst`, the slice and top chapters), the
review table (`doc/design_review.rst`), the integration notes, the Murphi models of the queue protocol and the
queue-state pipeline, the full RTL of both levels, the self-checking bench with all twelve runs passing, synthesis of
both levels, placement of both levels on a designed floorplan, and the project's equivalence, scan shift and reset
checks (each passing on the placed databases of 11:14 and 11:26, and each seen to fail on a broken input).

Open:
- Placed setup slack of both levels is outside the -48 ps aim (see above). Both levels need placing again on the
  current RTL.
- Clock trees, routing, GDS, hand-off views and the full `signoff run` at both levels.
- The four-state simulator reports a failed assertion in `rdc_response_output` before the slice reset arrives.
- Coverage and mutants are not yet in CI.
- `doc/plan.rst` still derives the floorplan for eight slices and the plan's 32,000-cell top estimate.
- The equivalence, scan shift and reset checks, the placement and the floorplan check are not yet steps of
  `make check`.
- Bench runs take 37 to 44 s together against sign-off's 40 s guideline.
