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

Release 2.1 is release 2.0 with ECO 2 in the metal layers. In 2.0, `irq`
was the AND of the DONE and IRQ_EN registers and could pulse when one CTRL
write set START and IRQ_EN over a DONE of 1. ECO 2 drives it from an
`hclk` register built of one spare flop and one spare gate of the routed
2.0 top, with the same value at every `hclk` edge (doc/plan.rst, sections
13.5 to 13.8, runs/eco_2.rst). No cell was added, removed, moved or
resized, and only eight nets were routed again, on M2 to M4. The tile is
that of 2.0.

Release 2.0 is the function of release 1.3 on a new base layout with spare
cells. The drain stall register DRAIN_STALLS (0x038), which release 1.3
added to the 1.2 layout by ECO 1, is an ordinary register of the RTL and
the testbench. Both levels carry clusters of spare flops, gates and tie
cells for later metal-only fixes: 15 in each tile and 8 at the top
(doc/plan.rst, section 12).

![Routed block: seven tiles in two rows of four, with the operand, drain and AHB-Lite logic in the south and west bands](doc/images/galago_pea.png)

## Targets and results

Release 2.1 is commit `4ff4e2a`. Its record is runs/release_6.rst, and
ECO 2's record is runs/eco_2.rst. From a clean checkout beside the locked
limits, `make signoff` rebuilt both levels of 2.0 and ran the sign-off
command and the project's own checks on each, and `make eco` made the ECO
top from the 2.0 top that it had built. The sign-off command then ran whole
on the ECO top, `signoff run --release` on the tile and the ECO top, and
the hand-off of 2.1 with its checks. The table below gives each target of
the specification against the measured figure of that run, for the tile
and the ECO top. Slack and IR drop are the sign-off command's own figures
on its own extraction, with 5% OCV.

