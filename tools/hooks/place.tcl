# Placement hook

# Keep the logic cones as synthesized
# The router's repair otherwise rebuilds cones and shares equal gates between lanes that stand far apart,
# which put a 3 mm chain of inverters on the update bus.
set_opt_config -keep_logic 1 -placement_remap 0
