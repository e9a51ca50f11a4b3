# ROUTED HOLD PASS
# The repair also pads ends that already meet hold narrowly, and its setup guard let
# that padding take the fetch inputs to -21 ps of setup. Replayed on the routed layout
# with only missed ends repaired and 10 ps of setup kept, it put in 570 hold cells
# instead of 1,780, u_fetch.beat_data[0] kept 55.4 ps of setup instead of 7.9, and the
# worst hold was 6.1 ps.
set eco_hold_args {-hold_missed_only -setup_margin 10}
