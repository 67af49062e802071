# Fill and final database of lugano_mig

source flow/setup.tcl
read_db $build_dir/5_2_route.odb

# Fill
# Only the plain fillers go in. Decap cells carry M1 shapes that could
# break spacing to wires that are already routed. A gap beside an SLVT
# cell needs an SLVT filler, whose implant matches.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area

write_db $build_dir/5_3_fill.odb
