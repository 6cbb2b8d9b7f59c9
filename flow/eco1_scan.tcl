# ECO 1: new flops in the scan chains

set chain_count 8
set scan_band_count 32

# Cells that a scan link may pass: buffers, inverter pairs and hold delay cells
proc is_link_cell {master_name} {
  regexp {^sky130_fd_sc_hd__(buf_|clkbuf_|inv_|clkinv_|dlygate|dlymetal|clkdlybuf)} $master_name
}

# Find the chain element that a net reaches through link cells: a scan input, a lockup latch or a
# scan output gate
proc next_element {net} {
  set found {}
  set queue [list [list $net 0]]
  set depth 0
  while {[llength $queue] && [incr depth] < 32} {
    set next {}
    foreach entry $queue {
      lassign $entry current parity
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name]) ||
            ($pin eq "A" && [string match scan_out_gate_* $name])} {
          if {$parity} { error "eco scan: [$current getName] reaches $name inverted" }
          lappend found $inst
        } elseif {[is_link_cell $master_name]} {
          set inverts [string match *inv_* $master_name]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {($parity + $inverts) % 2}]]
            }
          }
        }
      }
    }
    set queue $next
  }
  if {[llength $found] != 1} { error "eco scan: [$net getName] reaches [llength $found] chain elements" }
  return [lindex $found 0]
}

# Output net of a flop, made where it has none
proc flop_output {inst} {
  global block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"] }
  return [$q getNet]
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input ""
    foreach pin {CLK A} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {first second} {
  lassign [cell_centre $first] x0 y0
  lassign [cell_centre $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Trace the release chains
# Each chain runs from its scan input port through its flops, and in the last chain a lockup latch and
# the AXI-domain flops, to its scan output gate.
set chains {}
set first_links {}
set flop_total 0
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  set first_link ""
  while {1} {
    set inst [next_element $net]
    if {[string match scan_out_gate_* [$inst getName]]} break
    if {$first_link eq ""} { set first_link [[$inst findITerm SCD] getNet] }
    lappend chain $inst
    set net [expr {[string match scan_lockup_* [$inst getName]] ? [[$inst findITerm Q] getNet] : [flop_output $inst]}]
    if {[llength $chain] > 100000} { error "eco scan: chain $k does not end" }
  }
  if {[$inst getName] ne "scan_out_gate_$k"} { error "eco scan: chain $k ends at [$inst getName]" }
  lappend chains $chain
  lappend first_links $first_link
  set flops [llength [lsearch -all -not -glob [lmap element $chain {$element getName}] scan_lockup_*]]
  incr flop_total $flops
  puts "eco scan: release chain $k, $flops flops"
}

# Old neighbours, to keep every link that stays
set before [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set previous "scan_in $k"
  foreach inst [lindex $chains $k] {
    dict set before [$inst getName] $previous
    set previous [$inst getName]
  }
}

# The core-domain path and the tail of the last chain
# The chains were cut from one path through the core-domain flops in location order, so their core parts
# joined end to end form that path again. The lockup latch and the AXI-domain flops stay at the end of
# the last chain.
set path {}
set tail {}
foreach chain $chains {
  set lockup [lsearch -glob [lmap element $chain {$element getName}] scan_lockup_*]
  if {$lockup >= 0} {
    if {[llength $tail]} { error "eco scan: more than one chain changes clock domain" }
    set path [concat $path [lrange $chain 0 [expr {$lockup - 1}]]]
    set tail [lrange $chain $lockup end]
  } else {
    set path [concat $path $chain]
  }
}
if {[lindex $chains end end] ne [lindex $tail end]} { error "eco scan: the domain change is not in the last chain" }

# New flops
set new_flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
  set port [clock_port $inst]
  if {$port ne "core_clk"} { error "eco scan: new flop [$inst getName] is clocked from '$port', not core_clk" }
  lappend new_flops $inst
}
puts "eco scan: [llength $new_flops] new flops"

# Order the new flops by location and cut them into segments where they lie apart
set core [$block getCoreArea]
set band_width [expr {([$core xMax] - [$core xMin]) / $scan_band_count}]
set keyed {}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set band [expr {($x - [$core xMin]) / $band_width}]
  lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] [$inst getName] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
set segment_gap [expr {round($eco_scan_segment_gap * $dbu)}]
set segments {}
set segment {}
foreach inst $ordered {
  if {[llength $segment] && [distance [lindex $segment end] $inst] > $segment_gap} {
    lappend segments $segment
    set segment {}
  }
  lappend segment $inst
}
if {[llength $segment]} { lappend segments $segment }

