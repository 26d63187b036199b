# MODES
[[mode]]
name = "func"
sdc = ["constraints/mau_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_top.shift.sdc"]

# PORT BUDGETS IN SHIFT
# The specification sets no budgets for scan shift, so the ports keep their functional ones.
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# The match-action stage, hardened on its own and placed four times.
[[macro]]
name = "mau_stage"
lef = "build/mau_stage/views/mau_stage.lef"
gds = "$stage_layout/6_final.gds"
lib = { slow = "build/mau_stage/views/mau_stage_slow.lib", typical = "build/mau_stage/views/mau_stage_typical.lib", fast = "build/mau_stage/views/mau_stage_fast.lib" }

# CROSSINGS
# Reset ports, each into its domain's synchronizer. Only the functional mode is searched, since the test-mode
# bypass passes the port on.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken by its own domain's two-flop reset synchronizer"

# Handshake levels and each domain's reset status, into two-flop synchronizers of the other domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_request*", "u_command_unit.command_acknowledge*"]
reason = "command request and its acknowledge, four-phase levels that hold until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_unit.completion_request*", "u_ring_node.completion_acknowledge*"]
reason = "completion request and its acknowledge, four-phase levels that hold until the other side answers"

# Data held under a request and copied in the first cycle that the synchronized request is seen.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_op*", "u_ring_node.command_address*", "u_ring_node.command_data*"]
reason = "the command, held from command_request to its acknowledge and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_command_unit.completion_dropped*", "u_command_unit.completion_data*"]
reason = "the completion, held from completion_request to its acknowledge and captured under the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the core and ring chains, which the RTL leaves as tied-off ports"

# POWER
# The workload's steady state with egr_ready high, between the two times that the run prints.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
