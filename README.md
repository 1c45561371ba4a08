# Galago-PEA

Galago-PEA is the sparse INT8 convolution array of one neural core, built
as an ASAP7 hard macro with a 400 MHz AHB-Lite fabric clock and a compute
clock of 1.2 GHz or, in the faster speed grade, 1.375 GHz. Seven copies of
one hardened tile (`galago_tile`) each take four nonzero activations of one
input channel and four weights a cycle, form sixteen signed 8x8 products
and accumulate them in 32 tagged banks of 24-bit partial sums. The top
(`galago_pea`) holds the AHB-Lite registers, the layer sequencer, the
activation lanes, the weight broadcast with per-tile pacing and the drain
merge, which sends eight sums a cycle on a 256-bit drain to the
neighbouring buffer partition. The block holds no SRAM. The specification
is doc/plan.rst, and the ports and registers are specified in
doc/interface.rst.

Both speed grades are built from one source tree and one testbench. The
1.375 GHz grade runs `clk` at 727 ps, twice the 687.5 MHz command clock of
LPDDR5-5500, and is a drop-in part for the 1.2 GHz one: the same function,
registers, cycle behaviour at the compute ports, outline, pins and pin
order, supply pins and hand-off set (doc/integration.rst, section 8).

The current release is 3.1; the table of releases in section "Targets and
results" gives what each release changed.

Both levels carry clusters of spare flops, gates and tie cells for later
metal-only fixes: 15 in each tile and 8 at the top (doc/plan.rst,
section 12).

![Routed 1.2 GHz block: seven tiles in a row of four and a row of three, with the operand, drain and AHB-Lite logic in the south and west bands](doc/images/galago_pea.png)

The routed 1.375 GHz block (doc/images/galago_pea_1375.png) has the same
floorplan, tiles and pins. Both pictures are drawn from the release
checkout's final DEFs (`make doc/images/galago_pea.png`, and the same with
`GRADE=1375`).

## Targets and results

Release 3.1 is commit `30f097e`, and its record is runs/release_8.rst. The
closure of the 1.375 GHz grade is recorded in runs/grade_1375.rst. Both
grades were built to GDS in a clone beside the locked limits. On `30f097e`
the sign-off command ran whole on each level of each grade with
`--record`, and `signoff run --release` on each level of each grade
(runs/release_8.rst, section 1). The project's own checks and the
hand-off of each grade with its checks ran on `30f097e` too. The table
below gives each target of the specification against the measured figure
of those runs. Slack, clock
figures of the tile and IR drop are the sign-off command's own, on its own
extraction with 5% OCV. Insertion and skew of the block come from the
project's flat timing at SS.

