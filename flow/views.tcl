read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

switch $::env(VIEW) {
  lib {
    write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(OUT)
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    write_sdc [file rootname $::env(OUT)].sdc
  }
}
