include = "signoff/icache.limits.toml"
design = "designs/icache.json"
patience = 4

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "icache_bank"
lef = "build/icache/partition/icache_bank.lef"
lib = { slow = "build/icache/partition/icache_bank_slow.lib", typical = "build/icache/partition/icache_bank_typical.lib", fast = "build/icache/partition/icache_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/icache/func.sdc", "constraints/icache/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icache/shift.sdc", "constraints/icache/scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# the four-state reset check must catch a register that loses its reset
[[fault]]
name = "request_buffer_no_reset"
patch = "tests/faults/request_buffer_no_reset.patch"
command = "make reset-check"
says = "unknown control output"
