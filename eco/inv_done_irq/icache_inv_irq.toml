include = "signoff/icache.limits.toml"
design = "designs/icache_inv_irq.json"
patience = 4

[files]
synth = "build/icache_inv_irq/synth/icache.v"
def = "build/icache_inv_irq/8_fill.def"
gds = "build/icache_inv_irq/icache.gds"

# The routed top of release 1.0.1 is the start. Only the cells that the change removes and the flops it
# adds may differ from it.
[frozen]
start = "build/icache/8_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the old cones of irq and of access_rdata bits 2 and 4, which the new cones replace
  "_35241_", "_35242_", "_35243_", "_35244_", "_35255_", "_35256_",
  "_35257_", "_35258_", "_35259_", "_35260_", "_35261_", "_35272_",
  "_35273_", "_35274_", "_35275_", "_35276_", "_35277_", "_35278_",
  "_35279_", "_35280_", "_35281_", "_35282_", "_39234_",
  # the new registers: inv_busy_seen finds the end of an invalidation, irq_enable[2] and irq_status[2] hold bit 2
  "u_control.u_register_block.inv_busy_seen$_SDFF_PP0_", "u_control.u_register_block.irq_enable[2]$_SDFFE_PP0P_", "u_control.u_register_block.irq_status[2]$_SDFF_PP0_"
]
reason = "release 1.1 adds the invalidation-done interrupt as a change on the routed top of release 1.0.1"

# targets of the change
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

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
lef = "build/icache_inv_irq/partition/icache_bank.lef"
gds = "build/icache_inv_irq/partition/icache_bank.gds"
lib = { slow = "build/icache_inv_irq/partition/icache_bank_slow.lib", typical = "build/icache_inv_irq/partition/icache_bank_typical.lib", fast = "build/icache_inv_irq/partition/icache_bank_fast.lib" }

[[allow]]
what = "unread_input"
names = ["fetch_req_vaddr[0]", "fetch_req_vaddr[1]", "fetch_req_vaddr[2]", "fetch_req_vaddr[3]",
         "fetch_req_vaddr[40]", "fetch_req_vaddr[41]", "fetch_req_vaddr[42]", "fetch_req_vaddr[43]",
         "fetch_req_vaddr[80]", "fetch_req_vaddr[81]", "fetch_req_vaddr[82]", "fetch_req_vaddr[83]",
         "fetch_req_vaddr[120]", "fetch_req_vaddr[121]", "fetch_req_vaddr[122]", "fetch_req_vaddr[123]",
         "fetch_req_vaddr[160]", "fetch_req_vaddr[161]", "fetch_req_vaddr[162]", "fetch_req_vaddr[163]",
         "fetch_req_vaddr[200]", "fetch_req_vaddr[201]", "fetch_req_vaddr[202]", "fetch_req_vaddr[203]",
         "fetch_req_vaddr[240]", "fetch_req_vaddr[241]", "fetch_req_vaddr[242]", "fetch_req_vaddr[243]",
         "fetch_req_vaddr[280]", "fetch_req_vaddr[281]", "fetch_req_vaddr[282]", "fetch_req_vaddr[283]",
         "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "A fetch reads a whole 16-byte block, so address bits 3:0 of each port are not read. Registers take word accesses only, so the byte address and the size are not read, and htrans[0] (SEQ against NONSEQ) changes nothing for a single-word slave. No register has a field in bits 30:27."

# Crossings of the top, as the control group's handshake and the reset synchronizers build them.
[[crossing]]
scheme = "reset"
from = ["gpu_rst_n"]
to = ["u_gpu_reset.release_stage", "u_gpu_reset.assert_stage"]
modes = ["func"]
reason = "gpu_rst_n is asserted asynchronously and released through the two-flop synchronizer of u_gpu_reset"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.release_stage", "u_fab_reset.assert_stage"]
modes = ["func"]
reason = "fab_rst_n is asserted asynchronously and released through the two-flop synchronizer of u_fab_reset"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["func"]
reason = "test_mode is held low in functional use and changes only between test sessions"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cdc_handshake.fab_req"]
to = ["u_control.u_cdc_handshake.u_req_sync.first_stage"]
gated_by = ["u_gpu_reset.assert_stage"]
reason = "the fabric's request of the four-phase handshake into gpu_clk, whose synchronizer the gpu_clk reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cdc_handshake.gpu_ready", "u_control.u_cdc_handshake.gpu_busy", "u_control.u_cdc_handshake.gpu_ack"]
to = ["u_control.u_cdc_handshake.u_status_sync.first_stage"]
gated_by = ["u_fab_reset.assert_stage"]
reason = "ready, busy and acknowledge of the handshake back into fab_clk, each a level held over the handshake, whose synchronizer the fab_clk reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_register_block.irq"]
to = ["u_control.u_cdc_handshake.u_irq_sync.first_stage"]
gated_by = ["u_fab_reset.assert_stage"]
reason = "the interrupt level into fab_clk, whose synchronizer the fab_clk reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cdc_handshake.payload"]
reason = "written before the request rises and held until the acknowledge returns; gpu_clk captures it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_register_block.access_rdata"]
to = ["u_control.u_ahb_slave.ahb_hrdata"]
reason = "held by the register block until the synchronized acknowledge lets the slave load it"

[[mode]]
name = "func"
sdc = ["constraints/icache/func.sdc", "constraints/icache/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icache/shift.sdc", "constraints/icache/scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement. The RTL takes each partition's scan inputs from the top's scan_in ports, and the stitched chains reach them through the top's own flops, so those pins are held like the enable."

