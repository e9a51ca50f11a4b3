include = "signoff/dmu.limits.toml"

# POWER AND AREA
# Release 2.0 is a new base layout of release 1.3's function, pin for pin in the
# same outline, built for lower power and less standard-cell area. Release 1.3
# reads 83.07 mW and 14,778.6 um2 of standard cells at sign-off (release run 16).

[[goal]]
figure = "power_mw"                # workload activity of the locked bench
max = 78.0

[[goal]]
figure = "cell_area_um2"           # standard cells, spares and tie cells included
max = 14000
