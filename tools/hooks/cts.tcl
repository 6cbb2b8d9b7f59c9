# Clock tree hook

# Options of the tree builder
# Gate copies next to their registers: each integrated clock gate may be copied, so that a gate with
# thousands of registers behind it no longer sets the depth of the whole balanced tree.
set cts_tool_options {-clone_clock_gates}

# Free the gates for copying while the tree is built
# The placement hook keeps logic cones as synthesized, which the database keeps and which also bars gate
# copies. The repair behind the tree keeps the cones again.
proc tree_begin {} {
  set_opt_config -keep_logic 0
}

proc tree_end {} {
  set_opt_config -keep_logic 1 -placement_remap 0
}
