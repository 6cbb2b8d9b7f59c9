# Hand-off views

source flow/settings.tcl
set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set signoff $::env(FLOW_SIGNOFF)
set views $::env(FLOW_VIEWS)
set work $views/work
set design shamal_pcc
set cell_lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
  $platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set sram_views [list $platform/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set mode_sdc {func constraints/shamal_pcc.sdc shift constraints/shamal_pcc_shift.sdc}
set view_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
# Loads of the clock-to-output tables, in pF; the specification's 20 fF port load is one of them.
set output_loads {0.0005 0.002 0.005 0.01 0.02 0.05 0.1 0.2}

proc progress {text} {
  puts "views: $text"
  flush stdout
}

# Routed design with the sign-off extraction of one corner
proc read_routed {corner} {
  foreach lef $::cell_lefs { read_lef $lef }
  read_liberty $::platform/lib/sky130_fd_sc_hd__$corner.lib
  foreach view $::sram_views { read_liberty $view }
  read_def $::results/6_final.def
  read_spef $::signoff/parasitics/$corner.spef
  progress "read 6_final.def and the sign-off extraction at $corner"
}

# Seconds from the timer's methods, in ns
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

if {[info exists ::env(FLOW_VIEW_SESSION)]} {
  set session $::env(FLOW_VIEW_SESSION)
  set_thread_count 1

  if {$session eq "netlist"} {
    foreach lef $cell_lefs { read_lef $lef }
    read_def $results/6_final.def
    set cells [llength [[ord::get_db_block] getInsts]]

    # Write the netlist without and with supply connections
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v
    set written [open $views/${design}_power.v]
    set text [read $written]
    close $written
    set supplied [regexp -all {\.VPWR\(VDD\)} $text]
    set grounded [regexp -all {\.VGND\(VSS\)} $text]
    progress "wrote $design.v and ${design}_power.v: $cells instances, $supplied VPWR and $grounded VGND pins on the supplies"
    if {$supplied == 0 || $supplied != $grounded} {
      error "the netlist with supplies has $supplied VPWR and $grounded VGND connections"
    }

  } elseif {[regexp {^ports_(.*)$} $session -> corner]} {
    read_routed $corner

    # Measure the slew that each input's driving cell gives at this corner
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc func]
    set_propagated_clock [all_clocks]
    set transitions [open $work/transitions_$corner.sdc w]
    puts $transitions "# Input slews that the functional constraints' driving cells give at $corner, written by flow/views.tcl"
    set measured 0
    foreach port [all_inputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {max min} {
          puts $transitions "set_input_transition -$edge -$side [get_property $port slew_${side}_$edge] \[get_ports {$name}\]"
        }
      }
      incr measured
    }
    close $transitions
    progress "measured the driven slew of $measured inputs at $corner"

  } elseif {[regexp {^arcs_(.*)$} $session -> corner]} {
    read_routed $corner

    # Read the functional constraints without drivers
    # A driving cell adds its delay at the port to every arc, where the chip's own driver belongs, so the
    # inputs switch with the slew that their driver gives but without its delay.
    set ::clock_tree_built 1
    read_sdc $work/shamal_pcc_views.sdc
    read_sdc $work/transitions_$corner.sdc
    set_propagated_clock [all_clocks]
    set arcs [open $work/arcs_$corner.tsv w]
    puts $arcs "# Port arcs at $corner, written by flow/views.tcl from 6_final.def and $corner.spef"

    # Record the session's worst slack
    puts $arcs "worst\tmax\t[ns [sta::worst_slack_cmd max]]"
    puts $arcs "worst\tmin\t[ns [sta::worst_slack_cmd min]]"

    # Write the timing model that gives the pins, their capacitance and the library header
    write_timing_model -library_name ${design}_$corner -cell_name $design $work/template_$corner.lib

    # Find the clock insertion delay
    # Clock gates are no sinks of the tree, as in the project's clock report.
    set clock_ports {}
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      dict set clock_ports $clock_name $source
      puts $arcs "clock\t$clock_name\t$source"
      set late {}
      set early {}
      foreach pin [all_registers -clock_pins] {
        if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {$clock_name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        foreach edge {rise fall} {
          dict lappend late $edge [get_property $pin arrival_max_$edge]
          dict lappend early $edge [get_property $pin arrival_min_$edge]
        }
      }
      if {![dict size $late]} {
        error "no register is clocked by $clock_name"
      }
      lassign [lmap time [$clock waveform] { ns $time }] rise_time fall_time
      foreach edge {rise fall} {
        set edge_time [set ${edge}_time]
        puts $arcs "tree\t$source\tmax\t$edge\t[expr {[tcl::mathfunc::max {*}[dict get $late $edge]] - $edge_time}]"
        puts $arcs "tree\t$source\tmin\t$edge\t[expr {[tcl::mathfunc::min {*}[dict get $early $edge]] - $edge_time}]"
      }
    }
    progress "clock insertion delay written for [dict size $clock_ports] clocks"

    # Find the setup and hold arcs of each input
    # Each arc counts from the port to the capturing register's clock pin: the data delay, the register's
    # own setup or hold time and the clock latency of that check's side.
    set checks 0
    set skipped 0
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in [dict values $clock_ports]} continue
      foreach edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_path_delay] || [$end is_output_delay] || [$end is_unconstrained]} {
              incr skipped
              continue
            }
            set role [$end check_role]
            set capture [get_name [get_property $end endpoint_clock]]
            if {[[$end target_clk_edge] transition] ne "^"} {
              error "$name: the $role check at [get_full_name [$end pin]] is on a falling edge of $capture"
            }
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set data [expr {[ns [$end data_arrival_time]] - $start}]
            if {$side eq "max"} {
              set value [expr {$data + [ns [$end margin]] - [ns [$end target_clk_delay]]}]
            } else {
              set value [expr {[ns [$end target_clk_delay]] + [ns [$end margin]] - $data}]
            }
            puts $arcs "check\t$name\t[dict get $clock_ports $capture]\t$side\t$edge\t[regsub -all { } $role _]\t[format %.6f $value]\t[get_full_name [$end pin]]"
            incr checks
          }
        }
      }
    }
    progress "$checks input checks written, $skipped bounded or unclocked paths left out"

    # Find the clock-to-output arcs at each load
    # The default delay calculator keeps the port load with which it first reduced a net, so it gives the
    # arrival at the constraints' own load only. The Arnoldi calculator follows the load, and the tables
    # take its change from that load.
    set outputs 0
    set sign_off_load [dict create]
    foreach port [all_outputs] {
      dict set sign_off_load [get_full_name $port] [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
    }
    foreach calculator {default arnoldi} {
      if {$calculator eq "arnoldi"} {
        set_delay_calculator arnoldi
        set loads $output_loads
      } else {
        # Take the constraints' own load at each port
        set loads {sign_off}
      }
      foreach load $loads {
        if {$load ne "sign_off"} {
          set_load $load [all_outputs]
        }
        foreach port [all_outputs] {
          set name [get_full_name $port]
          set at [expr {$load eq "sign_off" ? [dict get $sign_off_load $name] : $load}]
          foreach edge {rise fall} {
            foreach side {max min} {
              foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {![$end is_output_delay]} continue
                set launch [get_name [get_property $end startpoint_clock]]
                set slew [get_property $port slew_${side}_$edge]
                puts $arcs "output\t$name\t[dict get $clock_ports $launch]\t$calculator\t$side\t$edge\t$at\t[ns [$end data_arrival_time]]\t$slew"
                incr outputs
              }
            }
          }
        }
      }
      progress "clock-to-output figures written with the $calculator delay calculator at [llength $loads] loads"
    }
    close $arcs


  } elseif {$session in {func shift}} {
    read_routed ss_100C_1v60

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
set inputs [list $results/6_final.def $results/6_final.gds $signoff/report.json $platform/rules.json \
  {*}$cell_lefs {*}$sram_views constraints/interfaces.sdc {*}[dict values $mode_sdc]]
foreach corner $view_corners {
  lappend inputs $platform/lib/sky130_fd_sc_hd__$corner.lib $signoff/parasitics/$corner.spef
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "missing input $input"
  }
}
progress "inputs found in $results and $signoff"

