include = ["signoff/massif_tlrx.limits.toml", "signoff/massif_tlrx.feeds.toml"]
design = "design.json"

# 160,000 cells take longer than the default time-outs allow
patience = 3

# the flow's build folder under judgement; make signoff passes the one it built
[vars]
flow = "massif_tlrx"

[files]
synth = "build/$flow/1_synth.v"
odb = "build/$flow/6_final.odb"
gds = "build/$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/crossings.sdc"]

# the kit's fakeregfile models have other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and placement stitches the chains"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "protection attributes are accepted and ignored, as the interface document states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the register map is word aligned and ignores the two low address bits"

# lane buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*/wptr_gray*"]
reason = "Gray write pointer of each lane buffer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew/rptr_gray*"]
reason = "Gray read pointer of each lane buffer into its lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*/write_reset*", "u_lane*/u_aligner/locked*"]
reason = "lane reset and lock status, levels into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane*/tags*"]
reason = "the deskew reads a tag only behind the synchronized write pointer"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/apb_req*"]
reason = "request level of the four-phase handshake into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb/apb_addr*", "u_apb/apb_write*", "u_apb/apb_wdata*", "u_apb/apb_strb*"]
reason = "request fields, held while the request is up and taken behind its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers/core_ack*", "u_core_registers/core_irq*"]
reason = "acknowledge level of the handshake and the interrupt level into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers/core_rdata*", "u_core_registers/core_err*"]
reason = "read data and error, held while the acknowledge is up and taken behind its synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n", "core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in every domain it reaches"

[[crossing]]
scheme = "other"
from = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n", "core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan shift takes every reset straight from its port, driven by the tester on the shift clock"

