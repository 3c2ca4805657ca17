# EXTRACTION
# Extraction runs in a session of its own and never writes the database, because it drops the
# router's patches from the wires it reads. One extraction serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$extract_stage.spef.part
file rename -force $build_dir/$extract_stage.spef.part $build_dir/$extract_stage.spef
dict for {corner tag} $corners {
  read_spef -corner $corner $build_dir/$extract_stage.spef
}
