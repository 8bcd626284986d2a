# ----------------------------------------------------------------------
# clock_rule.tcl    Routing rule of the clock nets
# ----------------------------------------------------------------------

# Every net of the clock trees, from the clock ports through buffers,
# inverters and clock gates to the register and macro clock pins, is
# routed at twice the spacing of M4 to M7 (Annex-SDD specification,
# section 16.2). M1 to M3 keep their own spacing, because the clock pins
# are on M1 and the short access wires there have no room for it.
create_ndr -name clock_spaced -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1} -width *1

# The nets named by CLOCK_TRUNK_NETS run on M6 and M7 at 0.16 um, the
# next width that the kit's width table allows, with the 0.072 um that a
# wide wire must keep. Their resistance falls to a fifth, and with it the
# delay that coupling adds or takes on the long trunk wires ahead of the
# registers, which the crosstalk bound counts as skew.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M5 *2 M6:M7 0.072 M8:M9 *1} -width {M1:M5 *1 M6:M7 0.16 M8:M9 *1}
set trunk_pattern [expr {[info exists ::env(CLOCK_TRUNK_NETS)] ? $::env(CLOCK_TRUNK_NETS) : {^$}}]

set block [ord::get_db_block]
set keep_cells [expr {[info exists ::env(CLOCK_RULE_KEEP)] ? $::env(CLOCK_RULE_KEEP) : {^$}}]

proc clock_rule_is_tree_cell {inst} {
  regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]
}

# Nets of the trees, walked from each clock port
set spaced_nets {}
set queue {}
foreach port $::env(CLOCK_RULE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 741 "clock rule: no net on port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $spaced_nets [$net getName]]} continue
  dict set spaced_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![clock_rule_is_tree_cell $inst]} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# Nets on the cells named by CLOCK_RULE_KEEP keep the default rule. The
# walk goes on through them.
set kept 0
foreach inst [$block getInsts] {
  if {![regexp $keep_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $spaced_nets [$net getName]]} continue
    dict unset spaced_nets [$net getName]
    incr kept
  }
}

# The tree builder's rule on its root nets is the same spacing on every
# layer, so it is replaced too.
set trunk_count 0
dict for {name net} $spaced_nets {
  if {[regexp $trunk_pattern $name]} {
    assign_ndr -ndr clock_trunk -net $name
    incr trunk_count
  } else {
    assign_ndr -ndr clock_spaced -net $name
  }
}
utl::info FLW 743 "clock rule: $trunk_count trunk nets at 0.16 um on M6 and M7"
utl::info FLW 742 "clock rule: [dict size $spaced_nets] clock nets at double spacing on M4 to M7,\
  $kept left at the default"