| Target | Limit | Tile, 1.2 GHz | Block, 1.2 GHz | Tile, 1.375 GHz | Block, 1.375 GHz |
|---|---|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C) | 833 / 727 ps, slack >= 0 | +36.8 ps | +16.1 ps | +24.1 ps | +22.0 ps |
| Hold at FF | slack >= 0 | +9.0 ps | +12.1 ps | +9.6 ps | +7.6 ps |
| Fabric clock and shift mode | 2.5 ns, 5 ns | met | met | met | met |
| `scan_en` in shift, setup at SS / hold at FF | 2000 ps outside the block, 3500 ps at the tile | +1123.3 / +21.2 ps | +1705.1 / +15.4 ps | +1194.9 / +35.9 ps | +1807.3 / +14.0 ps |
| Flat timing across the hierarchy, SS setup / FF hold | slack >= 0 | n/a | +17.3 / +9.0 ps | n/a | +22.0 / +7.6 ps |
| Insertion delay to any flop, SS | <= 650 ps | 193.5 ps mean (own tree) | 601.9 ps | 193.8 ps mean (own tree) | 612.1 ps |
| Skew within a tile / across the block, SS | <= 60 / 120 ps | 16.3 ps (own tree) | 16.4 / 76.8 ps | 23.5 ps (own tree) | 24.3 / 97.2 ps |
| Accumulate loop, slack and longest routed net on the worst path to each loop register (flow) | slack >= 0 | +36.5 ps, 108.9 um | n/a | +22.3 ps, 112.2 um | n/a |
| Sustained workload utilization | >= 75% of 112 MAC/cycle | n/a | 84.23% (113.2 GMAC/s) | n/a | 84.23% (129.8 GMAC/s) |
| Operand acceptance to bank update | <= 9 cycles | n/a | 6 cycles (5.0 ns) | n/a | 6 cycles (4.4 ns) |
| Tile utilization, spare cells counted | 68% | 68.0% | n/a | 70.9% (listed miss) | n/a |
| Outline (locked goals) | tile <= 14,172 um2, block <= 156,765 um2 at 1.25 to 1.35 | 97.2 x 145.8 um | 453.6 x 345.6 um (1.3125) | 97.2 x 145.8 um | 453.6 x 345.6 um (1.3125) |
| Static IR drop, worst rail | <= 3% (1% tile, 2% top) | 0.41% | 0.83% (top mesh) | 0.41% | 0.97% (top mesh) |
| SLVT share of cells | <= 32% | 8.4% | 6.1% (top's own cells) | 18.4% | 9.4% (top's own cells) |
| Line / branch coverage | >= 90% | 99.37% / 99.22% | 99.25% / 98.89% | 99.37% / 99.22% | 99.25% / 98.89% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 100% | 96.7% / 90% | 93.3% / 100% | 96.7% / 90% |
| Power on the sustained workload, TT | reported | 19.59 mW | 147.19 mW (block) | 23.07 mW | 173.41 mW (block) |
| Cells, spare cells apart | about 344,000 | 52,781 | 30,407 at the top, 399,874 in all | 57,450 | 29,681 at the top, 431,831 in all |
| Hold cells of the top | reported | n/a | 2,125 | n/a | 2,211 |
| Wire length | reported | 417,803 um | 604,645 um | 440,950 um | 621,216 um |
| Spare cells, share of the level's own cells | about 1% | 525 in 15 clusters | 280 in 8 clusters | 525 in 15 clusters | 280 in 8 clusters |
| Hand-off views against the layout, every port group | at most 2 ps optimistic | passes | passes | passes | passes |
| `irq` from a register, through buffers alone | output driver check | n/a | passes | n/a | passes |
| LEF abstract equal to the 1.2 GHz grade's | `make lef-compare` | n/a | n/a | passes | passes |

The 1.2 GHz grade is signed off at both levels, and so is the 1.375 GHz
grade's timing, with one listed miss: its tile fills 70.9% of the rows
against the 68% target, and the project's floorplan check fails its 70%
bound (`utilization_tile_1375` in signoff/pending). All four
configurations pass a whole run and a release run of the sign-off command
on `30f097e`. The project's
own checks pass on each level of each grade: flat timing at SS and FF, the
scan shift checks, equivalence of each final netlist with the RTL, the
four-state reset check, the Vt mix, the output driver check of `irq`, and
the floorplan check of the routed layouts except the grade's tile
utilization. The hand-off of each grade passes its manifest, its timing
check of the views against the layout and its SDC check
(runs/release_8.rst, sections 4 and 5).

The 1.2 GHz top's worst SS setup is +16.1 ps, on tile 6's drain bit 130
into the drain merge's input register. The 1.375 GHz top's is +22.0 ps,
from the drain arbiter's grant to the skid credit count
(runs/release_8.rst, section 4).

Release 3.0 builds from commit `8b8e08d` (`make -k -j2 signoff-grades`),
release 2.1 from commit `4ff4e2a` (`make signoff`, then `make eco`
there), release 2.0 from commit `75bb80f` (`make signoff`), release 1.3,
the 1.2 layout with ECO 1, from commit `50d5ae2` (`make eco` there), and
release 1.2 from commit `74882cb` (`make top_final top_gds`). The tools
of the functional ECO stay in eco/ (eco/README.rst).

The table of releases below is the record of the releases: each one's
commit and run record. Tags (`v1.0`, `v1.1`, ...) are kept where the
repository keeps its tags, so a copy that holds branch `main` alone carries
none.

