include = ["signoff/msf.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/msf_top.v"
def = "build/flow/eco/msf_top.def"
gds = "build/flow/final/msf_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]"]
reason = "reserved bits of every register"

[[allow]]
what = "unread_input"
names = ["s0_axis_tkeep[0]", "s1_axis_tkeep[0]", "s2_axis_tkeep[0]", "s3_axis_tkeep[0]"]
reason = "TKEEP has the form 2^n - 1, so byte 0 of a beat is always kept and its bit carries nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_csr.ack"]
reason = "four-phase request and acknowledge between pclk and clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr", "u_apb.wdata", "u_apb.write"]
to = ["u_csr.access_addr", "u_csr.access_enable", "u_csr.access_value", "u_csr.access_write"]
reason = "address and write data are held stable while the request is high, and the core takes them only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata", "u_csr.error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "read data and the error flag are held stable while the acknowledge is high, and the slave takes them only once the synchronized acknowledge has arrived"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset_core.stage1"]
modes = ["func"]
reason = "the APB reset pin is synchronized to each clock before the logic uses it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "g_ingress[*].u_ingress.u_port.u_port_reset.stage1", "g_egress[*].u_egress.u_port_reset.stage1"]
modes = ["func"]
reason = "the core reset pin is synchronized to clk before the logic uses it, once for the core and once beside each stream port for its handshake gate"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2", "u_csr.core_busy"]
to = ["pready"]
modes = ["func"]
reason = "the core reset synchronizer's second stage and the registers' busy flag gate PREADY at once, after the reset pin and before the slave's synchronized copy of the flag, so that a completion on an acknowledge that the reset undid is never seen; each is a single flip-flop output into an AND with the slave's registered ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_busy", "u_apb.u_busy_sync.stage2"]
reason = "the registers' busy flag enters pclk through a two-stage synchronizer before the APB slave uses it, and the slave's copy returns to clk through another, which clears the flag"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_egress[*].u_egress.open_packet", "g_egress[*].u_egress.sent_valid"]
modes = ["func"]
reason = "the reset pin gates TVALID at once, so the open-packet flag and the sent count see the handshake as the traffic manager sees it; a pin edge near the clock can leave either value, which a core reset then follows"

[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*_pins.txt"
built = "build/flow/views/*_pins.txt"
