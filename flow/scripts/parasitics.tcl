# Extracted parasitics at the sign-off's corners
#
# One extraction with the platform's rules gives the nominal SPEF. The slow
# corner takes its capacitance 12% higher and the fast one 12% lower, as the
# sign-off's extraction does, by the SPEF's capacitance unit alone.

proc write_corner_spefs {prefix} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
  }
}

proc read_corner_spefs {prefix} {
  foreach corner $::corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
