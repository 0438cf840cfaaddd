# ==============================================================================
# cts.tcl          Clock trees, SRAM clock gates and timing repair
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stages.tcl

read_tree_stage 3_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Times in ps, as the libraries give them
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer        BUFx12f_ASAP7_75t_L   ;# less load on the 80 um port net than a BUFx16f
set tree_skew          35
set tree_slew          45       ;# aimed at SS on M5 estimates, which extract about 25% slower
set trunk_vt           SL
set delay_buffer       BUFx4_ASAP7_75t_L
set delay_buffers_max  8
set sram_lead          20       ;# SRAM clock pins ahead of the register mean
set sram_reach         {25.0 40.0}  ;# um from an SRAM clock pin to the net that feeds it, nearest first
set sram_gate_delay    40       ;# first guess, into the pin's 25 fF
set sram_gate_slew     48       ;# at the SRAM clock pin at SS on estimates, 12 ps under the target
set sram_gate_cells    {}
foreach size {ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
  foreach vt {SL L R} {
    lappend sram_gate_cells ${size}_ASAP7_75t_$vt
  }
}
set clock_slew_goal    50       ;# sink slew on placement estimates, about 60 ps extracted
set trunk_span         100.0    ;# um of trunk wire that gets a repeater at its middle
set clock_buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set setup_margin       5
set hold_margin        15

# Clock wires run on M5 and above, so the tree is sized with M5 rather than the
# platform's clock estimate, which is 2.7 times as resistive.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port must meet a buffer or an inverter before any other
# logic. Inputs that reach other gates directly, and outputs driven by them,
# get a buffer of the port driver's size. So does an output whose net also
# feeds logic inside, since the load outside would then slow those paths and
# a timing model could only assume the worst load for them. Detailed placement below puts it in
# the rows. The new buffers and the nets of all ports are kept from the
# repairs, whose rebuilt logic would otherwise tap a port net again.
set port_buffer BUFx4_ASAP7_75t_L
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk axi_aclk}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])
        && ![string match BUF* $master] && ![string match INV* $master]} {
      set bare 1
    }
    if {!$input && [$iterm isInputSignal]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  regsub -all {\W} [$bterm getName] _ name
  if {$input} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
                  -buffer_name port_${name} -net_name port_${name}]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
                  -buffer_name port_${name} -net_name port_${name}]
  }
  lappend port_buffers [get_full_name $buffer]
}
if {$port_buffers ne {}} {
  set_dont_touch $port_buffers
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getName] ni {clk axi_aclk} && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
puts "Port buffers: [llength $port_buffers]"

