# Clock tree with its arrivals
# Shared by the clock balance in the router's session and the measurement in OpenROAD's.

# Cells that pass the clock on, as the trunk counts them
proc balance_passes {inst} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]
}

# Latest arrival at a pin of the database, or NA where the clock does not reach it
proc balance_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return NA }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { return NA }
  return $arrival
}

# Output net of a cell
proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Write the tree of each clock port with its arrivals
# ROOT port net; NODE cell master input_net output_net input_arrival output_arrival x y;
# SINK net arrival pin. Diodes and the clock gates' own pins are not sinks.
proc balance_write_tree {ports path} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $path w]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    puts $handle "ROOT $port [$net getName]"
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[balance_passes $inst]} {
          if {[[$iterm getMTerm] getName] ni {A CLK}} continue
          set output [balance_output $inst]
          if {$output eq ""} continue
          set output_arrival NA
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { set output_arrival [balance_arrival $pin] }
          }
          lassign [$inst getLocation] x y
          puts $handle [format "NODE %s %s %s %s %s %s %.3f %.3f" [$inst getName] $master [$net getName] \
            [$output getName] [balance_arrival $iterm] $output_arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          lappend queue $output
        } elseif {![string match *diode* $master]} {
          puts $handle "SINK [$net getName] [balance_arrival $iterm] [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  close $handle
}
