# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Routed top level: four tiles along the north edge, the kernel and result SRAMs along the south edge](runs/alcor_suf.png)

## Targets and results

Figures come from the build of commit 2833232, made in one checkout with `make LEVEL=alcor_tile gds views` and `make LEVEL=alcor_suf gds` at 8 threads, and from `signoff run --record` on each level and every own check on that build. Both levels give SIGNOFF PASS. The RTL is frozen at commit 7ac8dd5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Setup at 7.5 ns, slow corner | met | tile +0.555 ns, top +0.227 ns (top on the tile's views), flat +0.168 ns | sign-off; flat timing |
| Hold, fast corner | met | tile +0.044 ns, top +0.052 ns, flat +0.052 ns | sign-off; flat timing |
| Clock insertion, slow corner | every flop and SRAM 4.1 to 4.6 ns, port registers 4.3 to 4.6 ns | every sink 4.200 to 4.603 ns, port registers 4.223 to 4.520 ns; 40 of 10,572 sinks outside (see Open) | flat timing |
| Clock skew | at most 0.7 ns (0.5 ns planned) | 0.403 ns flat; 0.150 ns inside a tile | flat timing; tile sign-off |
| Utilization | 52% per level | tile 51.97%, top 51.9% (routed) | floorplan check on the routed databases |
| Die area | at most 3,730,000 um2 | 3,728,265 um2 | sign-off goals |
| Outline | about 2.2:1, tiles in a row on the north edge, channels at most 25 um | die 2,858.88 x 1,304.10 um (2.19:1), tile 690.72 x 963.90 um, channels 24.96 um | floorplan check |
| Static IR drop | 1.5% per level, 3% in all | tile 0.075%, top 0.093% | sign-off ir; IR script |
| DRC, LVS, antennas | clean | clean at both levels; the kit's antenna deck with diodes credited only where joined finds no shape on the top's GDS | sign-off; `make strict_antenna` |
| Power in the workload | none set | tile 7.28 mW, top 45.97 mW with the tiles (typical) | sign-off power |
| Cells | about 17,000 per tile, 11,000 in the top | 13,285 per tile, 9,895 in the top (synthesized) | synthesis |

The flow's own timing now reads what sign-off reads: setup at slow +0.555 ns in the tile and +0.227 ns at the top in both, and hold at fast +0.048 against +0.044 ns in the tile and +0.052 ns at the top in both (run record Flow timing against sign-off).

## Status

Both levels are signed off: `signoff run` gives SIGNOFF PASS for `alcor_tile` and for `alcor_suf`, the top with its die-area goal. One own check fails, flat clock insertion, and a chip integrator should read it before taking the macro.

Closed:
- The specification, the interface note, the review table and the test plan, in `doc/`.
- The reference model with its tests, and the vectors in `tests/cases/`.
- The full RTL of both levels, frozen at commit 7ac8dd5, and a top-level testbench whose twelve runs pass bit-exact against the model. Sign-off's bench, coverage and mutant checks pass at both levels, and CI runs them.
- Unit tests of the register, tower-input, sequencer and kernel-table units for the coincidences that the bench can't place from the ports, and a formal proof that two surviving mutants are equivalent (`make unit_tests`, `make mutant_equivalence`, both in CI).
- `alcor_tile` from RTL to GDS with its LEF and Liberty views (one corner a session, each on its own corner's SPEF), signed off.
- `alcor_suf` from RTL to GDS at the specification's utilization: scan chains one per clock, a clock tree balanced to the tiles' internal latency, routing on Metal1 to TopMetal1, and a scripted ECO on the routed database, signed off.
- The own checks that pass: scan shift through all 10 chains, the four-state reset run on the RTL, the synthesized and the final netlists, flat setup and hold in both modes, the hierarchy's IR drop and current density, the routed floorplan check at both levels, and the kit's antenna deck on the top's GDS with diodes credited only where joined. Each own check is seen to fail on a bad input by `make selftest`.

Open (also in `signoff/pending`):
- Flat clock insertion: 40 of 10,572 sinks lie outside the plan's window at slow. 32 port registers arrive at 4.223 to 4.299 ns (under 4.3 ns) and 8 registers of tile 1 at up to 4.603 ns (over 4.6 ns). Skew and every other flat figure pass. Three attempts are in the run record Clock insertion at every sink.
- Sign-off's antenna check reads each tile as its abstract without antenna figures, so it can't judge nets that cross a tile's edge. `make strict_antenna` stands in for it on those nets and passes (a 'tool:' row).
- The outer tiles' unused exchange inputs are tied in the band under the tiles and not beside their pins, because the strip beside those pins holds no rows. The tile's diode at each input protects them.
- The mutant survivors argued equivalent in the run record Mutants on the first passing bench, apart from 98 and 112, which are proved. The proof of 112 assumes an environment that rests on reasoning.
- Hand-off views: `make handoff` builds every view from this build into `build/handoff/` (about 4 minutes), and `make handoff_check` fails on 6 items. The interface note's port table has no Side and Layer columns, so the LEF's pins can't be checked against it (2 items). The typical SPEF of both levels holds 1/1.12 of the nominal capacitance (4 items), because the final stage chained its `adjust_rc` factors, and each call scales the extracted values. The flow is fixed after this build; the slow and fast SPEF were right. On an earlier build, the views of `scan_in[2]` and `scan_in[3]` differed from flat timing by up to 63 ps against the check's 25 ps, since a Liberty pin holds their 0.25 pF nets as a lumped load.
- The tile's timing views are written with the data inputs' driving cell and the outputs' 10 fF load of the tile's SDC, so the top's sign-off reads hold at tile inputs slightly optimistic. This was found by reading the scripts and is not fixed.
- Release 1.0 has not been made: no clean-checkout `make signoff`, `make handoff` or `signoff run --release` of this flow has run, and no tag is set. The integration notes (`doc/integration.rst`) carry this build's figures.

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD and its `sta`, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, the mutant equivalence proofs, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile and top flows through placement, `signoff run --early` on both placed levels, and the floorplan check |
| `python3 -m pytest model/test_model.py` | model tests |
| `python3 model/make_cases.py` | writes the vectors in `tests/cases/` |
| `make LEVEL=alcor_tile gds views` | tile from RTL to GDS, LEF and Liberty per corner, in `build/alcor_tile/` |
| `make LEVEL=alcor_suf gds` | top from RTL through the ECO to GDS, with the tile's views made first (`VIEW_SOURCE=4_place.odb` takes views of the placed tile) |
| `make LEVEL=alcor_tile check` | floorplan and scan targets on the placed design (`CHECK_DB=8_final.odb`, or `9_eco.odb` at the top, for the routed one) |
| `signoff run signoff/alcor_tile.toml` | sign-off of a level, the tile before the top |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make ir_total`, `make strict_antenna`, `make selftest` | the own checks, after both levels' sign-off runs |
| `make unit_tests`, `make mutant_equivalence` | unit-level tests and the equivalence proofs of two mutant survivors |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and every own check; it fails unless each gives a pass |

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` is fixed at 8 in the Makefile, the count that the figures above come from, since placement and repair repeat exactly only at a fixed count. A whole `make signoff` takes about 70 minutes.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and views; `checks/` the own checks; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, integration, review, verification; `runs/` the run table and records.
