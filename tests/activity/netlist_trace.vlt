`verilator_config
// toggles of the netlists alone, each level in a scope of its own
tracing_off -file "*/rtl/*"
tracing_off -file "*/models/*"
tracing_off -file "*/tests/*"
tracing_off -file "*/cells.v"
no_inline -module "hif_top"
no_inline -module "hif_partition"
