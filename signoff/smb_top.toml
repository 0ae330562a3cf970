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
# The TAP registers that act on the core take rst_n at their asynchronous pins, because tck may be idle
# while rst_n is low. Each release meets a D input equal to the reset value, except the first bit of the
# TAP's edge count when a tms-high edge meets it, which then counts that edge or not: core access then
# comes one edge sooner or later, and either is safe.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["mbist_start_toggle", "tap_logic_reset", "test_mode_tap", "u_tap.core_access", "u_tap.reset_edges*", "u_tap.start_pending"]
reason = "asynchronous clear of the TAP registers that act on the core, whose releases meet D inputs at their reset values (the edge count's first bit aside, where either value is safe), so none needs a synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset, released through u_core_reset in every mode. It also clears, at once, every TAP register that acts on the core (core access and its edge count, test_mode, the marked start, the start toggle) and sets the TAP's reset flag, so that no power-up state of the TAP reaches the core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asynchronous ring reset, released through u_ring_reset in every mode"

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
reason = "pass and the fail bits change only in the core cycle in which done rises, after done has been low for a whole run of at least 2,560 cycles, so they are stable whenever the synchronized done is high, and the TAP captures them only with it"

# scan path into the partitions
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["gen_partition[*].u_partition.scan_in"]
reason = "a segment that ends on ring_clk flops enters its partition's chain through a lockup latch on ring_clk. The partition's scan input reaches only SI pins, which are selected in shift mode alone, where clk and ring_clk come from one tester clock"

[[crossing]]
scheme = "static"
from = ["u_test_mode_buf.Y"]
reason = "test_mode is SCAN_SETUP bit 0. Its only loads outside the TAP are the partitions' macro enables, where it acts together with scan_enable, which is 0 in functional use; no reset synchronizer takes it. Its value, the TAP's power-up value before rst_n is first low included, therefore acts on no flop or macro in functional use, in any order of the resets. It changes only when a tester writes SCAN_SETUP, resets the TAP or lowers rst_n, and every mode holds it by case analysis"

