# Strong-pair vote weight

set revb_library 1
source [file join [file dirname [info script]] revb.tcl]

eco_open strong_pair

foreach bank {u_hist0 u_hist1} {
  # Find the strong-pair bit and the two operand ties of the bank
  set strong [find_one net "${bank}?strong_pair_at_increment"]
  if {![logic_net $strong]} {
    error "eco: [$strong getName] is not driven by logic"
  }
  set operand_one [[find_one inst "${bank}?u_operand_one"] findITerm L_HI]
  set operand_zero [[find_one inst "${bank}?u_operand_zero"] findITerm L_LO]
  set operand_low [$operand_one getNet]
  set operand_high [$operand_zero getNet]
  foreach net [list $operand_low $operand_high] {
    if {$net eq "NULL" || ![string match *increment_operand* [$net getName]]} {
      error "eco: the operand ties of $bank do not drive increment_operand"
    }
  }

  # Drive operand bit 1 with the strong-pair bit
  move_loads $operand_high $strong

  # Drive operand bit 0 with its inverse from a spare inverter
  set inverter [take_spare sg13g2_inv_1 [pin_centroid [concat [net_loads $operand_low] [net_driver $strong]]]]
  reconnect [$inverter findITerm A] $strong
  set weak [new_net ${bank}.strong_pair_at_increment_n]
  reconnect [$inverter findITerm Y] $weak
  move_loads $operand_low $weak
}

eco_finish strong_pair
