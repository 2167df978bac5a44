# Probe: worst setup paths at SS (scan_en 0) of a database with a SPEF, as the
# func session of flow/eco.tcl reads them on entry. Run from the project root:
#   LIBS="<SS Liberty list of flow/route.mk>" ODB=build/eco/okabena_flr_shift.odb \
#   SPEF=build/route/okabena_flr.spef openroad -no_init -exit runs/probes/eco_entry.tcl
define_corners ss
foreach lib $::env(LIBS) { read_liberty -corner ss $lib }
read_db $::env(ODB)
source flow/rename_brackets.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef -corner ss $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {cap slew fanout} -digits 1
report_wns
report_tns