# ------------------------------------------------------------------------------
# SRAM clock gates off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the SRAM gates a macro tree of their own, far
# ahead of the registers. Their clock inputs are taken off the clock here and
# put back on the register tree once it stands.
proc sram_gate {sram} {
  set net [[$sram findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "[$sram getName] is clocked by [$net getName], which no clock gate drives"
}

set sram_gates {}
set sram_copies {}
foreach entry [find_srams] {
  set sram [lindex $entry 2]
  dict set sram_copies $sram [lindex $entry 0]
  set gate [sram_gate $sram]
  set pin [$gate findITerm CLK]
  if {[[$pin getNet] getName] ne "clk"} {
    error "[$gate getName] is clocked by [[$pin getNet] getName], not clk"
  }
  $pin disconnect
  dict set sram_gates $sram $gate
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -max_skew $tree_skew -max_slew $tree_slew -apply_ndr none

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk runs from the port to the first buffer that branches, across the
# SRAM row and along the band. Its buffers are swapped for SLVT, which takes
# the same time off every sink. Its nets get double spacing at the least
# width, since the layers' width tables allow no double width (M6 and M7 go
# from 32 nm to 160 nm).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
proc trunk {{port clk}} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [[lindex $nets end] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    lappend buffers [lindex $loads 0]
    lappend nets [output_net [lindex $loads 0]]
  }
  return [list $buffers $nets]
}

# A trunk net longer than trunk_span crosses the band with one load, and its
# slew at the far end runs 30 ps over the target, so it gets a repeater at
# its middle. The trunk of axi_aclk runs from the south edge to the east
# strip and gets the same.
set repeaters 0
foreach port {clk axi_aclk} {
  lassign [trunk $port] port_buffers port_nets
  foreach net [lrange $port_nets 1 end-1] {
    set driver {}
    set load {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    lassign [location $driver] x0 y0
    lassign [location $load] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $trunk_span} {
      set name [$net getName]_repeater
      insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -buffer_name $name -net_name ${name}_net
      incr repeaters
    }
  }
}

lassign [trunk] trunk_buffers trunk_nets
foreach inst $trunk_buffers {
  regsub {_[A-Z]+$} [[$inst getMaster] getName] _$trunk_vt faster
  replace_cell [$inst getName] $faster
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk: [llength $trunk_buffers] buffers, $repeaters repeaters on both trunks, [join [lmap net $trunk_nets {$net getName}] {, }]"

# ------------------------------------------------------------------------------
# Clock-net slew
# ------------------------------------------------------------------------------

# The tree builder sizes with M5 estimates and leaves long nets with weak
# drivers, which extract 20 to 30 ps slower. Every buffer of both trees whose
# worst sink slew at SS exceeds the goal is made one size larger, in its own
# threshold flavour, until none does or it is the largest.
proc tree_buffers {} {
  set found {}
  foreach port {clk axi_aclk} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {$nets ne {}} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[string match BUF* $master]} {
            lappend found $inst
            lappend next [output_net $inst]
          } elseif {[string match ICG* $master]} {
            lappend next [output_net $inst]
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# Worst slew at a pin, rise or fall, in ps
proc pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}

proc repair_clock_slew {title} {
  set resized 0
  for {set pass 0} {$pass < 5} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [tree_buffers] {
      if {[worst_sink_slew [output_net $inst]] <= $::clock_slew_goal} {
        continue
      }
      regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
      set step [lsearch $::clock_buffer_sizes $size]
      if {$step < 0 || $step == [llength $::clock_buffer_sizes] - 1} {
        continue
      }
      replace_cell [$inst getName] [lindex $::clock_buffer_sizes [expr {$step + 1}]]_ASAP7_75t_$flavour
      incr changed
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set left {}
  foreach inst [tree_buffers] {
    set slew [worst_sink_slew [output_net $inst]]
    if {$slew > $::clock_slew_goal} {
      lappend left [format "%s %s %.1f" [$inst getName] [[$inst getMaster] getName] $slew]
    }
  }
  puts "Clock-net slew, $title: $resized buffers made larger, [llength $left] nets over $::clock_slew_goal ps: [join $left {, }]"
}

repair_clock_slew "tree"

# ------------------------------------------------------------------------------
# Small clock branches
# ------------------------------------------------------------------------------

# The tree builder may leave a gated branch of a few registers on the gate's
# own output, which sign-off takes for a clock without a tree. Each such net
# gets one buffer.
set small_branches 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $sram_gates]} {
    continue
  }
  set net [output_net $inst]
  set registers 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set buffered 1
    } elseif {[$master isSequential]} {
      incr registers
    }
  }
  if {!$buffered && $registers > 0} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
      -buffer_name [$inst getName]_branch -net_name [$net getName]_branch
    incr small_branches
  }
}
puts "Small clock branches buffered: $small_branches"

# ------------------------------------------------------------------------------
# axi_aclk against clk
# ------------------------------------------------------------------------------

# In shift mode both clock ports carry the tester's one clock, so paths between
# the two domains are timed as synchronous there. The axi_aclk tree is shorter,
# so buffers go in at its root while each one narrows the gap between the
# register means at the worse of SS and FF.
proc clock_gap {} {
  return [tcl::mathfunc::max {*}[lmap corner $::corners {
    expr {abs([clock_mean clk $corner] - [clock_mean axi_aclk $corner])}
  }]]
}

# A trial buffer is taken out by moving its loads back to its input net.
proc take_out_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

estimate_parasitics -placement
set axi_root [lindex [clock_buffers axi_aclk] 0]
set gap [clock_gap]
set delay_buffers {}
while {[llength $delay_buffers] < $delay_buffers_max} {
  set count [llength $delay_buffers]
  insert_buffer -buffer_cell $delay_buffer -net axi_aclk -location [location $axi_root] \
    -buffer_name axi_aclk_delay_$count -net_name axi_aclk_delay_$count
  set buffer [port_load axi_aclk]
  estimate_parasitics -placement
  set new_gap [clock_gap]
  if {$new_gap >= $gap} {
    take_out_buffer $buffer
    estimate_parasitics -placement
    break
  }
  lappend delay_buffers [$buffer getName]
  set gap $new_gap
}
puts [format "axi_aclk: %d delay buffers at the root, register means %.1f ps apart at most" \
        [llength $delay_buffers] $gap]

