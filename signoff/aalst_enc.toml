# Aalst-ENC sign-off configuration

include = "signoff/aalst_enc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
reason = "four-phase request of the register bridge, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.reg_ack"]
reason = "four-phase acknowledge of the register bridge, core to fabric"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
reason = "address, data and direction are held while the request is up and read after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_rdata", "u_core_regs.reg_error"]
reason = "read data and error are held while the acknowledge is up and taken after the synchronized acknowledge"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.irq_status"]
reason = "interrupt status, registered in the core domain, into the fabric domain"

# reset state of each domain into the other
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_tree.ready_q", "u_fab_reset_tree.ready_q"]
reason = "each domain's reset state, registered by its reset tree, into the other domain"

# scan input while the design runs
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the tester holds scan_in still outside shift, and it reaches only the scan inputs of the first flops of each chain"

# supply bumps on every other M9 strap, 50 um apart along it
[power]
sources.VDD = [["M9", 10.76, 50.0], ["M9", 10.76, 100.0], ["M9", 10.76, 150.0], ["M9", 74.76, 50.0], ["M9", 74.76, 100.0], ["M9", 74.76, 150.0], ["M9", 138.76, 50.0], ["M9", 138.76, 100.0], ["M9", 138.76, 150.0], ["M9", 202.76, 50.0], ["M9", 202.76, 100.0], ["M9", 202.76, 150.0], ["M9", 266.76, 50.0], ["M9", 266.76, 100.0], ["M9", 266.76, 150.0], ["M9", 330.76, 50.0], ["M9", 330.76, 100.0], ["M9", 330.76, 150.0], ["M9", 394.76, 50.0], ["M9", 394.76, 100.0], ["M9", 394.76, 150.0]]
sources.VSS = [["M9", 8.16, 50.0], ["M9", 8.16, 100.0], ["M9", 8.16, 150.0], ["M9", 72.16, 50.0], ["M9", 72.16, 100.0], ["M9", 72.16, 150.0], ["M9", 136.16, 50.0], ["M9", 136.16, 100.0], ["M9", 136.16, 150.0], ["M9", 200.16, 50.0], ["M9", 200.16, 100.0], ["M9", 200.16, 150.0], ["M9", 264.16, 50.0], ["M9", 264.16, 100.0], ["M9", 264.16, 150.0], ["M9", 328.16, 50.0], ["M9", 328.16, 100.0], ["M9", 328.16, 150.0], ["M9", 392.16, 50.0], ["M9", 392.16, 100.0], ["M9", 392.16, 150.0]]

# coverage exclusions
[[coverage.exclude]]
module = "histogram"
text = ["else if (lane0 & lane1)"]
reason = "both tokens of one cycle come from one copy, the length token in cluster 0 to 6 and the distance token in cluster 7, so they never fall on the same count word"
