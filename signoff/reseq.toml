include = "signoff/reseq.limits.toml"
design = "designs/reseq.json"

[vars]
variant = "base"

[files]
synth = "build/reseq/results/asap7/reseq/$variant/1_2_yosys.v"
odb = "build/reseq/results/asap7/reseq/$variant/6_final.odb"
gds = "build/reseq/results/asap7/reseq/$variant/6_final.gds"

# PORT BUDGETS (derived in the flow notes from the top pipeline)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "drop_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/reseq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/reseq/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/regfile_model.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/mem_inject_pkg.sv", "rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# The reseq reads bits 7:0 of a drop notice's number: a drop always falls inside the 256-number
# window, so the row and bank follow from those bits (the resequencer chapter).
[[allow]]
what = "unread_input"
names = ["drop_seq[8]", "drop_seq[9]"]
reason = "a drop notice always falls inside the 256-number window, so only bits 7:0 choose its row and bank"
