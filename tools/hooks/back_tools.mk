# Programs behind the back end's own checks; see tools/README.rst.
SIMULATE ?= poppy sim
PROVE_EQUIVALENT ?= tools/hooks/equivalence.sh
CHECK_RESET_X ?= tools/hooks/reset_x.sh
