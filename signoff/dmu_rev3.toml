include = "signoff/dmu_rev3.limits.toml"
design = "rev3/dmu_rev3.json"

# A trial layout of release 3.0 is judged with -D build=FOLDER.
[vars]
build = "build/dmu_rev3"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["rev3/constraints/dmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["rev3/constraints/dmu_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; functional mode holds scan_en low"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_pix_tdata[30]", "s_pix_tdata[31]", "s_pix_tdata[62]", "s_pix_tdata[63]"]
reason = "no register has fields above bit 15, and the spare bits of each input pixel are ignored by the interface specification"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req", "u_apb.clear_req", "u_cdc.commit_ack", "u_cdc.clear_ack", "u_cdc.cfg_valid", "u_cdc.core_flags", "u_cdc.drop_gray", "u_cdc.late_gray", "u_cdc.core_up", "u_fetch.loaded"]
reason = "four-phase request and acknowledge levels, sticky flag levels, the Gray-coded drop and late counts and status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
reason = "the APB reset port, which the core copies through a two-flop synchronizer under its own reset, so that no set is taken while the APB side is being reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_enable", "u_apb.xfer_width", "u_apb.xfer_height", "u_apb.xfer_level", "u_apb.xfer_recip"]
reason = "the held transfer register, taken by the core only while the synchronized commit request and the core's copy of presetn are high and the request is not yet acknowledged; it changes only at a commit write, which waits for the handshake to be idle, or two pclk edges after presetn is first sampled low, when the core's copy has read low for at least ten clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_mask"]
reason = "the held clear mask, taken by the core only while the synchronized clear request is high and not yet acknowledged"

# FROZEN
# Release 3.0 is a new layout in release 2.0.1's outline, with its ports and pins
# where the SoC's floorplan and routing expect them.

[frozen]
start = "build/dmu_rev2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 2.0.2: the SoC keeps its floorplan and its routing to the block"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "handoff/rev3/dmu.lef"
built = "$build/views/dmu.lef"

[[rebuilt]]
committed = "handoff/rev3/dmu_*.lib"
built = "$build/views/dmu_*.lib"

[[rebuilt]]
committed = "handoff/rev3/dmu_*.sdc"
built = "$build/views/dmu_*.sdc"

[[rebuilt]]
committed = "handoff/rev3/spare_map.csv"
built = "$build/views/spare_map.csv"

[[rebuilt]]
committed = "handoff/rev3/rule_check.rpt"
built = "$build/views/rule_check.rpt"

[[rebuilt]]
committed = "handoff/rev3/clock_check.rpt"
built = "$build/views/clock_check.rpt"

[[rebuilt]]
committed = "handoff/rev3/MANIFEST"
built = "$build/handoff/MANIFEST"
