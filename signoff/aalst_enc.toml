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

# ports that the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awburst", "m_axi_awsize", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every AXI burst is INCR of 16-byte beats and at most four beats long, so burst type, size and the upper length bits are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]",
         "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
         "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map decodes an 8 KB region of 32-bit words, so the byte bits and the bits above the region are not read"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave treats every transfer alike, so burst kind and protection are not read, and HTRANS[1] alone tells an active transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "the master issues no exclusive access, so only bit 1 (SLVERR or DECERR) of a response is read"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]",
         "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]"]
reason = "bits 31 to 27 of a token record are always 0, and the coder does not read them in the second record of each 64-bit half of a read beat"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no test-only logic reads it: every flop has a synchronous reset or none and the clock gates take scan_en, so test_mode only selects the shift mode's case analysis"

# supply bumps on every other M9 strap, 50 um apart along it
[power]
sources.VDD = [["M9", 10.76, 50.0], ["M9", 10.76, 100.0], ["M9", 10.76, 150.0], ["M9", 74.76, 50.0], ["M9", 74.76, 100.0], ["M9", 74.76, 150.0], ["M9", 138.76, 50.0], ["M9", 138.76, 100.0], ["M9", 138.76, 150.0], ["M9", 202.76, 50.0], ["M9", 202.76, 100.0], ["M9", 202.76, 150.0], ["M9", 266.76, 50.0], ["M9", 266.76, 100.0], ["M9", 266.76, 150.0], ["M9", 330.76, 50.0], ["M9", 330.76, 100.0], ["M9", 330.76, 150.0], ["M9", 394.76, 50.0], ["M9", 394.76, 100.0], ["M9", 394.76, 150.0]]
sources.VSS = [["M9", 8.16, 50.0], ["M9", 8.16, 100.0], ["M9", 8.16, 150.0], ["M9", 72.16, 50.0], ["M9", 72.16, 100.0], ["M9", 72.16, 150.0], ["M9", 136.16, 50.0], ["M9", 136.16, 100.0], ["M9", 136.16, 150.0], ["M9", 200.16, 50.0], ["M9", 200.16, 100.0], ["M9", 200.16, 150.0], ["M9", 264.16, 50.0], ["M9", 264.16, 100.0], ["M9", 264.16, 150.0], ["M9", 328.16, 50.0], ["M9", 328.16, 100.0], ["M9", 328.16, 150.0], ["M9", 392.16, 50.0], ["M9", 392.16, 100.0], ["M9", 392.16, 150.0]]

# coverage exclusions
[[coverage.exclude]]
module = "histogram"
text = ["else if (lane0 & lane1)"]
reason = "both tokens of one cycle come from one copy, the length token in cluster 0 to 6 and the distance token in cluster 7, so they never fall on the same count word"