# Insert each segment at the link of the path where it adds the least wire, either way round
foreach segment $segments {
  set best_cost ""
  set best_index 0
  set best_reversed 0
  set head [lindex $segment 0]
  set end [lindex $segment end]
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    set left [lindex $path $i]
    set right [lindex $path [expr {$i + 1}]]
    set base [distance $left $right]
    foreach reversed {0 1} {
      set a [expr {$reversed ? $end : $head}]
      set b [expr {$reversed ? $head : $end}]
      set cost [expr {[distance $left $a] + [distance $b $right] - $base}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_index $i
        set best_reversed $reversed
      }
    }
  }
  if {$best_reversed} { set segment [lreverse $segment] }
  set path [concat [lrange $path 0 $best_index] $segment [lrange $path [expr {$best_index + 1}] end]]
  puts [format "eco scan: segment of %d flops from %s inserted after %s, %.0f um of added wire" \
    [llength $segment] [[lindex $segment 0] getName] [[lindex $path $best_index] getName] [expr {$best_cost / double($dbu)}]]
}

# Cut the path into chains of balanced length
# The flop total is shared out so that no two chains differ by more than one flop. Only the cut points
# between neighbouring chains move, by about the number of new flops, so the moved links stay short.
set tail_flops [expr {[llength $tail] - 1}]
set flop_total [expr {$flop_total + [llength $new_flops]}]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_total / $chain_count + ($k < $flop_total % $chain_count ? 1 : 0)}]
}
# Keep synchroniser first stages off the chain ends
# A cut that would end a chain on one moves one flop on, into the chain.
proc first_stage {inst} {
  regexp {sync[^/]*[./]stage\[?0\]?|sync[^/]*[./]stage_reg\[0\]|\.stage\[0\]} [string map {\\ {}} [$inst getName]]
}
set new_chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set core_length [expr {[lindex $lengths $k] - ($k == $chain_count - 1 ? $tail_flops : 0)}]
  if {$k == $chain_count - 1} {
    set core_length [expr {[llength $path] - $start}]
  } elseif {[first_stage [lindex $path [expr {$start + $core_length - 1}]]]} {
    incr core_length
  }
  set chain [lrange $path $start [expr {$start + $core_length - 1}]]
  if {$k == $chain_count - 1} { set chain [concat $chain $tail] }
  lappend new_chains $chain
  incr start $core_length
}
if {$start != [llength $path]} { error "eco scan: [llength $path] path flops, $start placed in chains" }
foreach chain $new_chains {
  if {[first_stage [lindex $chain end]]} { error "eco scan: a chain would end on synchroniser stage [[lindex $chain end] getName]" }
}

# Stitch the links that changed
# A flop whose neighbour changed takes the new neighbour's output on its scan input. The old link nets
# lose a load, so their wires go, and a link buffer left driving nothing goes with them.
set scan_touched [dict create]
set relinked 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $new_chains $k]
  set previous "scan_in $k"
  set previous_inst ""
  foreach inst $chain {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne $previous} {
      set iterm [$inst findITerm [expr {[string match scan_lockup_* $name] ? "D" : "SCD"}]]
      if {[$iterm getNet] ne "NULL"} {
        dict set scan_touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
      set net [expr {$previous_inst eq "" ? [lindex $first_links $k] : [flop_output $previous_inst]}]
      $iterm connect $net
      dict set scan_touched [$net getName] $net
      incr relinked
    }
    set previous $name
    set previous_inst $inst
  }

  # Chain output
  set gate [$block findInst scan_out_gate_$k]
  set last [lindex $chain end]
  if {$last ne [lindex $chains $k end]} {
    set iterm [$gate findITerm A]
    dict set scan_touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [flop_output $last]
    dict set scan_touched [[flop_output $last] getName] [flop_output $last]
    incr relinked
  }
}

# Sweep link cells that drive nothing
set link_removed {}
set queue [dict keys $scan_touched]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![is_link_cell [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  lappend link_removed "[$driver getName] [[$driver getMaster] getName]"
  dict unset scan_touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    dict set scan_touched [$input getName] $input
    lappend queue [$input getName]
  }
}
dict for {name net} $scan_touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $results/eco_2_removed.txt w]
puts $handle "# Generated by flow/eco1_scan.tcl: scan link cells left driving nothing"
foreach line $link_removed { puts $handle $line }
close $handle
puts "eco scan: $relinked links stitched anew, [llength $link_removed] link cells removed, [dict size $scan_touched] nets to route again"

# Report the chains
set handle [open $results/scan_chains.txt w]
puts $handle "# Generated by flow/eco1_scan.tcl"
puts $handle "chain length domain_changes first last"
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $new_chains $k]
  set flops [llength [lsearch -all -not -glob [lmap element $chain {$element getName}] scan_lockup_*]]
  set changes [expr {[llength [lsearch -all -glob [lmap element $chain {$element getName}] scan_lockup_*]]}]
  puts $handle "$k $flops $changes [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "eco scan: chain $k, $flops flops, $changes domain changes"
}
close $handle
