# Final views: filler, database, DEF and netlist, then the GDS
source $::env(FLOW_DIR)/lib.tcl
read_stage rebuffer
set block [ord::get_db_block]
set out $::env(STAGE_DIR)

# Filler in every gap. Only the plain filler cells go in after
# routing, because the decap cells can break spacing to routed wires.
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# Views from the routed database, before any parasitic extraction,
# which would drop the router's patches from it
write_stage
write_def $out/$design_name.def

# Filler and tap cells hold no logic and stay out of the netlist
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/$design_name.v

# GDS from the DEF and the kit's cell layouts. The SRAM macros have no
# layout in the kit and stay empty, as black boxes.
if {![info exists ::env(PYTHON_EXE)] || $::env(PYTHON_EXE) eq ""} {
  error "PYTHON_EXE must name a Python that has the klayout module"
}
set arguments [list --def $out/$design_name.def --top $design_name \
  --tech $platform_dir/KLayout/asap7.lyt --lef $tech_lef --out $out/$design_name.gds \
  --empty [join $macro_masters |]]
foreach lef [concat $cell_lefs $macro_lefs] {
  lappend arguments --lef $lef
}
foreach vt $vt_tags {
  lappend arguments --gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/stream_gds.py {*}$arguments >@ stdout 2>@ stderr