# Check that sign-off judged this layout
# The timing views read the sign-off extraction, which belongs to the DEF that sign-off read.
set report [open $signoff/report.json]
set judged [read $report]
close $report
set judged_key [string map {. \\.} "\"$results/6_final.def\""]
if {![regexp "$judged_key:\\s*\"(\[0-9a-f\]+)\"" $judged -> judged_hash]} {
  error "$signoff/report.json names no 6_final.def among its inputs"
}
set layout_hash [lindex [exec sha256sum [file normalize $results/6_final.def]] 0]
if {$layout_hash ne $judged_hash} {
  error "$results/6_final.def is not the layout that $signoff judged; run the sign-off on it first"
}
progress "the sign-off in $signoff judged this 6_final.def"

# Start a fresh folder
# The views are written next to their folder and moved in at the end, so that a failed run leaves no
# folder that looks complete.
set final $views
set views $final.part
set work $views/work
set ::env(FLOW_VIEWS) $views
file delete -force $final $views
file mkdir $work

# Copy the layout and the sign-off extraction
file copy $results/6_final.gds $views/$design.gds
progress "copied 6_final.gds to $design.gds"
foreach corner $view_corners {
  file copy $signoff/parasitics/$corner.spef $views/${design}_$corner.spef
  progress "copied the sign-off extraction at $corner to ${design}_$corner.spef"
}

