# Bad input for flow/eco_patch_reset.tcl's partly-mended check (run rel7).
# Puts the asynchronous reset of u_clkrst.pll_divider[0] back onto u_ref_reset's
# output net on the patched database; the patch must then stop.
# openroad -no_init -exit runs/rel7_excerpts/patch_bad_input.tcl
read_db /var/cache/okabena/patch4_test/patched.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [regexp {^u_clkrst\.pll_divider\\?\[0\\?\]\$} [$inst getName]]} { set f $inst }
}
set it [$f findITerm RESETN]
$it disconnect
$it connect [$block findNet _022112_]
write_db /var/cache/okabena/patch4_mended/bad.odb
