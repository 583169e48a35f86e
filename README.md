# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Routed top level: four tiles along the north edge, the kernel and result SRAMs along the south edge](runs/alcor_suf.png)

## Targets and results

Figures come from the build of commit 29d1fcf: the tile from a clean-checkout `make signoff` run of 9e88e06, whose tile files are unchanged since, and the top rebuilt on that build from its scan stage. Both whole sign-off runs give SIGNOFF PASS and are recorded in `runs/signoff.csv`; the own checks ran on those runs' outputs (run record Second route of the top). A clean-checkout `make signoff` of commit fdbcfaa then gave the same figures: SIGNOFF PASS at both levels with their record checks passing, and every own check passing except flat timing. The RTL is frozen at commit 7ac8dd5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Setup at 7.5 ns, slow corner | met | tile +0.282 ns, top +0.113 ns (top on the tile's views), flat +0.103 ns | sign-off; flat timing |
| Hold, fast corner | met | tile +0.014 ns, top +0.024 ns, flat +0.024 ns | sign-off; flat timing |
| Clock insertion, slow corner | every flop and SRAM 4.1 to 4.6 ns, port registers 4.3 to 4.6 ns | port registers 4.38 to 4.59 ns, top registers 4.31 to 4.69 ns, SRAMs 4.34 to 4.62 ns, tile registers 4.34 to 4.64 ns; 457 of 10,572 sinks late by at most 0.090 ns | flat timing |
| Clock skew | at most 0.7 ns (0.5 ns planned) | 0.377 ns flat; 0.150 ns inside a tile | flat timing; tile sign-off |
| Utilization | 52% per level | tile 49.4%, top 51.8% (routed) | floorplan check on the routed databases |
| Outline | about 2.2:1, tiles in a row on the north edge, channels at most 25 um | die 2,903.04 x 1,323.00 um (2.19:1, 3.84 mm2), tile 702.24 x 986.58 um, channels 24.96 um | floorplan check |
| Static IR drop | 1.5% per level, 3% in all | tile 0.052%, top 0.073%; hierarchy 0.063% at the worst tile | sign-off ir; IR script |
| DRC, LVS, antennas | clean | clean at both levels; the stricter antenna deck finds 18 gate shapes at the outer tiles' edge pins (see Open) | sign-off; kit's deck by hand |
| Power in the workload | none set | tile 7.19 mW, top 45.66 mW with the tiles | sign-off power |
| Cells | about 17,000 per tile, 11,000 in the top | 13,285 per tile, 9,895 in the top (synthesized) | synthesis |

## Status

Both levels are signed off: `signoff run` gives SIGNOFF PASS for `alcor_tile` and for `alcor_suf`. Two findings stay open, the flat clock window and a stricter antenna deck run by hand, and a chip integrator should read them before taking the macro.

Closed:
- The specification, the interface note, the review table and the test plan, in `doc/`.
- The reference model with its tests, and the vectors in `tests/cases/`.
- The full RTL of both levels, frozen at commit 7ac8dd5, and a top-level testbench whose twelve runs pass bit-exact against the model. Sign-off's bench, coverage (lines 100%, branches 99.5% at the top) and mutant checks pass at both levels, and CI runs them.
- `alcor_tile` from RTL to GDS with its LEF and Liberty views (one corner a session), signed off.
- `alcor_suf` from RTL to GDS: scan chains one per clock, a clock tree balanced to the tiles' internal latency, routing on Metal1 to TopMetal1, and a scripted ECO on the routed database, signed off.
- The own checks that pass: scan shift through all 10 chains, the four-state reset run on the RTL, the synthesized and the final netlists, flat setup and hold in both modes, the hierarchy's IR drop and current density, and the routed floorplan check at both levels. Each own check is seen to fail on a bad input by `make selftest`.
- `make signoff` ran whole from a clean checkout of commit fdbcfaa in 63 minutes at 8 threads, and failed only on flat timing, which is listed below. Earlier clean-checkout runs of c2c0f4b and 9e88e06 are in the run records.

Open (also in `signoff/pending`):
- Flat clock insertion: 457 of 10,572 sinks arrive after 4.6 ns at slow, by at most 0.090 ns. Port registers and skew are within the plan.
- The kit's antenna deck with diodes credited only where present finds 18 gate shapes inside tile 0 (west pins) and tile 3 (east pins) above the ratio limit. These tile inputs are tied at the top, and the tree stage's SRAM input buffering also buffers them, so the buffers and the pins' diodes land 560 um away from the pins. Sign-off's antenna check passes them.
- The bench cases listed in the verification note (section Gaps), and the mutant survivors argued equivalent in the run record Mutants on the first passing bench.

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD and its `sta`, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile and top flows through placement, `signoff run --early` on both levels, and the floorplan check |
| `python3 -m pytest model/test_model.py` | model tests |
| `python3 model/make_cases.py` | writes the vectors in `tests/cases/` |
| `make LEVEL=alcor_tile gds views` | tile from RTL to GDS, LEF and Liberty per corner, in `build/alcor_tile/` |
| `make LEVEL=alcor_suf gds` | top from RTL through the ECO to GDS, with the tile's views made first (`VIEW_SOURCE=4_place.odb` takes views of the placed tile) |
| `make LEVEL=alcor_tile check` | floorplan and scan targets on the placed design (`CHECK_DB=8_final.odb`, or `9_eco.odb` at the top, for the routed one) |
| `signoff run signoff/alcor_tile.toml` | sign-off of a level, the tile before the top |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make ir_total`, `make selftest` | the own checks, after both levels' sign-off runs |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and every own check; it fails unless each gives a pass |

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` (default 4) sets the thread count of every OpenROAD run; the figures above come from runs at 8. A whole `make signoff` takes about 70 minutes at 8 threads.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and views; `checks/` the own checks; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, integration, review, verification; `runs/` the run table and records.
