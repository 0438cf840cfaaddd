# ==============================================================================
# stages.tcl          Shared steps of the tree, route and final stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The functional constraints hold scan_en at 0. From the tree on it is left
# free, so that the shift paths into the scan inputs get hold repair too.
# scan_en has no input delay, so no path starts from it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Shift mode times clk and axi_aclk as one clock, so the paths between the
# two domains, which the functional mode bounds for setup alone, get a hold
# check there. It is timed at both corners once the tree stands. The
# functional mode stays the mode of commands.
proc add_shift_mode {} {
  read_sdc -mode shift $::env(SDC_SHIFT_FILE)
  if {"shift_SS" ni [lmap scene [get_scenes *] {get_name $scene}]} {
    define_scene shift_SS -mode shift -liberty $::slow_libs
    define_scene shift_FF -mode shift -liberty [lmap lib $::slow_libs {string map {_SS_ _FF_} $lib}]
  }
  set_mode func
}

# The first named mode replaces the one that read_timing_stage filled, so
# the functional constraints are read again into it.
proc read_tree_stage {name} {
  read_timing_stage $name
  set_thread_count $::threads
  set_mode func
  read_constraints
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  free_scan_enable
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    add_shift_mode
  }
}

# Upper layers as the extraction rules give them, since the platform's RC
# script leaves M8 and M9 without resistance
proc extract_routed {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# The one cell that a port drives
proc port_load {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cells, not one"
  }
  return [lindex $loads 0]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst slack over every mode and corner
proc worst_of_scenes {kind} {
  return [tcl::mathfunc::min {*}[lmap scene [get_scenes *] {worst_slack $kind -scene [get_name $scene]}]]
}

proc report_slack {title} {
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts [format "Timing, %s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $title $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# Router markers left in the report, one violation line each. The router
# writes the report also when it is clean.
proc drc_count {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Cells other than fill and taps, and the buffers among them
proc report_cell_count {title} {
  set cells 0
  set buffers 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match BUF* $name]} {
      incr buffers
    } elseif {[$master isSequential]} {
      incr flops
    }
  }
  puts [format "Cells, %s: %d, of them %d buffers and %d registers" $title $cells $buffers $flops]
}
