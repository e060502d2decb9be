include = ["signoff/sutlej_crg.limits.toml", "signoff/sutlej_crg.bumps.toml", "signoff/sutlej_crg.common.toml"]
design = "designs/sutlej_crg_eco.json"
patience = 2

# Revision 2 of the top, a metal-only ECO of the base top's final layout.
# The ECO's files come from its own build folder, and its RTL and testbench
# from the patched copy of the sources.
[vars]
layout = "build"
views = "build/abstract"

[files]
synth = "$layout/sutlej_crg_eco/1_synth.v"
odb = "$layout/sutlej_crg_eco/6_final.odb"
gds = "$layout/sutlej_crg_eco/6_final.gds"

[frozen]
start = "$layout/sutlej_crg/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "revision 2 rewires spare cells of the base top and routes the changed nets on the base's signal layers, M2 to M7 with pin access on M1, and adds, removes or moves no cell; the global router plans on every signal layer, so the ECO cannot keep to fewer, and the power grid's M8 and M9 with their vias stay as they are"

# Figures of the ECO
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

# Recorded without a bound: the patch's nets and any neighbour that the
# router moved
[[goal]]
figure = "nets_rerouted"
