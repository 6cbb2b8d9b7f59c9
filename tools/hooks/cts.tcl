# Clock tree hook

# Options of the tree builder
# None: the clock trunk copies each clock gate by region before the builder runs, and the builder copies
# no gate behind the tap nets that it is given.
set cts_tool_options {}

# Free the gates for copying while the tree is built
# The placement hook keeps logic cones as synthesized, which the database keeps and which also bars gate
# copies. The repair behind the tree keeps the cones again.
proc tree_begin {} {
  set_opt_config -keep_logic 0
}

proc tree_end {} {
  set_opt_config -keep_logic 1 -placement_remap 0
}