# ------------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ------------------------------------------------------------------------------

set register_mean [report_insertion clk "tree"]

# Tree nets with a pin within reach, as {net arrival}
proc nearby_taps {x y} {
  foreach reach $::sram_reach {
    set taps {}
    foreach inst [clock_buffers clk] {
      lassign [location $inst] tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach} {
        lappend taps [list [[$inst findITerm A] getNet] [arrival [$inst getName]/A]]
        lappend taps [list [output_net $inst] [arrival [$inst getName]/Y]]
      }
    }
    if {$taps ne {}} {
      return $taps
    }
  }
  return {}
}

# Best of the taps and gate cells, as {net cell}, for the delays of each cell
proc best_choice {taps delays target} {
  set best {}
  foreach tap $taps {
    dict for {cell delay} $delays {
      set miss [expr {abs([lindex $tap 1] + $delay - $target)}]
      if {$best eq {} || $miss < [lindex $best 2]} {
        set best [list [lindex $tap 0] $cell $miss]
      }
    }
  }
  return [lrange $best 0 1]
}

# Delay from gate clock input to SRAM clock pin of every gate, for each cell
# whose slew at the pin stays within sram_gate_slew
proc gate_delays {gates cells} {
  set delays {}
  foreach cell $cells {
    dict for {sram gate} $gates {
      replace_cell [$gate getName] $cell
    }
    estimate_parasitics -placement
    dict for {sram gate} $gates {
      if {[pin_slew [$sram getName]/clk] <= $::sram_gate_slew} {
        dict set delays $sram $cell [expr {[arrival [$sram getName]/clk] - [arrival [$gate getName]/CLK]}]
      }
    }
  }
  return $delays
}

