# Release 1.2: release 1.1's layout changed in metal alone. Every setting of
# release 1.1's configuration but its design and files comes in through
# build/eco/common.toml, which make eco-src writes from signoff/bpu.toml.
include = ["signoff/bpu.limits.toml", "build/eco/common.toml"]
design = "build/eco/design.json"

[vars]
flow = "build/flow"

# The netlist of the patched RTL, and the layout of the metal patch
[files]
synth = "build/eco/flow/1_synth.v"
odb = "$flow/6_1_metal.odb"
gds = "$flow/6_1_metal.gds"

[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2 is made on M4 and below, with every cell and fill of release 1.1 in place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
