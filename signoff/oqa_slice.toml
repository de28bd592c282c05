# ============================================================================
# oqa_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/oqa_slice.limits.toml"
design  = "designs/oqa_slice.json"

# The layout stage under judgement; 6_final once the level is routed.
[vars]
stage = "6_final"

[files]
synth = "build/oqa_slice/synth/synth.v"
def   = "build/oqa_slice/flow/results/asap7/oqa_slice/base/$stage.odb.def"
gds   = "build/oqa_slice/flow/results/asap7/oqa_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/oqa_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oqa_slice.sdc"]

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

# The slice is tested where it stands, in the top's bench, which also needs
# the merge's address table.
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan, added by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
