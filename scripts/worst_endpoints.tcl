# ==============================================================================
# worst_endpoints.tcl          Worst setup or hold endpoints by path class
# ==============================================================================

# Environment: DEF, SPEF (empty for a placed design), SDC, CORNER (SS or FF),
# CHECK (setup or hold), PLATFORM_DIR, COUNT, TARGET_PS (default +20 ps
# setup, +8 ps hold). One corner is loaded per session, as sign-off does.

set corner $::env(CORNER)
set check  $::env(CHECK)
set count  $::env(COUNT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# The kit holds two dates of some libraries; the flow's are named here.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {L R SL} {
  dict for {group date} $lib_dates {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "no single library for $group $vt at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_def $::env(DEF)

# A placed design has no tree and no extracted wires: its clocks stay ideal
# and its wires are estimated as the placement stage estimates them.
if {$::env(SPEF) eq ""} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
  # The port budgets count from the built tree.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

proc path_class {start end} {
  if {[string match *u_macro* $start]} {
    return "SRAM read"
  }
  if {[string match *u_sram.u_gate.u_icg* $end]} {
    return "SRAM gate"
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return "port paths"
  }
  if {[string match *u_macro* $end] || [string match u_bank_ctrl.* $end]} {
    return "bank store"
  }
  if {[string match g_lane* $end]} {
    return "lane products"
  }
  if {[string match u_detector.* $end]} {
    return "detector"
  }
  return "control"
}

# The capture group of a path: the reset inputs, a crossing between the two
# clocks, or the clock that captures it.
proc capture_group {path start} {
  if {$start in {rst_n axi_aresetn}} {
    return "reset inputs"
  }
  set launch  [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch  [expr {$launch  eq "" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "" : [get_name $capture]}]
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return "crossings"
  }
  if {$capture eq ""} {
    error "no capture clock on the path from $start"
  }
  return $capture
}

set side [expr {$check eq "setup" ? "max" : "min"}]
# The margin that each endpoint is counted against (setup and hold targets)
set target [expr {[info exists ::env(TARGET_PS)] ? $::env(TARGET_PS) : ($check eq "setup" ? 20.0 : 8.0)}]
# Every endpoint's worst path, so that the endpoints under the target can be
# counted in every class and capture group
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no timed path"
}
# Each path group gives its own worst, so the rows are sorted over all groups.
set rows {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  lappend rows [list [get_property $path slack] [path_class $start $end] $end $start [capture_group $path $start]]
}
set rows [lsort -real -index 0 $rows]
puts [format "%-14s %9s  %-60s %s" Class "Slack ps" Endpoint Startpoint]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row slack class end start capture
  puts [format "%-14s %9.1f  %-60s %s" $class $slack $end $start]
}

# Worst slack, endpoints under the target and under zero, and the shortfall
# against the target, for each class and capture group
set groups [dict create]
set total_under 0
set total_failing 0
foreach row $rows {
  lassign $row slack class end start capture
  set key [list $class $capture]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 0]
  }
  lassign [dict get $groups $key] worst under failing
  if {$slack < $target} {
    incr under
    incr total_under
  }
  if {$slack < 0} {
    incr failing
    incr total_failing
  }
  dict set groups $key [list $worst $under $failing]
}
puts ""
puts [format "%-14s %-14s %9s %9s %9s %9s" "Class" "Capture" "Worst ps" "Under" "Failing" "Short ps"]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign [dict get $groups $key] worst under failing
  set short [expr {$worst < $target ? $target - $worst : 0.0}]
  puts [format "%-14s %-14s %9.1f %9d %9d %9.1f" {*}$key $worst $under $failing $short]
}
puts [format "Target %.1f ps; endpoints %d; under the target %d; failing %d" $target [llength $rows] \
        $total_under $total_failing]

puts ""
puts [format "%-14s %9s  %-60s %s" "Worst of class" "Slack ps" Endpoint Startpoint]
set shown {}
foreach row $rows {
  lassign $row slack class end start capture
  if {$class in $shown} {
    continue
  }
  lappend shown $class
  puts [format "%-14s %9.1f  %-60s %s" $class $slack $end $start]
}

# The worst path of each class in full, for reading its cause
if {[info exists ::env(PATHS)] && $::env(PATHS)} {
  set shown {}
  foreach row $rows {
    lassign $row slack class end start capture
    if {[list $class $capture] in $shown} {
      continue
    }
    lappend shown [list $class $capture]
    puts ""
    puts "Worst path of $class, captured by $capture"
    set from [expr {[string match */* $start] ? [get_pins $start] : [get_ports $start]}]
    set to   [expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]}]
    report_checks -path_delay $side -from $from -to $to -fields {slew cap fanout} -digits 1
  }
}

# SRAM reads have slack to spare and may not reach the list, so their worst
# is found from the SRAMs themselves.
if {"SRAM read" ni $shown} {
  set srams [get_cells -quiet *u_macro]
  if {$srams eq {}} {
    error "no SRAM instance found"
  }
  foreach path [find_timing_paths -path_delay $side -from $srams -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "%-14s %9.1f  %-60s %s" "SRAM read" [get_property $path slack] $end $start]
  }
}

# The enable of each SRAM clock gate, timed by the gate cell's clock-gating
# check against the gate's own early clock
set gates [get_cells -quiet *u_sram.u_gate.u_icg]
if {[llength $gates] != 24} {
  error "found [llength $gates] SRAM clock gates, not 24"
}
puts ""
puts [format "%-36s %9s  %s" "SRAM gate enable" "Slack ps" Startpoint]
set gate_rows {}
foreach gate $gates {
  set paths [find_timing_paths -path_delay $side -to [get_pins [get_full_name $gate]/ENA] -group_path_count 1]
  if {$paths eq {}} {
    error "no timed path to [get_full_name $gate]/ENA"
  }
  set path [lindex $paths 0]
  lappend gate_rows [list [get_property $path slack] [get_full_name $gate] [get_full_name [get_property $path startpoint]]]
}
foreach row [lsort -real -index 0 $gate_rows] {
  puts [format "%-36s %9.1f  %s" {*}[lrange $row 1 1] [lindex $row 0] [lindex $row 2]]
}
