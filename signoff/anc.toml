include = "signoff/anc.limits.toml"
design = "design.json"

# function

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after placement, so the RTL has no chains; functional mode holds scan_en and test_mode at 0"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"

# implementation

[files]
synth = "build/flow/orfs/results/sky130hd/anc/base/1_2_yosys.v"
odb = "build/flow/anc/final.odb"
gds = "build/flow/anc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored as the interface specification states"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (dlxtn) where a chain passes from one domain's clock tree to another; they pass data only in shift"
