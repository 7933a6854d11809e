# =====================================================================
# worst_paths.tcl
# Worst setup paths of a routed level
# =====================================================================

# Run at the final stage with SPEF_NAME naming parasitics in the build
# folder, so that the paths are timed as sign-off times them.
source flow/open.tcl
read_spef $build/$::env(SPEF_NAME)

report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
    -format summary > $build/worst_paths.txt
report_checks -path_delay min -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
    -format summary > $build/worst_hold_paths.txt
