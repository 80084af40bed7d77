# Diodes at the SRAM edges

# Return 1 where the net holds a diode of the given master within reach
# of a point in database units
proc diode_near {net master x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Put a diode on a net at a point in database units, unless one is near
proc add_diode {net master x y reach} {
  if {[diode_near $net $master $x $y $reach]} {
    return 0
  }
  set block [ord::get_db_block]
  set name macro_diode_$::macro_diode_count
  incr ::macro_diode_count
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$diode getMaster] getWidth]
  $diode setLocation [expr {$x - $width / 2}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return 1
}

# Protect the nets that cross an SRAM edge. The antenna check of the
# router sees a macro only through its LEF, while the SRAM's own wires
# behind a pin reach about 40% of the kit's ratio. Each SRAM input gets a
# diode just outside the halo at its pin, and each gate that an SRAM
# output drives gets one beside it, so that both join the net on the
# lowest metal. The caller legalizes the new cells and connects their
# supplies. Returns the number of diodes added.
proc protect_macro_nets {master halo row_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(($halo + 3.0 * $row_height) * $dbu)}]
  set near [expr {round(3.0 * $row_height * $dbu)}]
  if {![info exists ::macro_diode_count]} {
    set ::macro_diode_count 0
    foreach inst [$block getInsts] {
      if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $::macro_diode_count} {
        set ::macro_diode_count [expr {$number + 1}]
      }
    }
  }
  set inputs 0
  set loads 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y

      # Place an input's diode past the halo, on the side of its pin
      if {[$iterm getIoType] eq "INPUT"} {
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set y [expr {[$box yMin] - round(($halo + $row_height) * $dbu)}]
        } else {
          set y [expr {[$box yMax] + round($halo * $dbu)}]
        }
        incr inputs [add_diode $net $master $x $y $reach]
        continue
      }

      # Place a diode beside each gate that an output drives
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock] ||
            [[$load_inst getMaster] getName] eq $master} {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        set load_box [$load_inst getBBox]
        incr loads [add_diode $net $master $load_x [$load_box yMin] $near]
      }
    }
  }
  puts "diodes: $inputs at SRAM inputs, $loads beside gates that SRAM outputs drive"
  return [expr {$inputs + $loads}]
}
