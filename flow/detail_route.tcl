# Detailed route of lugano_mig

source flow/setup.tcl
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The pass count is bounded so that the stage always ends with a database.
# The first passes rip up every net and took over an hour each at 8 threads
# (R06), and the later passes only work round the remaining violations.
detailed_route \
    -output_drc $build_dir/5_2_route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter 16 -verbose 1
check_antennas -report_file $build_dir/5_2_antennas.rpt

# Every net must be routed before the fill.
if {![design_is_routed]} {
    utl::error FLW 301 "nets are left unrouted after detailed route"
}
report_design_area
write_db $build_dir/5_2_route.odb
