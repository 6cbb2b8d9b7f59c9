# Clock branch nets

# Walk each clock from its port; a net that feeds further clock cells is a branch
proc clock_branch_nets {block ports} {
  set clock_pins {CLK CLK_N GATE GATE_N}
  set roles [dict create]
  set queue {}
  foreach port $ports { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $roles [$net getName]]} continue
    dict set roles [$net getName] leaf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set names [lmap mterm [$master getMTerms] {$mterm getName}]
      set clocked 0
      foreach name $names { if {$name in $clock_pins} { set clocked 1 } }
      set outputs {}
      if {$clocked} {
        if {[[$iterm getMTerm] getName] in $clock_pins && "GCLK" in $names} { lappend outputs [$inst findITerm GCLK] }
      } else {
        foreach term [$inst getITerms] { if {[$term isOutputSignal]} { lappend outputs $term } }
      }
      foreach output $outputs {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          dict set roles [$net getName] branch
          lappend queue [$output getNet]
        }
      }
    }
  }
  set branches {}
  dict for {name role} $roles { if {$role eq "branch"} { lappend branches [$block findNet $name] } }
  return $branches
}
