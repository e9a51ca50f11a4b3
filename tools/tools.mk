# Programs behind each step; see tools/README.rst.
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
