include = "signoff/dmu_eco3.limits.toml"   # release 1.4 is held to the limits of release 1.3
design = "eco/dmu_eco4.json"

[files]
synth = "build/dmu_eco4/synth.v"
def = "build/dmu_eco4/final.def"
gds = "build/dmu_eco4/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["eco/eco4_constraints/dmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/eco4_constraints/dmu_shift.sdc"]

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
# Release 1.3 as routed. ECO 4 wires spares of release 1.2 in metal and vias only.

[frozen]
start = "build/dmu_eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_c060_flop0", "spare_c060_flop1"]
reason = "the two spare flops that copy presetn leave their tie net for a clk leaf clock net"

# ECO TARGETS
# Bounds derived in the record of ECO 4: no cell added, removed, moved or resized, and
# the changed nets (5 new, the synchronized request, presetn, the two reset nets, the
# clock leaf and the tie net) with a little room.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14

# HAND-OFF VIEWS

[[rebuilt]]
committed = "handoff/eco4/dmu.lef"
built = "build/dmu_eco4/views/dmu.lef"

[[rebuilt]]
committed = "handoff/eco4/dmu_*.lib"
built = "build/dmu_eco4/views/dmu_*.lib"

[[rebuilt]]
committed = "handoff/eco4/dmu_*.sdc"
built = "build/dmu_eco4/views/dmu_*.sdc"

[[rebuilt]]
committed = "handoff/eco4/spare_map.csv"
built = "build/dmu_eco4/views/spare_map.csv"
