# ==============================================================================
# scan.tcl          Scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Every flop becomes its scan twin under the same name. A flop with Q alone
# (DFFHQx4) gets a twin with QN and an inverter, so its loads keep polarity.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set twin $::scan_twins
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set inverted 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
      continue
    }
    if {![info exists twin($base)]} {
      if {[regexp {^(DFF|ASYNC_DFF)} $base]} {
        error "flop [$inst getName] ($base) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($base)_$suffix] $name]
    foreach pin {D CLK} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict exists $nets QN]} {
      if {[dict get $nets QN] ne "NULL"} {
        [$scan_flop findITerm QN] connect [dict get $nets QN]
      }
    } elseif {[dict get $nets Q] ne "NULL"} {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }
  puts "Scan: $swapped flops swapped, $inverted with an output inverter"
}

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Input of a one-input cell or a clock gate that the trace passes through
proc through_pin {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return [$inst findITerm CLK]
}

# Port name that clocks a flop, through buffers, inverters and clock gates
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$flop getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [set iterm [through_pin [$driver getInst]]] eq "NULL"} {
      error "clock of [$flop getName] has no port at its root"
    }
  }
  error "clock of [$flop getName] is deeper than 64 cells"
}

# Driver of a flop's D through buffers and inverters: a port name or a flop
proc data_source {flop} {
  set iterm [$flop findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    set inputs [lsearch -all -inline -not [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : {}}}] {}]
    if {[llength $inputs] != 1} {
      return {}
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Snake order in bins of bin_height, up the west half of a stripe and down the
# east half, so both ends of a chain stay at its south end.
proc chain_order {flops bin_height} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set order {}
  foreach {side direction} [list $west increasing $east decreasing] {
    set bins {}
    foreach point $side {
      dict lappend bins [expr {int(floor([lindex $point 2] / $bin_height))}] $point
    }
    set keys [lsort -integer -$direction [dict keys $bins]]
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bins $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return [lmap point $order {lindex $point 0}]
}

# Net that a chain end drives into scan_out: the port's own net, or the input
# of the port buffer that synthesis left on the tied-off output
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
  if {$driver ne "NULL" && [llength [[$driver getInst] getITerms]] > 0} {
    set inst [$driver getInst]
    set input [through_pin $inst]
    if {$input ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_dead_ties $tie_net
      return
    }
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_ties $old
  }
  $bterm connect $net
}

proc remove_dead_ties {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Flops by clock domain
  set domains [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root $inst]
    if {$root ni $::scan_clocks} {
      error "[$inst getName] is clocked by $root, which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr total
  }

  # Synchronizer first stages, which must not end a chain
  set first_stage [dict create]
  dict for {root flops} $domains {
    foreach point $flops {
      dict set domain_of [lindex $point 0] $root
    }
  }
  dict for {root flops} $domains {
    foreach point $flops {
      set inst [lindex $point 0]
      set source [data_source $inst]
      if {$source eq {}} {
        continue
      }
      if {[dict exists $domain_of $source]} {
        if {[dict get $domain_of $source] ne $root} {
          dict set first_stage $inst 1
        }
      } elseif {$source in $::scan_async_inputs} {
        dict set first_stage $inst 1
      }
    }
  }

  # Chains per domain, in proportion to its flops
  set counts [dict create]
  set assigned 0
  dict for {root flops} $domains {
    set share [expr {max(1, int(round($::scan_chains * [llength $flops] / double($total))))}]
    dict set counts $root $share
    incr assigned $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict incr counts $largest [expr {$::scan_chains - $assigned}]

  # Stripes west to east, chains numbered in domain order of scan_clocks
  set chain 0
  foreach root $::scan_clocks {
    if {![dict exists $domains $root]} {
      continue
    }
    set flops [lsort -real -index 1 [dict get $domains $root]]
    set stripes [dict get $counts $root]
    set size [expr {int(ceil([llength $flops] / double($stripes)))}]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members [lrange $flops [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
      set order [chain_order $members 2.7]
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [dict exists $first_stage [lindex $order $last]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
        incr last -1
      }
      if {[dict exists $first_stage [lindex $order end]]} {
        error "chain $chain ends on a synchronizer first stage"
      }
      stitch_chain $chain $order
      puts [format "Scan: chain %2d %-9s %5d flops" $chain $root [llength $order]]
      incr chain
    }
  }
}

proc stitch_chain {chain order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }
  connect_scan_out scan_out\[$chain\] $net
}
