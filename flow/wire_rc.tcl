# Wire values by corner

# The values come from the sign-off extraction of run 17 (the kit's max rules at the slow corner, its min
# rules at the fast one), fitted over the 2,000 longest nets by flow/scripts/rc_correlation.py. The stock
# values, from nominal rules, read long nets' resistance 36% low at the slow corner. Resistance is in
# kohm/um and capacitance in pF/um, vias included.
set wire_values {
  slow {
    met1 {1.925e-3 1.952e-4} met2 {1.984e-3 1.673e-4} met3 {0.412e-3 2.236e-4} met4 {0.451e-3 1.885e-4}
    signal {1.238e-3 1.969e-4}
  }
  fast {
    met1 {1.187e-3 1.650e-4} met2 {1.247e-3 1.323e-4} met3 {0.302e-3 1.834e-4} met4 {0.343e-3 1.538e-4}
    signal {0.790e-3 1.623e-4}
  }
}

# Set each corner, or the slow values where one corner is loaded
set wire_corners [expr {[info exists flow_corners] && [llength $flow_corners] > 1 ? $flow_corners : {slow}}]
foreach corner $wire_corners {
  set corner_option [expr {[llength $wire_corners] > 1 ? [list -corner $corner] : {}}]
  dict for {name values} [dict get $wire_values $corner] {
    lassign $values resistance capacitance
    if {$name eq "signal"} {
      set_wire_rc -signal -resistance $resistance -capacitance $capacitance {*}$corner_option
    } else {
      set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance {*}$corner_option
    }
  }
  set_wire_rc -clock -layer met3 {*}$corner_option
}
