include = "signoff/alcor_tile.limits.toml"
design = "designs/alcor_tile.json"

[files]
synth = "build/alcor_tile/1_synth.v"
odb = "build/alcor_tile/8_final.odb"
gds = "build/alcor_tile/10_fill.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The tile is tested where it stands, so the bench also builds the top's SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/alcor_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alcor_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the two chains after placement"

# PORT BUDGETS
# Derived from the top: south ports meet top registers up to 2.5 mm away, exchange ports a
# neighbour tile's registers across a 25 um channel.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "seed_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "slot_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "kernel*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "edge_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "enable"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "result_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "west_*"
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "east_*"
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
