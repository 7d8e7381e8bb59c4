# ============================================================================
# pnr_hooks.tcl : laypnr options of the layout stages
# ============================================================================
# Sourced by flow/common.tcl after the settings. Each entry of
# router_options is appended to the OpenROAD command or step of its key, and
# each proc NAME_hook runs where a stage calls router_hook NAME.

# The tree builder spends skew on setup unless -max_skew bounds it
dict set router_options clock_tree_synthesis [list -max_skew $clock_skew_target]

# Hold repair on a routed design pads only the ends that miss the margin.
# Without -hold_missed_only it also padded ends that met it, and put 780
# buffers on a design with three ends under the margin.
dict set router_options routed_hold_repair [list -hold_missed_only]

# Estimates foretell the extraction rules rather than the platform's layer
# values, which price the clock wires 15% high at the fast corner
proc parasitics_hook {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}
