# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Placed top level](runs/alcor_suf_place.png)

## Targets and results

Figures come from commit FIGURES_COMMIT and the runs named in the last column (records in `runs/`). Placement figures are before the clock tree, scan stitching and routing, and rest on the tile's views written from its placed database, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Compute clock, placed, slow corner | 7.5 ns, WNS within 0.375 ns after placement | tile TILE_WNS ns, top TOP_WNS ns | runs/placement.rst |
| Utilization | 52% per level | tile TILE_UTIL%, top TOP_UTIL% | runs/placement.rst |
| Outline | about 2.2:1 | TOP_OUTLINE | runs/placement.rst |
| Cells | 17,000 per tile, 11,000 in the top | 13,286 per tile, 9,918 in the top (synthesized, all cells) | runs/placement.rst |
| Clock insertion and skew | at most 4.6 ns, 0.7 ns | not measured yet | |
| Hold at the fast corner, IR drop, DRC, LVS | | not run yet | |

## Status

Not signed off. No level has been routed, so no whole `signoff run` has been made at either level.

Closed:
- The specification (`doc/specification.rst`), the interface note (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the test plan (`doc/verification.rst`).
- The reference model with its tests, and the vectors in `tests/cases/`.
- The full RTL of both levels, and a top-level testbench whose twelve runs pass bit-exact against the model. Sign-off's bench, coverage and mutant checks pass on RTL.
- Both levels synthesized, floorplanned, powered and placed at full size on a designed floorplan.

Open:
- Scan stitching, clock trees, routing, GDS and the hand-off views at both levels, and the whole sign-off run.
- The project's own scripts for scan shift, four-state reset simulation, flat timing and IR drop per level.
- The bench cases listed under Gaps in `doc/verification.rst`.
- Everything listed in `signoff/pending`.

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD, Yosys (with read_slang), Verilator, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model tests, `signoff run --only lock,design,bench,mutants` on both levels, the tile and top flows through placement, `signoff run --early` on both levels, and the floorplan check |
| `python3 -m pytest model/test_model.py` | model tests |
| `python3 model/make_cases.py` | writes the vectors in `tests/cases/` |
| `make LEVEL=alcor_tile place` | tile from RTL to placement in `build/alcor_tile/` |
| `make LEVEL=alcor_suf place` | top to placement, with the tile's views made first |
| `make LEVEL=alcor_tile check` | floorplan and scan targets on the placed tile |
| `signoff run signoff/alcor_tile.toml` | sign-off of a level |

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` (default 4) sets the thread count of every OpenROAD run.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement and later stages; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, review, verification; `runs/` the run table and records.
