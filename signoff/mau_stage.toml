include = ["signoff/mau_stage.limits.toml", "signoff/mau_stage.feed.toml"]
design = "designs/mau_stage.json"

[vars]
layout = "build/mau_stage/layout/results/asap7/mau_stage/base"

[files]
synth = "build/mau_stage/synth/mau_stage.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mau_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_stage.shift.sdc"]

# PORT BUDGETS
# The specification's budgets (Timing budgets, Ports of the stage), as in the constraints, in every mode.
# The lane ports' least delays follow the earliest arrival that flat timing of the chip measured (see the
# constraints).
[[timing.port]]
name = ["freeze", "core_rst_n"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.595]

[[timing.port]]
name = ["in_data0*", "in_data1*"]
input_ns = [0.025, 0.500]

[[timing.port]]
name = ["in_valid*", "in_token*"]
input_ns = [0.060, 0.500]

[[timing.port]]
name = ["out_data0*", "out_data1*"]
output_ns = [-0.015, 0.500]
load_ff = 16.0

[[timing.port]]
name = ["out_valid*", "out_token*"]
output_ns = [-0.050, 0.500]
load_ff = 16.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the four chains, which the RTL leaves as tied-off ports"

# POWER
# The workload's steady state with egr_ready high, between the two times that the run prints.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# OUTLINE OF RELEASE 1.2, SPARE CELLS COUNTED: 110.376 x 170.100 um, inside the locked goal
[[goal]]
figure = "die_area_um2"
max = 18780
