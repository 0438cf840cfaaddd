# ==============================================================================
# clock_damage.tcl          Late SRAM clock pin for the clock check
# ==============================================================================

source [file dirname [info script]]/../flow/tables.tcl
source [file dirname [info script]]/../flow/timing.tcl

read_db $::env(CLOCK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Buffer chain
# ------------------------------------------------------------------------------

# The first SRAM's clock pin is fed through a chain of small buffers, which
# puts it far behind the registers. The new nets are left unrouted.
set chain_length 16
set chain_buffer BUFx2_ASAP7_75t_R

set sram [lindex [lindex [find_srams] 0] 2]
set pin  [$sram findITerm clk]
set net  [$pin getNet]
lassign [location $pin] x y
for {set index 0} {$index < $chain_length} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] clock_damage_$index]
  set output [odb::dbNet_create $block clock_damage_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net $output
}
$pin disconnect
$pin connect $net
puts "[$sram getName]/clk behind $chain_length $chain_buffer"

write_db $::env(DAMAGED_DB)
