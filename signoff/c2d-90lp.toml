include = "signoff/c2d-90lp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/c2d.v"
def = "build/flow/results/sky130hd/c2d/base/6_final.def"
gds = "build/flow/results/sky130hd/c2d/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/c2d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c2d_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/c2d_capture.sdc"]

# PORTS
# Shift mode times the stream and bus ports with their functional budgets.
[[timing.port]]
name = "depth_in_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "color_in_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# hresetn is released in step with hclk, as AHB-Lite defines it.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 10.0]

# The tester's budget at the scan ports, in every mode.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 5.0]

# In capture the tester may switch rst_n between capture edges.
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 5.0]

# MACROS
# The layout is made with LEF copies that add antenna gate area to the
# SRAM inputs. Simulation uses quiet models timed as the kit's, since the
# kit's models print every access.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM Liberty limits these pins to a 0.04 ns transition, at the edge of its tables, which no kit cell can drive. They are held to the SDC's design limit of 1.0 ns instead."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req"]
reason = "The commit request enters the core through c2d_sync in c2d_cfg_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.commit_ack", "u_cfg_sync.cfg_valid"]
reason = "The commit acknowledge and the valid flag enter the register file through c2d_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.color_late"]
reason = "The late color flag enters the register file through c2d_sync."

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_*", "u_regs.g_wide*"]
reason = "Writes to the held configuration are refused while a commit is pending, so only hresetn can change it while the commit request is high, and hresetn clears the request with it. The shadow registers load it through a clock gate that opens only after the request has passed the core's synchronizer, and a request that falls on the load edge or within the two edges after it leaves the loaded set invalid."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches the core only through c2d_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "With test_mode high the reset synchronizer is bypassed, so that the tester drives the core reset straight and scan can reach the synchronizer flops."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "The register file takes single word transfers. It ignores the burst and protection attributes, as AHB-Lite allows a slave to, and tells an active transfer by htrans[1] alone, since IDLE and BUSY both get OKAY with no effect."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops and stitches the chains after global placement; the RTL ties scan_out low."

# POWER
[power]
workload = "test=workload"
