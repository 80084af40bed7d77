# Extraction with a SPEF per corner

# The rules file holds one nominal corner. The slow and fast corners take
# its capacitance times 1.12 and 0.88, as sign-off does, and typ takes it
# as it is. Extraction drops the router's patches from the database in
# memory, so nothing may be written to the database after this.
proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef ${stem}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${stem}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef ${stem}_fast.spef
}
