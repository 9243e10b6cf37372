foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
read_db $::env(DESIGN)

# typical parasitics, extracted once and shared by both windows
if {![file exists $::env(SPEF)]} {
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# one report for each window of the workload
foreach window $::env(WINDOWS) {
  read_saif -scope $::env(SCOPE) $::env(SAIF_DIR)/$window.saif
  set report $::env(REPORT_DIR)/$window.rpt
  report_activity_annotation > $report
  report_power >> $report
}
