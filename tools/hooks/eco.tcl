# Routed repair hook

# Repair on extracted wires
# The router's routed repair extracts, repairs and routes the changes in rounds, until timing holds or
# the rounds are spent.
proc repair_on_extraction {rounds hold_margin setup_margin limit_margin rules time_limit} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin -setup_margin $setup_margin \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $time_limit]
}
