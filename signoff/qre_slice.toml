include = "signoff/qre_slice.limits.toml"
design = "designs/qre_slice.json"

[files]
synth = "build/flow/qre_slice/results/asap7/qre_slice/signoff/1_2_yosys.v"
odb = "build/flow/qre_slice/results/asap7/qre_slice/signoff/6_final.odb"
# the hand-off GDS, with the flow's via cells renamed (flow/view_gds.py), which
# the top merges; its check levels asks for a run of the slice on that GDS
gds = "build/views/qre_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/qre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qre_slice.shift.sdc"]

# slice port budgets: the outside gets 40% of the period in each direction
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.4704]
output_ns = [0.0, 0.4704]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["hmsg_line[0]", "hmsg_line[1]"]
reason = "line addresses are aligned, so the slice drives the two low bits of a host message's line as zero"

[[allow]]
what = "unread_input"
names = ["dmsg_line[0]", "dmsg_line[1]"]
reason = "line addresses are aligned, so the slice reads only bits 45 to 2 of a device message's line"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice RTL has no test logic of its own; the port stands for the top's scan wiring"
