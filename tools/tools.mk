# Programs behind each step; see tools/README.rst.
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# Their versions, which every stage stamp holds.
PROGRAM_VERSIONS = gatesyn --version && laypnr --version
SYNTHESIZE_PATCH = gatesyn tools/eco_synth.tcl
