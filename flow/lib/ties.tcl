# Tie cell sharing

# Replace the synthesized tie cells of one master by fresh ones that drive
# at most fanout pins each. Pins are grouped in name order, which keeps the
# bits of one register or SRAM port together, so that placement puts every
# tie cell beside its loads. Only the tie cells that synthesis made are
# replaced. Those that the RTL instantiates by name feed revision B's
# rewiring, and those that drive a port are left as they are.
proc share_ties {master_name port_name fanout prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || ![regexp {^_\d+_$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $iterm]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  set loads [lsort -dictionary -index 0 [lsort -dictionary -index 1 $loads]]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set tie [odb::dbInst_create $block $master ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    [$tie findITerm $port_name] connect $net
    foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
      [lindex $load 2] connect $net
    }
    incr count
  }
  puts "ties: [llength $loads] pins on $count $master_name cells"
}
