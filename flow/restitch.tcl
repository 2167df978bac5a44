# SCAN CHAINS STITCHED AGAIN AFTER THE TREE
# Sourced by flow/cts.tcl once the tree is built (CTS_RESTITCH, default 1).
# Reads the chain list of flow/scan.tcl (restitch_input), reorders each
# chain so that a link stays within one clock branch (one clock gate, or
# the trunk, or a strip's chain) and between flops whose clocks arrive
# together, reconnects the SI pins and writes the new list to
# restitch_output (the tree stage's cts/chains.tsv, which scan_flush reads).
#
# Kept from flow/scan.tcl: every chain keeps its flops (so its length, its
# domain and the split between domains), its first flop (the one on the
# scan_in port's net) and its last flop (the one that drives scan_out). No
# chain therefore ends on a synchronizer's first stage, none mixes domains,
# and no lockup latch is needed, as before.
#
# Why: flow/scan.tcl stitches by place before the tree exists. In r4 a link
# often joined flops of different gated branches whose clocks differed by
# up to 77 ps at FF; hold repair then put 13,803 buffers after the tree and
# 3,374 on the global route.

# A link between two branches, or between arrivals (ps, this session) apart
# by more than restitch_skew, costs restitch_penalty (um) more.
# restitch_report_skew: the figure printed.
set restitch_skew 10.0
set restitch_penalty 40.0
set restitch_report_skew 20.0

# The branch of a clock net: walk up through buffers and inverters to the
# first clock gate (its name) or to the last net below a cell of any other
# kind (that net's name).
proc clock_branch {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} { return [$driver getName] }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [$net getName] }
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL"} { return [$net getName] }
    # The net right below the mux names an ungated branch.
    set up_driver ""
    foreach iterm [$above getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set up_driver [$iterm getInst] }
    }
    if {$up_driver eq "" || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$up_driver getMaster] getName]]} {
      return [$net getName]
    }
    set net $above
  }
  return ""
}

