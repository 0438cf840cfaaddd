# ==============================================================================
# budgets.tcl          Routed block timing and plain port budgets
# ==============================================================================

source [file dirname [info script]]/tables.tcl

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

# The hand-off netlist and one corner's SPEF, with this corner's libraries
# alone. The LEFs are read so that the SRAMs are known as macros.
proc read_handoff_block {corner netlist spef} {
  define_corners $corner
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
  read_verilog $netlist
  link_design $::env(TOP)
  read_spef -corner $corner $spef
}

proc propagate_clocks {} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

# Copy of an SDC without its set_driving_cell lines
proc sdc_without_drivers {sdc folder} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set copy [file tempfile path [file join $folder undriven.sdc]]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $copy
  return $path
}

# ------------------------------------------------------------------------------
# Plain budgets
# ------------------------------------------------------------------------------

# Early and late rising arrival of a clock at a register clock pin, in ps
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrives at $pin"
  }
  return [list $early $late]
}

# Writes the constraints of this session as a plain SDC. A port delay given
# against a reference pin becomes a number against its clock. The timer counts
# both input and output delays from the reference pin's late arrival for -max
# and its early arrival for -min, outputs included, unlike a capturing clock.
proc write_plain_sdc {path title} {
  set raw [file tempfile raw_path [file join [file dirname $path] raw.sdc]]
  close $raw
  write_sdc -digits 4 $raw_path
  set source [open $raw_path]
  set lines [split [read $source] \n]
  close $source
  file delete $raw_path

  set sdc [open $path w]
  puts $sdc "# [file tail $path], $title"
  set resolved 0
  foreach line $lines {
    if {[string match "#*" $line] || [string match "current_design *" $line] || $line eq ""} {
      continue
    }
    if {[regexp {^(set_(input|output)_delay) ([-\d.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$} \
           $line -> command kind delay clock side rest pin ports]} {
      lassign [clock_arrival $pin] early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
      set line [format "%s %.4f %s -%s %s%s" $command $delay $clock $side $rest $ports]
      incr resolved
    } elseif {[string match "*-reference_pin*" $line]} {
      error "cannot resolve the reference pin of: $line"
    }
    # Library names differ between corners, the cell names do not.
    regsub -all {get_lib_cells \{[^/]+/} $line "get_lib_cells \{*/" line
    puts $sdc $line
  }
  close $sdc
  return $resolved
}
