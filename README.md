# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Placed top level](runs/alcor_suf_place.png)

## Targets and results

The tile's figures come from its whole sign-off run (`signoff run signoff/alcor_tile.toml`, SIGNOFF PASS) on the build of commit c737eb5, recorded in `runs/signoff.csv` and the run record First sign-off of the routed tile. The top's figures come from its placement at commit bfd7fdf on the routed tile's views (run record First placement of both levels). They are before its clock tree and routing, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Setup at 7.5 ns, slow corner | met | tile +0.255 ns routed; top +0.450 ns placed | tile sign-off; top placement |
| Hold, fast corner | met | tile +0.013 ns routed; top not built | tile sign-off |
| Clock insertion, slow corner | at most 4.6 ns, every sink 4.1 to 4.6 ns | tile 1.58 to 1.70 ns inside the tile; the top's tree is not built | tile sign-off |
| Clock skew | at most 0.7 ns (0.3 ns inside a tile) | tile 0.117 ns | tile sign-off |
| Utilization | 52% per level | tile 54.3% routed (50.0% placed), top 50.8% placed | tile sign-off; top placement |
| Outline | about 2.2:1, tiles in a row on the north edge | die 2,830 x 1,293 um (2.19:1), tile 684 x 960 um | top placement |
| Static IR drop | 1.5% per level, 3% in all | tile 0.06%, fed at its own Metal5 pins; top not built | tile sign-off |
| DRC, LVS, antennas | clean | tile clean; top not built | tile sign-off |
| Cells | about 17,000 per tile, 11,000 in the top | 13,285 per tile, 9,918 in the top (synthesized) | synthesis |

## Status

Not signed off. `alcor_tile` passes its whole sign-off run. `alcor_suf` is placed but has no scan stitching, clock tree, routing or GDS yet, so its whole sign-off run has not been made, and the two levels have not been timed flat.

Closed:
- The specification, the interface note, the review table and the test plan, in `doc/`.
- The reference model with its tests, and the vectors in `tests/cases/`.
- The full RTL of both levels and a top-level testbench whose twelve runs pass bit-exact against the model. Sign-off's bench, coverage and mutant checks pass on RTL at both levels.
- `alcor_tile` from RTL to GDS with its LEF and Liberty views, signed off.
- `alcor_suf` synthesized, floorplanned, powered and placed at full size.

Open (also in `signoff/pending`):
- The top's scan chains, clock tree balanced to the tiles, routing, GDS and its whole sign-off run.
- The tile's routed utilization of 54.3% against 52%.
- The project's own scripts for scan shift, four-state reset simulation, flat timing and IR drop per level.
- The bench cases listed in the verification note (section Gaps), and the mutant survivors argued equivalent in the run record Mutants on the first passing bench.
- `make signoff`, which is to rebuild both levels from a clean checkout and run every check, is not written yet.

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD, Yosys (with read_slang), Verilator, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model tests, `signoff run --only lock,design,bench,mutants` on both levels, the tile and top flows through placement, `signoff run --early` on both levels, and the floorplan check |
| `python3 -m pytest model/test_model.py` | model tests |
| `python3 model/make_cases.py` | writes the vectors in `tests/cases/` |
| `make LEVEL=alcor_tile place` | tile from RTL to placement in `build/alcor_tile/` |
| `make LEVEL=alcor_tile gds views` | tile on to routing, GDS, LEF and Liberty per corner |
| `make LEVEL=alcor_suf place` | top to placement, with the routed tile's views made first (`VIEW_SOURCE=4_place.odb` takes views of the placed tile) |
| `make LEVEL=alcor_tile check` | floorplan and scan targets on the placed tile |
| `signoff run signoff/alcor_tile.toml` | sign-off of a level |

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` (default 4) sets the thread count of every OpenROAD run.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement, scan, clock tree, routing and views; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, review, verification; `runs/` the run table and records.
