# ---------------------------------------------------------------------
# slice.mk  Routing layers of the test cases' slice
# ---------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
