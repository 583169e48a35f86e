# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Filled top level of release 1.4.1, commit 8001a51: four tiles along the north edge, the kernel and result SRAMs along the south edge](runs/alcor_suf_fill.png)

The spare clusters are marked in `runs/alcor_suf_fill_spares.png` (the top's own and the tiles') and `runs/alcor_tile_fill_spares.png`.

## Targets and results

Release 1.4.1 is commit 8001a51 (tag `v1.4.1`). Every figure below comes from its release run: a clean checkout built with `make signoff` (which makes the hand-off views) at 8 threads, and `signoff run --release` at both levels (run record Release 1.4.1). Both levels give SIGNOFF PASS in `make signoff` and in `--release`. One specification target is missed: power at the accept rate stays above its target, as in earlier releases. Release 1.4 is commit 8b84e98 (tag `v1.4`, run record Release 1.4), release 1.3.1 commit d7f5ef5 (tag `v1.3.1`, run record Release 1.3.1), release 1.3 commit deb638a, release 1.2.2 commit 0133e5c, release 1.2.1 commit 659d8e2, release 1.2 commit f7ed80d, release 1.1 commit 77eec95 and release 1.0 commit b877af8, each tagged.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Setup at 7.5 ns, slow corner | met | tile +0.473 ns, top +0.295 ns (top on the tile's views), flat +0.295 ns; with the fill tied to VSS tile +0.216, top +0.110, flat +0.110 ns | sign-off; flat timing; `make fill_timing` |
| Hold, fast corner | met | tile +0.024 ns, top +0.054 ns, flat +0.054 ns; with the fill tied to VSS +0.044, +0.068 and +0.068 ns | sign-off; flat timing; `make fill_timing` |
| Ports against neighbours at 4.6 ns (1.91 ns at fast) | every port's budget met | every port met at both ends of the fill bracket; worst: tower stream setup +0.224 ns, result stream setup +0.228 ns and hold +0.052 ns, AXI4-Lite hold +0.055 ns | `make port_timing` |
| Clock insertion, slow corner | every flop and SRAM 4.1 to 4.6 ns, port registers 4.3 to 4.6 ns, each at least 0.03 ns inside at both ends of the fill bracket | without fill 4.151 to 4.534 ns, port registers 4.376 to 4.534 ns, every sink at least 0.051 ns inside; with the fill tied to VSS 4.169 to 4.565 ns, port registers 4.404 to 4.565 ns, every sink at least 0.035 ns inside. The tiles' means lie 4.381 to 4.403 ns without fill (specification: about 4.37 ns within about 0.04 ns) | flat timing; `make fill_timing` |
| Clock skew | at most 0.7 ns (0.5 ns planned) | 0.383 ns flat on `clk` (0.396 ns with the fill tied to VSS); 0.189 ns inside a tile (sign-off) | flat timing; sign-off clocks |
| Utilization | 52% per level, within one point with the spare cells | with the spare cells tile 52.86%, top 52.68%; without them 52.07% and 52.05% (routed, decap and filler cells not counted) | floorplan check on the routed databases |
| Spare cells | clusters within about 150 um of every standard cell | tile 19 clusters, 307 cells, 5,180 um2, farthest row site 148.6 um; top 23 clusters, 371 cells, 6,254 um2, farthest 144.5 um | floorplan check |
| Scan | no compute chain over 10% above the compute chains' mean | chains 0 to 7 1,190 flops, chain 8 1,189 (mean 1,189.9), chain 9 98; shift passes through every chain | `make scan_shift` |
| Die area | at most 3,730,000 um2 | 3,728,265 um2 | sign-off goals |
| Outline | about 2.2:1, tiles in a row on the north edge, channels at most 25 um | die 2,858.88 x 1,304.10 um (2.19:1), tile 690.72 x 963.90 um, channels 24.96 um | floorplan check |
| Static IR drop | 1.5% per level, 3% in all | tile 0.035%, top 0.089%, a tile's worst point through the top at most 0.043% | sign-off ir; `make ir_total` |
| DRC, LVS, antennas | clean | clean at both levels on the filled GDS (sign-off); the kit's antenna deck with diodes credited only where joined finds no shape above its rule | sign-off; `make strict_antenna` |
| Density | the kit's rules | no rule broken on either level's own layers | `make density` |
| Power in the workload | no higher than release 1.1's (7.29 mW tile, 45.99 mW block), and at most 2% over release 1.2.2's (4.30 mW tile, 33.65 mW block) | 34.00 mW at typical (+1.0%), tile 4.329 mW (+0.7%); 28.03 mW flat at slow | sign-off power; `make power_corners` |
| Power, sustained workload, steady part | none set | 114.95 mW at typical, 95.50 mW at slow; highest event interval 128.3 mW (106.9 mA at 1.2 V), highest cycle 144.0 mW (120.0 mA) | `make power_points` |
| Power at the accept rate (events 1 us apart on average) | at least 20% under release 1.1's 68.70 mW, so at most 54.96 mW | 67.50 mW at typical, 1.7% under (missed; release 1.4: 67.48 mW); 55.75 mW at slow | `make power_points` |
| Power when idle | at most 20% of the sustained workload's | 13.96 mW at typical, 12.1% (11.27 mW at slow) | `make power_points` |
| Decoupling | none set | 769 pF a tile, 3,981 pF in the block | `make decap_capacitance` and the routed databases' cell counts |
| Cells | about 17,000 per tile, 11,000 in the top | 13,285 per tile, 9,950 in the top (synthesized) | synthesis |

## Status

### Release 1.4.1

Release 1.4.1 balances the tiles' clocks at the top. The ECO now trims each tile's own branch of the top's tree on the routed database, so that the four tiles' means come together (specification, section Clock insertion and skew; run record Tile clock balance). The tile and the RTL are as in release 1.4.

- Both levels give SIGNOFF PASS in `make signoff` (tile 29 items, top 31, `record` included) and in `--release`. Sign-off's `lock` check passes.
- Own checks in `make signoff`: flat timing, fill timing, port timing, scan shift (both levels), the four-state reset runs, IR total, power corners, power points, the routed floorplan checks (both levels), density (both levels), the strict antenna deck and the hand-off check pass, and `make selftest` gives 0 wrong verdicts (section Use).
- Every clock sink keeps the specification's 0.03 ns inside its window at both ends of the fill bracket: at least 0.051 ns without fill and 0.035 ns with the fill tied to VSS (port registers under the ceiling; the other sinks 0.060 ns). The tiles' means lie 4.381 to 4.403 ns without fill and 4.398 to 4.422 ns with the fill tied to VSS (release 1.4: 4.381 to 4.445 ns and 4.407 to 4.465 ns).
- Sign-off power: tile 4.329 mW (+0.7% on release 1.2.2), block 34.00 mW (+1.0%).

Release 1.4 (commit 8b84e98) is not signed off against the specification's clock margin. With the fill tied to VSS, tile 0's latest sinks arrived at 4.582 ns, 0.018 ns under the 4.6 ns ceiling, and the present flat timing check fails on its build (run record Tile clock balance). It changed how the compute reset reaches the register block: the fabric side sees `rst_n` through a plain two-flop synchronizer, the register block's compute side takes a synchronous copy on `clk` and starts or completes no access in reset, and the tile clock gate's reset term comes from the same copy (specification, section Resets; run record Compute reset crossing). `make reset_access_test` steps the fall of `rst_n` across every phase of nine kinds of access on the whole top. The routed nets within 10% of the antenna rule get a diode at both levels.

Release 1.3.1 (commit d7f5ef5) is not signed off: its `make signoff` run ended with `failed: top_signoff strict_antenna handoff_check`. It made the tiles keep the clock insertion window, with each tile's spare clock gates on an earlier net of the tile's tree and buffers behind them, and a bound on the routed tile's clock sinks (run record Release 1.3.1).

Release 1.3 (commit deb638a) added, against release 1.2.2:

- Spare cells at both levels for metal-only fixes: clusters on a 200 um grid, each with two scan flops behind a clock gate of the cluster, two each of NAND2, NOR2 and inverter, a 2:1 mux, an AND-OR-invert, an XOR2, a buffer and its own ties, kept through every stage and counted at each (specification, sections Spare cells and Metal-only fixes). A metal-only change of the ID register's version field through a spare mux and buffer, on a routed top of candidate 94cd298, passed sign-off's `frozen` item with `base_layers` kept and no cell added, removed or moved (run record Spare cells; `make spare_trial`, not part of the release).
- An own check of every port against the neighbours that the chip will have, at 4.6 ns at slow and 1.91 ns at fast (`make port_timing`, in `make signoff` and `make selftest`). It passes at both ends of the fill bracket. The integration constraints count from the neighbours' figures. The ECO repairs hold at every functional output and setup at every functional input against the neighbours. The tower input prepares `ready`'s next state from registers and selects it by the late port bits, proved equal to release 1.2.2's in every register (`make tower_in_release`, in CI).
- A clock trim on the routed top in fine steps: a leaf trim that swaps or removes the stages nearest the registers that bind the window, then the branch trim that centres the top's registers in it. The top's own registers keep at least +0.044 ns at every edge at both ends of the fill bracket (release 1.2.2: +0.016 ns).
- The top's `clk` flops shared out over the nine compute chains: the longest holds 1,190 flops against a mean of 1,189.9 (release 1.2.2: 1,990 against 1,167.3).
- The tile repairs hold once more on global-route parasitics, since it has no ECO stage.
- The specification's changes were reviewed before they were built (design review, findings Q1 to Q17).

Open (also in `signoff/pending` where it is a row):
- Power at the accept rate: 67.50 mW at typical against the 54.96 mW that 20% under release 1.1 asks (`power_accept` row; release 1.4: 67.48 mW, release 1.3: 68.03 mW, release 1.2.2: 66.93 mW). As before, the tiles' clock trees, repair buffers and data paths at a quarter of their slots set most of it (run record Power by unit).
- The specification's restricted resynthesis and comparison of every endpoint for a metal-only fix are scripted for the top (`make spare_cones`). They were run on release 1.3's routed top with the ID trial's patch only, and not on a tile (run record Spare cells). The metal-only procedure's handling of a spare flop has no covering test, since the spare trial takes no spare flop.
- Sign-off's antenna check reads each tile as its abstract, so it can't count the tile's own wire behind a pin or see where in the tile a diode is joined. `make strict_antenna` stands in for it (a 'tool:' row, tried again in release 1.4.1's runs, where it passed).
- Mutant 26 (the tile gate's drain count never reset) survives sign-off's draw; `make tile_wake_test` fails on it (run record Mutants).
- The outer tiles' unused exchange inputs are tied in the band under the tiles and not beside their pins, because the strip beside those pins holds no rows. The tile's diode at each input protects them.
- The mutant survivors argued equivalent in the run record Mutants on the first passing bench, apart from 97, 105 and 111 of the current draw (98, 106 and 112 there), which are proved. The proofs of 105 and 111 assume environments that rest on reasoning (a reset spans a clock edge; an event is delivered before a seed is freed). Sign-off's own proof of 105 can run out of time and leave it a survivor.
- The ECO's tile trim estimates a removal or a small swap on the routed wires before the nets are routed again, and it does not measure the tiles again afterwards. In release 1.4.1 the rerouted pins missed the estimate by up to 0.023 ns (tile 0), and three small swaps on tile 2 moved it by nothing, so the tiles' means lie 0.022 ns apart and not closer (run record Tile clock balance).
- `make reset_access_test` runs in zero-delay simulation, which can't split registers at an asynchronous edge. It holds the design to the synchronizers' timing, and sign-off's crossing check holds the structure; the split itself is shown by neither.
- Fill timing is a bracket: no extractor here takes floating fill, so the fill is timed tied to VSS, an upper bound. The decap droop figure is an estimate. Peak power is measured per event interval and per cycle at typical, and the current given is that power over 1.2 V; no transient or dynamic IR analysis was run. Power leaves out glitches, since the workload's activity comes from a run without cell delays.
- The release bars leave out the kit's extra DRC rules on a level of over 10,000 cells, which `make signoff` runs.

Closed before release 1.4.1, and still holding: the specification, interface note, integration notes, review table and test plan in `doc/`; the reference model and its vectors; the full RTL and the top-level testbench, bit-exact against the model in twelve runs; the unit tests, the reset-phase test, the tile clock gate test and the mutant equivalence proofs; both levels from RTL to filled GDS with the tile's abstract and timing views; decap and fill at both levels; the hand-off views and their check (run records Release 1.2.2 and earlier).

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD and its `sta`, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, the reset-phase test, the tile clock gate test, the mutant equivalence proofs, the tower input's release proof, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile and top flows through placement, `signoff run --early` on both placed levels, and the floorplan check |
| `python3 -m pytest model/test_model.py` | model tests |
| `python3 model/make_cases.py` | writes the vectors in `tests/cases/` |
| `make LEVEL=alcor_tile gds views` | tile from RTL to filled GDS, LEF and Liberty per corner, in `build/alcor_tile/` |
| `make LEVEL=alcor_suf gds fill` | top from RTL through the ECO to filled GDS and the fill's parasitics, with the tile's views made first (`VIEW_SOURCE=4_place.odb` takes views of the placed tile) |
| `make LEVEL=alcor_tile check` | floorplan and scan targets on the placed design (`CHECK_DB=8_final.odb`, or `9_eco.odb` at the top, for the routed one) |
| `signoff run signoff/alcor_tile.toml` | sign-off of a level, the tile before the top |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make fill_timing`, `make port_timing`, `make ir_total`, `make power_corners`, `make strict_antenna`, `make density`, `make selftest` | the own checks, after both levels' sign-off runs |
| `make decap_capacitance` | the kit's decap cells' capacitance by AC simulation |
| `make LEVEL=alcor_suf image`, `make LEVEL=alcor_suf spare_image` | a picture of a level's filled GDS, and the same with the spare clusters marked |
| `make spare_trial SPARE_BASE=DIR` | the metal-only trial on a copy of a routed top (run record Spare cells), outside `make signoff` and CI. Its fix file names cells of the routed top of commit 94cd298, at which it runs |
| `make spare_cones SPARE_BASE=DIR SPARE_PATCH=PATCH` | a metal-only fix's endpoints and cones: the patched RTL synthesized onto the spares' types and compared with the routed top's netlist at every endpoint, with a fix file for the trial where it can write one; run with the ID patch on release 1.3's routed top (commit deb638a) |
| `make handoff`, `make handoff_check` | the views for the chip in `build/handoff/`, and their check |
| `make unit_tests`, `make mutant_equivalence`, `make tower_in_release` | unit-level tests, the equivalence proofs of the mutant survivors, and the proof of the tower input against release 1.2.2's |
| `make reset_access_test` | a compute reset at every phase of a register access, on the whole top from its ports (`RESET_ACCESS_STEP_PS` sets the step, 1,500 by default) |
| `make tile_wake_test` | four tiles behind the tile clock gate against four on `clk`, and the gate's schedule, under random bus words, stalls and resets |
| `make power_points`, `make power_points_cts` | power at the sustained workload, the accept rate and idle, by group and by unit, with the peak, on the final netlists or on the clock-tree databases |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the tile's beside the top's flow), and every own check, four at a time with their logs in `build/signoff_logs/`; it fails unless each gives a pass |

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` is fixed at 8 in the Makefile, the count that the figures above come from, since placement and repair repeat exactly only at a fixed count. Release 1.4.1's clean-checkout `make signoff` took 96 minutes at these 8 threads on a machine of 15 cores and 48 GB, with the two levels' `--release` runs beside it on 4 threads each (run record Release 1.4.1). No run on an idle machine has been timed.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and views; `checks/` the own checks; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, integration, review, verification; `runs/` the run table and records.
