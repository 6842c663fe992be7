include = "signoff/hornbill_occ_1250_eco1.limits.toml"
design = "design_1250_eco1.json"

[files]
synth = "build/1250/eco1/synth/hornbill_occ.v"
def = "build/1250/eco1/flow/6_final.def"
gds = "build/1250/eco1/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/1250/hornbill_occ_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1250/hornbill_occ_1250_shift.sdc"]

# macros with own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# committed hand-off views, rebuilt by make views
[[rebuilt]]
committed = "tools/views/1250/eco1/hornbill_occ.lef"
built = "build/1250/eco1/views/hornbill_occ.lef"

[[rebuilt]]
committed = "tools/views/1250/eco1/hornbill_occ_*.lib"
built = "build/1250/eco1/views/hornbill_occ_*.lib"

[[rebuilt]]
committed = "constraints/handoff/1250/eco1/hornbill_occ_1250_eco1_*.sdc"
built = "build/1250/eco1/views/hornbill_occ_1250_eco1_*.sdc"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the ECO on the signed-off layout
[frozen]
start = "build/1250/flow/6_final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "functional ECO 1 adds the tie flag's logic in free sites; new sinks on leaf clocks and the scan stitching change the netlist and the clock tree, which are not kept. The tie cell of res_data[36] also drives bits 47 to 37, so it stays"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

[power]
workload = "test=workload"

# port budgets beyond the specification's streams
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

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

# tie flag mutants on the patched RTL
# A level-2 node ORs both inputs' ties
[[fault]]
patch = "tests/cases/faults/tie_or_level2.patch"
fails = "bench:run/test=argmax,seed=8"

# A level-3 node ORs both inputs' ties
[[fault]]
patch = "tests/cases/faults/tie_or_level3.patch"
fails = "bench:run/test=argmax,seed=8"

# The last node ORs both inputs' ties
[[fault]]
patch = "tests/cases/faults/tie_or_level4.patch"
fails = "bench:run/test=argmax,seed=8"

# Equality ignores the sign bit
[[fault]]
patch = "tests/cases/faults/tie_equal_bit31.patch"
fails = "bench:run/test=argmax,seed=8"

# A result from the skid register takes the next result's tie
[[fault]]
patch = "tests/cases/faults/tie_skid_bypass.patch"
fails = "bench:run/test=argmax,seed=8"

# Output tie flop without reset
[[fault]]
patch = "tests/cases/faults/tie_no_reset.patch"
fails = "bench:run/test=argmax,seed=8"
