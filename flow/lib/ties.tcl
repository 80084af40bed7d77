# Tie cell sharing

# Replace the synthesized tie cells of one master by fresh ones that drive
# at most fanout pins each. Pins are grouped in name order, which keeps the
# bits of one register together, and an SRAM's pins in order along its pin
# row, each group on one SRAM, so that placement puts every tie cell beside
# its loads. The SRAMs must be placed first. Only the tie cells that synthesis made are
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
          lassign [$iterm getAvgXY] found x y
          set order [expr {[[[$iterm getInst] getMaster] isBlock] ? [format %012d $x] : [[$iterm getMTerm] getName]}]
          lappend loads [list [[$iterm getInst] getName] $order $iterm]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  set loads [lsort -dictionary -index 0 [lsort -dictionary -index 1 $loads]]
  set count 0
  set size $fanout
  set group ""
  foreach load $loads {
    set inst [[lindex $load 2] getInst]
    set on_sram [[$inst getMaster] isBlock]
    if {$size == $fanout || ($on_sram && [lindex $load 0] ne $group) || (!$on_sram && $group ne "")} {
      set tie [odb::dbInst_create $block $master ${prefix}_$count]
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      [$tie findITerm $port_name] connect $net
      set size 0
      set group [expr {$on_sram ? [lindex $load 0] : ""}]
      incr count
    }
    [lindex $load 2] connect $net
    incr size
  }
  puts "ties: [llength $loads] pins on $count $master_name cells"
}
