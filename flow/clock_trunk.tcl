# Clock trunk and trees

# Trunk shape
# The core is cut into a grid of regions, with columns and rows each a power of two. An H-tree of large
# inverters runs from the core_clk port to the middle of every region and cuts each box into quarters at a
# time, so that a tap is four levels from the port. Inverters pass the clock edge faster than buffers
# over these long wires, and the number of levels keeps every tap in the clock's own sense.
set trunk_columns 8
set trunk_rows 8
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_buffer_cell sky130_fd_sc_hd__clkbuf_16
# Pads are counted at this delay each, which is about the longest that one adds; rounds add more.
set trunk_pad_step 0.30
set trunk_pad_rounds 8

# Design handles
set trunk_block [ord::get_db_block]
set trunk_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_core [$trunk_block getCoreArea]
set trunk_count 0
set trunk_pad_count 0

# Place a cell with its centre at a point in microns
proc trunk_place {inst x y} {
  global trunk_dbu
  set master [$inst getMaster]
  set left [expr {round($x * $trunk_dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $trunk_dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Add a trunk cell at a point, driven by a net
proc trunk_add_cell {input x y cell} {
  global trunk_block trunk_count
  set name clock_trunk_$trunk_count
  incr trunk_count
  set inst [odb::dbInst_create $trunk_block [[ord::get_db] findMaster $cell] $name]
  trunk_place $inst $x $y
  set output [odb::dbNet_create $trunk_block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return $output
}

# Core box in microns
proc trunk_box {} {
  global trunk_core trunk_dbu
  return [list [expr {[$trunk_core xMin] / double($trunk_dbu)}] [expr {[$trunk_core yMin] / double($trunk_dbu)}] \
    [expr {[$trunk_core xMax] / double($trunk_dbu)}] [expr {[$trunk_core yMax] / double($trunk_dbu)}]]
}

# Region of a point
proc trunk_region {x y} {
  global trunk_columns trunk_rows
  lassign [trunk_box] left bottom right top
  set column [expr {int(($x - $left) / ($right - $left) * $trunk_columns)}]
  set row [expr {int(($y - $bottom) / ($top - $bottom) * $trunk_rows)}]
  set column [expr {min(max($column, 0), $trunk_columns - 1)}]
  set row [expr {min(max($row, 0), $trunk_rows - 1)}]
  return "$column $row"
}

# Pin position in microns
proc trunk_pin_point {iterm} {
  global trunk_dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($trunk_dbu)}] [expr {$y / double($trunk_dbu)}]]
}

# Centre of some pins
proc trunk_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [trunk_pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Parts of a branch box
# A box is cut into quarters, or into halves where it is one region wide or high.
proc trunk_parts {columns rows} {
  set column_parts [expr {$columns > 1 ? 2 : 1}]
  set row_parts [expr {$rows > 1 ? 2 : 1}]
  return [list $column_parts $row_parts]
}

# Levels of the H-tree
proc trunk_depth {columns rows} {
  if {$columns == 1 && $rows == 1} { return 0 }
  lassign [trunk_parts $columns $rows] column_parts row_parts
  return [expr {1 + [trunk_depth [expr {$columns / $column_parts}] [expr {$rows / $row_parts}]]}]
}

# Build one branch of the H-tree
# A box of one region ends in its tap. A larger box gets a cell at its middle for each of its parts.
proc trunk_branch {input left bottom columns rows} {
  global trunk_taps trunk_columns trunk_rows trunk_cell
  lassign [trunk_box] core_left core_bottom core_right core_top
  set x [expr {$core_left + ($left + $columns / 2.0) * ($core_right - $core_left) / $trunk_columns}]
  set y [expr {$core_bottom + ($bottom + $rows / 2.0) * ($core_top - $core_bottom) / $trunk_rows}]
  if {$columns == 1 && $rows == 1} {
    dict set trunk_taps "$left $bottom" $input
    return
  }
  lassign [trunk_parts $columns $rows] column_parts row_parts
  set part_columns [expr {$columns / $column_parts}]
  set part_rows [expr {$rows / $row_parts}]
  for {set column 0} {$column < $column_parts} {incr column} {
    for {set row 0} {$row < $row_parts} {incr row} {
      trunk_branch [trunk_add_cell $input $x $y $trunk_cell] [expr {$left + $column * $part_columns}] \
        [expr {$bottom + $row * $part_rows}] $part_columns $part_rows
    }
  }
}

# Copy clock gates by region
# A gate whose registers spread over several regions gets a copy in each of them, with the same enable
# inputs, and each copy takes the registers of its region. The gate keeps its largest group. Every gate
# then moves to the middle of its registers. The loads come back with the copies' clock pins added.
proc trunk_copy_gates {loads} {
  global trunk_block trunk_gate_copies trunk_gated_nets
  foreach iterm $loads {
    set gate [$iterm getInst]
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal]} { dict lappend groups [trunk_region {*}[trunk_pin_point $load]] $load }
    }
    set largest ""
    dict for {region group} $groups {
      if {$largest eq "" || [llength $group] > [llength [dict get $groups $largest]]} { set largest $region }
    }
    dict for {region group} $groups {
      if {$region eq $largest} {
        trunk_place $gate {*}[trunk_centre $group]
        continue
      }
      set suffix copy_[join $region _]
      set copy [odb::dbInst_create $trunk_block [$gate getMaster] [$gate getName]_$suffix]
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set copy_net [odb::dbNet_create $trunk_block [$gated_net getName]_$suffix]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $group {
        $load disconnect
        $load connect $copy_net
      }
      trunk_place $copy {*}[trunk_centre $group]
      lappend loads [$copy findITerm CLK]
      lappend trunk_gated_nets $copy_net
      incr trunk_gate_copies
    }
    lappend trunk_gated_nets $gated_net
  }
  return $loads
}

