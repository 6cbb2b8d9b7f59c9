# Reset placement and trees

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cell kinds
proc reset_is_buffer {inst} { regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName] }
proc reset_is_inverter {inst} { regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName] }

# A cell with one output and no clock or gate pin, so neither a register, a latch nor a clock gate
proc reset_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} { return 0 }
  }
  return [expr {[llength [reset_outputs $inst]] == 1}]
}

# Pins and places
proc reset_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return $outputs
}

proc reset_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc reset_pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc reset_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the buffers off a net
# Timing-driven placement buffers the reset nets already. Those buffers are removed and their loads joined
# to the net, so that each tree is planned from its loads alone.
set reset_removed 0
proc reset_unbuffer {net} {
  global reset_removed
  set pending [reset_loads $net]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    if {![reset_is_buffer $inst] || [$inst isDoNotTouch]} continue
    set output [lindex [reset_outputs $inst] 0]
    set out_net [$output getNet]
    if {$out_net eq "NULL" || [llength [$out_net getBTerms]] || [$out_net isDoNotTouch]} continue
    set moved [reset_loads $out_net]
    $iterm disconnect
    $output disconnect
    foreach load $moved {
      $load disconnect
      $load connect $net
    }
    odb::dbNet_destroy $out_net
    odb::dbInst_destroy $inst
    incr reset_removed
    set pending [concat $pending $moved]
  }
}

# Find the reset nets behind a root
# The trace runs through logic cells from a root register, or through inverters alone from a reset port,
# and takes each net that has at least the least count of set and clear pins. It returns 1 where such a
# net lies at or behind the given one, and notes the cells on the way.
proc reset_trace {net depth through_logic} {
  global reset_trace_depth reset_pins reset_tree_min_loads trace_nets trace_cells trace_seen
  if {[dict exists $trace_seen [$net getName]]} { return [dict get $trace_seen [$net getName]] }
  dict set trace_seen [$net getName] 0
  reset_unbuffer $net
  set found 0
  set reset_loads 0
  foreach iterm [reset_loads $net] {
    if {[[$iterm getMTerm] getName] in $reset_pins} { incr reset_loads }
  }
  if {$reset_loads >= $reset_tree_min_loads} {
    lappend trace_nets $net
    set found 1
  }
  if {$depth < $reset_trace_depth} {
    foreach iterm [reset_loads $net] {
      set inst [$iterm getInst]
      if {![reset_is_logic $inst] || (!$through_logic && ![reset_is_inverter $inst])} continue
      set out_net [[lindex [reset_outputs $inst] 0] getNet]
      if {$out_net eq "NULL"} continue
      if {[reset_trace $out_net [expr {$depth + 1}] $through_logic]} {
        lappend trace_cells $inst
        set found 1
      }
    }
  }
  dict set trace_seen [$net getName] $found
  return $found
}

# Reset roots
# A unit's reset copy is found by its held_n register, a synchroniser by its last stage. The copies and
# the synchronisers named in the settings are units, moved to their loads; the other synchronisers and the
# reset ports stay where they are.
set units {}
set synchronisers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\.held_n(\$|_reg|$)} $name -> prefix]} {
    lappend units [list [string map {\\ {}} $prefix] $prefix $inst]
  } elseif {[regexp {^(.*)\.stage\\?\[1\\?\]} $name -> prefix]} {
    set label [string map {\\ {}} $prefix]
    if {$label in $reset_moved_synchronisers} {
      lappend units [list $label $prefix $inst]
    } else {
      lappend synchronisers [list $label $prefix $inst]
    }
  }
}
set units [lsort -index 0 $units]
set synchronisers [lsort -index 0 $synchronisers]
puts "resets: [llength $units] unit roots, [llength $synchronisers] synchronisers, ports $reset_port_names"

# Trace every root
# Units come first, so that a net shared with a synchroniser's output is planned with the unit. The nets
# that lead from a synchroniser to a planned net, or reach a set or clear pin, are noted as feeders.
set trees {}
set unit_cells {}
set claimed {}
set feeder_names {}
foreach entry [concat $units $synchronisers] {
  lassign $entry label prefix root
  set trace_nets {}
  set trace_cells {}
  set trace_seen {}
  set root_net [[$root findITerm Q] getNet]
  reset_trace $root_net 0 1
  if {$entry ni $units} {
    dict for {name found} $trace_seen {
      if {$name eq [$root_net getName]} continue
      set pins [lmap iterm [reset_loads [$block findNet $name]] {[$iterm getMTerm] getName}]
      if {$found || [llength [lmap pin $pins {expr {$pin in $reset_pins ? $pin : [continue]}}]]} {
        lappend feeder_names [list $label $name]
      }
    }
  }
  set nets {}
  foreach net $trace_nets {
    if {[dict exists $claimed [$net getName]]} continue
    dict set claimed [$net getName] $label
    lappend nets $net
  }
  if {$entry in $units} {
    set cells [lsort -unique $trace_cells]
    foreach inst [$block getInsts] {
      if {[string first "$prefix." [$inst getName]] == 0} { lappend cells $inst }
    }
    lappend unit_cells [list $label [lsort -unique $cells] $nets]
  }
  foreach net $nets { lappend trees [list $label $net] }
}
set port_chain {}
foreach port_name $reset_port_names {
  set trace_nets {}
  set trace_cells {}
  set trace_seen {}
  reset_trace [[$block findBTerm $port_name] getNet] 0 0
  lappend port_chain {*}$trace_cells
  foreach net $trace_nets {
    if {[dict exists $claimed [$net getName]]} continue
    dict set claimed [$net getName] $port_name
    lappend trees [list $port_name $net]
  }
}
set feeders {}
foreach entry $feeder_names {
  lassign $entry label name
  if {[dict exists $claimed $name]} continue
  dict set claimed $name $label
  lappend feeders [list $label [$block findNet $name]]
}
puts "resets: $reset_removed buffers taken off the reset nets, [llength $trees] nets to plan and [llength $feeders] feeders"

