include = ["signoff/sutlej_crg.limits.toml", "signoff/sutlej_crg.bumps.toml", "signoff/sutlej_crg.common.toml"]
design = "designs/sutlej_crg.json"
patience = 2

# A trial run in another folder takes -D layout=FOLDER, and -D views=FOLDER
# for the partition's views
[vars]
layout = "build"
views = "build/abstract"

[files]
synth = "$layout/sutlej_crg/1_synth.v"
odb = "$layout/sutlej_crg/6_final.odb"
gds = "$layout/sutlej_crg/6_final.gds"
