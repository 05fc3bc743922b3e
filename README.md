# Temuka-RDC

Temuka-RDC is the receive descriptor prefetch cache of a 2x400GbE RDMA NIC. It hands each arriving packet the next
receive descriptor of its queue, keeps up to four descriptors of each active queue on chip, fetches more from host
memory ahead of use, and parks packets whose queue is empty until a refill lands. It is built for the ASAP7 kit at
1.05 GHz as one top level, `rdc_top`, with seven copies of one hardened slice, `rdc_slice` (512 queues and ten SRAM
macros each).

![Top level after routing (run T18), seven slices in two rows](runs/rdc_top_final.png)

## Release 1.0

Release 1.0's figures come from commit `1e91fae`, and it is not tagged. In an empty build folder `make final-slice`,
`views-slice`, `final-top` and `eco` built both levels of both releases, and whole sign-off runs of each level ran on
them, with the flags that the table gives (`runs/assertion_arming.rst`). Every figure that the release run of
`c925fbe` (`runs/release_1_0.rst`) also gave is the same, and its synthesized netlists are the same byte for byte.

| Release | Kit | Slice | Top | Sign-off |
|---|---|---|---|---|
| Original | the installed ASAP7 | R25 | T18 (on R25's views) | `rdc_slice` SIGNOFF PASS (29 checks, `--release`); `rdc_top` SIGNOFF PASS (30 checks, `--release`) |
| Kit update | the update of the plan (banned cells, wire capacitance +8% on M1 to M5 and +5% on M6 and M7) | U3, the ECO of R25 | U4, the ECO of T18 on U3's views | `rdc_slice_eco` SIGNOFF PASS (30 checks, `--release`); `rdc_top_eco` SIGNOFF PASS (31 checks, `--release`, after a first run that wrote its record) |

R25 and T18 are byte for byte the layouts of the clean sign-off run of `774bf5a` (`runs/clean_signoff.rst`). The
ECO (`make eco`, `runs/kit_update.rst`) replaces banned cells, repairs timing at the raised capacitance by sizing and
buffers on the routed databases, and keeps the outline, pins, logic and clock tree, which its sign-off checks against
the original layouts. `make handoff` and `make handoff-eco` write each release's hand-off set, and
`doc/integration.rst` is the guide for the chip's integration.

## Targets and results

Routed figures are sign-off's, at the slow corner for setup and the fast one for hold, with 5% on-chip variation and
the specification's uncertainty, on its own extraction of the routed layout (the update's rules for the kit update).
Both columns come from the runs of `1e91fae`.

