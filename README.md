# Galago-PEA

Galago-PEA is the sparse INT8 convolution array of one neural core, built
as an ASAP7 hard macro with a 1.2 GHz compute clock and a 400 MHz AHB-Lite
fabric clock. Seven copies of one hardened tile (`galago_tile`) each take
four nonzero activations of one input channel and four weights a cycle,
form sixteen signed 8x8 products and accumulate them in 32 tagged banks of
24-bit partial sums. The top (`galago_pea`) holds the AHB-Lite registers,
the layer sequencer, the activation lanes, the weight broadcast with
per-tile pacing and the drain merge, which sends eight sums a cycle on a
256-bit drain to the neighbouring buffer partition. The block holds no
SRAM. The specification is doc/plan.rst, and the ports and registers are
specified in doc/interface.rst.

Release 1.3 is the 1.2 layout with ECO 1 applied. ECO 1 adds the read-only
register DRAIN_STALLS (0x038), the cycles of the last layer in which the
buffer partition held off a drain beat. Its RTL and testbench changes are
patches in eco/, so the 1.2 sources are unchanged and `make` still builds
the 1.2 database, and a script copies the changed logic into the routed
1.2 top (eco/README.rst). The tile is unchanged.

![ECO 1's new cells, highlighted in the south band of the routed block beside the AHB-Lite slave, the sequencer and the drain merge](doc/images/galago_pea_eco_region.png)

![Routed block: seven tiles in two rows of four, with the operand, drain and AHB-Lite logic in the south and west bands](doc/images/galago_pea.png)

## Targets and results

Release 1.3 is commit `50d5ae2`, tagged `v1.3`: the 1.2 layout with ECO 1
applied, built from commit `6f7decc`. Its record is runs/release_4.rst, and the ECO's runs are in
runs/eco_1.rst. From a clean checkout beside the locked limits and
testbench, `make signoff` rebuilt the tile, the 1.2 top and the ECO top,
and ran the sign-off command and the project's own checks on each;
`signoff run --release` then ran on the tile and the ECO top, with the
hand-off and its checks on the ECO top. The table below gives each target
of the specification against the measured figure of that run. Slack and
IR drop are the sign-off command's own figures on its own extraction, with
5% OCV.

| Target | Limit | Tile | Block (ECO top) |
|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +39.4 ps | +52.1 ps |
| Hold at FF | slack >= 0 | +8.8 ps | +9.0 ps |
| Fabric clock and shift mode | 2.5 ns, 5 ns | met | met |
| Flat timing across the hierarchy, SS setup / FF hold | slack >= 0 | n/a | +39.4 ps / +8.7 ps |
| Insertion delay to any flop, SS | <= 650 ps | 186.0 ps mean (own tree) | 600.1 ps (flat) |
| Skew within a tile / across the block, SS | <= 60 / 120 ps | 18.2 ps (own tree) | 20.9 ps in each tile, 77.8 ps across (flat) |
| Sustained workload utilization | >= 75% of 112 MAC/cycle | n/a | 84.23% |
| Operand acceptance to bank update | <= 9 cycles | n/a | 6 cycles |
| Tile utilization | 68% | 67.6% (routed) | n/a |
| Outline (locked goals) | tile <= 14,172 um2, block <= 156,765 um2 at 1.25 to 1.35 | 97.2 x 145.8 um (14,171.8 um2) | 453.6 x 345.6 um (156,764.2 um2, 1.3125) |
| Static IR drop, worst rail | <= 3% (1% tile, 2% top) | 0.38% | 0.81% (top mesh) |
| SLVT share of cells | <= 32% | 7.2% | 4.5% (top's own cells) |
| Line / branch coverage | >= 90% | 99.37% / 99.22% | 99.25% / 98.89% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 100% | 96.7% / 95% |
| Power on the sustained workload, TT | reported | 19.24 mW | 144.59 mW (block) |
| Cells | about 344,000 | 52,196 | 29,488 of the top, 394,860 in all |
| ECO 1: 1.2 cells moved / removed / cells added | 0 / at most the 102 swept / at most 1,114 | n/a | 0 / 102 / 692 |
| Hand-off views against the layout, every port group | at most 2 ps optimistic | +0.1 ps worst | +0.2 ps worst |

1.3 is signed off. The tile and the ECO top pass a whole run of the
sign-off command and its release run, the 1.2 top still passes its whole
run, and every project check of `make signoff` passes at each: flat timing
at SS and FF, the scan shift checks, equivalence of each final netlist
with its RTL (the patched RTL for the ECO top), the four-state reset check
and the Vt mix. The hand-off of the ECO top passes its own checks
(runs/release_4.rst). `signoff/pending` is empty.

To build release 1.2's top, run `make top_final top_gds` (or `make
signoff-top`); to build release 1.3's, run `make eco` (or `make
signoff-eco`), which starts from the 1.2 top's routed database. Both read
the same tile.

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

The following weaknesses are known and recorded in runs/.

- The sign-off DRC deck runs on a sample of windows (36 of 150 in the tile,
  322 of 1,610 in the top). A rule broken at one spot of every tile was
  first seen at the top (runs/top_signoff_1.rst). The full deck has not
  been run on either level.
- The block's AHB-Lite outputs read up to 8.5 ps less setup slack from the
  views than from the layout, because the rising `hrdata` arcs of the
  timing model carry a path about 9 ps slower than the layout's worst one.
  The cause was not traced further (runs/release_2.rst, runs/release_3.rst).
- The routed top holds 1,849 hold cells, 1,000 of them on the lane inputs
  and 212 on scan shift paths. The order of the groups in the top's chains
  follows the wire, not the clock arrivals, which are not known when the
  chains are stitched. The tile keeps its 1.1 stitch and its 189
  shift-path hold cells, since a grouped order gave more (runs/top_place_7.rst).
  The block holds 394,270 cells, 15% over the planned 344,000, mostly from
  the tiles' growth after synthesis (doc/plan.rst, section 8 and 11.6).
- ECO 1 added 33 hold cells, 30 of them on scan shift paths, and its 98
  flops hang on twelve leaves that already served 1.2 flops
  (runs/eco_1.rst).
- The sign-off's mutant draw of the patched RTL holds no mutant in ECO 1's
  logic. Eleven hand-made mutants of it were run on the patched testbench
  outside `make`: nine fail a run, and two are equivalent at the ports
  (runs/eco_1.rst).
- Two mutants of the ECO top's draw survive, 26 and 107. They are two of
  the three survivors of the 1.2 top's draw, which are shown equivalent at
  the ports (runs/bench_2.rst, runs/bench_3.rst). The bench case that catches
  a pair write at four queued entries reaches that state in tiles 0 and 1
  only.

## Required tools

The `signoff` command installed on the build machine is the project's
sign-off, and it is required. Its configurations are in signoff/: the
locked limits of each level (`*.limits.toml`), the project's own settings
(`galago_tile.toml`, `galago_pea.toml` for the 1.2 top and
`galago_pea_eco.toml` for the ECO top, which share `galago_pea.common.toml`)
and the open items
(`signoff/pending`). Synthesis, place and route, simulation and
equivalence run on the tools described in tools/README.rst, which gives
their versions and the step that each one runs. Everything else uses the
open tools on the machine: OpenROAD's `sta` for flat timing, OpenROAD for
the layout pictures, for the routed extraction of both levels, which the
top's ECO stage, the views and the hand-off read, and for the hand-off's
port timing sessions, and KLayout's Python module (`$PYTHON_EXE`) for the
GDS merge.

## Build and test

The test command is

    make ci

It runs the reference model's test, the tests of the view derate script and
of the scan hop classifier, the testbench at both levels, coverage
and mutants under the sign-off command, the four-state reset check, both
levels through synthesis, placement, the floorplan check, the early
sign-off on the placed database, detailed routing, a gate on the routed
layout (negative slack, router violations, unrouted nets and unconnected
supply pins), the scan shift check and equivalence of the final netlists.
It also runs the patched testbench on the patched RTL under the ECO's
configuration (`bench_eco`). The ECO's layout stage and the equivalence of
its final netlist are left out of CI, which already takes 25 to 30
minutes (runs/release_4.rst); they run in `make signoff`. A check whose key
stands in `signoff/pending` may fail as a listed miss, and one that passes
while still listed fails CI.
`.ci/run` installs what CI needs and calls `make ci`.

The other main targets are listed below.

| Target | Result |
|---|---|
| `make synth` | gate netlists of both levels in `build/synth/` |
| `make bench` | the twelve testbench runs in the simulator |
| `make tile_final tile_gds tile_views` | routed tile, its GDS, LEF and one Liberty view per corner |
| `make top_final top_gds` | routed block and its GDS, merged with the tile's |
| `make top_views` | the top's LEF and one Liberty view per corner |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner, DEF and SDC of both levels in `build/handoff/`, with a manifest of checksums and sign-off verdicts |
| `make handoff-sdc-check` | the standalone hand-off SDC of each level and mode against the sign-off SDC on the routed layout, port by port, at SS and FF |
| `make integrator-timing` | each level's LEF and Liberty in a wrapper with the hand-off SDC, against the layout as the sign-off times it, every port group at SS setup, FF hold and TT setup |
| `make power-sources` | rewrites the feed points of `signoff/galago_pea.toml` from the grid stage's list; the build stops while they differ |
| `make -k signoff` | both levels and the ECO top rebuilt to GDS, the sign-off command on the tile, the 1.2 top and the ECO top, and the project's own checks on each, each run past any failure |
| `make top_eco` | the top's timing ECO at FF on the routes as the sign-off extracts them |
| `make flat-timing` | flat timing of the block with all tiles' netlists and parasitics, at SS and FF |
| `make tile_scan_check top_scan_check` | shift through every chain of the routed netlists |
| `make equivalence-tile equivalence-top` | equivalence of the final netlists to the RTL |
| `make vt-mix` | SLVT share of each level |
| `make eco` | release 1.3's top: the patches applied to a copy in `build/eco/src`, the patched top synthesized, its changed cones copied into the routed 1.2 top, and that layout taken to GDS, with its shift check |
| `make eco-views eco-handoff` | the ECO top's LEF and Liberty views, and the hand-off of the tile with the ECO top |
| `make eco-integrator-timing eco-handoff-sdc-check` | the hand-off checks on the ECO top's views |
| `make equivalence-eco flat-timing-eco vt-mix-eco xprop-eco` | the project's own checks on the ECO top |
| `make eco-frozen-except` | rewrites the swept cells under `[frozen] except` of `signoff/galago_pea_eco.toml`; the sign-off stops while one is missing |
| `make scan-hops` | the top's hold cells by interface, and every scan chain hop of each level by the clock branches it joins, with its hold cells and FF clock arrivals |

Results go to `build/`, which is not part of the repository.

## RTL freeze

The RTL was frozen at commit `86070d3` with `N_TILES` = 7. The outlines
are fixed from then on (doc/plan.rst, section 9.3).

| Level | Die | Utilization |
|---|---|---|
| Tile | 97.2 x 145.8 um | 68% of 13,652 um2 of rows |
| Block | 453.6 x 345.6 um (1.31:1) | 13.2% of the 36,892 um2 of rows outside the tiles (runs/release_3.rst) |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its test |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts of each level |
| `scripts/` | the project's own checks (floorplan, scan shift, routed slack, flat timing, Vt mix, hand-off SDC, integrator timing), the view derate and the hold cell and scan hop counts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and the record of each run that decided something |
| `tests/` | inputs of the project's own checks |
| `eco/` | ECO 1 of release 1.3: RTL, testbench and design file patches, the cone copy and the layout script |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
