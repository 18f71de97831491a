include = "signoff/sbuf_slice.limits.toml"
design = "designs/sbuf_slice.json"

[files]
synth = "build/sbuf_slice/synth.v"
def = "build/sbuf_slice/final.def"
gds = "build/sbuf_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sbuf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_slice.sdc"]

# PORT BUDGETS
# The cell bus ports carry the B revision's 444 ps. A spine hop leaves
# 120 ps inside for an input and 110 ps for an output, and a ring input
# 360 ps for the node's decode. Drivers and loads are those of the top's
# ports.
[[timing.port]]
name = "ingress*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egress*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "spine*"
input_ns = [0.03, 0.743]
output_ns = [0.0, 0.753]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_sync"
input_ns = [0.03, 0.743]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "node_in*"
input_ns = [0.03, 0.503]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "node_out*"
output_ns = [0.0, 0.753]
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

# SRAMS
# The kit's Liberty is typical only. The fakeregfile's shipped model has
# the wrong ports and the fakerams' models OR their writes, so the models
# are the project's own.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes the test mode with the other test ports, but has no clock gate or test-only mux that reads it yet"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into four chains by location after global placement"
