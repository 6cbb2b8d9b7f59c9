# Hand-off views

source flow/settings.tcl
set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set views $::env(FLOW_VIEWS)
set work $views/work
set design shamal_pcc
set cell_lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
  $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set sram_views [list $platform/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set mode_sdc {func constraints/shamal_pcc.sdc shift constraints/shamal_pcc_shift.sdc}

proc progress {text} {
  puts "views: $text"
  flush stdout
}

# Corner name as the cell library's file name ends, e.g. ss_100C_1v60
proc corner_name {corner} {
  regsub {^sky130_fd_sc_hd__(.*)\.lib$} [dict get $::corner_views $corner] {\1} name
  return $name
}

# Routed design with the flow's extraction, for one corner
proc read_routed {corner} {
  foreach lef $::cell_lefs { read_lef $lef }
  read_liberty $::platform/lib/[dict get $::corner_views $corner]
  foreach view $::sram_views { read_liberty $view }
  read_verilog $::results/6_final.v
  link_design $::design
  read_spef $::results/6_final.spef
  progress "read the routed netlist and 6_final.spef at the [corner_name $corner] corner"
}

if {[info exists ::env(FLOW_VIEW_SESSION)]} {
  set session $::env(FLOW_VIEW_SESSION)
  set_thread_count 1

  if {$session eq "netlist"} {
    # Write the netlist with supply connections
    foreach lef $cell_lefs { read_lef $lef }
    read_def $results/6_final.def
    write_verilog -include_pwr_gnd $views/${design}_power.v
    set cells [llength [[ord::get_db_block] getInsts]]
    set written [open $views/${design}_power.v]
    set text [read $written]
    close $written
    set supplied [regexp -all {\.VPWR\(VDD\)} $text]
    set grounded [regexp -all {\.VGND\(VSS\)} $text]
    progress "wrote ${design}_power.v: $cells instances, $supplied VPWR and $grounded VGND pins on the supplies"
    if {$supplied == 0 || $supplied != $grounded} {
      error "the netlist with supplies has $supplied VPWR and $grounded VGND connections"
    }

  } elseif {$session in {slow fast}} {
    read_routed $session

    # Copy the functional constraints without drivers
    # A set_driving_cell would add its driver's delay to every arc of the model, so the run-time copy
    # leaves them out and the inputs switch ideally.
    set interface_copy $work/interfaces_$session.sdc
    set mode_copy $work/shamal_pcc_$session.sdc
    set source [open constraints/interfaces.sdc]
    set copy [open $interface_copy w]
    set dropped 0
    foreach line [split [read $source] \n] {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      puts $copy $line
    }
    close $source
    close $copy
    set source [open [dict get $mode_sdc func]]
    set text [read $source]
    close $source
    if {[string first "source constraints/interfaces.sdc" $text] < 0} {
      error "[dict get $mode_sdc func] no longer sources constraints/interfaces.sdc"
    }
    set copy [open $mode_copy w]
    puts -nonewline $copy [string map [list constraints/interfaces.sdc $interface_copy] $text]
    close $copy
    if {$dropped == 0} {
      error "no set_driving_cell found in constraints/interfaces.sdc"
    }
    progress "left $dropped set_driving_cell lines out of $mode_copy"

    # Read the constraints on the built clock tree
    set ::clock_tree_built 1
    read_sdc $mode_copy
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Write the timing model
    set corner [corner_name $session]
    set model $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model
    progress "wrote [file tail $model]"

  } elseif {$session in {func shift}} {
    read_routed slow

    # Write the mode's constraints with the clock tree built
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $session]
    set_propagated_clock [all_clocks]
    set constraints $views/${design}_$session.sdc
    write_sdc -no_timestamp $constraints
    set written [open $constraints]
    set text [read $written]
    close $written
    set clocks [regexp -all -line {^create_(generated_)?clock } $text]
    set delays [regexp -all -line {^set_(input|output)_delay } $text]
    progress "wrote [file tail $constraints]: $clocks clocks, $delays port delays"
    if {$clocks != 2 || $delays == 0} {
      error "[file tail $constraints] has $clocks clocks and $delays port delays"
    }

    # Find every object that the written constraints name
    set missing 0
    set names [regexp -all -inline {get_(ports|pins|lib_cells) \{([^\}]*)\}} $text]
    foreach {match kind name} $names {
      if {![llength [get_$kind -quiet $name]]} {
        puts "views: [file tail $constraints] names $kind $name, which is not in the design"
        incr missing
      }
    }
    progress "[file tail $constraints] names [expr {[llength $names] / 3}] objects, $missing of them missing"
    if {$missing} {
      error "[file tail $constraints] names $missing objects that are not in the design"
    }

  } else {
    error "unknown view session $session"
  }
  progress "$session done"
  exit
}

