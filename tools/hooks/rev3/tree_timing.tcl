# TIMING
# As in release 2.0, the tree and route stages leave out the crosstalk terms of the
# aim. Port delays keep their absolute values, as in placement.
set_signoff_parts -crosstalk_terms 0 -port_growth 0

# TREE CELLS
# SLVT buffers above the leaves took the slow-corner insertion delay from 395 ps to
# 305 ps. A port path loses about a tenth of it to the 5 % derates, because its
# reference register and its capture register get no credit for a shared path. The
# leaves keep the LVT buffers of the stage's own list.
set_cts_config -tree_buf BUFx12f_ASAP7_75t_SL
