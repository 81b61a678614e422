source flow/common.tcl

set corner $::env(RESET_CORNER)
set database $::env(RESET_DB)
set spef $::env(RESET_SPEF)
set report_file $::env(RESET_REPORT)

# views, wires and constraints
set libraries [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
  lappend libraries $build_dir/views/$master.lib
}
foreach file [concat [list $database $spef] $libraries] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
read_db $database
foreach library $libraries {
  read_liberty $library
}
read_spef $spef
set ::clock_tree_built 1
read_constraints func

# asynchronous reset pins of the netlist
set reset_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend reset_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
}
if {![llength $reset_pins]} {
  error "no RESET_B or SET_B pin in $database"
}
set reset_ports [lmap port [get_ports {core_rst_n host_rst_n mii*_rx_rst_n mii*_tx_rst_n}] {get_full_name $port}]

# A reset pin is grouped by the flop that launches its reset, which is the
# last stage of a reset_sync or the flop of a reset_stage, or by the reset
# input for the two flops of each reset_sync.
proc reset_source {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[A-Z_]+$} $name -> inst]} {
    return [regsub {\.stage[0-9]*_reg$} $inst {}]
  }
  return $name
}

# worst path into each reset pin, late and early
set faults {}
set checks [dict create]
set sources [dict create]
foreach delay {max min} {
  set ends [find_timing_paths -to [get_pins $reset_pins] -path_delay $delay \
    -group_path_count [llength $reset_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set start [[[$end path] start_path] pin]
    if {[$end is_path_delay]} {
      set role max_delay
    } else {
      set role [$end check_role]
    }
    set clock [expr {[$end target_clk] eq "NULL" ? "" : [get_name [$end target_clk]]}]
    set source [reset_source $start]
    dict set checks $pin $delay [list $role $source $clock [$end slack] [$end data_arrival_time] \
      [$end data_required_time] [$end target_clk_delay]]
    dict set sources $source [get_full_name $start]
  }
}

# every pin must be timed: recovery and removal against its own clock, or,
# for the flops of a reset_sync, the bound of the reset input
set rows [dict create]
set untimed 0
foreach pin $reset_pins {
  if {![dict exists $checks $pin max]} {
    lappend faults "$pin is untimed"
    incr untimed
    continue
  }
  lassign [dict get $checks $pin max] role source clock slack
  if {abs($slack) > 1e-3} {
    lappend faults "$pin has no required time"
    incr untimed
    continue
  }
  if {$role eq "recovery"} {
    if {![dict exists $checks $pin min] || [lindex [dict get $checks $pin min] 0] ne "removal"} {
      lappend faults "$pin has recovery but no removal check"
      incr untimed
      continue
    }
    set early [lindex [dict get $checks $pin min] 3]
  } elseif {$role eq "max_delay" && $source in $reset_ports} {
    set early ""
  } else {
    lappend faults "$pin is timed by $role from $source, not as a reset"
    incr untimed
    continue
  }
  if {$clock eq ""} {
    lappend faults "$pin has no capture clock"
    incr untimed
    continue
  }
  dict lappend rows [list $clock $source $role] [list $pin $slack $early]
}

# table by domain and source
set out [open $report_file w]
puts $out "reset endpoints at $corner, functional mode, wires from $spef"
puts $out "source: the flop that launches the worst recovery path, or the reset input for the"
puts $out "two flops of a reset_sync, which only the 12 ns bound times (max_delay)"
puts $out ""
puts $out [format "%-6s %-36s %-10s %9s %12s %11s" domain source check endpoints recovery_ns removal_ns]
set listed 0
set domains [dict create]
set order [lsort -index 0 -dictionary [lsort -index 2 -decreasing [lsort -index 1 -dictionary [dict keys $rows]]]]
foreach key $order {
  lassign $key clock source role
  set entries [dict get $rows $key]
  set late [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set early [lmap entry $entries {lindex $entry 2}]
  if {$role eq "max_delay"} {
    set removal -
  } else {
    set removal [format %.3f [expr {[tcl::mathfunc::min {*}$early] * 1e9}]]
  }
  puts $out [format "%-6s %-36s %-10s %9d %12.3f %11s" $clock $source $role [llength $entries] [expr {$late * 1e9}] $removal]
  incr listed [llength $entries]
  if {$role eq "recovery"} {
    dict incr domains $clock [llength $entries]
  }
  foreach entry $entries {
    lassign $entry pin slack early
    if {$slack < 0} {
      lappend faults [format "%s misses %s by %.3f ns" $pin [expr {$role eq "max_delay" ? "the reset bound" : "recovery"}] [expr {-$slack * 1e9}]]
    }
    if {$early ne "" && $early < 0} {
      lappend faults [format "%s misses removal by %.3f ns" $pin [expr {-$early * 1e9}]]
    }
  }
}
puts $out ""
puts $out "reset pins in the netlist: [llength $reset_pins], listed: $listed, untimed or timed otherwise: $untimed"
if {$listed + $untimed != [llength $reset_pins]} {
  lappend faults "[llength $reset_pins] reset pins, but $listed listed and $untimed untimed"
}

# every functional clock is a reset domain with endpoints of its own
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $domains $clock]} {
    lappend faults "domain $clock has no reset endpoint timed by recovery"
  }
}

# Core reset arrival: the latest and the earliest over the whole domain and
# over the tree of the flop that serves most endpoints, each also measured
# from the clock pin of the flop that launches it.
set trees [dict create]
dict for {key entries} $rows {
  lassign $key clock source role
  if {$clock eq "core" && $role eq "recovery"} {
    dict set trees $source [lmap entry $entries {lindex $entry 0}]
  }
}
if {![dict size $trees]} {
  lappend faults "no core reset endpoint"
} else {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {source pins} $trees {llength $pins}]] 0]
  puts $out ""
  foreach {label pins} [list "core domain" [concat {*}[dict values $trees]] "tree of $largest" [dict get $trees $largest]] {
    set late_pin [lindex $pins 0]
    set early_pin [lindex $pins 0]
    foreach pin $pins {
      if {[lindex [dict get $checks $pin max] 4] > [lindex [dict get $checks $late_pin max] 4]} {
        set late_pin $pin
      }
      if {[lindex [dict get $checks $pin min] 4] < [lindex [dict get $checks $early_pin min] 4]} {
        set early_pin $pin
      }
    }
    foreach {extreme pin delay property} [list latest $late_pin max arrival_max_rise earliest $early_pin min arrival_min_rise] {
      lassign [dict get $checks $pin $delay] role source clock slack arrival required capture
      set launch [get_property [get_pins [regsub {/[^/]+$} [dict get $sources $source] /CLK]] $property]
      puts $out [format "%s, %s reset: %s from %s, arrival %.3f ns, %.3f ns after the launching clock pin (%.3f ns),\
        capture clock %.3f ns, required %.3f ns, %s slack %.3f ns" $label $extreme $pin $source [expr {$arrival * 1e9}] \
        [expr {$arrival * 1e9 - $launch}] $launch [expr {$capture * 1e9}] [expr {$required * 1e9}] $role [expr {$slack * 1e9}]]
    }
  }
}

puts $out ""
foreach fault [lrange $faults 0 49] {
  puts $out "fault: $fault"
}
if {[llength $faults] > 50} {
  puts $out "fault: and [expr {[llength $faults] - 50}] more"
}
puts $out "RESETS [expr {[llength $faults] ? "FAIL" : "PASS"}] $corner"
close $out
puts [exec cat $report_file]