# Copy the functional constraints without drivers
set source [open constraints/interfaces.sdc]
set copy [open $work/interfaces_views.sdc w]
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
if {$dropped == 0} {
  error "no set_driving_cell found in constraints/interfaces.sdc"
}
set source [open [dict get $mode_sdc func]]
set text [read $source]
close $source
if {[string first "source constraints/interfaces.sdc" $text] < 0} {
  error "[dict get $mode_sdc func] no longer sources constraints/interfaces.sdc"
}
set copy [open $work/shamal_pcc_views.sdc w]
puts -nonewline $copy [string map [list constraints/interfaces.sdc $work/interfaces_views.sdc] $text]
close $copy
progress "left $dropped set_driving_cell lines out of work/shamal_pcc_views.sdc"

# Run each view in an OpenROAD session of its own
# With several corners loaded, a timing view takes one corner's delays at another, so every corner gets
# its own sessions: one that measures the driven input slews and one that writes the arcs. Two sessions
# run at a time, with one thread each.
set script [info script]
set lef_command [list openroad -python -exit flow/scripts/views_lef.py write $platform $results/6_final.def \
  $results/6_final.gds $views/$design.lef]
set sessions [list abstract $lef_command]
foreach session {netlist func shift} {
  lappend sessions $session [list env FLOW_VIEW_SESSION=$session openroad -exit -no_init $script]
}
foreach corner $view_corners {
  set command [list env FLOW_VIEW_SESSION=ports_$corner openroad -exit -no_init $script &&]
  lappend command env FLOW_VIEW_SESSION=arcs_$corner openroad -exit -no_init $script &&
  lappend command python3 flow/scripts/views_lib.py $work/template_$corner.lib $work/arcs_$corner.tsv \
    $views/${design}_$corner.lib $views/${design}_${corner}_early.lib
  lappend sessions $corner $command
}
set session_limit 2
set started [clock seconds]
set running {}
set failed {}
while {[llength $sessions] || [dict size $running]} {
  while {[llength $sessions] && [dict size $running] < $session_limit} {
    set sessions [lassign $sessions session command]
    file delete $work/$session.status
    exec sh -c "( [join $command] ) > $work/$session.log 2>&1; echo \$? > $work/$session.status" &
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
        if {[regexp {^(views:|\[views_lef\]|\[views_lib\])} $line]} { puts "  $line" }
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

file rename $views $final
progress "all views written to $final in [expr {[clock seconds] - $started}] s"
