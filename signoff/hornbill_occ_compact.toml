include = "signoff/hornbill_occ_compact.limits.toml"
design = "design_compact.json"

[files]
synth = "build/compact/synth/hornbill_occ.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hornbill_occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornbill_occ_shift.sdc"]

# macros with own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# committed hand-off views, rebuilt by make views
[[rebuilt]]
committed = "tools/views/compact/hornbill_occ.lef"
built = "build/compact/views/hornbill_occ.lef"

[[rebuilt]]
committed = "tools/views/compact/hornbill_occ_*.lib"
built = "build/compact/views/hornbill_occ_*.lib"

[[rebuilt]]
committed = "constraints/handoff/compact/hornbill_occ_compact_*.sdc"
built = "build/compact/views/hornbill_occ_compact_*.sdc"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# port budgets beyond the specification's streams
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4445]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4445]

[[timing.port]]
name = ["tex_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["qry_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# structure
[[allow]]
what = "constant_output"
names = ["res_data[37]", "res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]"]
reason = "the result format holds eleven zero bits between the tie flag and the class"

[[allow]]
what = "unread_input"
names = ["qry_data[52]", "qry_data[53]", "qry_data[54]", "qry_data[55]", "qry_data[56]", "qry_data[57]", "qry_data[58]", "qry_data[59]"]
reason = "no packet kind has a field in bits 59 to 52 of the query stream, which are ignored"
