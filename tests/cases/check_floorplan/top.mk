# ---------------------------------------------------------------------
# top.mk  Routing layers of the test cases' top level
# ---------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