[[inserted]]
hold = { scan_enable = 0, "smb_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis. The chains reach the partitions' scan inputs through lockup latches, and inside a partition those inputs feed only SI pins, which scan_enable = 0 leaves unselected"

# coverage points that no input can reach in this build
[[coverage.exclude]]
module = "smb_mbist_sequencer"
text = ["default: begin"]
reason = "state_t has five codes in three bits, no input leads to the other three, and the default arm only returns such a code to Idle"

[[coverage.exclude]]
module = "smb_packer"
text = ["dropped && dropped_count"]
reason = "with NUM_PARTITIONS = 8 every value of the 3-bit load_partition is in range, so dropped never rises. The counter serves builds of 6 or 7 partitions"

# lockup latches that the scan stage puts between clock trees and domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments of different clock trees, clocked on the low phase by the top tree"

# MBIST runs every macro, which makes it the peak of the two workloads (scripts/ir_drop.py measures both)
[power]
workload = "test=mbist"
# The macros lie inside the partitions, whose own run carries their power (power.macro_mw in
# signoff/smb_partition.toml), and the top counts each partition with that run's power.
# supply bumps, generated by scripts/bump_sources.py 250.56 693.76 from the die size
sources.VDD = [["M9", 37.500, 29.500], ["M9", 37.500, 33.500], ["M9", 37.500, 37.500], ["M9", 37.500, 41.500], ["M9", 37.500, 45.500], ["M9", 37.500, 79.500], ["M9", 37.500, 83.500], ["M9", 37.500, 87.500], ["M9", 37.500, 91.500], ["M9", 37.500, 95.500], ["M9", 37.500, 129.500], ["M9", 37.500, 133.500], ["M9", 37.500, 137.500], ["M9", 37.500, 141.500], ["M9", 37.500, 145.500], ["M9", 37.500, 179.500], ["M9", 37.500, 183.500], ["M9", 37.500, 187.500], ["M9", 37.500, 191.500], ["M9", 37.500, 195.500], ["M9", 37.500, 229.500], ["M9", 37.500, 233.500], ["M9", 37.500, 237.500], ["M9", 37.500, 241.500], ["M9", 37.500, 245.500], ["M9", 37.500, 279.500], ["M9", 37.500, 283.500], ["M9", 37.500, 287.500], ["M9", 37.500, 291.500], ["M9", 37.500, 295.500], ["M9", 37.500, 329.500], ["M9", 37.500, 333.500], ["M9", 37.500, 337.500], ["M9", 37.500, 341.500], ["M9", 37.500, 345.500], ["M9", 37.500, 379.500], ["M9", 37.500, 383.500], ["M9", 37.500, 387.500], ["M9", 37.500, 391.500], ["M9", 37.500, 395.500], ["M9", 37.500, 429.500], ["M9", 37.500, 433.500], ["M9", 37.500, 437.500], ["M9", 37.500, 441.500], ["M9", 37.500, 445.500], ["M9", 37.500, 479.500], ["M9", 37.500, 483.500], ["M9", 37.500, 487.500], ["M9", 37.500, 491.500], ["M9", 37.500, 495.500], ["M9", 37.500, 529.500], ["M9", 37.500, 533.500], ["M9", 37.500, 537.500], ["M9", 37.500, 541.500], ["M9", 37.500, 545.500], ["M9", 37.500, 579.500], ["M9", 37.500, 583.500], ["M9", 37.500, 587.500], ["M9", 37.500, 591.500], ["M9", 37.500, 595.500], ["M9", 37.500, 629.500], ["M9", 37.500, 633.500], ["M9", 37.500, 637.500], ["M9", 37.500, 641.500], ["M9", 37.500, 645.500], ["M9", 37.500, 679.500], ["M9", 37.500, 683.500], ["M9", 37.500, 687.500], ["M9", 37.500, 691.500], ["M9", 87.500, 29.500], ["M9", 87.500, 33.500], ["M9", 87.500, 37.500], ["M9", 87.500, 41.500], ["M9", 87.500, 45.500], ["M9", 87.500, 79.500], ["M9", 87.500, 83.500], ["M9", 87.500, 87.500], ["M9", 87.500, 91.500], ["M9", 87.500, 95.500], ["M9", 87.500, 129.500], ["M9", 87.500, 133.500], ["M9", 87.500, 137.500], ["M9", 87.500, 141.500], ["M9", 87.500, 145.500], ["M9", 87.500, 179.500], ["M9", 87.500, 183.500], ["M9", 87.500, 187.500], ["M9", 87.500, 191.500], ["M9", 87.500, 195.500], ["M9", 87.500, 229.500], ["M9", 87.500, 233.500], ["M9", 87.500, 237.500], ["M9", 87.500, 241.500], ["M9", 87.500, 245.500], ["M9", 87.500, 279.500], ["M9", 87.500, 283.500], ["M9", 87.500, 287.500], ["M9", 87.500, 291.500], ["M9", 87.500, 295.500], ["M9", 87.500, 329.500], ["M9", 87.500, 333.500], ["M9", 87.500, 337.500], ["M9", 87.500, 341.500], ["M9", 87.500, 345.500], ["M9", 87.500, 379.500], ["M9", 87.500, 383.500], ["M9", 87.500, 387.500], ["M9", 87.500, 391.500], ["M9", 87.500, 395.500], ["M9", 87.500, 429.500], ["M9", 87.500, 433.500], ["M9", 87.500, 437.500], ["M9", 87.500, 441.500], ["M9", 87.500, 445.500], ["M9", 87.500, 479.500], ["M9", 87.500, 483.500], ["M9", 87.500, 487.500], ["M9", 87.500, 491.500], ["M9", 87.500, 495.500], ["M9", 87.500, 529.500], ["M9", 87.500, 533.500], ["M9", 87.500, 537.500], ["M9", 87.500, 541.500], ["M9", 87.500, 545.500], ["M9", 87.500, 579.500], ["M9", 87.500, 583.500], ["M9", 87.500, 587.500], ["M9", 87.500, 591.500], ["M9", 87.500, 595.500], ["M9", 87.500, 629.500], ["M9", 87.500, 633.500], ["M9", 87.500, 637.500], ["M9", 87.500, 641.500], ["M9", 87.500, 645.500], ["M9", 87.500, 679.500], ["M9", 87.500, 683.500], ["M9", 87.500, 687.500], ["M9", 87.500, 691.500], ["M9", 137.500, 29.500], ["M9", 137.500, 33.500], ["M9", 137.500, 37.500], ["M9", 137.500, 41.500], ["M9", 137.500, 45.500], ["M9", 137.500, 79.500], ["M9", 137.500, 83.500], ["M9", 137.500, 87.500], ["M9", 137.500, 91.500], ["M9", 137.500, 95.500], ["M9", 137.500, 129.500], ["M9", 137.500, 133.500], ["M9", 137.500, 137.500], ["M9", 137.500, 141.500], ["M9", 137.500, 145.500], ["M9", 137.500, 179.500], ["M9", 137.500, 183.500], ["M9", 137.500, 187.500], ["M9", 137.500, 191.500], ["M9", 137.500, 195.500], ["M9", 137.500, 229.500], ["M9", 137.500, 233.500], ["M9", 137.500, 237.500], ["M9", 137.500, 241.500], ["M9", 137.500, 245.500], ["M9", 137.500, 279.500], ["M9", 137.500, 283.500], ["M9", 137.500, 287.500], ["M9", 137.500, 291.500], ["M9", 137.500, 295.500], ["M9", 137.500, 329.500], ["M9", 137.500, 333.500], ["M9", 137.500, 337.500], ["M9", 137.500, 341.500], ["M9", 137.500, 345.500], ["M9", 137.500, 379.500], ["M9", 137.500, 383.500], ["M9", 137.500, 387.500], ["M9", 137.500, 391.500], ["M9", 137.500, 395.500], ["M9", 137.500, 429.500], ["M9", 137.500, 433.500], ["M9", 137.500, 437.500], ["M9", 137.500, 441.500], ["M9", 137.500, 445.500], ["M9", 137.500, 479.500], ["M9", 137.500, 483.500], ["M9", 137.500, 487.500], ["M9", 137.500, 491.500], ["M9", 137.500, 495.500], ["M9", 137.500, 529.500], ["M9", 137.500, 533.500], ["M9", 137.500, 537.500], ["M9", 137.500, 541.500], ["M9", 137.500, 545.500], ["M9", 137.500, 579.500], ["M9", 137.500, 583.500], ["M9", 137.500, 587.500], ["M9", 137.500, 591.500], ["M9", 137.500, 595.500], ["M9", 137.500, 629.500], ["M9", 137.500, 633.500], ["M9", 137.500, 637.500], ["M9", 137.500, 641.500], ["M9", 137.500, 645.500], ["M9", 137.500, 679.500], ["M9", 137.500, 683.500], ["M9", 137.500, 687.500], ["M9", 137.500, 691.500], ["M9", 187.500, 29.500], ["M9", 187.500, 33.500], ["M9", 187.500, 37.500], ["M9", 187.500, 41.500], ["M9", 187.500, 45.500], ["M9", 187.500, 79.500], ["M9", 187.500, 83.500], ["M9", 187.500, 87.500], ["M9", 187.500, 91.500], ["M9", 187.500, 95.500], ["M9", 187.500, 129.500], ["M9", 187.500, 133.500], ["M9", 187.500, 137.500], ["M9", 187.500, 141.500], ["M9", 187.500, 145.500], ["M9", 187.500, 179.500], ["M9", 187.500, 183.500], ["M9", 187.500, 187.500], ["M9", 187.500, 191.500], ["M9", 187.500, 195.500], ["M9", 187.500, 229.500], ["M9", 187.500, 233.500], ["M9", 187.500, 237.500], ["M9", 187.500, 241.500], ["M9", 187.500, 245.500], ["M9", 187.500, 279.500], ["M9", 187.500, 283.500], ["M9", 187.500, 287.500], ["M9", 187.500, 291.500], ["M9", 187.500, 295.500], ["M9", 187.500, 329.500], ["M9", 187.500, 333.500], ["M9", 187.500, 337.500], ["M9", 187.500, 341.500], ["M9", 187.500, 345.500], ["M9", 187.500, 379.500], ["M9", 187.500, 383.500], ["M9", 187.500, 387.500], ["M9", 187.500, 391.500], ["M9", 187.500, 395.500], ["M9", 187.500, 429.500], ["M9", 187.500, 433.500], ["M9", 187.500, 437.500], ["M9", 187.500, 441.500], ["M9", 187.500, 445.500], ["M9", 187.500, 479.500], ["M9", 187.500, 483.500], ["M9", 187.500, 487.500], ["M9", 187.500, 491.500], ["M9", 187.500, 495.500], ["M9", 187.500, 529.500], ["M9", 187.500, 533.500], ["M9", 187.500, 537.500], ["M9", 187.500, 541.500], ["M9", 187.500, 545.500], ["M9", 187.500, 579.500], ["M9", 187.500, 583.500], ["M9", 187.500, 587.500], ["M9", 187.500, 591.500], ["M9", 187.500, 595.500], ["M9", 187.500, 629.500], ["M9", 187.500, 633.500], ["M9", 187.500, 637.500], ["M9", 187.500, 641.500], ["M9", 187.500, 645.500], ["M9", 187.500, 679.500], ["M9", 187.500, 683.500], ["M9", 187.500, 687.500], ["M9", 187.500, 691.500], ["M9", 237.500, 29.500], ["M9", 237.500, 33.500], ["M9", 237.500, 37.500], ["M9", 237.500, 41.500], ["M9", 237.500, 45.500], ["M9", 237.500, 79.500], ["M9", 237.500, 83.500], ["M9", 237.500, 87.500], ["M9", 237.500, 91.500], ["M9", 237.500, 95.500], ["M9", 237.500, 129.500], ["M9", 237.500, 133.500], ["M9", 237.500, 137.500], ["M9", 237.500, 141.500], ["M9", 237.500, 145.500], ["M9", 237.500, 179.500], ["M9", 237.500, 183.500], ["M9", 237.500, 187.500], ["M9", 237.500, 191.500], ["M9", 237.500, 195.500], ["M9", 237.500, 229.500], ["M9", 237.500, 233.500], ["M9", 237.500, 237.500], ["M9", 237.500, 241.500], ["M9", 237.500, 245.500], ["M9", 237.500, 279.500], ["M9", 237.500, 283.500], ["M9", 237.500, 287.500], ["M9", 237.500, 291.500], ["M9", 237.500, 295.500], ["M9", 237.500, 329.500], ["M9", 237.500, 333.500], ["M9", 237.500, 337.500], ["M9", 237.500, 341.500], ["M9", 237.500, 345.500], ["M9", 237.500, 379.500], ["M9", 237.500, 383.500], ["M9", 237.500, 387.500], ["M9", 237.500, 391.500], ["M9", 237.500, 395.500], ["M9", 237.500, 429.500], ["M9", 237.500, 433.500], ["M9", 237.500, 437.500], ["M9", 237.500, 441.500], ["M9", 237.500, 445.500], ["M9", 237.500, 479.500], ["M9", 237.500, 483.500], ["M9", 237.500, 487.500], ["M9", 237.500, 491.500], ["M9", 237.500, 495.500], ["M9", 237.500, 529.500], ["M9", 237.500, 533.500], ["M9", 237.500, 537.500], ["M9", 237.500, 541.500], ["M9", 237.500, 545.500], ["M9", 237.500, 579.500], ["M9", 237.500, 583.500], ["M9", 237.500, 587.500], ["M9", 237.500, 591.500], ["M9", 237.500, 595.500], ["M9", 237.500, 629.500], ["M9", 237.500, 633.500], ["M9", 237.500, 637.500], ["M9", 237.500, 641.500], ["M9", 237.500, 645.500], ["M9", 237.500, 679.500], ["M9", 237.500, 683.500], ["M9", 237.500, 687.500], ["M9", 237.500, 691.500]]
sources.VSS = [["M9", 12.500, 4.500], ["M9", 12.500, 8.500], ["M9", 12.500, 12.500], ["M9", 12.500, 16.500], ["M9", 12.500, 20.500], ["M9", 12.500, 54.500], ["M9", 12.500, 58.500], ["M9", 12.500, 62.500], ["M9", 12.500, 66.500], ["M9", 12.500, 70.500], ["M9", 12.500, 104.500], ["M9", 12.500, 108.500], ["M9", 12.500, 112.500], ["M9", 12.500, 116.500], ["M9", 12.500, 120.500], ["M9", 12.500, 154.500], ["M9", 12.500, 158.500], ["M9", 12.500, 162.500], ["M9", 12.500, 166.500], ["M9", 12.500, 170.500], ["M9", 12.500, 204.500], ["M9", 12.500, 208.500], ["M9", 12.500, 212.500], ["M9", 12.500, 216.500], ["M9", 12.500, 220.500], ["M9", 12.500, 254.500], ["M9", 12.500, 258.500], ["M9", 12.500, 262.500], ["M9", 12.500, 266.500], ["M9", 12.500, 270.500], ["M9", 12.500, 304.500], ["M9", 12.500, 308.500], ["M9", 12.500, 312.500], ["M9", 12.500, 316.500], ["M9", 12.500, 320.500], ["M9", 12.500, 354.500], ["M9", 12.500, 358.500], ["M9", 12.500, 362.500], ["M9", 12.500, 366.500], ["M9", 12.500, 370.500], ["M9", 12.500, 404.500], ["M9", 12.500, 408.500], ["M9", 12.500, 412.500], ["M9", 12.500, 416.500], ["M9", 12.500, 420.500], ["M9", 12.500, 454.500], ["M9", 12.500, 458.500], ["M9", 12.500, 462.500], ["M9", 12.500, 466.500], ["M9", 12.500, 470.500], ["M9", 12.500, 504.500], ["M9", 12.500, 508.500], ["M9", 12.500, 512.500], ["M9", 12.500, 516.500], ["M9", 12.500, 520.500], ["M9", 12.500, 554.500], ["M9", 12.500, 558.500], ["M9", 12.500, 562.500], ["M9", 12.500, 566.500], ["M9", 12.500, 570.500], ["M9", 12.500, 604.500], ["M9", 12.500, 608.500], ["M9", 12.500, 612.500], ["M9", 12.500, 616.500], ["M9", 12.500, 620.500], ["M9", 12.500, 654.500], ["M9", 12.500, 658.500], ["M9", 12.500, 662.500], ["M9", 12.500, 666.500], ["M9", 12.500, 670.500], ["M9", 62.500, 4.500], ["M9", 62.500, 8.500], ["M9", 62.500, 12.500], ["M9", 62.500, 16.500], ["M9", 62.500, 20.500], ["M9", 62.500, 54.500], ["M9", 62.500, 58.500], ["M9", 62.500, 62.500], ["M9", 62.500, 66.500], ["M9", 62.500, 70.500], ["M9", 62.500, 104.500], ["M9", 62.500, 108.500], ["M9", 62.500, 112.500], ["M9", 62.500, 116.500], ["M9", 62.500, 120.500], ["M9", 62.500, 154.500], ["M9", 62.500, 158.500], ["M9", 62.500, 162.500], ["M9", 62.500, 166.500], ["M9", 62.500, 170.500], ["M9", 62.500, 204.500], ["M9", 62.500, 208.500], ["M9", 62.500, 212.500], ["M9", 62.500, 216.500], ["M9", 62.500, 220.500], ["M9", 62.500, 254.500], ["M9", 62.500, 258.500], ["M9", 62.500, 262.500], ["M9", 62.500, 266.500], ["M9", 62.500, 270.500], ["M9", 62.500, 304.500], ["M9", 62.500, 308.500], ["M9", 62.500, 312.500], ["M9", 62.500, 316.500], ["M9", 62.500, 320.500], ["M9", 62.500, 354.500], ["M9", 62.500, 358.500], ["M9", 62.500, 362.500], ["M9", 62.500, 366.500], ["M9", 62.500, 370.500], ["M9", 62.500, 404.500], ["M9", 62.500, 408.500], ["M9", 62.500, 412.500], ["M9", 62.500, 416.500], ["M9", 62.500, 420.500], ["M9", 62.500, 454.500], ["M9", 62.500, 458.500], ["M9", 62.500, 462.500], ["M9", 62.500, 466.500], ["M9", 62.500, 470.500], ["M9", 62.500, 504.500], ["M9", 62.500, 508.500], ["M9", 62.500, 512.500], ["M9", 62.500, 516.500], ["M9", 62.500, 520.500], ["M9", 62.500, 554.500], ["M9", 62.500, 558.500], ["M9", 62.500, 562.500], ["M9", 62.500, 566.500], ["M9", 62.500, 570.500], ["M9", 62.500, 604.500], ["M9", 62.500, 608.500], ["M9", 62.500, 612.500], ["M9", 62.500, 616.500], ["M9", 62.500, 620.500], ["M9", 62.500, 654.500], ["M9", 62.500, 658.500], ["M9", 62.500, 662.500], ["M9", 62.500, 666.500], ["M9", 62.500, 670.500], ["M9", 112.500, 4.500], ["M9", 112.500, 8.500], ["M9", 112.500, 12.500], ["M9", 112.500, 16.500], ["M9", 112.500, 20.500], ["M9", 112.500, 54.500], ["M9", 112.500, 58.500], ["M9", 112.500, 62.500], ["M9", 112.500, 66.500], ["M9", 112.500, 70.500], ["M9", 112.500, 104.500], ["M9", 112.500, 108.500], ["M9", 112.500, 112.500], ["M9", 112.500, 116.500], ["M9", 112.500, 120.500], ["M9", 112.500, 154.500], ["M9", 112.500, 158.500], ["M9", 112.500, 162.500], ["M9", 112.500, 166.500], ["M9", 112.500, 170.500], ["M9", 112.500, 204.500], ["M9", 112.500, 208.500], ["M9", 112.500, 212.500], ["M9", 112.500, 216.500], ["M9", 112.500, 220.500], ["M9", 112.500, 254.500], ["M9", 112.500, 258.500], ["M9", 112.500, 262.500], ["M9", 112.500, 266.500], ["M9", 112.500, 270.500], ["M9", 112.500, 304.500], ["M9", 112.500, 308.500], ["M9", 112.500, 312.500], ["M9", 112.500, 316.500], ["M9", 112.500, 320.500], ["M9", 112.500, 354.500], ["M9", 112.500, 358.500], ["M9", 112.500, 362.500], ["M9", 112.500, 366.500], ["M9", 112.500, 370.500], ["M9", 112.500, 404.500], ["M9", 112.500, 408.500], ["M9", 112.500, 412.500], ["M9", 112.500, 416.500], ["M9", 112.500, 420.500], ["M9", 112.500, 454.500], ["M9", 112.500, 458.500], ["M9", 112.500, 462.500], ["M9", 112.500, 466.500], ["M9", 112.500, 470.500], ["M9", 112.500, 504.500], ["M9", 112.500, 508.500], ["M9", 112.500, 512.500], ["M9", 112.500, 516.500], ["M9", 112.500, 520.500], ["M9", 112.500, 554.500], ["M9", 112.500, 558.500], ["M9", 112.500, 562.500], ["M9", 112.500, 566.500], ["M9", 112.500, 570.500], ["M9", 112.500, 604.500], ["M9", 112.500, 608.500], ["M9", 112.500, 612.500], ["M9", 112.500, 616.500], ["M9", 112.500, 620.500], ["M9", 112.500, 654.500], ["M9", 112.500, 658.500], ["M9", 112.500, 662.500], ["M9", 112.500, 666.500], ["M9", 112.500, 670.500], ["M9", 162.500, 4.500], ["M9", 162.500, 8.500], ["M9", 162.500, 12.500], ["M9", 162.500, 16.500], ["M9", 162.500, 20.500], ["M9", 162.500, 54.500], ["M9", 162.500, 58.500], ["M9", 162.500, 62.500], ["M9", 162.500, 66.500], ["M9", 162.500, 70.500], ["M9", 162.500, 104.500], ["M9", 162.500, 108.500], ["M9", 162.500, 112.500], ["M9", 162.500, 116.500], ["M9", 162.500, 120.500], ["M9", 162.500, 154.500], ["M9", 162.500, 158.500], ["M9", 162.500, 162.500], ["M9", 162.500, 166.500], ["M9", 162.500, 170.500], ["M9", 162.500, 204.500], ["M9", 162.500, 208.500], ["M9", 162.500, 212.500], ["M9", 162.500, 216.500], ["M9", 162.500, 220.500], ["M9", 162.500, 254.500], ["M9", 162.500, 258.500], ["M9", 162.500, 262.500], ["M9", 162.500, 266.500], ["M9", 162.500, 270.500], ["M9", 162.500, 304.500], ["M9", 162.500, 308.500], ["M9", 162.500, 312.500], ["M9", 162.500, 316.500], ["M9", 162.500, 320.500], ["M9", 162.500, 354.500], ["M9", 162.500, 358.500], ["M9", 162.500, 362.500], ["M9", 162.500, 366.500], ["M9", 162.500, 370.500], ["M9", 162.500, 404.500], ["M9", 162.500, 408.500], ["M9", 162.500, 412.500], ["M9", 162.500, 416.500], ["M9", 162.500, 420.500], ["M9", 162.500, 454.500], ["M9", 162.500, 458.500], ["M9", 162.500, 462.500], ["M9", 162.500, 466.500], ["M9", 162.500, 470.500], ["M9", 162.500, 504.500], ["M9", 162.500, 508.500], ["M9", 162.500, 512.500], ["M9", 162.500, 516.500], ["M9", 162.500, 520.500], ["M9", 162.500, 554.500], ["M9", 162.500, 558.500], ["M9", 162.500, 562.500], ["M9", 162.500, 566.500], ["M9", 162.500, 570.500], ["M9", 162.500, 604.500], ["M9", 162.500, 608.500], ["M9", 162.500, 612.500], ["M9", 162.500, 616.500], ["M9", 162.500, 620.500], ["M9", 162.500, 654.500], ["M9", 162.500, 658.500], ["M9", 162.500, 662.500], ["M9", 162.500, 666.500], ["M9", 162.500, 670.500], ["M9", 212.500, 4.500], ["M9", 212.500, 8.500], ["M9", 212.500, 12.500], ["M9", 212.500, 16.500], ["M9", 212.500, 20.500], ["M9", 212.500, 54.500], ["M9", 212.500, 58.500], ["M9", 212.500, 62.500], ["M9", 212.500, 66.500], ["M9", 212.500, 70.500], ["M9", 212.500, 104.500], ["M9", 212.500, 108.500], ["M9", 212.500, 112.500], ["M9", 212.500, 116.500], ["M9", 212.500, 120.500], ["M9", 212.500, 154.500], ["M9", 212.500, 158.500], ["M9", 212.500, 162.500], ["M9", 212.500, 166.500], ["M9", 212.500, 170.500], ["M9", 212.500, 204.500], ["M9", 212.500, 208.500], ["M9", 212.500, 212.500], ["M9", 212.500, 216.500], ["M9", 212.500, 220.500], ["M9", 212.500, 254.500], ["M9", 212.500, 258.500], ["M9", 212.500, 262.500], ["M9", 212.500, 266.500], ["M9", 212.500, 270.500], ["M9", 212.500, 304.500], ["M9", 212.500, 308.500], ["M9", 212.500, 312.500], ["M9", 212.500, 316.500], ["M9", 212.500, 320.500], ["M9", 212.500, 354.500], ["M9", 212.500, 358.500], ["M9", 212.500, 362.500], ["M9", 212.500, 366.500], ["M9", 212.500, 370.500], ["M9", 212.500, 404.500], ["M9", 212.500, 408.500], ["M9", 212.500, 412.500], ["M9", 212.500, 416.500], ["M9", 212.500, 420.500], ["M9", 212.500, 454.500], ["M9", 212.500, 458.500], ["M9", 212.500, 462.500], ["M9", 212.500, 466.500], ["M9", 212.500, 470.500], ["M9", 212.500, 504.500], ["M9", 212.500, 508.500], ["M9", 212.500, 512.500], ["M9", 212.500, 516.500], ["M9", 212.500, 520.500], ["M9", 212.500, 554.500], ["M9", 212.500, 558.500], ["M9", 212.500, 562.500], ["M9", 212.500, 566.500], ["M9", 212.500, 570.500], ["M9", 212.500, 604.500], ["M9", 212.500, 608.500], ["M9", 212.500, 612.500], ["M9", 212.500, 616.500], ["M9", 212.500, 620.500], ["M9", 212.500, 654.500], ["M9", 212.500, 658.500], ["M9", 212.500, 662.500], ["M9", 212.500, 666.500], ["M9", 212.500, 670.500]]

