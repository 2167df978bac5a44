# SPEF of the placement estimate at SS, so that flow/eco_vt.tcl runs as in
# the flow (read_spef) on an unrouted database. Run from the project root:
#   LIBS_SS="<SS list of flow/route.mk>" ODB=<database> SPEF=<output> \
#   openroad -no_init -exit runs/probes/eco_vt_smoke/write_spef.tcl
# then, with the database and the SPEF as <folder>/eco/okabena_flr.odb and
# <folder>/eco/okabena_flr.spef:
#   make ROUTE_BUILD=<folder> -o <folder>/eco/okabena_flr.odb \
#     -o <folder>/eco/okabena_flr.spef <folder>/eco/okabena_flr_vt.odb
define_corners ss
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
read_db $::env(ODB)
# names as flow/eco_vt.tcl makes them before it reads the SPEF
source flow/rename_brackets.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement -spef_file $::env(SPEF)