| Release | Commit | Record | Change |
|---|---|---|---|
| 1.0 | `b7a46b4` | runs/release_1.rst | first signed-off release |
| 1.1 | `b70f3ce` | runs/release_2.rst | views with the OCV derate, from the sign-off's extraction at both levels; standalone hand-off SDC; top re-laid out on the new tile views |
| 1.2 | `74882cb` | runs/release_3.rst | top's scan chains ordered by clock branch (3,904 shift-path hold cells to 212); fewer clock delay buffers; top re-laid out from placement, 7% less cell area, 0.15 mW less |
| 1.3 | `50d5ae2` | runs/release_4.rst | ECO 1 on the 1.2 layout: DRAIN_STALLS at 0x038; 557 patch cells, 692 added, 102 swept, no 1.2 cell moved; tile unchanged |
| 2.0 | `75bb80f` | runs/release_5.rst | DRAIN_STALLS in the RTL; spare clusters at both levels (525 cells in the tile, 280 at the top); tile re-laid out from placement, top from synthesis |
| 2.1 | `4ff4e2a` | runs/release_6.rst | ECO 2 in the metal layers of the 2.0 top: `irq` from an `hclk` register of one spare flop and one spare gate; 8 nets routed again on M2 to M4, no cell added, removed, moved or resized; tile unchanged |
| 3.0 | `8b8e08d` | runs/release_7.rst | 1.375 GHz speed grade beside the 1.2 GHz one, pin-compatible; ECO 2 in the RTL, 1.2 GHz top laid out afresh from synthesis; 1.2 GHz tile unchanged |
| 3.1 | `30f097e` | runs/release_8.rst | four faults of the top's RTL mended (BUSY before DONE, a withdrawn final beat, START_IGNORED and START_DROPPED a cycle late), each with a testbench run; `scan_en` timed at sign-off; the grade's floorplan, scan and equivalence checks in CI; the loop's longest net taken on the worst path to each loop register; tops of both grades laid out afresh, tiles unchanged |

The following weaknesses are known and recorded in runs/.

- The 1.375 GHz tile fills 70.9% of its rows against the 68% target. After
  the clock tree it reads -120 ps at 727 ps, and setup repair upsizes and
  buffers its way back, adding about 400 um2 over the 1.2 GHz tile. Power
  recovery after repair gave no cell back, for a reason not traced, and
  the latency to the clock gates was not changed (runs/grade_1375.rst).
- The levers of the grade's top that the plan names (the drain merge's
  input registers clocked late, the skid counter and each chain's last
  flop beside their pins) were not used. The top met 727 ps without them,
  with +11.8 ps at SS on `drain_ready` to the skid counter.
- Mutant 20 of the tile's draw (bank 1's credit charged while `go` is low)
  survives the block's testbench at 727 ps and is caught at 833 ps. The
  unit testbench of the credits (`make unit-credit`) catches it, and no
  run of the block's testbench was added for it.
- The sign-off DRC deck runs on a sample of windows. A rule broken at one
  spot of every tile was first seen at the top (runs/top_signoff_1.rst).
  The full deck has not been run on either level.
- The block's AHB-Lite outputs read less setup slack from the views than
  from the layout, because the rising `hrdata` arcs of the timing model
  carry a path slower than the layout's worst one (8.5 ps at SS at both
  grades, doc/integration.rst, section 4.4). Why the model's arc is slower
  was not traced further.
- The drain detour of 2.0 is explained but not guarded: no setting keeps a
  large repair buffer from being pushed out of a channel at the tree, so it
  can come back on another placement.
- The compute reset's bounds at 1.375 GHz, with every synchronizer
  metastable, are derived in doc/interface.rst (section 8.2). The
  testbench runs the reset at 727 ps with the 10-cycle width but cannot
  make a synchronizer metastable, so that worst case is not simulated
  (doc/design_review.rst, S5).
- A valid bit into the tiles that a compute reset left set would show at
  the drain port only after a reset with a tuple taken at its second edge,
  which `test=reset_offer` builds. At power-on no simulation here starts
  such a register at 1: the four-state check resolves it to 0 at the first
  edge and runs no layer (runs/bench_5.rst).
- The tile keeps its 1.1 scan stitch and its shift-path hold cells, since a
  grouped order gave more (runs/top_place_7.rst).
- No run reaches the upper 16 bits of the CYCLES or DRAIN_STALLS counters,
  and one of the 224 bank queues (tile 0, kernel 2, queue 3) never sees a
  pair land on a held head with one entry queued (runs/bench_4.rst).
  Mutants 26 and 107 of the top's draw and 6 of the tile's survive, each
  shown equivalent at the ports (runs/bench_2.rst, runs/bench_3.rst).
  Mutant 105 of the top's draw (a bank queue slot's shift stuck at 1),
  which runs/bench_2.rst also argues equivalent, survived the 3.1 runs,
  where its proof ended at the prover's time limit, so the top's control
  mutants read 90% against 95% in 3.0.
