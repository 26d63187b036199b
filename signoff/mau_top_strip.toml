include = ["signoff/mau_top.limits.toml", "signoff/mau_top.common.toml", "signoff/mau_top_strip.feed.toml"]
name = "mau_top-strip"
design = "design.json"

[vars]
layout = "build/mau_top/layout/results/asap7/mau_top/strip"
stage_layout = "build/mau_stage/layout/results/asap7/mau_stage/base"

[files]
synth = "build/mau_top/synth/mau_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RESET COPIES
# Each domain's registered reset, into a two-flop synchronizer of the other domain. The command unit takes a
# ring copy of its own (ring_reset_command), which falls one ring cycle after the node's.
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_command", "ring_reset_command"]
reason = "each domain's registered reset copy, seen by the other to refuse frames and to clear the crossing flags"

# LATE CHANGE AGAINST THE BASE REVISION
# The strip revision is the base revision's netlist laid out again in a die that ends at the base revision's
# north tenth. The logic and the order of the pins along each edge stay those of the base revision's routed
# top; placement, wiring and the outline are new.
[frozen]
start = "build/mau_top/layout/results/asap7/mau_top/base/6_final.def"
keep = ["logic", "pin_order"]
reason = "the strip revision cedes the north tenth of the die and keeps the base revision's logic, pins and stage places"

# A die at most nine tenths of the base revision's height, at the outline of release 1.2
[[goal]]
figure = "die_area_um2"
max = 118130