| Target | Limit | Tile | Block |
|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +36.8 ps | +24.1 ps |
| Hold at FF | slack >= 0 | +9.0 ps | +11.9 ps |
| Fabric clock and shift mode | 2.5 ns, 5 ns | met | met |
| Flat timing across the hierarchy, SS setup / FF hold | slack >= 0 | n/a | +24.8 ps / +9.0 ps |
| Insertion delay to any flop, SS | <= 650 ps | 193.5 ps mean (own tree) | 610.8 ps (flat) |
| Skew within a tile / across the block, SS | <= 60 / 120 ps | 16.3 ps (own tree) | 16.4 ps in each tile, 95.1 ps across (flat) |
| Sustained workload utilization | >= 75% of 112 MAC/cycle | n/a | 84.23% |
| Operand acceptance to bank update | <= 9 cycles | n/a | 6 cycles |
| Tile utilization | 68% | 68.0% (routed, spare cells counted) | n/a |
| Outline (locked goals) | tile <= 14,172 um2, block <= 156,765 um2 at 1.25 to 1.35 | 97.2 x 145.8 um (14,171.8 um2) | 453.6 x 345.6 um (156,764.2 um2, 1.3125) |
| Static IR drop, worst rail | <= 3% (1% tile, 2% top) | 0.41% | 0.83% (top mesh) |
| SLVT share of cells | <= 32% | 8.4% | 6.3% (top's own cells) |
| Line / branch coverage | >= 90% | 99.37% / 99.22% | 99.26% / 98.90% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 100% | 96.7% / 95% |
| Power on the sustained workload, TT | reported | 19.59 mW | 147.35 mW (block) |
| Cells | about 344,000 | 52,781, and 525 spare | 30,742 of the top and 280 spare, 404,164 in all |
| Spare cells, share of the level's own cells | about 1% | 525 in 15 clusters (0.99%) | 280 in 8 clusters (0.91%) |
| Spare reach, farthest own register | <= 255 / 275 um (plan) | 33.8 um | 259.4 um |
| Hand-off views against the layout, every port group | at most 2 ps optimistic | +0.1 ps worst | +0.2 ps worst |
| `irq` from a register, through buffers alone | output driver check | n/a | passes (fails on 2.0) |
| ECO 2 in the metal layers alone | no cell added, removed, moved or resized | n/a | 0, 0, 0, 0; 8 nets routed again on M2 to M4 |

2.1 is signed off. The tile and the ECO top pass a whole run of the
sign-off command and its release run, and the 2.0 top passes its whole run
again. The project's own checks pass on each: flat timing at SS and FF,
the scan shift checks, equivalence of each final netlist with the RTL, the
four-state reset check, the Vt mix and, on the ECO top, the output driver
check of `irq`. The hand-off of 2.1 passes its own checks
(runs/release_6.rst). `signoff/pending` is empty.

The sources of main build release 2.0 with `make signoff` (its final DEF
and GDS equal 2.0's byte for byte), and release 2.1 from them with
`make eco`, which applies the patches of eco/patches to a copy of the
sources and rewires the routed 2.0 top. Release 1.3, the 1.2 layout with
ECO 1, builds from commit `50d5ae2` (`make eco` there), and release 1.2
from commit `74882cb` (`make top_final top_gds`). The tools of the
functional ECO stay in eco/ (eco/README.rst).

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

The following weaknesses are known and recorded in runs/.

- The sign-off DRC deck runs on a sample of windows (36 of 150 in the tile,
  322 of 1,610 in the top). A rule broken at one spot of every tile was
  first seen at the top (runs/top_signoff_1.rst). The full deck has not
  been run on either level.
- The block's AHB-Lite outputs read less setup slack from the views than
  from the layout, because the rising `hrdata` arcs of the timing model
  carry a path slower than the layout's worst one. The cause was not
  traced further (up to 7.9 ps at SS, runs/release_5.rst).
- The top's SS setup slack fell from +52.1 ps (1.3) to +24.1 ps, on
  bit 234 of tile 5's drain, whose repair chain on the new placement takes
  a detour through the channel between the rows (runs/spares_1.rst,
  section 3). The routed top holds 2,278 hold cells against
  1,882 in 1.3, and the block 404,164 cells in all, against the
  planned 344,000, mostly from the tiles' growth after synthesis.
- The tile keeps its 1.1 scan stitch and its shift-path hold cells, since a
  grouped order gave more (runs/top_place_7.rst).
- The sign-off's mutant draw holds no mutant in the drain stall logic. A
  second draw (seed 2) caught both its mutant there and, after the
  bank_conflict run gained three layers, all 30 and 20 of its mutants, and
  18 hand-made mutants of the stall logic were run: 14 fail a run and 4 are
  equivalent at the ports (runs/bench_4.rst). No run reaches the upper 16
  bits of the CYCLES or DRAIN_STALLS counters, and one of the 224 bank
  queues (tile 0, kernel 2, queue 3) never sees a pair land on a held head
  with one entry queued.
- Mutants 26 and 107 of the top's draw and 6 of the tile's survive, each
  shown equivalent at the ports (runs/bench_2.rst, runs/bench_3.rst).
- A spare flop that an ECO puts behind a clock gate, or on a leaf other
  than its own, changes that leaf's balance, which the ECO must time.
  ECO 2 kept its flop on its own leaf and needed no hold buffer, so the
  ECO stage's spare hold buffers (`ECO_HOLD_BUFFERS`) have not been used on
  a layout.
- The project's own equivalence run of the ECO top needs the spare flop
  named after the RTL register it implements (tools/README.rst), since the
  checker pairs registers by name. The sign-off's own checks need no name.
- The patched testbench's `irq` model cannot see the edge at which DONE
  rises after a layer's end, so in that window (3 to 17 edges a run) `irq`
  is only held to rise once and not fall.

## Required tools

The `signoff` command installed on the build machine is the project's
sign-off, and it is required. Its configurations are in signoff/: the
locked limits of each level (`*.limits.toml`), the project's own settings
(`galago_tile.toml`, `galago_pea.toml` and `galago_pea_eco.toml` for the
ECO top, with `galago_pea.common.toml`) and the open items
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

It runs the reference model's test, the tests of the view derate script,
of the scan hop classifier and of the floorplan check's spare lines, the
testbench at both levels, coverage and mutants under the sign-off command,
the four-state reset check, both levels through synthesis, placement, the
floorplan check, the early sign-off on the placed database, detailed
routing, a gate on the routed layout (negative slack, router violations,
unrouted nets and unconnected supply pins), the scan shift check and
equivalence of the final netlists. Of ECO 2 it runs the patched
testbench's run with the failing start sequence and the per-edge `irq`
check, its probe, the output driver test on 2.0's netlist, `make eco` on
the routed top, the output driver check and equivalence of the ECO top.
The sign-off of the ECO top, its views and its hand-off run outside CI,
because a sign-off run of the top takes about 40 minutes alone. The two
groups of steps, the specification's and the layout's, run side by side,
and CI takes about 16 minutes (runs/release_6.rst). A check whose key
stands in `signoff/pending` may fail as a listed miss, and one that passes
while still listed fails CI. `.ci/run` installs what CI needs and calls
`make ci`.

The other main targets are listed below.

| Target | Result |
|---|---|
| `make synth` | gate netlists of both levels in `build/synth/` |
| `make bench` | the twelve testbench runs in the simulator |
| `make tile_final tile_gds tile_views` | routed tile, its GDS, LEF and one Liberty view per corner |
| `make top_final top_gds` | routed block and its GDS, merged with the tile's |
| `make top_views` | the top's LEF and one Liberty view per corner |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner, DEF and SDC of the tile and the ECO top in `build/handoff/`, with a manifest of checksums and sign-off verdicts |
| `make handoff-sdc-check` | the standalone hand-off SDC of each level and mode against the sign-off SDC on the routed layout, port by port, at SS and FF |
| `make integrator-timing` | each level's LEF and Liberty in a wrapper with the hand-off SDC, against the layout as the sign-off times it, every port group at SS setup, FF hold and TT setup |
| `make power-sources` | rewrites the feed points of `signoff/galago_pea.toml` from the grid stage's list; the build stops while they differ |
| `make -k signoff` | both levels rebuilt to GDS, the sign-off command on the tile and then the top, and the project's own checks on each, each run past any failure |
| `make top_eco` | the top's timing ECO at FF on the routes as the sign-off extracts them |
| `make flat-timing` | flat timing of the block with all tiles' netlists and parasitics, at SS and FF |
| `make tile_scan_check top_scan_check` | shift through every chain of the routed netlists |
| `make equivalence-tile equivalence-top` | equivalence of the final netlists to the RTL |
| `make vt-mix` | SLVT share of each level, spare cells apart |
| `make spares` | each level's spare clusters with their places, cells and flop clocks, from `build/LEVEL/spares.csv` |
| `make doc/images/galago_tile_spares.png` | picture of the routed tile with its spare clusters highlighted |
| `make eco-differences eco-cones` | for a functional ECO, the changed endpoints and the cones to add between the frozen and a changed top netlist (eco/README.rst) |
| `make eco` | ECO 2 on the routed 2.0 top: final DEF, netlist, GDS, chain record and spare list in `build/eco/galago_pea/` |
| `make eco-views` | the ECO top's LEF and one Liberty view per corner |
| `make eco-bench eco-irq-probe` | the twelve testbench runs on the patched sources, and the per-edge `irq` check seen to fail on an interrupt register one edge late |
| `make signoff-eco` | the sign-off command whole on the ECO top (`signoff/galago_pea_eco.toml`) |
| `make signoff-own-eco` | the project's own checks on the ECO top: shift, equivalence, flat timing, Vt mix, four-state reset and the output driver check of `irq` |
| `make doc/images/galago_pea_eco2.png` | picture of ECO 2's spare cells and rerouted nets |
| `make bench-claim-probe` | the testbench's drain idle check seen to fail on a copy of the RTL that breaks it |
| `make scan-hops` | the top's hold cells by interface, and every scan chain hop of each level by the clock branches it joins, with its hold cells and FF clock arrivals |

Results go to `build/`, which is not part of the repository.

## RTL freeze

The RTL was frozen at commit `86070d3` with `N_TILES` = 7. The outlines
are fixed from then on (doc/plan.rst, section 9.3). The RTL changed once
after the freeze: release 2.0 took in DRAIN_STALLS, which release 1.3 had
added to the layout by ECO 1 (runs/eco_1.rst). ECO 2's RTL change stands
as a patch in eco/patches, so the RTL of main is still that of 2.0.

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
| `eco/` | the functional ECO tools (changed-endpoint search and cone listing), and ECO 2: its patches, its layout stage and its sign-off rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
