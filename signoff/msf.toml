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
