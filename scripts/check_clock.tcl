# ==============================================================================
# check_clock.tcl          Clock insertion, skew and clock-path slew
# ==============================================================================

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/tables.tcl
source $flow_dir/timing.tcl
source $flow_dir/stages.tcl

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Times in ps, at SS in the functional mode, over every sink of clk
set clock             clk
set corner            SS
set insertion_limit   380
set insertion_target  340
set skew_limit        60
set skew_target       45
set slew_target       60       ;# every clock-path pin, both clocks and modes

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "MISS  $text"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set database $::env(CLOCK_DB)
set sdc_file $::env(SDC_FILE)
set shift_sdc_file $::env(SDC_SHIFT_FILE)
foreach file [list $database $sdc_file $shift_sdc_file] {
  if {![file isfile $file]} {
    puts "clock-tree: FAIL (cannot check: no file $file)"
    exit 1
  }
}

# Both modes at both corners, on the extracted wires
set ::clock_tree_built 1
set ::block_dir [file dirname $database]
read_tree_stage [file rootname [file tail $database]]
extract_routed

set block [ord::get_db_block]
if {[$block getBTerms] eq {} || [$block findBTerm $clock] eq "NULL"} {
  puts "clock-tree: FAIL (cannot check: $database has no port $clock)"
  exit 1
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates pass the clock on. Every other input on a
# clock net is a sink. Each net is visited once, so a loop cannot hang it.
proc clock_network {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  set tree_pins {}
  set sinks {}
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          lappend tree_pins $pin
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
                            || [string match ICG* [[$inst getMaster] getName]])} {
          lappend tree_pins $pin
          lappend next [output_net $inst]
        } else {
          lappend sinks $pin
        }
      }
    }
    set nets $next
  }
  return [list $tree_pins $sinks]
}

lassign [clock_network $clock] tree_pins sinks
set sram_pins [sram_clock_pins]
set registers 0
set srams 0
set others {}
foreach pin $sinks {
  set inst [$block findInst [file dirname $pin]]
  if {$pin in $sram_pins} {
    incr srams
  } elseif {[[$inst getMaster] isSequential]} {
    incr registers
  } else {
    lappend others $pin
  }
}
puts [format "Sinks of %s: %d register clock pins, %d SRAM clock pins, %d others; %d tree pins" \
        $clock $registers $srams [llength $others] [llength $tree_pins]]
