# ============================================================================
# oqa_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/oqa_top.limits.toml", "signoff/oqa_top.power.toml", "signoff/oqa_top.frozen.toml"]
design  = "designs/oqa_top.json"

# The layout stage under judgement; 6_final once the level is routed.
[vars]
stage = "6_final"

[files]
synth = "build/oqa_top/synth/synth.v"
def   = "build/oqa_top/flow/results/asap7/oqa_top/eco/$stage.odb.def"
gds   = "build/oqa_top/flow/results/asap7/oqa_top/eco/6_final.gds"

# ECO on the routed top of release 1.0
[frozen]
start  = "build/oqa_top/flow/results/asap7/oqa_top/base/6_final.odb.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1 adds the error interrupt by an ECO on the routed top of release 1.0, which must move no cell, clock buffer, pin or outline of it; signoff/oqa_top.frozen.toml, written from the ECO stage's change report, lists the gates that the patch and its sweep removed, the flops that it added to the clock tree, the new pin apb_irq and scan_en, whose neighbour on the west edge is now apb_irq"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/oqa_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oqa_top.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Partitions, from their own flows
[[macro]]
name = "oqa_slice"
lef  = "build/oqa_slice/flow/results/asap7/oqa_slice/base/oqa_slice.lef"
gds  = "build/oqa_slice/flow/results/asap7/oqa_slice/base/6_final.gds"
lib  = { slow = "build/oqa_slice/flow/results/asap7/oqa_slice/base/oqa_slice_slow.lib", fast = "build/oqa_slice/flow/results/asap7/oqa_slice/base/oqa_slice_fast.lib", typical = "build/oqa_slice/flow/results/asap7/oqa_slice/base/oqa_slice_typical.lib" }

[[macro]]
name = "oqa_merge"
lef  = "build/oqa_merge/flow/results/asap7/oqa_merge/base/oqa_merge.lef"
gds  = "build/oqa_merge/flow/results/asap7/oqa_merge/base/6_final.gds"
lib  = { slow = "build/oqa_merge/flow/results/asap7/oqa_merge/base/oqa_merge_slow.lib", fast = "build/oqa_merge/flow/results/asap7/oqa_merge/base/oqa_merge_fast.lib", typical = "build/oqa_merge/flow/results/asap7/oqa_merge/base/oqa_merge_typical.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly in the shift mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_armed", "u_regfile.irq_request"]
reason = "four-phase request and acknowledge of the APB bridge, the core side's armed state and the error interrupt's request, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_write_data", "u_apb_bridge.read_data_held"]
reason = "access words held stable while the request or acknowledge that enables their capture passes its synchronizer"

# Scan, added by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[11]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register holds these bits (Interface specification, register map: CONFIG [15:12], [10:0] and ERR_STATUS [7:0] are the only written fields), so writes ignore them and synthesis keeps no flop for them"
