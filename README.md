# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Routed top level: four tiles along the north edge, the kernel and result SRAMs along the south edge](runs/alcor_suf.png)

## Targets and results

Figures come from the build of commit 98b52a5: the tile's whole sign-off run (SIGNOFF PASS) and the top's whole sign-off run (SIGNOFF FAIL on clocks and electrical only, both now in `signoff/pending`; run record First route of the top), both recorded in `runs/signoff.csv`, and the own checks on those runs' outputs. The RTL is frozen at commit 7ac8dd5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Setup at 7.5 ns, slow corner | met | tile +0.091 ns, top +0.029 ns (top on the tile's views), flat -0.000 ns | sign-off; flat timing |
| Hold, fast corner | met | tile +0.025 ns, top +0.054 ns, flat +0.053 ns | sign-off; flat timing |
| Clock insertion, slow corner | every flop and SRAM 4.1 to 4.6 ns, port registers 4.3 to 4.6 ns | top registers 4.27 to 4.61 ns, port registers 4.27 to 4.57 ns, SRAMs 4.36 to 4.60 ns, tile registers 4.39 to 4.60 ns; 45 of 10,572 sinks outside by at most 0.027 ns | flat timing |
| Clock skew | at most 0.7 ns (0.5 ns planned) | 0.341 ns flat; 0.148 ns inside a tile | flat timing; tile sign-off |
| Utilization | 52% per level | tile 51.4%, top 53.2% (routed) | floorplan check on the routed databases |
| Outline | about 2.2:1, tiles in a row on the north edge, channels at most 25 um | die 2,903.04 x 1,323.00 um (2.19:1, 3.84 mm2), tile 702.24 x 986.58 um, channels 24.96 um | floorplan check |
| Static IR drop | 1.5% per level, 3% in all | tile 0.051%, top 0.070%; hierarchy 0.062% at the worst tile | sign-off ir; IR script |
| DRC, LVS, antennas | clean | tile clean, top DRC, LVS and antennas clean | sign-off |
| Cells | about 17,000 per tile, 11,000 in the top | 13,285 per tile, 9,895 in the top (synthesized) | synthesis |

## Status

Not signed off. `alcor_tile` passes its whole sign-off run. `alcor_suf` is routed to GDS and its whole sign-off run is open on the items in `signoff/pending`.

Closed:
- The specification, the interface note, the review table and the test plan, in `doc/`.
- The reference model with its tests, and the vectors in `tests/cases/`.
- The full RTL of both levels, frozen at commit 7ac8dd5, and a top-level testbench whose twelve runs pass bit-exact against the model. Sign-off's bench, coverage (lines 100%, branches 99.5% at the top) and mutant checks pass at both levels, and CI runs them.
- `alcor_tile` from RTL to GDS with its LEF and Liberty views, signed off on an outline sized for the growth measured on its first route.
- `alcor_suf` from RTL to GDS: scan chains one per clock, a clock tree balanced to the tiles' internal latency, routing on Metal1 to TopMetal1, and a scripted ECO on the routed database.
- The own checks: scan shift through all 10 chains (passes on both levels), the four-state reset run (passes on the RTL and the synthesized netlists), flat timing, the hierarchy's IR drop and current density, and the routed floorplan check, each seen to fail on a bad input by `make selftest`.

Open (also in `signoff/pending`):
- At the top, 2 pins with a fanout of 9 and 2 with 617.9 fF against 600 fF, and clock slew at typical of 150.85 ps against 150 ps on 8 register pins.
- The top's routed utilization of 53.2% against 52%, from 2,209 tie cells and the clock stage's delay buffers.
- `scan_out[7:0]` unknown after reset on the final netlists, since each tile chain ends on a flop without a reset.
- Flat timing: 45 of 10,572 clock sinks outside the plan's window by at most 0.027 ns, and flat setup at slow of -0.000 ns on one tower input, which the top's own run on the tile's views passes at +0.029 ns.
- The bench cases listed in the verification note (section Gaps), and the mutant survivors argued equivalent in the run record Mutants on the first passing bench.
- `make signoff` is written, and each of its steps was run by hand on the builds above, but it has not yet run whole from a clean checkout.
- Not run: the kit's stricter antenna deck on the top's GDS, which would show the nets into the tiles that sign-off reads without antenna values. Each tile input has a diode beside its pin instead.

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

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` (default 4) sets the thread count of every OpenROAD run; the figures above come from runs at 8.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and views; `checks/` the own checks; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, review, verification; `runs/` the run table and records.