| Target | Specification | Original (R25, T18) | Kit update (U3, U4) | Status |
|---|---|---|---|---|
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | 2,000 on U3's netlist (sign-off's gate-level runs of the bench, four draws each) | met |
| Completion beats per 1,000 cycles | at least 1,000 | 1,000 | 1,000 on U3's netlist | met |
| Hit latency | at most 11 cycles | 10 | 10 on U3's netlist | met |
| Slice setup and hold, routed, both modes | 0 ps | setup +34.6 ps, hold +7.8 ps | setup +27.6 ps, hold +7.9 ps | met |
| Slice slew and capacitance | 320 ps | worst slew 265.5 ps | worst slew 286.0 ps | met |
| Top setup and hold, routed, both modes | 0 ps | setup +30.6 ps, hold +8.9 ps; worst slew 303.6 ps | setup +27.4 ps, hold +9.4 ps; worst slew 305.4 ps | met |
| Flat setup and hold across the hierarchy (`make flat-timing`, `flat-timing-eco`) | 0 ps | setup +28.6 ps and hold +8.5 ps in func, setup +746.3 ps and hold +8.5 ps in shift | setup +11.0 ps and hold +8.6 ps in func, setup +744.1 ps and hold +8.6 ps in shift | met |
| Clock insertion and skew across levels (`make clock-levels`, `clock-levels-eco`) | 650 ps, 120 ps | 521.7 to 581.9 ps (skew 60.2 ps) slow, 326.2 to 363.5 ps (skew 37.2 ps) fast | 531.8 to 591.0 ps (skew 59.2 ps) slow, 332.6 to 370.4 ps (skew 37.8 ps) fast; of the 10 ps kept back for the update, 0 used at SS and 0.6 ps at FF | met |
| Slice clock tree | the plan's 280 ps and 60 ps share | sinks 216.2 to 262.3 ps after the slice's clock pin (46.1 ps) | 219.9 to 267.2 ps (47.3 ps) | met |
| SLVT share, final layouts (`make slvt-share`, `slvt-share-eco`) | at most 28% | slice 14.0%, top 8.4% | slice 13.9%, top 8.4% | met |
| Banned cells (`make check-banned`) | none after the ECO | 17 SLVT scan flops in the slice, which the original kit allows | none at either level (the 17 flops now LVT) | met |
| Slice utilization | starts at 62% | 62.0% at floorplan, 70% routed | unchanged | met |
| Channels between slices | at most 12 um | 11.85 to 11.91 um | unchanged | met |
| Die outline | 2:1; slice 24,800 um2 and die 276,000 um2 at most | 742.9 x 371.5 um (275,974 um2); slice 175.7 x 141.0 um (24,782 um2) | unchanged (sign-off's frozen check) | met |
| Routing and DRC | slices M1 to M5, top M1 to M7, no fault | no router fault and no DRC violation at either level | no router fault and no DRC violation at either level | met |
| IR drop | 1% slice, 2% top | slice 0.50% (VDD), 0.46% (VSS); top 1.41%, 1.37% | slice 0.52% (VDD), 0.46% (VSS); top 1.41%, 1.38% | met |
| Coverage | 90% of lines and branches | slice 100% and 99.7%, top 99.9% and 99.7% | slice 100% and 99.7%, top 99.9% and 99.7% | met |
| Mutants | 26 of 30 and 14 of 20 | slice 27/30 and 19/20, top 28/30 and 19/20 | slice 27/30 and 19/20, top 28/30 and 19/20 | met |
| Scan shift through every chain, equivalence (`make scan-shift-*`, `equivalence-*`, and their `-eco` runs) | pass | 4 + 37 chains; both levels proved | 4 + 37 chains; both levels proved (`make scan-shift-eco`, `equivalence-eco`) | met |
| Four-state reset and reset edges (`make reset-x`, `reset-edges`) | pass | pass (9 of 9 edges) | same RTL and synthesized netlists | met |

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
| `make signoff` | `make signoff-original` (every level to GDS, one whole sign-off run a level, and beside them the floorplan check, the SLVT share, flat timing, the clock across the levels, scan shift, the four-state reset, reset edges and equivalence), then `make signoff-kit-update` (the ECO, its whole sign-off runs, and the banned cells, SLVT share, flat timing, clock, scan shift and equivalence of its layouts). `SIGNOFF_FLAGS` passes `--record` or `--release` to the runs, and `SIGNOFF_ECO_FLAGS` to those after the ECO |
| `make bench` | The thirteen bench runs in Verilator: sign-off's twelve and `scan_shift`, a shift and both resets in traffic |
| `make bench-pending` | The bench runs that `signoff/pending` lists as known misses, each of which must still fail |
| `make synth-slice`, `make synth-top` | Synthesis of each level |
| `make place-slice`, `cts-slice`, `grt-slice`, `route-slice`, `final-slice` | The slice's layout stages, each rerun only when its inputs' content changes |
| `make views-slice` | The slice's LEF, Liberty, netlist and SPEF, from its routed database once it has one |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | The top's layout stages |
| `make handoff` | The original kit's hand-off set in `build/handoff/original/`, with the GDS, netlists, SPEF, SDC by mode and sign-off timing reports of both levels and the slice's LEF and Liberty |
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
| `make slvt-share`, `slvt-share-eco`, `check-slvt-broken` | The SLVT share of each level's final layout, before and after the ECO, and the same count on `tests/cases/slvt_share_over.def`, which must fail |
| `make scan-shift-eco`, `equivalence-eco` | Scan shift through every chain and equivalence with the RTL, on netlists written from the ECO's databases |
| `make flat-timing-eco`, `make clock-levels-eco` | Flat timing and the clock across the levels after the ECO, at the raised capacitance |
| `make signoff-rdc_slice_eco`, `signoff-rdc_top_eco` | Sign-off of each level after the ECO (`signoff/*_eco.toml`), with the original layout as frozen start |
| `make handoff-eco` | The kit update's hand-off set of both levels after the ECO in `build/handoff/kit_update/` |
| `make check-handoff-eco` | Fails if the kit update's set lacks a file or holds an empty one |
| `make model` | The two Murphi models (needs the `rumur` package), outside CI |

## Closed and open

Closed: release 1.0 (`runs/release_1_0.rst`): the original release signed off whole at both levels with the release
bars (R25 and T18, SIGNOFF PASS with `--release`), with flat timing, the clock across the levels, the floorplan check,
the SLVT share, scan shift through every chain, the four-state reset, reset edges and equivalence passing on the same
layouts; the kit-update ECO on those layouts (U3 and U4, `runs/kit_update.rst`), with no banned cell left, both
levels signed off whole after the ECO, and flat timing, the clock across the levels, the SLVT share, scan shift and
equivalence passing on the ECO's layouts and netlists; both hand-off sets (`make handoff`, `make handoff-eco`)
and the integration guide (`doc/integration.rst`); the slice's assertions, which hold in
scan shift and from any start state, with a bench run that shifts in traffic (`runs/assertion_arming.rst`);
the slice's memory clock and its setup margin (+34.6 ps with the project's repair, +37.2 ps without its area price;
`runs/slice_margins.rst`), with the plan's skew split now trunk 50 ps, slice 60 ps and 10 ps kept back, since
clocking the queue-state memories with the registers cost 11 to 97 ps of setup for 1.1 ps of skew (R28, R29); the scan
order by clock leaf, which took the block's hold cells from 44,760 to 23,248 (`runs/hold_cells.rst`); the cells of
every unit in the plan; the specification, interface and review documents, the Murphi models, the full RTL of both
levels, the self-checking bench, coverage and mutants of both levels with every survivor answered
(`runs/mutants.rst`), the supply grids, the routed repairs and the top's clock trunk.

Open, with the reason:
- A synthesis run that lets equal and constant registers go found 37 registers that serve no function (32 in the
  slice, 5 at the top). Their removal is written on the branch `no-function-registers` and passes the bench,
  coverage, the reset checks and equivalence, but is not in release 1.0: the only layout built with it (R28, which
  also changed the memory clock) did not converge in its routed slew repair, and the release's RTL is frozen at the
  signed-off layouts.
- With the router's default repair effort the slice kept 14.99 ps of setup (R26), 0.01 ps short of the 15 ps that
  the slice is to keep with any repair setting.
- Cache bank 0's write-data pins face the slice's west edge, so the reorder buffer's fields reach them by routes of
  225 to 262 um round banks 0 and 1; two runs on R19's placement and R28 broke the slew limit there. R25 passes.
- The top's own LEF and Liberty are not written. The hand-off sets give the top as GDS, netlist, SPEF, SDC and
  timing reports, beside the slice's LEF and Liberty.
- The original slice holds 17 SLVT scan flops, which the original kit allows and the ECO replaces (`doc/plan.rst`,
  Threshold voltage).
- `make check` took 54 minutes in a fresh clone, against the 30-minute aim (`runs/ci_time.rst`).