# Top synchronisers in the middle of the core
# A synchroniser's first stage is timed from its reset port within one core period, so the stages of
# every synchroniser that is not a unit, their test bypass cells (which read both the port and the last
# stage) and the inverters behind the ports stand in the middle of the core, straight above the ports.
set moved_names {}
foreach entry $unit_cells {
  foreach inst [lindex $entry 1] { dict set moved_names [$inst getName] 1 }
}
set top_cells $port_chain
set stage_loads {}
foreach entry $synchronisers {
  foreach iterm [reset_loads [[[lindex $entry 2] findITerm Q] getNet]] { dict set stage_loads [[$iterm getInst] getName] 1 }
}
foreach port_name $reset_port_names {
  foreach iterm [reset_loads [[$block findBTerm $port_name] getNet]] {
    if {[dict exists $stage_loads [[$iterm getInst] getName]]} { lappend top_cells [$iterm getInst] }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {\.stage\\?\[[01]\\?\]} [$inst getName]]} { lappend top_cells $inst }
}
set port_x 0
set port_count 0
foreach port_name $reset_port_names {
  foreach bpin [[$block findBTerm $port_name] getBPins] {
    set box [$bpin getBBox]
    incr port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr port_count
  }
}
set port_x [expr {$port_x / $port_count}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {round(6.0 * $dbu)}]
set index 0
foreach inst [lsort -unique $top_cells] {
  if {[$inst isFixed] || [dict exists $moved_names [$inst getName]]} continue
  $inst setLocation [expr {$port_x + (($index % 6) - 3) * $step}] [expr {$middle_y + ($index / 6) * $step}]
  incr index
}
puts "resets: $index synchroniser cells moved to the middle of the core"

