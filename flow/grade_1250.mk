# synthesis and placement aim 100 ps past the grade's 30 ps of setup
# uncertainty, since the tree and routing take that much back
export SYNTH_SETUP_UNCERTAINTY ?= 130
export PLACE_SETUP_UNCERTAINTY ?= 130

# the grade keeps the 1.0 GHz outline, so its utilization is only reported
FLOW_CHECK_FLAGS ?= --report-utilization

# Repair after the tree and after global routing keeps 40 ps, since the
# ports' paths lose up to 20 ps between global and detailed routing.
export SETUP_MARGIN ?= 40
