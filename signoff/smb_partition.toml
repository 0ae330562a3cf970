include = "signoff/smb_partition.limits.toml"
design = "designs/smb_partition.json"

[files]
synth = "build/smb_partition/1_synth.v"
odb = "build/smb_partition/6_final.odb"
gds = "build/smb_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smb_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smb_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/smb_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/smb_partition/mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# port budgets follow from the top's budgets and the west strip, and constraints/smb_partition/ports.sdc gives the
# reason for each one
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["read_*"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["mbist_select"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["rst_n", "load_*", "mbist_*", "control_*", "status_*"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["dense_*"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_enable"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in"]
input_pct = [0, 60]

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 40]

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is a TAP register bit that is set before a test and held by case analysis in every mode"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# MBIST runs every macro, which makes it the peak of the two workloads (scripts/ir_drop.py measures both)
[power]
workload = "test=mbist"
# macro power for IR analysis, active at 1 GHz in MBIST, added to the Liberty's own figure of each macro
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