- A spare flop that an ECO puts behind a clock gate, or on a leaf other
  than its own, changes that leaf's balance, which the ECO must time. The
  ECO stage's spare hold buffers have not been used on a layout.

## Required tools

The `signoff` command installed on the build machine is the project's
sign-off, and it is required. Its configurations are in signoff/: the
locked limits of each level and grade (`*.limits.toml`), the project's own
settings of each level (`galago_tile.toml`, `galago_pea.toml` with
`galago_pea.common.toml`, and `galago_tile_1375.toml`, `galago_pea_1375.toml`
with `galago_pea_1375.common.toml` for the 1.375 GHz grade), the top's feed
points that both grades share (`galago_pea.sources.toml`) and the open
items (`signoff/pending`). Synthesis, place and route, simulation and
equivalence run on the tools described in tools/README.rst, which gives
their versions and the step that each one runs. Everything else uses the
open tools on the machine: OpenROAD's `sta` for flat timing, OpenROAD for
the layout pictures, for the routed extraction of both levels, which the
views and the hand-off read, and for the hand-off's port timing sessions,
and KLayout's Python module (`$PYTHON_EXE`) for the GDS merge.

## Build and test

The test command is

    make ci

It runs four groups side by side. The specification's group runs the
reference model's test, the tests of the view derate script, the scan hop
classifier, the output driver check and the LEF comparison, the unit
testbench of the bank credits and its probe, the testbench at both levels
and at the grade's clock (with the grade's workload figure), the `irq`
probe, the reset probe, coverage under the sign-off command and the
four-state reset check. The mutants under the sign-off command, its
longest check, run as a group of their own. The layout group takes both
levels of the 1.2 GHz grade through synthesis, placement, the floorplan
check, the early sign-off on the placed database, detailed routing, a gate
on the routed layout (negative slack, router violations, unrouted nets and
unconnected supply pins), the scan shift check, equivalence of the final
netlists and the output driver check of `irq`. The grade's group takes
both levels of the 1.375 GHz grade through the same steps, from its own
synthesis to equivalence and the output driver check, and also runs the
floorplan check on its routed tile. There utilization counts alone, under
the key `utilization_tile_1375` that is listed as a miss, and the other
items of that check count under `floorplan_final_tile_1375`. The two
layout groups start once the 1.2 GHz tile's floorplan, whose pins the
grade's tile takes, is built, and the grade's top waits in the same way
for the 1.2 GHz top's floorplan, which the layout group builds. Each
level's early sign-off run reads only its placed DEF and runs beside that
level's routing. The LEF comparison of the two grades closes the run. A
check whose key stands in `signoff/pending` may fail as a listed miss, and
one that passes while still listed fails CI. `.ci/run` installs what CI
needs and calls `make ci`. CI took 20 min 51 s on commit `7e5e0cf`, with
45 checks passed (runs/release_7.rst). With 53 checks it took 40 min 4 s
at the landing of `e2e2cbb` and 33 min 47 s at that of `f08f388`. Arranged
as above, a run of `.ci/run` with an empty HOME took 21 min 38 s on the
build machine, the mutants' group being the longest at 21 min 31 s
(runs/release_8.rst, section 6), and CI took 22 min 36 s at the landing of
`d0b0fa7`. With the reset probe, 54 checks, the same local run took 13 min
41 s on `e21d8bc` (runs/bench_5.rst).

The whole sign-off runs, the release runs, flat timing and the hand-off
with its checks run outside CI, because one sign-off run of a top takes
about 45 minutes alone and CI has 30 minutes. `make -k -j2
signoff-grades` runs them for both grades.

Both grades build with the same targets. Plain `make` builds the 1.2 GHz
grade in `build/`, and `make GRADE=1375` the 1.375 GHz grade in
`build/1375/`, from its own constraints, design files, flow settings and
sign-off configurations. The main targets are listed below.

