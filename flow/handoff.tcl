# ==============================================================================
# handoff.tcl          Abstract, netlist and parasitics of the final layout
# ==============================================================================

source [file dirname [info script]]/tables.tcl

set corner      $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set view        $handoff_dir/$::env(DESIGN)
set final_db    $block_dir/6_final.odb
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# This corner's libraries alone are loaded. With both corners in one session
# the fast view takes the slow clock-to-output delays.
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
}
read_db $final_db
set_thread_count $threads

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

# Both are the same at every corner, so the slow run writes them.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view.lef

  # Fill, taps and other cells without signal pins are left out of the netlist.
  set physical_only {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only $master
    }
  }
  puts "Hand-off netlist leaves out: [join $physical_only {, }]"
  write_verilog -remove_cells $physical_only $view.v
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The rules hold one model, so both corners get the same wires and differ in
# their cells alone. The file is read back, so that a SPEF that does not parse
# stops the run. M8 and M9 take the extraction rules' resistance, which the
# platform's RC script leaves out.
set spef ${view}_$corner.spef
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner $corner $spef
