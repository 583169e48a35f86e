# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Routed top level: four tiles along the north edge, the kernel and result SRAMs along the south edge](runs/alcor_suf.png)

## Targets and results

Release 1.0 is commit b877af8 (tag `v1.0`). Its figures come from the release run: a clean checkout of that commit with `make signoff` and `make handoff` at 8 threads, and then `signoff run --release` on each level (run record Release 1.0). CI (`bash .ci/run`) passed on that commit in a clean clone with an empty HOME. Commit d747f94 adds the own density check to `make signoff`. Its run from a clean checkout on another machine passed every step, and gave the same figures as the release run to the last digit (run record Metal density and fill). The RTL is frozen at commit 7ac8dd5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Setup at 7.5 ns, slow corner | met | tile +0.555 ns, top +0.202 ns (top on the tile's views), flat +0.195 ns | sign-off; flat timing |
| Hold, fast corner | met | tile +0.044 ns, top +0.055 ns, flat +0.055 ns | sign-off; flat timing |
| Clock insertion, slow corner | every flop and SRAM 4.1 to 4.6 ns, port registers 4.3 to 4.6 ns | every sink 4.267 to 4.575 ns, port registers 4.300 to 4.509 ns; all 10,572 sinks in their window | flat timing |
| Clock skew | at most 0.7 ns (0.5 ns planned) | 0.307 ns flat on `clk`, 0.016 ns on `axil_clk`; 0.150 ns inside a tile | flat timing; tile sign-off |
| Utilization | 52% per level | tile 51.97%, top 51.99% (routed) | floorplan check on the routed databases |
| Die area | at most 3,730,000 um2 | 3,728,265 um2 | sign-off goals |
| Outline | about 2.2:1, tiles in a row on the north edge, channels at most 25 um | die 2,858.88 x 1,304.10 um (2.19:1), tile 690.72 x 963.90 um, channels 24.96 um | floorplan check |
| Static IR drop | 1.5% per level, 3% in all | tile 0.075%, top 0.060%, tile and top together at most 0.087% | sign-off ir; `make ir_total` |
| DRC, LVS, antennas | clean | clean at both levels; the kit's antenna deck with diodes credited only where joined finds no shape on the top's GDS | sign-off; `make strict_antenna` |
| Power in the workload | none set | 46.07 mW at typical (tile 7.28 mW), 37.75 mW at slow | sign-off power; `make power_corners` |
| Cells | about 17,000 per tile, 11,000 in the top | 13,285 per tile, 9,895 in the top (synthesized) | synthesis |

The flow's own timing reads what sign-off reads: setup at slow +0.555 ns in the tile and +0.202 ns at the top, and hold at fast +0.048 against +0.044 ns in the tile and +0.055 ns at the top in both (run record Flow timing against sign-off).

## Status

Release 1.0 is signed off: `signoff run` gives SIGNOFF PASS for `alcor_tile` and for `alcor_suf`, the top with its die-area goal, and so does `signoff run --release` at both levels. Every own check in `make signoff` passes, flat clock insertion, the density check and the hand-off check included.

Closed:
- The specification, the interface note, the integration notes, the review table and the test plan, in `doc/`.
- The reference model with its tests, and the vectors in `tests/cases/`.
- The full RTL of both levels, frozen at commit 7ac8dd5, and a top-level testbench whose twelve runs pass bit-exact against the model. Sign-off's bench, coverage and mutant checks pass at both levels, and CI runs them.
- Unit tests of the register, tower-input, sequencer and kernel-table units for the coincidences that the bench can't place from the ports, and a formal proof that two surviving mutants are equivalent (`make unit_tests`, `make mutant_equivalence`, both in CI).
- `alcor_tile` from RTL to GDS with its abstract (with each pin's antenna figures) and its timing views, one corner a session, each on its own corner's SPEF and without the port drivers and loads of the tile's constraints.
- `alcor_suf` from RTL to GDS at the specification's utilization: scan chains one per clock, a clock tree balanced to the tiles' internal latency that puts every sink in its window, routing on Metal1 to TopMetal1, and a scripted ECO on the routed database.
- The hand-off views (`make handoff`: GDS, abstract, Liberty per corner, netlists, SPEF, integration constraints) and their check against the interface note, the layout and flat timing (`make handoff_check`).
- The own checks: scan shift through all 10 chains, the four-state reset run on the RTL, the synthesized and the final netlists, flat setup, hold and clock insertion in both modes, the hierarchy's IR drop and current density, average power flat at typical and slow, the routed floorplan check at both levels, the kit's antenna deck on the top's GDS with diodes credited only where joined, the kit's density deck on the same GDS, and the hand-off check. Each own check is seen to fail on a bad input by `make selftest`.

Open (also in `signoff/pending` where it is a row):
- Sign-off's antenna check reads each tile as its abstract. The abstract gives every pin the gate and diffusion area on its net, so the check judges the top's wire into each tile, but it can't count the tile's own wire behind a pin or see where in the tile a diode is joined. `make strict_antenna` stands in for it on those nets and passes (a 'tool:' row).
- Flat clock insertion passes with no margin at two points: the lowest port registers arrive at 4.300 ns against 4.3 ns, and the top's routed utilization is 51.994% against 52%. The tile's slow view gives its tree 0.026 ns less latency than flat timing finds inside the tile (run record Clock insertion at every sink).
- The outer tiles' unused exchange inputs are tied in the band under the tiles and not beside their pins, because the strip beside those pins holds no rows. The tile's diode at each input protects them.
- The mutant survivors argued equivalent in the run record Mutants on the first passing bench, apart from 98 and 112, which are proved. The proof of 112 assumes an environment that rests on reasoning.
- The GDS holds no metal, Activ or GatPoly fill, so density is left to the chip's fill. The kit's density deck (`make density`) finds every layer's global density but GatPoly's under its minimum (Metal2 12.88% against 35%) and no maximum or slit rule broken. The SPEF leaves fill out: with the platform's fill tied to VSS at 0.42 um from other metal, setup at slow fell by 0.169 ns in the tile and 0.064 ns at the top and stayed positive (`make fill_estimate`, an upper bound; run record Metal density and fill, on a rebuild of commit 003ef31). The release bars also leave out the kit's extra DRC rules on a level of over 10,000 cells, which `make signoff` runs.
- Not measured: peak current and dynamic IR drop. Power leaves out glitches, since the workload's activity comes from a run without cell delays.
- The hand-off views' arcs of `scan_in[2]` and `scan_in[3]` came up to 63 ps off flat timing on an earlier build, because a Liberty pin holds their 0.25 pF nets as a lumped load. The release build's hand-off check passes within its 25 ps.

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
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make ir_total`, `make power_corners`, `make strict_antenna`, `make density`, `make selftest` | the own checks, after both levels' sign-off runs |
| `make LEVEL=alcor_tile fill_estimate` | slack and net capacitance of a level with the platform's fill tied to VSS, an estimate that judges nothing |
| `make handoff`, `make handoff_check` | the views for the chip in `build/handoff/`, and their check |
| `make unit_tests`, `make mutant_equivalence` | unit-level tests and the equivalence proofs of two mutant survivors |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and every own check; it fails unless each gives a pass |

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` is fixed at 8 in the Makefile, the count that the figures above come from, since placement and repair repeat exactly only at a fixed count. A whole `make signoff` takes about 90 minutes on an otherwise idle machine, of which the density deck takes 17.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and views; `checks/` the own checks; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, integration, review, verification; `runs/` the run table and records.
