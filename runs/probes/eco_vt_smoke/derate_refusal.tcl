# Probe: flow/eco_vt.tcl's sdc_late_derate reads 1.05 from constraints/func.sdc
# and refuses a copy without its late net derate line. Run from the project
# root: tclsh runs/probes/eco_vt_smoke/derate_refusal.tcl
set text [read [open flow/eco_vt.tcl]]
regexp {proc sdc_late_derate \{sdc\} \{.*?\n\}\n} $text procdef
eval $procdef
puts "good: [sdc_late_derate constraints/func.sdc]"
set fh [open /tmp/bad.sdc w]
foreach line [split [read [open constraints/func.sdc]] "\n"] {
  if {[string match "set_timing_derate -late -net_delay*" $line]} continue
  puts $fh $line
}
close $fh
if {[catch {sdc_late_derate /tmp/bad.sdc} msg]} { puts "bad: $msg" } else { puts "bad: not refused" }
