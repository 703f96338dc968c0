# the layout tool's routed repair, with the stage's rounds and margins
set routed_options [list -rounds $::routed_rounds -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {!$::routed_design_repair} {
  lappend routed_options -skip_design
}
repair_routed_timing {*}$routed_options
