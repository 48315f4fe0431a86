# Functional mode for the block's timing views (ps, fF)

# write_timing_model counts the clock pins' driving cells into every arc
# of the model, so the functional constraints are read here without
# them. The top's own clock drivers take their place. The data inputs
# keep their BUFx2, so that the setup and hold values are taken with the
# input edge the block was signed off with; flow/views.tcl measures them
# from the driver's output.
# set_load is off. The tool sets port loads aside while it runs, but on
# the SPEF nets the output delays it starts from keep the load, so its
# clock-to-output tables would count the 3 or 5 fF twice once the top
# adds its own.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set kept [lmap port [lindex $args end] {
    expr {[get_full_name $port] in $data_inputs ? $port : [continue]}
  }]
  if {[llength $kept]} {
    views_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
rename set_load views_set_load
proc set_load {args} {}
source [file join [file dirname [file normalize [info script]]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
rename set_load {}
rename views_set_load set_load
