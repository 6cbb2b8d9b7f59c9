# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_count 32

# Clock domain of each scan flop
# A flop's clock is traced back through the clock gates to the clock port that feeds it.
proc clock_root {net} {
  global root_of
  set start $net
  set seen 0
  while {[incr seen] < 32} {
    if {[info exists root_of($net)]} { set root_of($start) $root_of($net); return $root_of($net) }
    foreach bterm [$net getBTerms] {
      set root_of($start) [$bterm getName]
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set candidate [$cell findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
  # Leave spare flops off the chains, because their inputs stay tied until a metal change uses them.
  if {[string first $spare_prefix [$inst getName]] == 0} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { error "scan stitch: no clock port found for [$inst getName]" }
  dict lappend domains $root $inst
}
dict for {root members} $domains { puts "scan stitch: [llength $members] flops on $root" }

# Order each domain by location
# The core is cut into upright bands that are walked up and down in turn, so neighbours in a chain are near.
set core [$block getCoreArea]
set band_width [expr {([$core xMax] - [$core xMin]) / $band_count}]
proc snake_order {members} {
  global core band_width
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {($x - [$core xMin]) / $band_width}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}
set core_flops [snake_order [dict get $domains core_clk]]
set axil_flops {}
if {[dict exists $domains axil_clk]} { set axil_flops [snake_order [dict get $domains axil_clk]] }
if {[dict size $domains] > 2 || ([dict size $domains] == 2 && ![dict exists $domains axil_clk])} {
  error "scan stitch: unexpected clock domains [dict keys $domains]"
}

# Cut into chains of near-equal length
# The last chain ends with every AXI-domain flop, so it alone changes domain, once, through a lockup latch.
set total [expr {[llength $core_flops] + [llength $axil_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set chains {}
for {set k 0} {$k < $chain_count - 1} {incr k} {
  lappend chains [lrange $core_flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
}

# Keep synchroniser first stages off the chain ends and off the lockup latch
proc first_stage {inst} { regexp {\.stage\\?\[0\\?\]} [$inst getName] }
set core_tail [lrange $core_flops [expr {($chain_count - 1) * $length}] end]
if {[llength $axil_flops] > 0 && [first_stage [lindex $core_tail end]]} {
  set core_tail [lreplace $core_tail end-1 end [lindex $core_tail end] [lindex $core_tail end-1]]
}
lappend chains [concat $core_tail $axil_flops]
set chains [lmap chain $chains {
  if {[first_stage [lindex $chain end]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set chain
}]

# Output net of a flop
proc flop_output {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Stitch
set scan_mode [$block findNet scan_mode]
set core_clock [$block findNet core_clk]
set report {}
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$k"]
    [$block findBTerm "scan_in\[$k\]"] connect $previous
  }
  set previous_root ""
  set changes 0
  foreach inst $chain {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous_root ne "" && $root ne $previous_root} {
      # Hold the last core-domain bit for half a cycle, so that the AXI-domain flop takes it on the same edge.
      set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] "scan_lockup_$k"]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $core_clock
      set previous [odb::dbNet_create $block "scan_lockup_${k}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
      incr changes
    }
    [$inst findITerm SCD] connect $previous
    set previous [flop_output $inst]
    set previous_root $root
  }

  # Gate the chain's output with scan_mode, so that scan_out stays 0 in functional mode
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$k"]
  $port connect $out_net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$k"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend report [list $k [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] $changes]
}
global_connect

# Report
set handle [open $results/scan_chains.txt w]
puts $handle "# Generated by flow/scan_stitch.tcl"
puts $handle "chain length domain_changes first last"
foreach entry $report {
  lassign $entry k count first last changes
  puts $handle "$k $count $changes $first $last"
  puts "scan stitch: chain $k, $count flops, $changes domain changes"
}
close $handle
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