proc restitch_chains {restitch_input restitch_output} {
  set block [ord::get_db_block]

  # CHAIN LIST
  set handle [open $restitch_input]
  gets $handle header
  array set chain_flops {}
  array set chain_domain {}
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] chain order flop dom
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} { error "RESTITCH: flop $flop of chain $chain not in the database" }
    lappend chain_flops($chain) [list $order $inst]
    if {[info exists chain_domain($chain)] && $chain_domain($chain) ne $dom} {
      error "RESTITCH: chain $chain mixes domains in $restitch_input"
    }
    set chain_domain($chain) $dom
  }
  close $handle

  # CLOCK ARRIVALS
  # Late arrival of the rising edge at each chained flop's CLK in this
  # session (the tree stage's placement estimate). A flop without one
  # (1e30 from the timer) counts as apart from every other.
  array set arrival {}
  foreach chain [array names chain_flops] {
    foreach item $chain_flops($chain) {
      set inst [lindex $item 1]
      set value [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if {$value eq "" || abs($value) > 1e6} { set value 1e9 }
      set arrival($inst) $value
    }
  }
  set skew $::restitch_skew
  set penalty [ord::microns_to_dbu $::restitch_penalty]

  # BRANCHES
  # A flop's branch: the first clock gate above its CLK pin, through
  # buffers; for an ungated flop the net that the first buffer below the
  # clock mux drives (the trunk or a strip's chain). Gated branches hang on
  # the builder's macro tree, whose estimate at SS on placement parasitics
  # says nothing of the global route at FF: in r4 the worst SI hold link
  # (-130.8 ps at FF on the guides) ran from a g_queue flop behind _186542_
  # at 201.5 ps to an ungated flop at 353.1 ps.
  array set branch {}
  foreach chain [array names chain_flops] {
    foreach item $chain_flops($chain) {
      set inst [lindex $item 1]
      set branch($inst) [clock_branch [[$inst findITerm CLK] getNet]]
    }
  }

  set out [open $restitch_output w]
  puts $out "chain\torder\tflop\tdomain"
  set before_branch 0
  set after_branch 0
  set before_apart 0
  set after_apart 0
  set before_cross 0
  set after_cross 0
  set before_wire 0
  set after_wire 0
  set links 0
  foreach chain [lsort -integer [array names chain_flops]] {
    set flops {}
    foreach item [lsort -integer -index 0 $chain_flops($chain)] {
      lappend flops [lindex $item 1]
    }
    set count [llength $flops]
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # ORDER
    # From the first flop, the chain goes each time to the flop not yet
    # stitched at the least cost: the Manhattan distance between cell
    # origins, plus restitch_penalty when the two flops lie on different
    # branches or their clock arrivals (the session's estimate) differ by
    # more than restitch_skew. Flops of one branch that arrive together mix
    # freely, so the links stay short; a link to another branch is taken
    # only where no flop of the same branch is within restitch_penalty. The
    # last flop is kept for the end.
    set left {}
    foreach inst $flops {
      if {$inst eq $first || $inst eq $last} continue
      lassign [$inst getLocation] x y
      lappend left [list $inst $x $y $arrival($inst) $branch($inst)]
    }
    lassign [$first getLocation] hx hy
    set ha $arrival($first)
    set hb $branch($first)
    set order [list $first]
    while {[llength $left] > 0} {
      set best 0
      set best_cost 1e18
      set i 0
      foreach member $left {
        lassign $member inst x y a b
        set cost [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$b ne $hb || abs($a - $ha) > $skew} { set cost [expr {$cost + $penalty}] }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $i
        }
        incr i
      }
      lassign [lindex $left $best] inst hx hy ha hb
      lappend order $inst
      set left [lreplace $left $best $best]
    }
    if {$last ne $first} { lappend order $last }
    if {[llength $order] != $count || [llength [lsort -unique $order]] != $count} {
      error "RESTITCH: chain $chain has [llength $order] flops in the new order, $count in the old"
    }

    # FIGURES: links between different clock nets, and link length.
    foreach {sequence kind} [list $flops before $order after] {
      set previous ""
      foreach inst $sequence {
        if {$previous ne ""} {
          set a [[$previous findITerm CLK] getNet]
          set b [[$inst findITerm CLK] getNet]
          if {$a ne $b} { incr ${kind}_cross }
          if {abs($arrival($inst) - $arrival($previous)) > $::restitch_report_skew} { incr ${kind}_apart }
          if {$branch($inst) ne $branch($previous)} { incr ${kind}_branch }
          set pa [$previous getLocation]
          set pb [$inst getLocation]
          set length [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
          set ${kind}_wire [expr {[set ${kind}_wire] + $length}]
        }
        set previous $inst
      }
    }
    set links [expr {$links + $count - 1}]

    # STITCH
    # The first flop keeps its SI (the scan_in port's net) and the last its
    # QN (scan_out). Every other SI moves to its new predecessor's QN net.
    set previous $first
    set position 1
    puts $out "$chain\t$position\t[$first getName]\t$chain_domain($chain)"
    foreach inst [lrange $order 1 end] {
      incr position
      set source [[$previous findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_relink_[$previous getId]"]
        [$previous findITerm QN] connect $source
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
      }
      puts $out "$chain\t$position\t[$inst getName]\t$chain_domain($chain)"
      set previous $inst
    }
  }
  close $out

  # DEAD BUFFERS
  # flow/scan.tcl's repair_design buffered long links; a buffer that now
  # drives nothing is removed (again until none is left).
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { incr loads }
      }
      if {$loads > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }

  puts [format "RESTITCH: links across branches %d before, %d after" $before_branch $after_branch]
  puts [format "RESTITCH: %d links; across clock nets %d before, %d after; arrivals more than %.0f ps apart %d before, %d after; link length %.0f um before, %.0f um after; %d dead link buffers removed" \
    $links $before_cross $after_cross $::restitch_report_skew $before_apart $after_apart [expr {$before_wire / 1000.0}] [expr {$after_wire / 1000.0}] $removed]
  return [list $links $before_cross $after_cross $before_apart $after_apart $before_wire $after_wire $removed $before_branch $after_branch]
}
