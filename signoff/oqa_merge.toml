# ============================================================================
# oqa_merge.toml : sign-off configuration of the merge partition
# ============================================================================

include = "signoff/oqa_merge.limits.toml"
design  = "designs/oqa_merge.json"

# The layout stage under judgement; 6_final once the level is routed.
[vars]
stage = "6_final"

[files]
synth = "build/oqa_merge/synth/synth.v"
def   = "build/oqa_merge/flow/results/asap7/oqa_merge/base/$stage.odb.def"
gds   = "build/oqa_merge/flow/results/asap7/oqa_merge/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/oqa_merge.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oqa_merge.sdc"]

# Partition port budget
# Every port faces a top station across the band, so 450 ps is left outside
# each way, and the driver and load stand for a station flop and its wire.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan, added by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
