# Cell count of a database against the planned size, and the SLVT share.
# Planned: about 108,000 cells of the synthesized netlist at NUM_VF = 32
# (issue 11; the first plan of 48,000 was wrong by 2.25 x).
# Usage: DESIGN_DB=x.odb openroad -exit scripts/cell_count.tcl

set planned 108000
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

set macros 0
set cells 0
set buffers 0
set ties 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set name [$master getName]
    incr cells
    if {[string match BUF* $name] || [string match HB* $name]} {
        incr buffers
    }
    if {[string match TIE* $name]} {
        incr ties
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    error "no standard cells in $::env(DESIGN_DB)"
}

set logic [expr {$cells - $buffers - $ties}]
puts [format "cells %d (macros %d)" $cells $macros]
puts [format "cells %.2f of the planned %d" [expr {double($cells) / $planned}] $planned]
puts [format "logic_cells %d (buffers %d, ties %d)" $logic $buffers $ties]
puts [format "slvt_share %.1f%% (%d cells, limit 28%%)" [expr {100.0 * $slvt / $cells}] $slvt]
