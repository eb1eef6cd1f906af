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

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "The core reset pin clears both flops of u_core_reset asynchronously, and the release reaches the core logic only after two core_clk edges, because the first flop takes a constant 1. The core logic sees the synchronizer's output as a synchronous reset (Ports and registers, section Resets). test_mode is 0 in func, so its bypass mux passes the synchronizer's output."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage"]
modes = ["func"]
reason = "The register reset pin clears both flops of u_reg_reset asynchronously, and the release reaches the register side only after two reg_clk edges, because the first flop takes a constant 1 (Ports and registers, section Resets). test_mode is 0 in func, so its bypass mux passes the synchronizer's output."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "In shift, test_mode is 1 and the bypass mux in each reset synchronizer drives that domain's reset straight from its pin (Integration notes, section Scan and test modes). scan_en holds every scan flop on its scan input, so the bypassed reset reaches no scan flop's data while the chains shift. The synchronizer flops are on no chain and are still cleared by the pin."

# register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.req_toggle"]
to = ["u_csr_cdc.u_sync_core.stage"]
reason = "The request toggle changes once per register access and is held until the acknowledge toggle returns. A register reset holds it through the first two reg_clk edges of the reset and clears it from the third, more than 10 ns after the reset pin falls, when the reset level has already reached the same synchronizer and the core side takes the cleared toggle as seen (see the reset levels below). It enters core_clk through the two-flop synchronizer u_csr_cdc.u_sync_core (Design plan, section Clocks, resets and modes)."

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.served"]
to = ["u_csr_cdc.u_sync_reg.stage"]
reason = "The acknowledge toggle changes once per access, at or after the core_clk edge that holds the access's answer, and stays until the next request toggle. It enters reg_clk through the two-flop synchronizer u_csr_cdc.u_sync_reg."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[1]", "u_reg_reset.stage[1]"]
to = ["u_csr_cdc.u_sync_reg.stage", "u_csr_cdc.u_sync_core.stage"]
reason = "Each side's released reset is a level that the other side reads through its own two-flop synchronizer, u_csr_cdc.u_sync_reg for the core reset and u_csr_cdc.u_sync_core for the register reset, beside the toggle that crosses the same way. The register reset level is ordered before the request toggle by logic and constraint. The SDC bounds the wire from the reset pin to u_reg_reset to 5,000 ps and the wire from u_reg_reset's output to u_sync_core, a path from reg_clk to core_clk, to 1,176 ps, so the level is there about 6.2 ns after the pin falls. The toggle changes only at the third reg_clk edge of the reset, more than 10 ns after the pin, and the core side takes the toggle as seen while it reads the reset. After the release the toggle first flips at the second reg_clk edge, 10 ns after the level leaves u_reg_reset. The core reset level needs no order against served. At a core reset served changes only for a request that the register side is waiting for, and in that phase the register side reads served alone. It then captures the refusal, which the held answer takes at the edge at which served changes. The register side refuses new accesses while the core domain is in reset (Ports and registers, section Resets)."

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.held_write", "u_csr_cdc.held_addr", "u_csr_cdc.held_wdata"]
to = ["u_csr_cdc.access_write", "u_csr_cdc.access_addr", "u_csr_cdc.access_wdata"]
reason = "The request fields are loaded on reg_clk only in the idle phase while no request is outstanding (the synchronized acknowledge toggle equals the request toggle), at the latest on the edge that flips the request toggle, and stay unchanged until the acknowledge toggle returns, also through a register reset. The core side loads them only once the synchronized toggle differs from served, two core_clk edges or more after the toggle is first sampled, and the SDC bounds each of these paths to one core_clk period."

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.hold_rdata", "u_csr_cdc.hold_error"]
to = ["u_csr_cdc.csr_rdata", "u_csr_cdc.csr_error"]
reason = "The answer is held on core_clk one edge before served flips, or at the same edge when the core side takes a request as seen without answering it and the answer becomes the refusal, and it stays until the next access. A core reset leaves a completed access's answer unchanged. The register side loads the answer only in the wait phase once the synchronized served equals the request toggle, two reg_clk edges or more after served flips, and the SDC bounds each of these paths to one core_clk period (Ports and registers, section Resets)."

# unused input bits
[[allow]]
what = "unread_input"
names = ["csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "No writable register has a field above bit 19 (CSR_COMMAND [2:0], CSR_TIMEOUT [19:0], CSR_ECC_INJECT [15:0]), and bits that the register map does not name are ignored on a write (Ports and registers, section Register map). Synthesis therefore keeps no flop for write data bits 31 to 20."

[[allow]]
what = "unread_input"
names = ["dev_d2h_rsp_hdr[62]", "dev_d2h_rsp_hdr[63]"]
reason = "Response header bits 63 and 62 are zero (Ports and registers, section Messages) and take part in no decode and no protocol error (section Containment states). The device ingress carries them through its skid and queue, and synthesis removes those unused flops."

# the four-state reset check must see an output that reset leaves unknown
[[fault]]
patch = "tests/faults/csr_ack_no_reset.patch"
command = "tests/xcheck/run.sh build/xcheck_fault"
says = "XCHECK FAIL"
