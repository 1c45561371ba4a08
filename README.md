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

![Routed block: seven tiles in two rows of four, with the operand, drain and AHB-Lite logic in the south and west bands](doc/images/galago_pea.png)

## Targets and results

The table below gives each target of the specification against the
measured figure and the run that made it. Slack and IR drop are the
sign-off command's own figures on its own extraction, with 5% OCV.

| Target | Limit | Tile | Block | Run |
|---|---|---|---|---|
| Compute clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +39.4 ps | +23.2 ps | runs/tile_signoff_3.rst, runs/top_signoff_2.rst |
| Hold at FF | slack >= 0 | +8.8 ps | +4.0 ps | same |
| Fabric clock, shift mode | 2.5 ns, 5 ns | met | met | same |
| Flat timing across the hierarchy | slack >= 0 | n/a | setup -3.3 ps at SS (listed), hold +5.0 ps at FF | runs/top_route_3.rst |
| Insertion delay to any flop, SS | <= 650 ps | 151.8 ps (own tree) | 598.2 ps (tile 0) | runs/top_route_3.rst |
| Skew within a tile / across the block, SS | <= 60 / 120 ps | 21.1 ps | 77.8 ps | runs/top_route_3.rst |
| Sustained workload utilization | >= 75% of 112 MAC/cycle | n/a | 84.23% | runs/bench_2.rst |
| Operand acceptance to bank update | <= 9 cycles | n/a | 6 cycles | runs/bench_1.rst |
| Tile utilization | 68% | 68% (routed) | n/a | runs/tile_route_1.rst |
| Outline | about 1.3:1 | 97.2 x 145.8 um | 453.6 x 345.6 um (1.31:1) | runs/top_route_3.rst |
| Channels between tiles | <= 12 um | n/a | 11.664 um (x), 11.832 um (y) | runs/top_route_3.rst |
| Static IR drop per rail, VDD / VSS | <= 3% (1% tile, 2% top) | 0.36% / 0.38% | 0.77% / 0.81% | runs/tile_signoff_3.rst, runs/top_signoff_2.rst |
| SLVT share of cells | <= 32% | 7.2% | 5.4% (top's own cells) | runs/top_route_3.rst |
| Line / branch coverage | >= 90% | 99.37% / 99.22% | 99.45% / 99.14% | runs/tile_signoff_3.rst, runs/top_signoff_2.rst |
| Cells | about 344,000 | 52,196 | 46,733 of the top, 412,105 in all | runs/top_route_3.rst |

Both levels pass a whole run of the sign-off command: the tile in
runs/tile_signoff_3.rst (run 3b) and the top, with the tile's report, in
runs/top_signoff_2.rst. The block is not yet signed off, because one of the
project's own checks misses: flat timing at SS reads -3.3 ps of setup from
`drain_ready` to a skid-buffer counter, where the flat session takes the
mean clock arrival over the tiles' flops too and the top's sign-off reads
+23.2 ps on the same layout. That miss is listed in `signoff/pending`
with its figure.

The following weaknesses are known and recorded in runs/.

- The sign-off DRC deck runs on a sample of windows (36 of 150 in the tile,
  322 of 1,610 in the top). A rule broken at one spot of every tile was
  first seen at the top (runs/top_signoff_1.rst). The full deck has not
  been run on either level.
- Three mutants of the top's draw survive the bench (runs/bench_2.rst).
- Hold repair on the top's inputs adds about 17,000 buffers, because the
  minimum input delay of 0 ps against the mean clock arrival gets no
  common-path credit. The block holds 412,105 cells, 20% over the planned
  344,000 (doc/plan.rst, section 11.6).
- `make -k signoff` in a clean clone gives SIGNOFF PASS at both levels and
  passes every own check but flat timing at SS (runs/make_signoff_1.rst).
  There the lock item is N/A, because the clone has no lock folder.

## Required tools

The `signoff` command installed on the build machine is the project's
sign-off, and it is required. Its configurations are in signoff/: the
locked limits of each level (`*.limits.toml`), the project's own settings
(`galago_tile.toml`, `galago_pea.toml`) and the open items
(`signoff/pending`). Synthesis, place and route, simulation and
equivalence run on the tools described in tools/README.rst, which gives
their versions and the step that each one runs. Everything else uses the
open tools on the machine: OpenROAD's `sta` for flat timing and the layout
pictures, and KLayout's Python module (`$PYTHON_EXE`) for the GDS merge.

## Build and test

The test command is

    make ci

It runs the reference model's test, the testbench at both levels, coverage
and mutants under the sign-off command, the four-state reset check, both
levels through synthesis, placement, the floorplan check, the early
sign-off on the placed database, detailed routing, a gate on the routed
layout (negative slack, router violations, unrouted nets and unconnected
supply pins), the scan shift check and equivalence of the final netlists. A check whose key stands in `signoff/pending` may fail as a
listed miss, and one that passes while still listed fails CI.
`.ci/run` installs what CI needs and calls `make ci`.

The other main targets are listed below.

| Target | Result |
|---|---|
| `make synth` | gate netlists of both levels in `build/synth/` |
| `make bench` | the twelve testbench runs in the simulator |
| `make tile_final tile_gds tile_views` | routed tile, its GDS, LEF and one Liberty view per corner |
| `make top_final top_gds` | routed block and its GDS, merged with the tile's |
| `make top_views` | the top's LEF and one Liberty view per corner |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, DEF and SDC of both levels in `build/handoff/` |
| `make -k signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks, each run past any failure |
| `make flat-timing` | flat timing of the block with all tiles' netlists and parasitics, at SS and FF |
| `make tile_scan_check top_scan_check` | shift through every chain of the routed netlists |
| `make eqcheck-tile eqcheck-top` | equivalence of the final netlists to the RTL |
| `make vt-mix` | SLVT share of each level |

Results go to `build/`, which is not part of the repository.

## RTL freeze

The RTL was frozen at commit `86070d3` with `N_TILES` = 7. The outlines
are fixed from then on (doc/plan.rst, section 9.3).

| Level | Die | Utilization |
|---|---|---|
| Tile | 97.2 x 145.8 um | 68% of 13,652 um2 of rows |
| Block | 453.6 x 345.6 um (1.31:1) | 18.9% of the 36,892 um2 of rows outside the tiles |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its test |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts of each level |
| `scripts/` | the project's own checks (floorplan, scan shift, routed slack, flat timing, Vt mix) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and the record of each run that decided something |
| `tests/` | inputs of the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