# Each SRAM gate stands at its SRAM's clock pin, fed from a tree net nearby,
# so that the pin comes sram_lead before the register mean at SS and the
# SRAM inputs need less padding on their 50 ps hold. The taps lie some 20 ps
# apart, so the gate's size and threshold flavour take up the rest, among the
# cells that keep the pin's slew within sram_gate_slew. A first choice with a
# guessed delay places the gates, the delays of every cell are then read in
# place and the choice is made again. A last pass corrects the cell alone by
# the arrival that the pin gets.
unset_dont_touch [lmap gate [dict values $sram_gates] {$gate getName}]
set target [expr {$register_mean - $sram_lead}]
dict for {sram gate} $sram_gates {
  lassign [location [$sram findITerm clk]] pin_x pin_y
  set taps [nearby_taps $pin_x $pin_y]
  if {$taps eq {}} {
    error "no clock buffer within [lindex $sram_reach end] um of [$sram getName]"
  }
  [$gate findITerm CLK] connect [lindex [best_choice $taps [dict create [[$gate getMaster] getName] $sram_gate_delay] $target] 0]
  set row_y [expr {[dict get $sram_copies $sram] == 0 ? $pin_y + 1.0 : $pin_y - 1.0}]
  $gate setLocation [expr {round($pin_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

set delays [gate_delays $sram_gates $sram_gate_cells]
dict for {sram gate} $sram_gates {
  if {![dict exists $delays $sram]} {
    error "no gate cell keeps the slew at [$sram getName]/clk within $sram_gate_slew ps"
  }
  lassign [location $gate] x y
  lassign [best_choice [nearby_taps $x $y] [dict get $delays $sram] $target] tap cell
  set input [$gate findITerm CLK]
  if {$tap ne [$input getNet]} {
    $input disconnect
    $input connect $tap
  }
  replace_cell [$gate getName] $cell
}
detailed_placement
estimate_parasitics -placement

# The larger tap drivers move the arrivals, so taps and cells are chosen again.
repair_clock_slew "SRAM gates"
set delays [gate_delays $sram_gates $sram_gate_cells]
set target [expr {[clock_mean clk SS] - $sram_lead}]
dict for {sram gate} $sram_gates {
  lassign [location $gate] x y
  lassign [best_choice [nearby_taps $x $y] [dict get $delays $sram] $target] tap cell
  set input [$gate findITerm CLK]
  if {$tap ne [$input getNet]} {
    $input disconnect
    $input connect $tap
  }
  replace_cell [$gate getName] $cell
}
detailed_placement
estimate_parasitics -placement

set target [expr {[clock_mean clk SS] - $sram_lead}]
dict for {sram gate} $sram_gates {
  set cell [[$gate getMaster] getName]
  set reach [expr {[arrival [$sram getName]/clk] - [dict get $delays $sram $cell]}]
  set choice [best_choice [list [list [[$gate findITerm CLK] getNet] $reach]] [dict get $delays $sram] $target]
  replace_cell [$gate getName] [lindex $choice 1]
}
detailed_placement
set_dont_touch [concat $delay_buffers [lmap gate [dict values $sram_gates] {$gate getName}]]

estimate_parasitics -placement
set register_mean [clock_mean clk SS]
dict for {sram gate} $sram_gates {
  puts [format "SRAM clock: %-36s %-24s from %-20s %+6.1f ps from the register mean, slew %.1f ps" [$sram getName] \
          [[$gate getMaster] getName] [[[$gate findITerm CLK] getNet] getName] \
          [expr {[arrival [$sram getName]/clk] - $register_mean}] [pin_slew [$sram getName]/clk]]
}
set sram_pins [sram_clock_pins]
report_insertion clk "SRAMs on the tree" $sram_pins

# ------------------------------------------------------------------------------
# Late branches
# ------------------------------------------------------------------------------

# The SRAM gates load the branch nets beside the SRAM rows, and the registers
# under them come about 20 ps after the register mean, which routing
# stretches to 30. Upsizing their leaf buffers loads those nets further, so
# the branch is sped up higher in the tree. On the clock path of the latest
# register, the topmost buffer below its largest size whose registers all
# arrive later than branch_floor before the mean is made one size larger, in
# its own threshold flavour. The registers that it makes earlier stay after
# the SRAM clock pins, which lead the mean by sram_lead.
set branch_floor   8
set branch_passes  4

# Earliest and latest register arrival under each tree buffer, as
# {name {earliest latest}}, filled by a walk from the port
proc branch_arrivals {net} {
  set earliest {}
  set latest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      lassign [branch_arrivals [output_net $inst]] first last
      if {[string match BUF* [$master getName]] && $first ne {}} {
        dict set ::branches [$inst getName] [list $first $last]
      }
    } elseif {[$master isSequential] && [$master getName] ne $::sram_master} {
      set first [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      set last $first
    } else {
      continue
    }
    if {$first eq {}} {
      continue
    }
    if {$earliest eq {} || $first < $earliest} {
      set earliest $first
    }
    if {$latest eq {} || $last > $latest} {
      set latest $last
    }
  }
  return [list $earliest $latest]
}

proc clock_driver {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set late_branches {}
for {set pass 0} {$pass < $branch_passes} {incr pass} {
  set mean [clock_mean clk SS]
  set ::branches {}
  branch_arrivals [[$block findBTerm clk] getNet]
  set leaf {}
  set latest {}
  dict for {name times} $::branches {
    if {$latest eq {} || [lindex $times 1] > $latest} {
      set latest [lindex $times 1]
      set leaf $name
    }
  }
  set path {}
  for {set inst [$block findInst $leaf]} {$inst ne {}} {set inst [clock_driver $inst]} {
    set path [linsert $path 0 $inst]
  }
  set chosen {}
  foreach inst $path {
    set name [$inst getName]
    if {![dict exists $::branches $name] || [lindex [dict get $::branches $name] 0] < $mean - $branch_floor} {
      continue
    }
    regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
    set step [lsearch $clock_buffer_sizes $size]
    if {$step >= 0 && $step < [llength $clock_buffer_sizes] - 1} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq {}} {
    break
  }
  replace_cell [$chosen getName] [lindex $clock_buffer_sizes [expr {$step + 1}]]_ASAP7_75t_$flavour
  lappend late_branches "[$chosen getName] [[$chosen getMaster] getName]"
  detailed_placement
  estimate_parasitics -placement
}
puts "Late branches: [llength $late_branches] buffers made larger: [join $late_branches {, }]"
report_insertion clk "late branches" $sram_pins

source_hook cts

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# reads from the tree once it is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_slack "tree"

# The core has room to spare (about 37% of it free), so area is priced low
# against period. The lanes' 17-bit sums are ripple chains of full adders that
# miss by 40 ps or more at the default price.
set_opt_config -area_per_period 10
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_insertion clk "after repair" $sram_pins
report_insertion axi_aclk "after repair"
report_slack "after repair"
report_cell_count "after repair"
report_design_area

write_stage 4_cts
