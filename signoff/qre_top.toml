include = ["signoff/qre_top.limits.toml", "signoff/qre_top.power.toml"]
design = "designs/qre_top.json"
patience = 4

[files]
synth = "build/flow/qre_top/results/asap7/qre_top/signoff/1_2_yosys.v"
odb = "build/flow/qre_top/results/asap7/qre_top/signoff/6_final.odb"
gds = "build/flow/qre_top/results/asap7/qre_top/signoff/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qre_top.shift.sdc"]

# clock and reset pins, driven like the other ports
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports in functional mode, held by case analysis there; they get the slice's 40% share
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.05, 0.4704]
output_ns = [0.0, 0.4704]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "qre_slice"
lef = "build/views/qre_slice.lef"
gds = "build/views/qre_slice.gds"
lib = { slow = "build/views/qre_slice_slow.lib", fast = "build/views/qre_slice_fast.lib", typical = "build/views/qre_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the four-state reset check must see an output that reset leaves unknown
[[fault]]
patch = "tests/faults/csr_ack_no_reset.patch"
command = "tests/xcheck/run.sh build/xcheck_fault"
says = "XCHECK FAIL"
