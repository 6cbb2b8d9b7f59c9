# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }

# Swap each plain flop for its scan twin
# The twin keeps the instance name and every connection, and its scan enable joins scan_en at once. The
# scan inputs stay open until the chains are stitched by location after global placement.
set swapped {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> kind]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    dict incr missing $master_name
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $twin }
  dict incr swapped [$scan_master getName]
}

# Report
set total 0
dict for {master count} $swapped {
  puts [format "scan swap: %6d %s" $count $master]
  incr total $count
}
puts "scan swap: $total flops swapped"
dict for {master count} $missing { puts "scan swap: WARNING $count $master have no scan twin" }