# Move a point out of the SRAMs and their halo
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {round(($macro_halo + 4.0) * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
proc reset_free_point {x y} {
  global macro_boxes core
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set sides [lmap side $sides {
      lassign $side gap sx sy
      if {$sx <= [$core xMin] || $sx >= [$core xMax] || $sy <= [$core yMin] || $sy >= [$core yMax]} continue
      set side
    }]
    lassign [lindex [lsort -integer -index 0 $sides] 0] gap x y
  }
  return [list $x $y]
}

# Units at the centre of their loads
foreach entry $unit_cells {
  lassign $entry label cells nets
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [reset_loads $net] {
      lassign [reset_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    puts "resets: $label has no net to plan and stays in place"
    continue
  }
  lassign [reset_free_point [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] x y
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set index 0
  foreach inst $cells {
    if {[$inst isFixed]} continue
    $inst setLocation $x [expr {$y + $index * $row}]
    incr index
  }
  puts [format "resets: %s, %d cells moved to %.0f %.0f um, the centre of %d loads" $label $index \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}

# Split points into clusters
# Each cluster is cut in two across its longer side at the median until it holds at most the given count
# within the given span.
proc reset_split {items max_count max_span} {
  global dbu
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $max_count && max($dx, $dy) <= $max_span * $dbu)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_split [lrange $sorted 0 $half-1] $max_count $max_span] \
    [reset_split [lrange $sorted $half end] $max_count $max_span]]
}

# Input capacitance of a cell pin in pF
set pin_capacitance {}
proc reset_pin_capacitance {master pin} {
  global pin_capacitance
  set key $master/$pin
  if {![dict exists $pin_capacitance $key]} {
    dict set pin_capacitance $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $pin_capacitance $key]
}

# Choose the buffer for a cluster
# The load is the pins' capacitance and that of a wire estimated from the cluster's extent: the half
# perimeter, or 0.75 sqrt(n A) where the pins spread over an area.
set wire_capacitance [lindex [dict get $wire_values slow signal] 1]
proc reset_buffer_for {x y items} {
  global reset_buffers wire_capacitance dbu
  set xs [concat $x [lmap item $items {lindex $item 0}]]
  set ys [concat $y [lmap item $items {lindex $item 1}]]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set wire [expr {max($dx + $dy, 0.75 * sqrt([llength $items] * $dx * $dy))}]
  set load [expr {$wire * $wire_capacitance}]
  foreach item $items { set load [expr {$load + [lindex $item 3]}] }
  foreach {cell bound} $reset_buffers {
    if {$load <= $bound} break
  }
  return [list $cell $load]
}

# Build the trees
# Leaf buffers stand at the centre of their loads. Where a net needs more leaves than one buffer may
# drive, branch buffers stand at the centre of their leaves, and a root buffer beside the driver drives
# the top level. An item is {x y pin capacitance reach}, where reach is the longest wire below it.
set tree_buffers {}
set tree_nets {}
set tree_report {}
foreach tree $trees {
  lassign $tree label net
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    puts "resets: [$net getName] of $label has no driving cell and keeps its wires"
    continue
  }
  lassign [reset_centre [$driver getInst]] driver_x driver_y
  set name [string trim [regsub -all {[^A-Za-z0-9]+} $label _] _]
  set loads [reset_loads $net]
  set items [lmap iterm $loads {
    lassign [reset_centre [$iterm getInst]] x y
    list $x $y [reset_pin_name $iterm] [reset_pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] 0
  }]
  set clusters [reset_split $items $reset_leaf_loads $reset_leaf_span]
  set level 1
  set counts {}
  while {1} {
    set next {}
    set index 0
    foreach cluster $clusters {
      set mean_x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
      set mean_y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
      if {$level > 1 && [llength $clusters] == 1} {
        lassign [list $driver_x $driver_y] mean_x mean_y
      }
      lassign [reset_free_point $mean_x $mean_y] x y
      lassign [reset_buffer_for $x $y $cluster] cell load
      set buffer [insert_buffer -load_pins [get_pins [lmap item $cluster {lindex $item 2}]] -buffer_cell $cell \
        -buffer_name reset_buffer_${name}_${level}_$index -net_name reset_${name}_${level}_$index \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      set inst [$block findInst [get_full_name $buffer]]
      set reach 0
      foreach item $cluster {
        lassign $item item_x item_y pin capacitance below
        set reach [expr {max($reach, abs($item_x - $x) + abs($item_y - $y) + $below)}]
      }
      lappend tree_buffers [list [$net getName] $level $inst]
      lappend tree_nets [list [$net getName] $label [[$inst findITerm X] getNet]]
      lappend next [list $x $y [$inst getName]/A [reset_pin_capacitance $cell A] $reach]
      incr index
    }
    lappend counts [llength $next]
    if {[llength $next] == 1} break
    incr level
    if {[llength $next] <= $reset_branch_fanout} {
      set clusters [list $next]
    } else {
      set clusters [reset_split $next $reset_branch_fanout $reset_branch_span]
    }
  }
  lappend tree_nets [list [$net getName] $label $net]
  lassign [lindex $next 0] top_x top_y pin capacitance below
  set farthest 0
  foreach item $items {
    lassign $item x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set along [expr {abs($top_x - $driver_x) + abs($top_y - $driver_y) + $below}]
  lappend tree_report [list $label [$net getName] [llength $loads] $counts $farthest $along]
}

# Feeders
# A net from a synchroniser in the middle to a tree, a unit or a few set and clear pins gets one buffer
# beside its driver, since the driver is a small bypass cell, and the slew check adds repeaters along it.
set index 0
foreach feeder $feeders {
  lassign $feeder label net
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} continue
  set origin [reset_centre [$driver getInst]]
  set loads [reset_loads $net]
  set farthest 0
  foreach iterm $loads {
    lassign [reset_centre [$iterm getInst]] x y
    set farthest [expr {max($farthest, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
  }
  set name [string trim [regsub -all {[^A-Za-z0-9]+} $label _] _]
  set buffer [insert_buffer -load_pins [get_pins [lmap iterm $loads {reset_pin_name $iterm}]] \
    -buffer_cell [lindex $reset_buffers end-1] -buffer_name reset_buffer_${name}_feeder_$index \
    -net_name reset_${name}_feeder_$index \
    -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]]
  set inst [$block findInst [get_full_name $buffer]]
  lappend tree_buffers [list [$net getName] 1 $inst]
  lappend tree_nets [list [$net getName] $label $net] [list [$net getName] $label [[$inst findITerm X] getNet]]
  lappend tree_report [list $label [$net getName] [llength $loads] {} $farthest $farthest]
  incr index
}

# Keep the trees from repair
# The slew of the trees is checked once repair has mended the other nets, since a driver's slew also
# follows its inputs.
foreach entry $tree_nets { [lindex $entry 2] setDoNotTouch 1 }
foreach entry $tree_buffers { [lindex $entry 2] setDoNotTouch 1 }
puts "resets: [llength $tree_buffers] tree buffers on [llength $tree_nets] nets kept from repair"
