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

# The SRAMs' own worst paths, read and write, which may lie beyond the
# worst endpoints above.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set sram_file [open $build/worst_sram_paths.txt w]
foreach {kind option} {read -from write -to} {
    set path [lindex [find_timing_paths -path_delay max $option $macros -group_path_count 1] 0]
    if {$path eq ""} {
        error "no SRAM $kind path"
    }
    puts $sram_file [format "SRAM %-5s worst slack %s ps, %s -> %s" $kind \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $sram_file
