# Alcor-SUF

Alcor-SUF is the shower-unfolding block of a calorimeter trigger ASIC. It takes the tower energies of one 4 (eta) x 16 (phi) trigger region on a 64-bit AXI4-Stream, forms each seed's 3x3 sum, runs four Gauss-Seidel sweeps of a cell-sharing kernel over the 64 seeds in four identical tiles, and returns the unfolded energies on a 32-bit AXI4-Stream. Configuration and the kernel table sit behind AXI4-Lite on a separate fabric clock. The block is hardened in IHP SG13G2 at a 7.5 ns compute clock as two levels, `alcor_tile` (four instances) and the top `alcor_suf`, with seven SRAMs.

![Filled top level of release 1.2.2, commit 0133e5c: four tiles along the north edge, the kernel and result SRAMs along the south edge](runs/alcor_suf_fill.png)

## Targets and results

Release 1.2.2 is commit 0133e5c (tag `v1.2.2`), and it is still the latest release: the work toward release 1.3 on `main` (section Release 1.3 in progress) has not yet given a release. Every figure below comes from release 1.2.2's release run: a clean checkout built with `make signoff` (which makes the hand-off views) at 8 threads, and `signoff run --release` and `--record` at both levels (run record Release 1.2.2). It is release 1.2.1 (commit 659d8e2, tag `v1.2.1`, run record Release 1.2.1) with the ECO's register branch trim, which takes out the first delay stage of the top registers' clock branch where, with the fill tied to VSS, the latest register lies above 4.57 ns (run record Clock ceiling and tile pin diodes). Release 1.2 is commit f7ed80d (tag `v1.2`, run record Release 1.2), release 1.1 commit 77eec95 (tag `v1.1`, run record Release 1.1), and release 1.0 commit b877af8 (tag `v1.0`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 cycles per event | 64 | bench test=workload |
| Latency, last input beat to first result beat | at most 280 cycles | 217 | bench test=latency |
| Setup at 7.5 ns, slow corner | met | tile +0.556 ns, top +0.252 ns (top on the tile's views), flat +0.172 ns; with the fill tied to VSS tile +0.266, top +0.150, flat +0.080 ns | sign-off; flat timing; `make fill_timing` |
| Hold, fast corner | met | tile +0.044 ns, top +0.028 ns, flat +0.028 ns; with the fill tied to VSS +0.046, +0.052 and +0.052 ns | sign-off; flat timing; `make fill_timing` |
| Clock insertion, slow corner | every flop and SRAM 4.1 to 4.6 ns, port registers 4.3 to 4.6 ns | without fill every sink 4.123 to 4.482 ns, port registers 4.316 to 4.467 ns; with the fill tied to VSS every sink 4.156 to 4.498 ns, port registers 4.338 to 4.498 ns. Smallest margins: +0.016 ns above the port registers' floor and +0.023 ns above the other sinks' floor (without fill), +0.102 ns under the ceiling (with fill) | flat timing; `make fill_timing` |
| Clock skew | at most 0.7 ns (0.5 ns planned) | 0.359 ns flat on `clk` (0.341 ns with the fill tied to VSS); 0.150 ns inside a tile | flat timing |
| Utilization | 52% per level | tile 51.97%, top 51.92% (routed, decap and filler cells not counted) | floorplan check on the routed databases |
| Die area | at most 3,730,000 um2 | 3,728,265 um2 | sign-off goals |
| Outline | about 2.2:1, tiles in a row on the north edge, channels at most 25 um | die 2,858.88 x 1,304.10 um (2.19:1), tile 690.72 x 963.90 um, channels 24.96 um | floorplan check |
| Static IR drop | 1.5% per level, 3% in all | tile 0.032%, top 0.089% (worst at (1,451.8, 170.7) um), a tile's worst point through the top at most 0.039% | sign-off ir; `make ir_total` |
| DRC, LVS, antennas | clean | clean at both levels on the filled GDS (sign-off); the kit's antenna deck with diodes credited only where joined finds no shape above its rule on the top's filled GDS | sign-off; `make strict_antenna` |
| Density | the kit's rules | no rule broken on either level's own layers | `make density` |
| Power in the workload | no higher than release 1.1's (7.29 mW tile, 45.99 mW block) | 33.65 mW at typical (tile 4.30 mW), 27.76 mW flat at slow; the testbench's workload run, which loads the kernel table for most of its length | sign-off power; `make power_corners` |
| Power, sustained workload, steady part | none set | 114.36 mW at typical, 95.02 mW at slow; highest event interval 127.9 mW (106.6 mA at 1.2 V), highest cycle 143.6 mW (119.7 mA) | `make power_points` |
| Power at the accept rate (events 1 us apart on average) | at least 20% under release 1.1's 68.70 mW, so at most 54.96 mW | 66.93 mW at typical, 2.6% under (missed); 55.29 mW at slow | `make power_points` |
| Power when idle | at most 20% of the sustained workload's | 13.72 mW at typical, 12.0% (11.07 mW at slow) | `make power_points` |
| Decoupling | none set | 785 pF a tile, 4,068 pF in the block | `make decap_capacitance` and the routed databases' cell counts |
| Cells | about 17,000 per tile, 11,000 in the top | 13,285 per tile, 9,947 in the top (synthesized) | synthesis |

## Status

### Release 1.3 in progress

`main` carries the changes of release 1.3, whose build is not yet signed off. Four candidates were built from clean checkouts, and none of them is a release (run record Release 1.3 candidates).

- Spare cells at both levels for metal-only fixes: clusters on a 200 um grid, each with two scan flops behind a clock gate of the cluster, two each of NAND2, NOR2 and inverter, a 2:1 mux, an AND-OR-invert, an XOR2, a buffer and its own ties, kept through every stage and counted at each (specification, sections Spare cells and Metal-only fixes). In commit cd0fb05's build the tile holds 19 clusters (307 cells, 5,180 um2, the farthest row 148.6 um from a cluster, utilization 52.95% with them and 52.15% without), and the top 23 (371 cells). A metal-only change of the ID register's version field on a routed top, through a spare mux and buffer, passed sign-off's frozen item with no cell added, removed or moved (run record Spare cells; not part of any release, `make spare_trial`).
- The ports timed against neighbours at 4.6 ns (1.91 ns at fast) by a new own check, `make port_timing`, in `make signoff` and `make selftest`; the integration constraints count from those figures, and the ECO repairs hold at every functional output against them. The tower input's next state is prepared from registers and only selected by the late port bits (`s_tower_tvalid` to `ready_reg` 13 cells to 6 in the synthesized top), proved equal to release 1.2.2's in every register by `make tower_in_release`, which CI runs.
- The ECO's branch trim swaps or takes out single delay stages, in steps of 0.01 to 0.1 ns, for the largest margin to the clock window.
- The top's `clk` flops shared out over the nine compute chains: the longest is 1,190 flops against a mean of 1,189.9 (release 1.2.2: 1,990 against 1,167.3).
- The specification's changes were reviewed before they were built, findings Q1 to Q17 in the design review.

What stands between `main` and release 1.3:

- The top's registers spread over about 0.5 ns once routed with the spares, against 0.34 ns in release 1.2.2, with the window's vertical groups 8 and 9 earliest. In cd0fb05's build the clock window holds without fill (+0.015 ns above the floor, +0.025 ns under the ceiling) but not with the fill tied to VSS (8 sinks 0.009 ns over 4.6 ns), short of the 0.03 ns that release 1.3 asks at every edge. The cause of the spread is not yet found.
- In that build every port meets its budget against the neighbours at 4.6 ns (`make port_timing`, tower stream setup +0.292 ns, +0.208 ns with the fill tied to VSS), once the check takes a spare cell's open output as a driver without loads, and the tile passes sign-off with and without the release bars.
- The fill script covered wires with slotted fill (two LVS shorts on the top's filled GDS of commits 94cd298 and cd0fb05). Commit 6350deb fixes it: on cd0fb05's ECO database, sign-off's LVS passes with its fill. No full build has used it yet.
- Sign-off's workload power of the block is 34.453 mW in cd0fb05's top run, 2.4% over release 1.2.2's 33.65 mW, most of it the four tiles' trees (below). The top's sign-off run otherwise passed every item but equiv, rtl and lvs, whose causes are fixed on `main`, and levels and record, which follow from the tile's record item.
- Sign-off's equiv compared the tiles' scan inputs, which the shared-out chains rewire. The configuration now holds them in the functional comparison, and `--only equiv` passes on cd0fb05's top; no full run has used it.
- 14 of the top's 23 spare clock gates joined nets behind the window's clock gates. The clock stage now takes only ungated nets, and no build has used it yet.
- The tile's sign-off power is 4.434 mW, 3.0% over release 1.2.2's 4.30 mW against the 2% allowed: its tree reaches the 19 spare clock gates across the tile (+0.115 mW). With the gates off the tile's tree as at the top (now on `main`), a trial routing of the tile gave 4.356 mW (+1.2%), and one hold miss of -0.013 ns at fast in the tile's own final report.

### Release 1.2.2

Release 1.2.2 is signed off at both levels: `signoff run` gives SIGNOFF PASS for `alcor_tile` and for `alcor_suf` on the filled GDS, in `make signoff`, with the release bars and in the record runs, and sign-off's `lock` check passes on the locked bench. Every own check passes, at both ends of the fill bracket where it times: the clock ceiling with the fill tied to VSS, missed by up to 0.013 ns in release 1.2.1, now holds with +0.102 ns. Against release 1.1 at typical, idle power fell from 29.35 to 13.72 mW, sign-off's workload power from 45.99 to 33.65 mW (tile 7.29 to 4.30 mW) and the top's IR drop from 0.168% to 0.089%. Power at the accept rate fell only from 68.70 to 66.93 mW, against the 20% asked; that target is missed and listed.

Closed:
- The specification, the interface note, the integration notes, the review table and the test plan, in `doc/`.
- The reference model with its tests, and the vectors in `tests/cases/`.
- The full RTL of both levels, frozen at commit 7ac8dd5 for release 1.1 and changed since only by the top's tile clock gate (`rtl/tile_wake.sv`), and a top-level testbench whose twelve runs pass bit-exact against the model. Sign-off's bench, coverage and mutant checks pass at both levels, and CI runs them.
- Unit tests of the register, tower-input, sequencer and kernel-table units for the coincidences that the bench can't place from the ports, a test of the tile clock gate against four free-running tiles, and formal proofs that three surviving mutants are equivalent (`make unit_tests`, `make tile_wake_test`, `make mutant_equivalence`, all in CI).
- `alcor_tile` from RTL to filled GDS with its abstract (with each pin's antenna figures) and its timing views, one corner a session, the slow and typical views on the fill tied to VSS and the fast view without it, each with the clock slew that the top delivers, and beside them the mean latency of the tile's registers behind its clock pin.
- `alcor_suf` from RTL to filled GDS at the specification's utilization: scan chains one per clock, each ending on a flop whose value stays known after reset, a clock tree that balances each tile on its registers' mean latency and ends the top registers' branch in a trim stage, a diode beside each tile pin whose own diode the tile joins above a gate, TopMetal1 straps placed from the outline, routing on Metal1 to TopMetal1, and a scripted ECO on the routed database that trims the top registers' clock branch and repairs setup on its own fill tied to VSS.
- Decap cells in every gap of four sites or more, placed before detailed routing, and the kit's fill at both levels.
- The hand-off views (`make handoff`: filled GDS, abstract, Liberty per corner, netlists, SPEF, integration constraints) and their check against the interface note, the layout and flat timing on the same parasitics (`make handoff_check`).
- Power at the sustained workload, the accept rate and idle, by group and by unit, with the peak (`make power_points`, run records Power by unit, Release 1.2, Release 1.2.1 and Release 1.2.2).
- The own checks, all passing in release 1.2.2: scan shift through all 10 chains, the four-state reset run on the RTL, the synthesized and the final netlists, flat setup, hold and clock insertion without fill and with the fill tied to VSS, the hierarchy's IR drop and current density, average power flat at typical and slow, power at the three operating points, the routed floorplan check at both levels, the kit's density deck on both levels' filled GDS, and the kit's antenna deck with diodes credited only where joined on the top's filled GDS. Each own check is seen to fail on a bad input by `make selftest`.

Open (also in `signoff/pending` where it is a row):
- Power at the accept rate: 66.93 mW in release 1.2.2 against the 54.96 mW that 20% under release 1.1 asks. An event keeps the tiles busy for about 250 cycles and the events come 133 cycles apart on average, so the tile clock gate rarely closes. The tiles' clock tree, about half of it the three buffers behind each group gate, their repair buffers and their data paths at a quarter of their slots set the figure. Five attempts are recorded in the run record Power by unit.
- The clock floors' margins are thin: without fill the earliest port registers (`u_tower_in.row[0]_reg`, `row[1]_reg`) lie +0.016 ns above 4.3 ns and the earliest other register +0.023 ns above 4.1 ns, while the ceiling keeps +0.102 ns with the fill tied to VSS. The ECO's trim takes out a whole stage of 0.115 ns where the ceiling asked for about 0.03 ns; a trim in steps of about 0.016 ns could share the margin, and has not been written (run record Release 1.2.2, section Open).
- The trim moved the top's registers 0.116 ns earlier, so their mean, from which the port budgets count, fell from 4.392 to 4.276 ns. A chip that balances the link and readout blocks to 4.6 ns, as the specification plans, launches 0.324 ns after that mean. The top's worst setup path in sign-off, from `s_tower_tvalid` to `u_tower_in.ready_reg`, has +0.252 ns, so against such a neighbour it would miss by about 0.07 ns (by the same reasoning release 1.2.1 kept +0.033 ns). The integration notes ask the chip to balance its neighbours to the mean or to time the ports on the delivered views; no chip-level timing with neighbours at 4.6 ns has been run.
- Sign-off's antenna check reads each tile as its abstract. The abstract gives every pin the gate and diffusion area on its net, so the check judges the top's wire into each tile, but it can't count the tile's own wire behind a pin or see where in the tile a diode is joined. `make strict_antenna` stands in for it on those nets (a 'tool:' row, tried again in release 1.2.2's runs).
- The bench's twelve runs took 29.1 to 41.6 s in release 1.2.2's six sign-off runs; the tile's release run, beside the top's flow, took 41.6 s and printed sign-off's note that runs over 40 s make gatesim and mutants slow (Alcor-SUF verification, section Bench run time). A loaded machine eats the margin.
- Mutant 25 (the tile gate's reset term inverted) survives sign-off's draw; `make tile_wake_test` fails on it.
- The outer tiles' unused exchange inputs are tied in the band under the tiles and not beside their pins, because the strip beside those pins holds no rows. The tile's diode at each input protects them.
- The mutant survivors argued equivalent in the run record Mutants on the first passing bench, apart from 98, 106 and 112, which are proved. The proofs of 106 and 112 assume environments that rest on reasoning (a reset spans a clock edge; an event is delivered before a seed is freed). Sign-off's own proof of 106 can run out of time and leave it a survivor.
- Fill timing is a bracket: no extractor here takes floating fill, so the fill is timed tied to VSS, an upper bound. The decap droop figure is an estimate. Peak power is measured per event interval and per cycle at typical, and the current given is that power over 1.2 V; no transient or dynamic IR analysis was run. Power leaves out glitches, since the workload's activity comes from a run without cell delays.
- The release bars leave out the kit's extra DRC rules on a level of over 10,000 cells, which `make signoff` runs.

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD and its `sta`, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every level. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, the tile clock gate test, the mutant equivalence proofs, the tower input's release proof, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile and top flows through placement, `signoff run --early` on both placed levels, and the floorplan check |
| `python3 -m pytest model/test_model.py` | model tests |
| `python3 model/make_cases.py` | writes the vectors in `tests/cases/` |
| `make LEVEL=alcor_tile gds views` | tile from RTL to filled GDS, LEF and Liberty per corner, in `build/alcor_tile/` |
| `make LEVEL=alcor_suf gds fill` | top from RTL through the ECO to filled GDS and the fill's parasitics, with the tile's views made first (`VIEW_SOURCE=4_place.odb` takes views of the placed tile) |
| `make LEVEL=alcor_tile check` | floorplan and scan targets on the placed design (`CHECK_DB=8_final.odb`, or `9_eco.odb` at the top, for the routed one) |
| `signoff run signoff/alcor_tile.toml` | sign-off of a level, the tile before the top |
| `make scan_shift`, `make reset_x`, `make flat_timing`, `make fill_timing`, `make port_timing`, `make ir_total`, `make power_corners`, `make strict_antenna`, `make density`, `make selftest` | the own checks, after both levels' sign-off runs |
| `make decap_capacitance` | the kit's decap cells' capacitance by AC simulation |
| `make LEVEL=alcor_suf image`, `make LEVEL=alcor_suf spare_image` | a picture of a level's filled GDS, and the same with the spare clusters marked |
| `make spare_trial SPARE_BASE=DIR` | the metal-only trial on a copy of a routed top (run record Spare cells), outside `make signoff` and CI |
| `make handoff`, `make handoff_check` | the views for the chip in `build/handoff/`, and their check |
| `make unit_tests`, `make mutant_equivalence`, `make tower_in_release` | unit-level tests, the equivalence proofs of the mutant survivors, and the proof of the tower input against release 1.2.2's |
| `make tile_wake_test` | four tiles behind the tile clock gate against four on `clk`, and the gate's schedule, under random bus words, stalls and resets |
| `make power_points`, `make power_points_cts` | power at the sustained workload, the accept rate and idle, by group and by unit, with the peak, on the final netlists or on the clock-tree databases |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the tile's beside the top's flow), and every own check, four at a time with their logs in `build/signoff_logs/`; it fails unless each gives a pass |

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. `THREADS` is fixed at 8 in the Makefile, the count that the figures above come from, since placement and repair repeat exactly only at a fixed count. Release 1.2.2's clean-checkout `make signoff` took 141 minutes at these 8 threads on a machine of 15 cores and 48 GB, with the release and record runs beside it and nothing else (run record Release 1.2.2, section Run time): 17 minutes for the tile's flow, 40 for the top's flow with the tile's sign-off run beside it, 26 for the top's sign-off run, 46 for the own checks four at a time and 12 for the hand-off check and `make selftest`. No run on an idle machine has been timed.

## Layout

- `rtl/` the RTL, one module per file; `tb/` the testbench; `model/` the reference model and its tests; `tests/cases/` generated vectors.
- `constraints/` SDC by level and mode; `flow/` synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and views; `checks/` the own checks; `designs/` and `signoff/` the sign-off configuration, with the specification's limits in `signoff/*.limits.toml`.
- `doc/` specification, interface, integration, review, verification; `runs/` the run table and records.
