# Smoke test of flow/eco_vt.tcl on an unrouted database: read_spef is
# replaced by the placement estimate, so the figures are not those of a
# routed design; the code paths run. Run from the project root with the
# environment of flow/route.mk's eco_vt_run (ECO_VT_SPEF is not read):
#   ECO_VT_MODE=... ECO_VT_CORNERS=... <other ECO_VT_* as route.mk sets them> \
#   openroad -no_init -exit runs/probes/eco_vt_smoke/smoke.tcl
# Note: with estimated parasitics a swap re-estimates the cell's nets, so a
# swap that is set back need not restore the timing (seen in the clock leaf
# step: setup WNS -26.1 to -40.4 ps after set-backs); write_spef.tcl avoids it.
rename read_spef ::smoke_read_spef
proc read_spef {args} {
  if {![info exists ::smoke_est]} {
    estimate_parasitics -placement
    set ::smoke_est 1
  }
}
source flow/eco_vt.tcl
