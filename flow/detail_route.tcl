# Detailed route of lugano_mig

source flow/setup.tcl
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# last iteration from make
set last_iteration [expr {[info exists ::env(ROUTE_LAST_ITERATION)] ? $::env(ROUTE_LAST_ITERATION) : 64}]
detailed_route \
    -output_drc $build_dir/5_2_route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter $last_iteration -verbose 1
check_antennas -report_file $build_dir/5_2_antennas.rpt

# every net routed
if {![design_is_routed]} {
    utl::error FLW 301 "nets are left unrouted after detailed route"
}
report_design_area
write_db $build_dir/5_2_route.odb
