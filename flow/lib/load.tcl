# Views, databases and constraints

# Read LEF and Liberty of every corner
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the SDC and stop on any name that matches nothing. OpenSTA only warns
# about those, and a missed constraint would go on silently through placement.
proc read_constraints {} {
  foreach sdc $::sdc_files {
    puts "flow: reading $sdc"
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      error "flow: $sdc failed: $message"
    }
    set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
    if {[llength $misses] > 0} {
      error "flow: $sdc names objects that do not exist:\n[join $misses \n]"
    }
  }
}

# Open the database of a stage with its views, RC and constraints
proc open_stage {name} {
  read_views
  read_db $::build_dir/$name.odb
  source $::rc_script
  read_constraints
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "flow: wrote $::build_dir/$name.odb"
}

# Snap a coordinate in microns down onto a pitch from an origin
proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Find the eight SRAMs by master and name, keyed line0 to hist1
proc sram_instances {} {
  set kinds {
    RM_IHPSG13_2P_256x32_c2_bm_bist line
    RM_IHPSG13_1P_512x32_c2_bm_bist dots
    RM_IHPSG13_2P_512x32_c2_bm_bist hist
  }
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kinds $master] &&
        [regexp "([dict get $kinds $master]\\d)\\." [$inst getName] -> key]} {
      dict set srams $key $inst
    }
  }
  foreach key [dict keys $::sram_orientation] {
    if {![dict exists $srams $key]} {
      error "flow: no SRAM found for $key"
    }
  }
  return $srams
}

# Area in um2 of the standard cells, or of the SRAMs
proc placed_area {{macros 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] == $macros} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  return $area
}
