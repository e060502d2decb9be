include = "signoff/crg_part.limits.toml"
design = "designs/crg_part.json"

# A trial run in another folder takes -D layout=FOLDER
[vars]
layout = "build"

[files]
synth = "$layout/crg_part/1_synth.v"
odb = "$layout/crg_part/6_final.odb"
gds = "$layout/crg_part/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/crg_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crg_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/crg_part/mbist.sdc"]

# Port budgets, derived in the specification from the top's floorplan
[[timing.port]]
name = ["enq0_*", "enq1_*", "gin0_*", "gin1_*", "inc_*", "csr_*", "cfg_*", "stat_*", "mbist_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Bank macros
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Cell buffer macros, which the top's bench needs around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and stitched after global placement, so the RTL's scan_out is tied low and scan_in is unread"