| Target | Result |
|---|---|
| `make synth` | gate netlists of both levels in `build/synth/` |
| `make bench` | the seventeen testbench runs in the simulator, at the grade's clock |
| `make bench-workload` | the workload run alone, with its clock period and utilization figure |
| `make unit-credit unit-credit-probe` | the unit testbench of the bank credits, and the same run seen to fail on a copy with one bank's credit charged while idle |
| `make tile_final tile_gds tile_views` | routed tile, its GDS, LEF and one Liberty view per corner |
| `make top_final top_gds` | routed block and its GDS, merged with the tile's |
| `make top_views` | the top's LEF and one Liberty view per corner |
| `make -k signoff` | both levels rebuilt to GDS, the sign-off command on the tile and then the top, and the project's own checks on each, each run past any failure |
| `make -k -j2 signoff-grades` | `make signoff` for both grades side by side, after the 1.2 GHz floorplans (`make grade-references`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner, DEF and SDC of both levels in `build/handoff/` (`build/1375/handoff/` with `GRADE=1375`), with a manifest of checksums and sign-off verdicts |
| `make handoff-sdc-check` | the standalone hand-off SDC of each level and mode against the sign-off SDC on the routed layout, port by port, at SS and FF |
| `make integrator-timing` | each level's LEF and Liberty in a wrapper with the hand-off SDC, against the layout as the sign-off times it, every port group at SS setup, FF hold and TT setup |
| `make lef-compare lef-compare-test` | each level's LEF of the 1.375 GHz grade against the 1.2 GHz one, and the comparison's test cases |
| `make power-sources` | rewrites the feed points of `signoff/galago_pea.sources.toml` from the grid stage's list; the build stops while they differ |
| `make top_eco` | the top's timing ECO at FF on the routes as the sign-off extracts them |
| `make flat-timing` | flat timing of the block with all tiles' netlists and parasitics, at SS and FF, with insertion and skew |
| `make tile_scan_check top_scan_check` | shift through every chain of the routed netlists |
| `make equivalence-tile equivalence-top` | equivalence of the final netlists to the RTL |
| `make vt-mix` | SLVT share of each level, spare cells apart |
| `make reset-probe` | the testbench's `test=reset_offer` seen to fail at the drain port on a copy whose per-tile weight valid register keeps its value through a compute reset |
| `make irq-driver irq-probe` | `irq` driven by a register through buffers alone, and the testbench's per-edge `irq` check seen to fail on a register one edge late |
| `make check-floorplan-final` | utilization, channels, pins and chains of both routed layouts |
| `make spares` | each level's spare clusters with their places, cells and flop clocks, from `build/LEVEL/spares.csv` |
| `make doc/images/galago_pea.png` | picture of the routed block (`doc/images/galago_pea_1375.png` with `GRADE=1375`) |
| `make doc/images/galago_tile_spares.png` | picture of the routed tile with its spare clusters highlighted |
| `make eco-differences eco-cones` | for a functional ECO, the changed endpoints and the cones to add between the frozen and a changed top netlist (eco/README.rst) |
| `make bench-claim-probe` | the testbench's drain idle check seen to fail on a copy of the RTL that breaks it |
| `make scan-hops` | the top's hold cells by interface, and every scan chain hop of each level by the clock branches it joins, with its hold cells and FF clock arrivals |

Results go to `build/`, which is not part of the repository. The pictures
of ECO 2 (`doc/images/galago_pea_eco2.png`, `galago_pea_eco_region.png`)
were made at commit `4ff4e2a`, whose eco/ holds their script.

## RTL freeze

The RTL was frozen at commit `86070d3` with `N_TILES` = 7. The outlines
are fixed from then on (doc/plan.rst, section 9.3). The RTL changed three
times after the freeze: release 2.0 took in DRAIN_STALLS, which release
1.3 had added to the layout by ECO 1 (runs/eco_1.rst), release 3.0 took in
the `irq` register, which release 2.1 had added by ECO 2 (runs/eco_2.rst),
and release 3.1 mended four faults of the top's RTL (runs/release_8.rst).
The 1.375 GHz grade needed no RTL change.

| Level | Die | Utilization |
|---|---|---|
| Tile | 97.2 x 145.8 um | 68% of 13,652 um2 of rows (70.9% at 1.375 GHz) |
| Block | 453.6 x 345.6 um (1.31:1) | 13.2% of the 36,892 um2 of rows outside the tiles (runs/release_3.rst) |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its test |
| `constraints/` | SDC of each level and grade by mode (`func`, `shift`) |
| `designs/` | design files of the grade's levels at its clock |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts of each level, and the grade's settings |
| `scripts/` | the project's own checks (floorplan, scan shift, routed slack, flat timing, Vt mix, output driver, LEF comparison, hand-off SDC, integrator timing), the view derate and the hold cell and scan hop counts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and the record of each run that decided something |
| `tests/` | inputs of the project's own checks, and unit testbenches |
| `eco/` | the functional ECO tools: changed-endpoint search, cone listing and the splice of a metal-only fix |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
