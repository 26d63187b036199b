include = ["signoff/mau_top.limits.toml", "signoff/mau_top.common.toml", "signoff/mau_top_strip.feed.toml"]
name = "mau_top-strip-eco"
design = "build/eco/design.json"

[vars]
layout = "build/mau_top/layout/results/asap7/mau_top/strip_eco"
stage_layout = "build/mau_stage/layout/results/asap7/mau_stage/base"

[files]
synth = "build/eco/synth/mau_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# METAL-ONLY ECO OF RELEASE 1.2
# The reset crossing fix is made from spare cells on release 1.2's routed strip revision. The cells, their places,
# fill and taps, the pins and the outline stay as they are, so that only the metal and via masks change.
[frozen]
start = "build/mau_top/layout/results/asap7/mau_top/strip/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2.1 rewires spare cells of release 1.2's routed strip revision and keeps its base layers, pins and outline"

# RESET COPIES
# Each domain's registered reset, into a two-flop synchronizer of the other domain. The command unit takes a
# ring copy of its own (ring_reset_command), which falls one ring cycle after the node's.
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_command", "ring_reset_command"]
reason = "each domain's registered reset copy, seen by the other to refuse frames and to clear the crossing flags"

# A die at most nine tenths of the base revision's height, at the outline of release 1.2
[[goal]]
figure = "die_area_um2"
max = 118130
