# Danville-RCFE sign-off configuration, revision B
# The metal-only respin: revision A's routed database with both patches of
# eco/ made on its spare cells.
include = ["signoff/rcfe.limits.toml", "signoff/grade_rcfe.toml", "signoff/rcfe_common.toml", "signoff/revb_bench.toml"]
name = "rcfe-revb"
design = "build/revb/design.json"
patience = 3

[files]
synth = "build/revb/synth.v"
def = "build/revb/final.def"
gds = "build/revb/final.gds"

# Revision A's layout stands but for the wiring of the spares
[frozen]
start = "build/rcfe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision B is a metal-only respin that rewires spare cells on revision A's routed database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded only: the nets whose wiring the change moved
[[goal]]
figure = "respin_nets_rerouted"
value = "nets_rerouted"
