proc scan_twin {master_name} {
  global scan_prefix
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
    return ""
  }
  return sky130_fd_sc_hd__$scan_prefix$base
}

# Each flop is swapped for its scan twin, keeping its name and nets. SCE goes
# to scan_en, and SCD stays open until the chains are stitched.
proc scan_replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 11 "[[$inst getMaster] getName] has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    $scan setDoNotTouch $dont_touch
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock domain of a net: followed back through buffers, inverters and
# clock gates to a root mux, whose functional input names the domain.
proc clock_domain {net} {
  global clock_domain_cache clock_root_net
  if {[info exists clock_domain_cache($net)]} {
    return $clock_domain_cache($net)
  }
  set start $net
  set inverted 0
  set domain ""
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set domain [port_domain [$bterm getName]]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__mux2_} $master]} {
      set root [$driver getNet]
      set net [[$inst findITerm A0] getNet]
      set domain [clock_domain $net]
      set domain [list [lindex $domain 0] [expr {$inverted ^ [lindex $domain 1]}]]
      set clock_root_net([lindex $domain 0]) $root
      set clock_domain_cache($start) $domain
      return $domain
    } else {
      break
    }
  }
  set domain [list $domain $inverted]
  set clock_domain_cache($start) $domain
  return $domain
}

proc port_domain {port} {
  if {$port eq "core_clk"} {
    return core
  } elseif {$port eq "host_clk"} {
    return host
  } elseif {[regexp {^mii([0-9])_(rx|tx)_clk$} $port -> number side]} {
    return $side$number
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are ordered along a snake: the lower half of the set runs east and
# the upper half runs back west, so a chain starts and ends near the west edge.
proc snake_order {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set by_y [lsort -integer -index 2 $units]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $lower $upper]
}

# Splits units into count bands of equal size, south to north, each in snake order.
proc band_orders {units count} {
  set by_y [lsort -integer -index 2 $units]
  set total [llength $by_y]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [snake_order [lrange $by_y $first $last]]
  }
  return $bands
}

# Chains are stitched by location after global placement, one clock tree
# each, with a port chain crossing from receive to transmit through a lockup
# latch. A synchronizer first stage is always followed by its second stage,
# so that its output feeds nothing new and no chain ends on it.
proc scan_stitch {} {
  global scan_chains lockup_master sync_first_stage clock_root_net
  set block [ord::get_db_block]
  set db [ord::get_db]

  # scan flops by domain and edge
  array set units {}
  set follows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    set falling 0
    if {$clock eq "NULL"} {
      set clock [$inst findITerm CLK_N]
      set falling 1
    }
    lassign [clock_domain [$clock getNet]] domain inverted
    if {$domain eq ""} {
      utl::error FLW 12 "[$inst getName]: clock reaches no root mux"
    }
    set edge [expr {$falling ^ $inverted ? "fall" : "rise"}]
    if {[regexp $sync_first_stage [$inst getName]]} {
      set loads {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1} {
        dict set follows [lindex $loads 0] $inst
        continue
      }
      utl::warn FLW 13 "[$inst getName]: first stage without a single second stage"
    }
    lappend units($domain,$edge) $inst
  }

  # a unit is a list of instances in chain order and its location
  foreach key [array names units] {
    set list {}
    foreach inst $units($key) {
      set members [list $inst]
      if {[dict exists $follows $inst]} {
        set members [list [dict get $follows $inst] $inst]
      }
      lassign [inst_center $inst] x y
      lappend list [list $members $x $y]
    }
    set units($key) $list
  }

  # chain contents
  set core_chains {}
  foreach {index domains} $scan_chains {
    if {$domains eq "core"} {
      lappend core_chains $index
    }
  }
  set core_bands [list]
  foreach edge {fall rise} {
    if {[info exists units(core,$edge)]} {
      lappend core_bands [band_orders $units(core,$edge) [llength $core_chains]]
    }
  }

  set report {}
  foreach {index domains} $scan_chains {
    set segments {}
    if {$domains eq "core"} {
      set position [lsearch $core_chains $index]
      set order {}
      foreach bands $core_bands {
        lappend order {*}[lindex $bands $position]
      }
      lappend segments [list core $order]
    } else {
      foreach domain $domains {
        set order {}
        foreach edge {fall rise} {
          if {[info exists units($domain,$edge)]} {
            lappend order {*}[snake_order $units($domain,$edge)]
          }
        }
        if {[llength $order]} {
          lappend segments [list $domain $order]
        }
      }
    }

    # scan_out takes a register that drives no other port
    lassign [lindex $segments end] domain order
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      set inst [lindex $order $position 0 end]
      if {[llength [[[$inst findITerm Q] getNet] getBTerms]] == 0} break
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    lset segments end [list $domain $order]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 14 "chain $index has no scan_in or scan_out port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    set length 0
    set last_domain ""
    foreach segment $segments {
      lassign $segment domain order
      if {$last_domain ne ""} {
        # lockup latch, open while the launching tree's clock is low
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$index]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $clock_root_net($last_domain)
        set latch_out [odb::dbNet_create $block scan_lockup_${index}_q]
        [$latch findITerm Q] connect $latch_out
        set first [lindex $order 0 0 0]
        lassign [inst_center $first] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous $latch_out
      }
      foreach unit $order {
        foreach inst [lindex $unit 0] {
          [$inst findITerm SCD] connect $previous
          set previous [[$inst findITerm Q] getNet]
          incr length
        }
      }
      set last_domain $domain
    }

    # scan_out is moved from its tie to the last register
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set driver [lindex [$tie getITerms] 0]
      set tie_inst [$driver getInst]
      odb::dbNet_destroy $tie
      if {[llength [$tie_inst getITerms]] > 0} {
        set used 0
        foreach iterm [$tie_inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie_inst
        }
      }
    }
    $scan_out connect $previous
    lappend report [list $index [join $domains +] $length]
  }

  foreach line $report {
    puts [format "scan: chain %2d %-10s %6d flops" {*}$line]
  }
}
