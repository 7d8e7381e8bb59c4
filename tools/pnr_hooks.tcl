# ============================================================================
# pnr_hooks.tcl : laypnr options of the layout stages
# ============================================================================
# Sourced by flow/common.tcl after the settings; each entry is appended to
# the OpenROAD command of that name.

# The tree builder spends skew on setup unless -max_skew bounds it
dict set router_options clock_tree_synthesis [list -max_skew $clock_skew_target]
