include = ["signoff/sbuf_top.limits.toml", "signoff/sbuf_top.sources.toml"]
design = "designs/sbuf_top_b.json"

[files]
synth = "build/sbuf_top_b/synth.v"
def = "build/sbuf_top_b/final.def"
gds = "build/sbuf_top_b/final.gds"

# ECO
# The B revision is a script on the base revision's routed top. The clock
# tree stays as it is, save the new registers on its existing leaves.
[frozen]
start = "build/sbuf_top/final.def"
keep = ["clock_tree", "outline", "pins"]
except = ["egress7_*", "slice7_egress_credit*"]
reason = "port 7's egress ports move to the east edge, and its new registers (egress7_*, slice7_egress_credit) join existing core_clk leaves; the clock tree, the die and every other port stay as they are"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sbuf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_top.sdc"]

# PORT BUDGETS
# The B revision's 444 ps hold on every cell bus port in both modes.
[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The specification's budgets hold in functional mode. Shift keeps the
# same delays at its 10 ns clock, and the test, clock and reset ports get
# the same drivers and loads as the others.
[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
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
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# PARTITION
# One hardened master for all eight slices, with its abstract and one
# timing view a corner, each written in a session of its own.
[[macro]]
name = "sbuf_slice"
lef = "build/sbuf_slice/views/sbuf_slice.lef"
gds = "build/sbuf_slice/final.gds"
lib = { slow = "build/sbuf_slice/views/sbuf_slice_slow.lib", typical = "build/sbuf_slice/views/sbuf_slice_typical.lib", fast = "build/sbuf_slice/views/sbuf_slice_fast.lib" }

# SRAMS
# They stand inside the partitions; the project's models replace the
# kit's, whose fakeregfile has the wrong ports and fakerams OR writes.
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
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains by location after global placement"

# RING CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_front.request"]
modes = ["func", "shift"]
reason = "the front end's request reaches the ring master through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_front.access_write", "u_ring_front.access_addr", "u_ring_front.access_data"]
modes = ["func", "shift"]
reason = "the access is held while the request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.ack", "u_ring_master.busy"]
modes = ["func", "shift"]
reason = "the acknowledge and the busy flag reach the front end through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.result"]
modes = ["func", "shift"]
reason = "the result is held while the acknowledge is high and taken once the synchronized acknowledge is seen"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a two-stage synchronizer in its own domain; ring_rst_n also by one on core_clk, which holds the ring master after a core reset until the ring reset has ended"

# SCAN INPUTS
# The functional mode leaves setup from the scan inputs out, so they count
# as asynchronous there. They reach only the scan flops' SI pins, which
# the scan enable, held low in that mode, keeps from ever being captured.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in functional mode the scan enable is held low, so no flop takes its SI pin, and the scan inputs reach nothing else (the own check scan_ports on the routed netlists of both levels)"

# ECO SIZE
# The specification allows at most 4% of the top's cells added or moved.
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 4.0
