include = "signoff/icache_bank.limits.toml"
design = "designs/icache_bank.json"
patience = 3

[files]
synth = "build/icache_bank/synth/icache_bank.v"
def = "build/icache_bank/8_fill.def"
gds = "build/icache_bank/icache_bank.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# the walk cache is in the top's RTL, which the bench runs around the partition
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/icache_bank/func.sdc", "constraints/icache_bank/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icache_bank/shift.sdc", "constraints/icache_bank/scan.sdc"]

# Port budgets of the partition, as the implementation plan derives them from the strip (func mode).
[[timing.port]]
name = ["req_*", "bank_rst", "slot_replay_credit"]
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["miss_ready", "xlat_*", "fill_*", "inv_start", "inv_asid*", "inv_window"]
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rsp_n_*", "rsp_s_*"]
modes = ["func"]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["slot_busy", "slot_init", "slot_replay_push", "slot_replay_port*", "slot_replay_target*", "miss_valid", "miss_entry*", "miss_tag*", "miss_set*", "miss_asid*", "inv_sweep_busy", "inv_stale_busy"]
modes = ["func"]
output_ns = [0.0, 1.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["gpu_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in both modes, and every port in scan shift, have 40% of the period on each side.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# the top bench must catch a line entry that misses its displacement when another line's tag write issues at once
[[fault]]
name = "mshr_displace_mark"
patch = "tests/faults/mshr_displace_mark.patch"
fails = "bench"