# Hang loads from a tap
# Gates hang from the tap itself. Registers and SRAMs hang from a buffer of their own on the tap, so that
# their branch, one gate's delay ahead of the gated ones, is padded once for all of them.
proc trunk_hang {tap loads} {
  global trunk_buffer_cell trunk_register_nets
  set registers {}
  foreach iterm $loads {
    $iterm disconnect
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $tap
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} return
  set net [trunk_add_cell $tap {*}[trunk_centre $registers] $trunk_buffer_cell]
  foreach iterm $registers { $iterm connect $net }
  lappend trunk_register_nets $net
}

# Clock cells that pass the clock on
proc trunk_passes {inst} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]
}

# Net driven by a cell
proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Latest arrival at a clock pin
# Arrivals are read once in a round, before any pad goes in, since each change to the netlist would have the
# timer work again. A pin that the clock does not reach counts as -1 and is left alone.
proc trunk_arrival {iterm} {
  global trunk_arrival_memo
  if {[dict exists $trunk_arrival_memo $iterm]} { return [dict get $trunk_arrival_memo $iterm] }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "NA"} { set arrival -1.0 }
  dict set trunk_arrival_memo $iterm $arrival
  return $arrival
}

# Latest arrival under a net
proc trunk_late {net} {
  global trunk_late_memo
  if {[dict exists $trunk_late_memo $net]} { return [dict get $trunk_late_memo $net] }
  set late 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[trunk_passes $inst]} {
      set output [trunk_output $inst]
      if {$output eq ""} continue
      set arrival [trunk_late $output]
    } else {
      set arrival [trunk_arrival $iterm]
    }
    set late [expr {max($late, $arrival)}]
  }
  dict set trunk_late_memo $net $late
  return $late
}

# Put a chain of pad buffers in front of some loads of one net
proc trunk_pad {iterms count cell} {
  global trunk_pad_count
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set name clock_pad_$trunk_pad_count
  incr trunk_pad_count
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net
  for {set index 1} {$index < $count} {incr index} {
    set net [[lindex $iterms 0] getNet]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net
  }
}

# Pad the loads of a net towards a target arrival
# Registers early by whole steps are padded in groups of equal lateness. An early branch is padded in front
# and left for the next round, which sees the pads' own delay; a branch on time is balanced inside.
proc trunk_balance_net {net target} {
  global trunk_pad_step
  set groups [dict create]
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[trunk_passes $inst]} {
      set output [trunk_output $inst]
      if {$output ne ""} { lappend branches [list $iterm $output] }
    } elseif {[trunk_arrival $iterm] >= 0.0} {
      set steps [expr {int(($target - [trunk_arrival $iterm]) / $trunk_pad_step)}]
      if {$steps > 0} { dict lappend groups $steps $iterm }
    }
  }
  dict for {steps iterms} $groups {
    set cell sky130_fd_sc_hd__clkbuf_8
    if {[llength $iterms] > 16} { set cell sky130_fd_sc_hd__clkbuf_16 }
    trunk_pad $iterms $steps $cell
  }
  foreach branch $branches {
    lassign $branch iterm output
    set steps [expr {int(($target - [trunk_late $output]) / $trunk_pad_step)}]
    if {$steps > 0} {
      set cell sky130_fd_sc_hd__clkbuf_4
      if {[string match *_16 [[[$iterm getInst] getMaster] getName]]} { set cell sky130_fd_sc_hd__clkbuf_8 }
      trunk_pad [list $iterm] $steps $cell
    } else {
      trunk_balance_net $output $target
    }
  }
}

