# ==============================================================================
# tables.tcl          Floorplan settings, bank, pin and grid tables
# ==============================================================================

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set platform_dir $::env(PLATFORM_DIR)

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                       $platform_dir/lef/fakeram_256x128.lef]
set slow_libs    {}
foreach vt {R L SL} {
  foreach family {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                  OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                  SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $family]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set tie_cells    {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Frozen with the RTL (run R06): the floorplan takes these and no longer
# sizes the core from the netlist.
set die_size            {345.060 247.590}
set core_size           {340.740 243.270}
set core_margin         2.16     ;# die edge to core edge, 8 rows
set target_utilization  0.63     ;# cells, taps and SRAMs over the core
set utilization_margin  0.015    ;# allowed deviation at floorplan and placement
set aspect_ratio        1.4      ;# core width over height
set layout_buffers      8000     ;# clock tree and hold buffers added later
set buffer_master       BUFx4_ASAP7_75t_R
set tap_distance        25
set row_min_width       14       ;# shorter rows get no taps, so they are removed
set place_density       0.60

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------

# Instance names carry the copy and the bank, as in
# gen_copy[1].gen_bank[3].u_sram.u_macro; sram_name_pattern takes both from
# any such name, with brackets escaped or not.
set sram_master         fakeram_256x128
set sram_name_pattern   {copy\D{0,3}(\d+)\D.*bank\D{0,3}(\d+)}
set sram_banks          12
set sram_channel        10.0     ;# between neighbors whose pins face each other

# Orientation by copy and bank parity. Even banks keep their pins on the east
# edge and odd banks on the west edge, so each pair faces a channel. Copy B is
# mirrored about x so that clock and address pins face the band.
set sram_orient(0,0)    MY
set sram_orient(0,1)    R0
set sram_orient(1,0)    R180
set sram_orient(1,1)    MX

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One group per lattice site over the band and the east strip (specification,
# Section 9.8). Kind, cell and count of each group; every input goes to the
# group's own tie cell and every output stays open.
set spare_pitch         25.0     ;# largest lattice pitch, um
set spare_tie           TIELOx1_ASAP7_75t_L
set spare_mix {
  inv     INVx2_ASAP7_75t_L     2
  nand2   NAND2x1_ASAP7_75t_L   2
  nor2    NOR2x1_ASAP7_75t_L    2
  aoi21   AOI21x1_ASAP7_75t_L   1
  oai21   OAI21x1_ASAP7_75t_L   1
  aoi22   AOI22x1_ASAP7_75t_L   1
  oai22   OAI22x1_ASAP7_75t_L   1
  xor2    XOR2x1_ASAP7_75t_L    1
  xnor2   XNOR2x1_ASAP7_75t_L   1
  buf     BUFx8_ASAP7_75t_L     1
  sdff    SDFHx1_ASAP7_75t_L    2
  tiehi   TIEHIx1_ASAP7_75t_L   1
  tielo   TIELOx1_ASAP7_75t_L   1
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# side, then span along the edge: band (the band's height on west and east
# edges), east (the east strip's width on north and south edges), middle (a
# span around mid-height), corner (the first span units from the southwest
# corner) or all. Release 1.1 placed its pins by this table, and the pins
# of every later release stand where release 1.2's did (pin_places.tcl).
# The floorplan check still holds each pin to its side and span.
set pin_table {
  clk             west    corner   4
  axi_aclk        south   corner   4
  rst_n           south   corner   12
  axi_aresetn     south   corner   12
  tone_*          west    band     0
  usig_*          west    band     0
  flag_*          east    middle   80
  s_axi_*         north   east     0
  scan_en         south   east     0
  scan_in*        south   east     0
  scan_out*       south   east     0
}
set horizontal_pin_layer M4
set vertical_pin_layer   M5

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set supply_layers       {M8 M9}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains         16
set scan_clocks         {clk axi_aclk}
set scan_async_inputs   {rst_n axi_aresetn}
set scan_twins {
  DFFHQNx1  SDFHx1
  DFFHQNx2  SDFHx2
  DFFHQNx3  SDFHx3
  DFFHQx4   SDFHx4
  DFFLQNx1  SDFLx1
  DFFLQNx2  SDFLx2
  DFFLQNx3  SDFLx3
  DFFLQx4   SDFLx4
}

# ------------------------------------------------------------------------------
# Bumps and grid
# ------------------------------------------------------------------------------

set bump_pitch          50.0
set bump_size           16.0
set supply_volts        0.63     ;# SS corner
set sram_power_mw       6.0
set logic_power_mw      50.0
set ir_limit_pct        2.4      ;# per rail at the workload power

# Straps as layer, width, pitch of one VDD and VSS pair, offset of the pair.
# band_straps cover the band and the east strip and stay under 20% of the
# tracks there. sram_straps cover each SRAM, leaving sram_pin_clearance free of
# M5 on its pin edge.
set band_straps {
  M5   0.120   2.160   0.300
  M6   0.288   4.320   0.513
  M7   0.288   4.320   0.513
}
set sram_straps {
  M5   0.216   1.536   0.500
  M6   0.288   1.536   0.500
  M7   0.288   1.536   0.500
}
set sram_pin_clearance  2.5
set m8_width            2.0      ;# the layer's maximum
set m8_pitch            6.0

# M9 under each pad as fingers, since the rule deck allows 2 um at most
set m9_finger_width     1.8
set m9_finger_pitch     2.84
set m9_fingers          6
set m9_segment_gap      2.0      ;# between VDD and VSS pieces of a column

# Via arrays of the upper layers. V6 cuts in a single column keep the cut
# spacing rule of the rule deck, V8 cuts are spread to the pitch that streams
# clean.
set cut_pitch(M6)       {0.34 0.08}
set cut_pitch(M8)       {0.114 0.114}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

set block_dir           $::env(BLOCK_DIR)
set threads             [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_platform {} {
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_platform
  read_db $::block_dir/$name.odb
  if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  }
  source $::platform_dir/setRC.tcl
}

proc write_stage {name} {
  write_db $::block_dir/$name.odb
  write_def $::block_dir/$name.def
}

proc source_hook {stage} {
  set hook [file dirname [info script]]/../tools/hooks/$stage.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# SRAMs as a list of {copy bank inst}, sorted by copy and bank
proc find_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    if {![regexp -nocase $::sram_name_pattern [$inst getName] -> copy bank]} {
      error "SRAM [$inst getName] has no copy and bank in its name"
    }
    lappend srams [list $copy $bank $inst]
  }
  if {[llength $srams] != 2 * $::sram_banks} {
    error "found [llength $srams] SRAMs, expected [expr {2 * $::sram_banks}]"
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $srams]]
}

# Band and east strip in microns, from the placed SRAMs
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band_lo 0
  set band_hi 1e9
  set rows_east 0
  foreach sram [find_srams] {
    lassign $sram copy bank inst
    set box [$inst getBBox]
    if {$copy == 0} {
      set band_lo [expr {max($band_lo, [$box yMax])}]
    } else {
      set band_hi [expr {min($band_hi, [$box yMin])}]
    }
    set rows_east [expr {max($rows_east, [$box xMax])}]
  }
  return [dict create \
    core  [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] \
    band  [list [expr {$band_lo / double($dbu)}] [expr {$band_hi / double($dbu)}]] \
    east  [list [expr {$rows_east / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]]
}
