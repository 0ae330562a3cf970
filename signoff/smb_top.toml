include = "signoff/smb_top.limits.toml"
design = "design.json"

# the tester drives clk and ring_clk from one 100 MHz source in shift mode, which is the only mode that times
# them together
related_clocks = [["clk", "ring_clk"]]

# folder of the hardened partition's views, which an early run can point elsewhere with -D partition=FOLDER
[vars]
partition = "build/smb_partition"

[files]
synth = "build/smb_top/1_synth.v"
odb = "build/smb_top/6_final.odb"
gds = "build/smb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smb_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/smb_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/smb_top/mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "smb_partition"
lef = "$partition/smb_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/smb_partition_ss.lib", typical = "$partition/smb_partition_tt.lib", fast = "$partition/smb_partition_ff.lib" }

# port budgets in shift mode, where the locked limits give none. The functional ports keep their values, since
# the fabric's timing does not change with the tester's clock
[[timing.port]]
name = ["load_*", "read_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["dense_*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

# the chain ports keep their 30% share of the period outside shift mode too
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture", "mbist"]
input_pct = [0, 30]
output_pct = [0, 30]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous core reset, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous ring reset, released through u_ring_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode set the tester drives both resets straight past the synchronizers, in step with its own clock"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["clear_toggle*", "ring_reset*", "u_status_snapshot.request*"]
reason = "CLEAR toggle, ring reset state and snapshot request, each through its own smb_sync"

[[crossing]]
scheme = "qualified"
from = ["clear_mask*"]
reason = "the CLEAR mask is held while its toggle crosses and is taken on the synchronized edge"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["core_reset*", "clear_acknowledge*", "u_status_snapshot.acknowledge*"]
reason = "core reset state, CLEAR acknowledge toggle and snapshot acknowledge, each through its own smb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_status_snapshot.holding*"]
reason = "the status word is held from the acknowledge until the request falls, and copied on the synchronized acknowledge"

# tap to core
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start_toggle*", "tap_logic_reset*"]
reason = "MBIST start toggle and Test-Logic-Reset state, each through its own smb_sync"

# core to tap
[[crossing]]
scheme = "synchroniser"
from = ["mbist_done*"]
reason = "MBIST done flag through smb_sync"

[[crossing]]
scheme = "qualified"
from = ["mbist_fail*", "mbist_pass*"]
reason = "fail and pass bits are stable while done is high and are captured only with the synchronized done"

[[crossing]]
scheme = "static"
from = ["u_test_mode_buf.Y"]
reason = "test_mode is a TAP register bit that is set before a test and held by case analysis in every mode"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[power]
workload = "test=workload"