# Check the inputs
set inputs [list $results/6_final.def $results/6_final.v $results/6_final.spef $results/6_final.gds \
  $platform/rules.json {*}$cell_lefs {*}$sram_views constraints/interfaces.sdc {*}[dict values $mode_sdc]]
foreach corner {slow fast} { lappend inputs $platform/lib/[dict get $corner_views $corner] }
foreach input $inputs {
  if {![file isfile $input]} {
    error "missing input $input"
  }
}
progress "inputs found in $results"

# Start a fresh folder
# The views are written next to their folder and moved in at the end, so that a failed run leaves no
# folder that looks complete.
set final $views
set views $final.part
set work $views/work
set ::env(FLOW_VIEWS) $views
file delete -force $final $views
file mkdir $work

# Copy the layout, netlist and parasitics
foreach {input output} [list 6_final.gds $design.gds 6_final.v $design.v 6_final.spef $design.spef] {
  file copy $results/$input $views/$output
  progress "copied $input to $output"
}

# Run each view in an OpenROAD session of its own
# A timing model written with several corners loaded takes the slow delays at the fast corner too, so
# every corner and mode gets its own session, at most three at a time with one thread each.
set script [info script]
set lef_command [list openroad -python -exit flow/scripts/views_lef.py write $platform $results/6_final.def \
  $results/6_final.gds $views/$design.lef]
set sessions [list abstract $lef_command]
foreach session {netlist slow fast func shift} {
  lappend sessions $session [list env FLOW_VIEW_SESSION=$session openroad -exit -no_init $script]
}
set session_limit 3
set started [clock seconds]
set running {}
set failed {}
while {[llength $sessions] || [dict size $running]} {
  while {[llength $sessions] && [dict size $running] < $session_limit} {
    set sessions [lassign $sessions session command]
    file delete $work/$session.status
    exec sh -c "[join $command] > $work/$session.log 2>&1; echo \$? > $work/$session.status" &
    dict set running $session [clock seconds]
    progress "started $session (log $work/$session.log)"
  }
  after 2000
  dict for {session start} $running {
    if {![file exists $work/$session.status]} continue
    set status_file [open $work/$session.status]
    set status [string trim [read $status_file]]
    close $status_file
    if {$status eq ""} continue
    dict unset running $session
    set seconds [expr {[clock seconds] - $start}]
    if {$status == 0} {
      set log [open $work/$session.log]
      foreach line [split [read $log] \n] {
        if {[regexp {^(views:|\[views_lef\])} $line]} { puts "  $line" }
      }
      close $log
      progress "$session done in $seconds s"
    } else {
      progress "$session FAILED with status $status after $seconds s; its log ends:"
      puts [exec tail -n 15 $work/$session.log]
      lappend failed $session
      set sessions {}
    }
  }
}
if {[llength $failed]} {
  error "views failed: $failed"
}

# Compare the timing models' pins with the abstract
read_lef [lindex $cell_lefs 0]
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { dict set lef_pins [$term getName] [string tolower [$term getIoType]] }
}
foreach corner {slow fast} {
  set library ${design}_[corner_name $corner]
  read_liberty $views/$library.lib
  set lib_pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus]} { dict set lib_pins [get_name $pin] [get_property $pin direction] }
  }
  if {[lsort -stride 2 $lib_pins] ne [lsort -stride 2 $lef_pins]} {
    error "$library.lib and $design.lef differ in their pins or directions"
  }
  progress "$library.lib has the [dict size $lib_pins] signal pins of $design.lef, with the same directions"
}

file rename $views $final
progress "all views written to $final in [expr {[clock seconds] - $started}] s"
