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
# The tool's layers are the ones that stay as the start has them: every
# layer from V4 up. The ECO changes M1 and V1 (the vias onto the cells'
# pins), M2, V2, M3, V3 and M4 alone.
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 2 rewires spare cells of the base top and adds, removes, moves or resizes no cell; its nets route on M2 to M4, with V1 and M1 only where they meet the cells' pins (on M2 and M3 alone the router left a short at the spare flop), so every layer from V4 up, the power grid's M8 and M9 among them, is kept as the base has it"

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

# Recorded without a bound: the patch's nets; the routing session holds
# every other net fixed
[[goal]]
figure = "nets_rerouted"