foreach pin [lrange $others 0 9] {
  puts "NOTE  other sink $pin"
}
if {$srams != [llength $sram_pins]} {
  fail "$srams of [llength $sram_pins] SRAM clock pins are on the tree of $clock"
}
if {$registers == 0} {
  fail "no register clock pin on the tree of $clock"
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

# Arrivals midway between early and late, which is the underated clock
set latest {}
set earliest {}
foreach pin $sinks {
  if {[catch {arrival $pin $corner} time]} {
    fail "no arrival of $clock at $pin: $time"
    continue
  }
  if {$latest eq {} || $time > [lindex $latest 1]} {
    set latest [list $pin $time]
  }
  if {$earliest eq {} || $time < [lindex $earliest 1]} {
    set earliest [list $pin $time]
  }
}

if {$latest ne {}} {
  lassign $latest latest_pin insertion
  lassign $earliest earliest_pin first
  set skew [expr {$insertion - $first}]
  puts [format "Insertion %.1f ps at %s (limit %d, target %d)" $insertion $latest_pin \
          $insertion_limit $insertion_target]
  puts [format "Skew %.1f ps, earliest %.1f ps at %s (limit %d, target %d)" $skew $first $earliest_pin \
          $skew_limit $skew_target]
  if {$insertion > $insertion_limit} {
    fail [format "insertion delay %.1f ps over the %d ps limit" $insertion $insertion_limit]
  } elseif {$insertion > $insertion_target} {
    puts [format "NOTE  insertion delay %.1f ps over the %d ps target" $insertion $insertion_target]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %.1f ps over the %d ps limit" $skew $skew_limit]
  } elseif {$skew > $skew_target} {
    puts [format "NOTE  skew %.1f ps over the %d ps target" $skew $skew_target]
  }
}

# ------------------------------------------------------------------------------
# Figures for the chip
# ------------------------------------------------------------------------------

# Insertion, skew and mean register arrival of both clocks at both corners,
# for balancing at the chip's top. They are reported, not judged.
foreach figure_clock {clk axi_aclk} {
  lassign [clock_network $figure_clock] -> figure_sinks
  foreach figure_corner {SS FF} {
    set times {}
    set register_times {}
    foreach pin $figure_sinks {
      if {[catch {arrival $pin $figure_corner} time]} {
        fail "no arrival of $figure_clock at $pin: $time"
        continue
      }
      lappend times $time
      set master [[$block findInst [file dirname $pin]] getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend register_times $time
      }
    }
    if {$times eq {} || $register_times eq {}} {
      fail "no register arrival of $figure_clock at $figure_corner"
      continue
    }
    set figure_latest [tcl::mathfunc::max {*}$times]
    set figure_earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    puts [format "Balance %-8s %s: insertion %.1f ps, earliest %.1f ps, skew %.1f ps, mean register arrival %.1f ps over %d registers" \
            $figure_clock $figure_corner $figure_latest $figure_earliest [expr {$figure_latest - $figure_earliest}] $mean [llength $register_times]]
  }
}

# ------------------------------------------------------------------------------
# SRAM lead
# ------------------------------------------------------------------------------

# Each SRAM clock pin's arrival against the register mean of clk, reported
# for the specification's 20 ps lead, not judged
foreach lead_corner {SS FF} {
  set mean [clock_mean $clock $lead_corner]
  set leads {}
  foreach pin $sram_pins {
    if {[catch {arrival $pin $lead_corner} time]} {
      fail "no arrival of $clock at $pin: $time"
      continue
    }
    lappend leads [expr {$mean - $time}]
  }
  if {$leads ne {}} {
    set leads [lsort -real $leads]
    puts [format "SRAM lead %s: %d SRAM clock pins %.1f to %.1f ps ahead of the register mean %.1f ps" \
            $lead_corner [llength $leads] [lindex $leads 0] [lindex $leads end] $mean]
  }
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

# Limits set with set_max_transition -clock_path, as {clock limit}. A line
# that names the option but cannot be read fails the check.
proc clock_slew_limits {sdc_file} {
  set limits {}
  set file [open $sdc_file]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![string match set_max_transition* $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {[regexp {^set_max_transition\s+(?:-\w+\s+)*([\d.]+)\s+\[all_clocks\]\s*$} $line -> limit]} {
      set names [lmap clock [all_clocks] {get_name $clock}]
    } elseif {![regexp {^set_max_transition\s+(?:-\w+\s+)*([\d.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} \
                  $line -> limit names]} {
      error "cannot read the clock-path slew limit in: $line"
    }
    foreach name $names {
      lappend limits [list $name $limit]
    }
  }
  return $limits
}

# Worst slew at a pin in a scene, rise or fall
proc pin_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  set worst {}
  foreach {match early late} [regexp -all -inline {[\^v] ([\d.]+):([\d.]+)} $text] {
    foreach value [list $early $late] {
      if {$worst eq {} || $value > $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq {}} {
    error "no slew reported at $pin in $scene"
  }
  return $worst
}

# Every clock of both modes needs a limit. Each is judged at both corners of
# its mode, and the worst at SS is kept for the verdict.
set slew_modes [list func $sdc_file {SS FF} shift $shift_sdc_file {shift_SS shift_FF}]
set scene_names [lmap scene [get_scenes *] {get_name $scene}]
set worst_slew {}
foreach {mode file scenes} $slew_modes {
  if {[catch {clock_slew_limits $file} slew_limits]} {
    fail $slew_limits
    continue
  }
  foreach slew_clock {clk axi_aclk} {
    if {[lsearch -index 0 $slew_limits $slew_clock] < 0} {
      fail "$file sets no clock-path slew limit on $slew_clock"
    }
  }
  foreach entry $slew_limits {
    lassign $entry slew_clock limit
    if {[$block findBTerm $slew_clock] eq "NULL"} {
      fail "clock-path slew limit on $slew_clock, which has no port"
      continue
    }
    set pins [concat {*}[clock_network $slew_clock]]
    foreach scene $scenes {
      if {$scene ni $scene_names} {
        fail "no scene $scene for the $mode mode"
        continue
      }
      set over 0
      set worst {}
      set over_target {}
      foreach pin $pins {
        if {[catch {pin_slew $pin $scene} slew]} {
          fail $slew
          continue
        }
        if {$worst eq {} || $slew > [lindex $worst 1]} {
          set worst [list $pin $slew]
        }
        if {$slew > $slew_target} {
          lappend over_target [list $pin $slew]
        }
        if {$slew > $limit} {
          incr over
          if {$over <= 5} {
            fail [format "slew %.1f ps at %s in %s, limit %s" $slew $pin $scene $limit]
          }
        }
      }
      if {$worst eq {}} {
        fail "no clock-path slew of $slew_clock read in $scene"
        continue
      }
      puts [format "Clock-path slew of %s in %s: %d pins, worst %.1f ps at %s, limit %s, %d over" \
              $slew_clock $scene [llength $pins] [lindex $worst 1] [lindex $worst 0] $limit $over]
      if {$over > 5} {
        fail "[expr {$over - 5}] more pins of $slew_clock over the slew limit in $scene"
      }
      set over_target [lsort -real -decreasing -index 1 $over_target]
      if {$over_target ne {}} {
        puts [format "NOTE  %d clock-path pins of %s over the %d ps slew target in %s, worst: %s" \
                [llength $over_target] $slew_clock $slew_target $scene \
                [join [lmap entry [lrange $over_target 0 4] {format "%s %.1f" {*}$entry}] ", "]]
      }
      if {[string match *SS $scene] && ($worst_slew eq {} || [lindex $worst 1] > [lindex $worst_slew 0])} {
        set worst_slew [list [lindex $worst 1] $limit]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures ne {}} {
  puts "clock-tree: FAIL ([llength $failures] misses)"
  exit 1
}
puts [format "clock-tree: PASS (insertion %.1f ps, skew %.1f ps over %d sinks of %s, clock-path slew %.1f ps of %s, at %s)" \
        $insertion $skew [llength $sinks] $clock {*}$worst_slew $corner]
