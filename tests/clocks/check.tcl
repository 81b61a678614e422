source flow/common.tcl

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)
set limit_scale [expr {[info exists ::env(LIMIT_SCALE)] ? $::env(LIMIT_SCALE) : 1.0}]
if {![string is double -strict $limit_scale] || $limit_scale <= 0} {
  error "LIMIT_SCALE must be a positive number, not '$limit_scale'"
}

# limits in ns: insertion, skew
set limits [dict create core {3.5 0.6} host {3.5 0.6}]
foreach port {0 1 2 3 4 5} {
  dict set limits rx$port {3.0 0.5}
  dict set limits tx$port {3.0 0.5}
}

# views
set libraries [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
  lappend libraries $build_dir/views/$master.lib
}
foreach file [concat [list $database] $libraries] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
read_db $database
foreach library $libraries {
  read_liberty $library
}

# constraints and parasitics
set ::clock_tree_built 1
read_constraints func
# the flow names its extracted wires by corner role (final_slow.spef)
set roles [dict create ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast]
set spef [file rootname $database]_[dict get $roles $corner].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
  set parasitics "estimated from placement (no $spef)"
}

# clock ports
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [lmap pin [get_property $clock sources] {get_full_name $pin}]
}

# The late arrival of the rising edge at the clock port, taken at every pin
# transition that it causes, so an inverted sink still counts. The tag is
# the only place where OpenSTA names the clock and edge of a path.
proc rising_arrivals {pin} {
  global clock_ports
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock edge kind]} {
        error "unexpected path tag '$tag' at [get_full_name $pin]"
      }
      if {$kind ne "prop"} {
        error "clock $clock is ideal at [get_full_name $pin]"
      }
      if {$edge ne "^"} continue
      set start [$path start_path]
      set source [get_full_name [$start pin]]
      if {$source ni [dict get $clock_ports $clock]} {
        error "clock $clock reaches [get_full_name $pin] from $source, not from its port"
      }
      set latency [expr {([$path arrival] - [$start arrival]) * 1e9}]
      if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  return $found
}

# register clock pins
# The second SRAM port is tied low, so its clk1 pin is left out.
sta::find_timing
set sinks [dict create]
set sram_sinks [dict create]
set tied 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  set is_sram [expr {$master in $sram_masters}]
  if {$is_sram && [get_property $pin lib_pin_name] eq "clk1"} {
    incr tied
    continue
  }
  set arrivals [rising_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock latency} $arrivals {
    dict lappend sinks $clock [list $latency [get_full_name $pin]]
    if {$is_sram} {
      dict incr sram_sinks $clock
    }
  }
}

# clock gate inputs, listed apart
set gates [dict create]
foreach inst [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    dict for {clock latency} [rising_arrivals $pin] {
      dict lappend gates $clock $latency
    }
  }
}

# OpenSTA pair skew
# report_clock_skew -clocks fails in this OpenSTA on an unset variable, so
# the report for all clocks is read instead.
utl::redirectStringBegin
report_clock_skew -setup -digits 3
set skew_log [utl::redirectStringEnd]
set pair_skew [dict create]
set clock ""
foreach line [split $skew_log \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} continue
  if {[regexp {^\s*(-?[0-9.]+) setup skew$} $line -> value]} {
    if {$clock eq ""} {
      error "report_clock_skew gives a skew before any clock: $line"
    }
    dict set pair_skew $clock [format %.3f $value]
  }
}

# table
proc statistics {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set faults {}
set columns "%-5s %6s %5s %7s %7s %7s %7s %8s %5s %8s %8s %9s %10s %s"
set lines [list \
  "clock insertion and skew at $corner, [file tail $database]" \
  "parasitics: $parasitics" \
  "SRAM views: typical only at every corner, so the core figures are estimates" \
  "" \
  "Arrivals are late arrivals of the rising edge at the clock port, in ns from that port. Skew is global:" \
  "the latest minus the earliest sink of the clock, whether or not the two share a path. Clock gate inputs" \
  "are no sinks and are given apart. The pair column is report_clock_skew -setup for comparison only. It" \
  "takes the worst launch-capture pair after CRPR, adds the setup uncertainty and counts a clock gate" \
  "enable as a capture, so it can exceed the global skew. The limits are scaled by $limit_scale." \
  "" \
  [format $columns clock sinks srams min mean max skew pair gates gate_min gate_max max_limit skew_limit result]]
set extremes [list [format "%-5s %7s %-56s %7s %s" clock min earliest max latest]]
foreach clock [lsort [lmap defined [all_clocks] {get_name $defined}]] {
  if {![dict exists $limits $clock]} {
    lappend faults "$clock has no limit"
  }
}
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set insertion_limit [expr {$insertion_limit * $limit_scale}]
  set skew_limit [expr {$skew_limit * $limit_scale}]
  set pair none
  if {[dict exists $pair_skew $clock]} {
    set pair [dict get $pair_skew $clock]
  }
  set gate_count 0
  set gate_range {- -}
  if {[dict exists $gates $clock]} {
    set gate_count [llength [dict get $gates $clock]]
    set gate_range [lmap value [lreplace [statistics [dict get $gates $clock]] 1 1] {format %.3f $value}]
  }
  if {![dict exists $sinks $clock]} {
    lappend faults [expr {[llength [get_clocks -quiet $clock]] ? "$clock has no sinks" : "$clock is not defined"}]
    lappend lines [format $columns $clock 0 0 - - - - $pair $gate_count {*}$gate_range \
      [format %.3f $insertion_limit] [format %.3f $skew_limit] FAIL]
    continue
  }
  set entries [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [statistics [lmap entry $entries {lindex $entry 0}]] earliest mean latest
  set skew [expr {$latest - $earliest}]
  set result PASS
  if {$latest > $insertion_limit} {
    lappend faults [format "%s insertion %.3f ns over %.3f ns" $clock $latest $insertion_limit]
    set result FAIL
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    set result FAIL
  }
  set srams [expr {[dict exists $sram_sinks $clock] ? [dict get $sram_sinks $clock] : 0}]
  lappend lines [format $columns $clock [llength $entries] $srams [format %.3f $earliest] [format %.3f $mean] \
    [format %.3f $latest] [format %.3f $skew] $pair $gate_count {*}$gate_range \
    [format %.3f $insertion_limit] [format %.3f $skew_limit] $result]
  lappend extremes [format "%-5s %7.3f %-56s %7.3f %s" $clock $earliest [lindex $entries 0 1] $latest [lindex $entries end 1]]
}

# every SRAM clocks on core
set sram_count [llength [sram_instances]]
set core_srams [expr {[dict exists $sram_sinks core] ? [dict get $sram_sinks core] : 0}]
if {$core_srams != $sram_count} {
  lappend faults "$core_srams of $sram_count SRAM clk0 pins are core sinks"
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] register clock pins have no clock, among them [lrange $unclocked 0 9]"
}

lappend lines "" {*}$extremes "" \
  "$sram_count SRAMs, $core_srams clk0 pins on core, $tied clk1 pins tied low and left out"
if {[llength $faults]} {
  lappend lines "" {*}[lmap fault $faults {string cat "fault: " $fault}] "CLOCKS FAIL $corner"
} else {
  lappend lines "" "CLOCKS PASS $corner"
}
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
