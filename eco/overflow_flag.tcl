# Sticky list-overflow flag

set revb_library 1
source [file join [file dirname [info script]] revb.tcl]

eco_open overflow_flag

# Find the read strobe of STATUS and the tie on STATUS bit 2
set strobe [find_one net "u_regs?status_read_strobe"]
if {![logic_net $strobe]} {
  error "eco: [$strobe getName] is not driven by logic"
}
set status_bit [[[find_one inst "u_regs?u_overflow_tie"] findITerm L_LO] getNet]
if {$status_bit eq "NULL" || ![string match *status_overflow* [$status_bit getName]]} {
  error "eco: u_overflow_tie does not drive status_overflow"
}

# Find the drop pulse. Where list_drop_seen is merged into another net or
# cut from it by synthesis, take the output of the register that drives
# list_drop in the RTL.
set drop_nets {}
foreach net [$block getNets] {
  if {[string match "u_regs?list_drop_seen" [$net getName]] && [logic_net $net]} {
    lappend drop_nets $net
  }
}
if {[llength $drop_nets] == 1} {
  set drop [lindex $drop_nets 0]
} else {
  set register [find_one inst "u_dotlist?drop_pulse*"]
  set output [$register findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "eco: [$register getName] has no driven output for the drop pulse"
  }
  set drop [$output getNet]
  puts "eco: warning, no net u_regs.list_drop_seen is driven by logic, so the flag takes [$drop getName] from [pin_name $output]"
}

# Take a spare flop near STATUS bit 2 and its read strobe
set flop [take_spare sg13g2_sdfrbpq_1 [pin_centroid [concat [net_loads $status_bit] [net_driver $strobe]]]]
set state [[$flop findITerm Q] getNet]
if {$state eq "NULL"} {
  set state [new_net u_regs.status_overflow_state]
  reconnect [$flop findITerm Q] $state
}

# Take the reset of the nearest register-file flop whose reset net has room
# under the Liberty fanout limit of 8
set reset NULL
set best_distance inf
lassign [centre $flop] flop_x flop_y
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || ![logic_net $net] || [llength [net_loads $net]] >= 8} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
  if {$distance < $best_distance} {
    set reset $net
    set best_distance $distance
  }
}
if {$reset eq "NULL"} {
  error "eco: no reset net of the register file has room for another flop"
}
puts "eco: flag reset from [$reset getName], driven by [pin_name [net_driver $reset]]"

# Build next = drop | (flag & ~strobe) from two inverters and two NOR gates
set point [centre $flop]
set invert_state [take_spare sg13g2_inv_1 $point]
set hold_gate [take_spare sg13g2_nor2_1 $point]
set set_gate [take_spare sg13g2_nor2_1 $point]
set invert_next [take_spare sg13g2_inv_1 $point]

reconnect [$invert_state findITerm A] $state
set state_n [new_net u_regs.status_overflow_n]
reconnect [$invert_state findITerm Y] $state_n

reconnect [$hold_gate findITerm A] $state_n
reconnect [$hold_gate findITerm B] $strobe
set kept [new_net u_regs.status_overflow_kept]
reconnect [$hold_gate findITerm Y] $kept

reconnect [$set_gate findITerm A] $drop
reconnect [$set_gate findITerm B] $kept
set next_n [new_net u_regs.status_overflow_next_n]
reconnect [$set_gate findITerm Y] $next_n

reconnect [$invert_next findITerm A] $next_n
set next [new_net u_regs.status_overflow_next]
reconnect [$invert_next findITerm Y] $next

# Close the loop through the flop and hand STATUS bit 2 to its output
reconnect [$flop findITerm D] $next
reconnect [$flop findITerm RESET_B] $reset
move_loads $status_bit $state

eco_finish overflow_flag
