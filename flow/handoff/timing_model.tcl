source flow/common.tcl

set corner $::env(CORNER)

# TIMING MODEL
# One corner a session. The model would count the clock port's driving cell into every arc, so
# the constraints are read without any driving cell.
read_views $corner
read_db $stage_dir/final.odb
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
extract_for_timing $::env(PLATFORM)/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $::env(VIEW_OUT)
