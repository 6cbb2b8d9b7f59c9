# Clock tree hook

# Options of the tree builder
# Gate copies next to their registers: each integrated clock gate may be copied, so that a gate with
# thousands of registers behind it no longer sets the depth of the whole balanced tree.
set cts_tool_options {-clone_clock_gates}
