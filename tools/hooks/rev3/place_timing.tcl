# Port delays of release 3.0 stand in absolute time. The aim grew them by up to 30 %
# with the period that the missed clock would need, so repairs chased port paths that
# sign-off never sees. Without the growth the routed layout read 42 ps better.
set_signoff_parts -port_growth 0
