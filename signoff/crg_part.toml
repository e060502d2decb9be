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

# Register port bits that the partition does not decode
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words, so the two low offset bits are never decoded"

[[allow]]
what = "unread_input"
names = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the only register that the partition writes over csr is QSEL, 8 bits wide, so only csr_wdata[7:0] is stored"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's flops all reset synchronously and it has no clock gate, so it needs no test-mode bypass; the pin keeps the partition's scan ports like the top's"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and stitched after global placement, so the RTL's scan_out is tied low and scan_in is unread"
