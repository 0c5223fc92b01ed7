source flow/common.tcl

# PARASITICS
# The kit has a single rule set, so each corner's session extracts the same model, with the
# corner's own cell views loaded.
read_views $::env(CORNER)
read_db $stage_dir/final.odb
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(VIEW_OUT)