# Balance the tree of one clock port
# Each round pads the highest early branches and times the tree again, until nothing is early by a step.
# The target is the tree's latest arrival, or a later one that is given.
proc trunk_balance {port {floor 0.0}} {
  global trunk_late_memo trunk_arrival_memo trunk_pad_count trunk_pad_rounds
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set start $trunk_pad_count
  for {set round 1} {$round <= $trunk_pad_rounds} {incr round} {
    set trunk_late_memo [dict create]
    set trunk_arrival_memo [dict create]
    set before $trunk_pad_count
    set target [expr {max([trunk_late $net], $floor)}]
    trunk_balance_net $net $target
    estimate_parasitics -placement
    if {$trunk_pad_count == $before} break
  }
  puts [format "clock trunk: %s latest %.3f ns, %d pads in %d rounds" $port $target \
    [expr {$trunk_pad_count - $start}] [expr {min($round, $trunk_pad_rounds)}]]
  return $target
}

# Find the core clock loads
set trunk_port_net [[$trunk_block findBTerm core_clk] getNet]
set trunk_loads {}
foreach iterm [$trunk_port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend trunk_loads $iterm }
}

# Build the root and the H-tree
# The root stands at the port, and the net it drives runs to the middle of the core. Make the root an
# inverter too where the H-tree has an odd number of levels.
set trunk_port_box [[lindex [[$trunk_block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_port_x [expr {([$trunk_port_box xMin] + [$trunk_port_box xMax]) / 2.0 / $trunk_dbu}]
lassign [trunk_box] trunk_left trunk_bottom trunk_right trunk_top
set trunk_root_cell $trunk_buffer_cell
if {[trunk_depth $trunk_columns $trunk_rows] % 2} { set trunk_root_cell $trunk_cell }
set trunk_taps [dict create]
set trunk_root [trunk_add_cell $trunk_port_net $trunk_port_x [expr {$trunk_bottom + 3.0}] $trunk_root_cell]
trunk_branch $trunk_root 0 0 $trunk_columns $trunk_rows

# Copy the core clock gates
set trunk_gate_copies 0
set trunk_gated_nets {}
set trunk_register_nets {}
set trunk_loads [trunk_copy_gates $trunk_loads]

# Move the loads to their taps
set trunk_region_loads [dict create]
foreach iterm $trunk_loads {
  dict lappend trunk_region_loads [trunk_region {*}[trunk_pin_point $iterm]] $iterm
}
dict for {region loads} $trunk_region_loads {
  trunk_hang [dict get $trunk_taps $region] $loads
}

# Feed the AXI4-Lite clock
# Its 101 registers and two gates lie together: a buffer at the port drives one tap at their middle.
set trunk_axil_net [[$trunk_block findBTerm axil_clk] getNet]
set trunk_axil_loads {}
foreach iterm [$trunk_axil_net getITerms] {
  if {[$iterm isInputSignal]} { lappend trunk_axil_loads $iterm }
}
set trunk_axil_loads [trunk_copy_gates $trunk_axil_loads]
set trunk_port_box [[lindex [[$trunk_block findBTerm axil_clk] getBPins] 0] getBBox]
set trunk_port_x [expr {([$trunk_port_box xMin] + [$trunk_port_box xMax]) / 2.0 / $trunk_dbu}]
set trunk_axil_root [trunk_add_cell $trunk_axil_net $trunk_port_x [expr {$trunk_bottom + 3.0}] $trunk_buffer_cell]
set trunk_axil_tap [trunk_add_cell $trunk_axil_root {*}[trunk_centre $trunk_axil_loads] $trunk_buffer_cell]
trunk_hang $trunk_axil_tap $trunk_axil_loads
dict set trunk_taps axil $trunk_axil_tap

# Report the trunk
puts [format "clock trunk: %d cells, %d taps, %d gate copies" $trunk_count [dict size $trunk_taps] $trunk_gate_copies]

# Legalize the trunk and the gates
detailed_placement

# Build the trees below the taps
# Only listed nets get a tree, and each is balanced on its own: the trees behind gates are listed too.
set trunk_tree_nets {}
foreach net [concat [dict values $trunk_taps] $trunk_register_nets $trunk_gated_nets] {
  lappend trunk_tree_nets [$net getName]
}
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_slew -apply_ndr none \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer -clk_nets [get_nets $trunk_tree_nets] \
  {*}$cts_tool_options

# Balance both trees
# Every path between the two clocks is timed, so each tree is balanced to the later of the two.
estimate_parasitics -placement
set trunk_latest [trunk_balance axil_clk]
set trunk_latest [trunk_balance core_clk $trunk_latest]
trunk_balance axil_clk $trunk_latest
