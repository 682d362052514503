# Values are set outright, not with ?=, because the make that starts a -1250
# target has already exported the 1.0 GHz values of flow.mk.

# synthesis and placement aim 100 ps past the grade's 30 ps of setup
# uncertainty, since the tree and routing take that much back
export SYNTH_SETUP_UNCERTAINTY := 130
export PLACE_SETUP_UNCERTAINTY := 130

# the grade keeps the 1.0 GHz outline, so its utilization is only reported
FLOW_CHECK_FLAGS := --report-utilization

# Repair after the tree and after global routing keeps 40 ps, since the
# ports' paths lose up to 20 ps between global and detailed routing.
export SETUP_MARGIN := 40

# Recovery keeps 20 ps of setup where an endpoint had it, as in the 1.0 GHz
# grade, since the ports' loss between global and detailed routing is behind
# it by then.
export RECOVER_SETUP_MARGIN := 20

# The tree is built of BUFx16f and BUFx24 alone. On this grade's placement the
# BUFx12 stages on the way to the northeast banks took 37 to 44 ps each, and
# without them the latest register is reached 10 ps sooner (345 ps at SS at
# the tree stage, against the limit of 350).
export CTS_BUFFER_SIZES := 16f 24

# Leaves and trunk stages are held to a 50 ps slew. With the 70 ps of the
# 1.0 GHz grade the builder strung long, slow stages on the fixed pins'
# placement (up to 51 ps a stage) and the registers were reached at up to
# 351.4 ps at SS; at 50 ps the latest register is reached at 338.6 ps.
export CTS_MAX_SLEW := 50
