proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

set top [env_or SYNTH_TOP hif_partition]
set out [env_or SYNTH_OUT build/$top]
file mkdir $out
set_thread_count [env_or SYNTH_THREADS 4]

# libraries
# The cell libraries come first because the first file sets the time unit
# (ps); the fakeram views are in ns and go last.
foreach lib $::env(STD_LIBS) {
  read_liberty $lib
}
foreach lib [env_or MACRO_LIBS ""] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# sources
read_rtl -top $top
foreach box [env_or SYNTH_BLACKBOXES ""] {
  read_rtl -blackbox $box
}
read_rtl {*}$::env(SYNTH_FILES)

# Units stay modules, so that every cell carries its unit's path, while
# logic is still optimized across their borders.
set_keep_hierarchy -all -across

# registers
# Equivalence and the RTL check pair registers by name, so no register may
# be merged, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
# They source the sign-off helper, which lies outside the project.
set sdc [env_or SYNTH_SDC ""]
if {$sdc ne ""} {
  read_sdc -read_dir [env_or SDC_HELPER_DIR [file dirname $sdc]] $sdc
}

# vt mix
# A weight on power prices leakage, so synthesis leaves SLVT to the layout's
# repair and the share stays far under the 35% limit. Clock gates come from
# the RTL alone.
set_clock_gating -off
synthesize -effort high -power 1 -stages $out/synth_stages

write_netlist -flat -paths $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_cell_usage -flat > $out/synth_cells_flat.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
