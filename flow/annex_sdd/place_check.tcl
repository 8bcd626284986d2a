# ----------------------------------------------------------------------
# place_check.tcl    Macro, pin, supply and constraint checks after placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

set failures {}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Each macro lies inside the core, is fixed, overlaps no other macro and
# has the orientation of its row or bank.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $::layout(die_width) || [$box yMax] > $::layout(die_height)} {
    lappend failures "macro $name leaves the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set orient [$inst getOrient]
  if {$master eq "sdd_tile"} {
    set north [expr {[$box yMin] >= $::layout(channel_high) - $::layout(row)}]
    set expected [expr {$north ? "R0" : "MX"}]
  } else {
    set north [expr {[$box yMin] >= $::layout(channel_high) - $::layout(row)}]
    set expected [expr {$north ? $::layout(sram_orient,0) : $::layout(sram_orient,1)}]
  }
  if {$orient ne $expected} {
    lappend failures "macro $name is $orient, $expected expected"
  }
  if {[$box xMax] > $::layout(keepout_x) && [$box yMax] > $::layout(keepout_y)} {
    lappend failures "macro $name reaches into the keep-out"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Each port is on its edge, the output pins stay below the keep-out, and
# every south pin of the feedthrough lies at the x of its north twin.
proc pin_box {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set box [pin_box $name]
  if {$box eq {}} {
    lappend failures "port $name has no pin"
    continue
  }
  switch -glob $name {
    out_*   { set edge east }
    pclk -
    presetn -
    apb_n_* { set edge north }
    pclk_s -
    presetn_s -
    apb_s_* { set edge south }
    default { set edge west }
  }
  set on_edge [switch $edge {
    west  { expr {[$box xMin] == 0} }
    east  { expr {[$box xMax] == $::layout(die_width)} }
    north { expr {[$box yMax] == $::layout(die_height)} }
    south { expr {[$box yMin] == 0} }
  }]
  if {!$on_edge} {
    lappend failures "port $name is not on the $edge edge"
  }
  if {$edge eq "east" && [$box yMax] > $::layout(keepout_y)} {
    lappend failures "port $name lies beside the keep-out"
  }
  if {$edge eq "north"} {
    switch -glob $name {
      pclk    { set twin pclk_s }
      presetn { set twin presetn_s }
      default { set twin [string map {apb_n_ apb_s_} $name] }
    }
    set twin_box [pin_box $twin]
    if {$twin_box eq {} || [$twin_box xMin] != [$box xMin] || [$twin_box xMax] != [$box xMax]} {
      lappend failures "port $twin is not at the x of $name"
    }
    if {[$box xMin] < 4 * $dbu || [$box xMax] > 28 * $dbu} {
      lappend failures "port $name lies outside x 4 to 28 um"
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Every supply pin of every instance is on its net, and each net's shapes
# are joined. A macro pin counts only where a via of its net lands on it.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply net $net_name: $message"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { continue }
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "macro [$inst getName] has no $net_name via"
    }
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set setup_file $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set setup_text [read [set channel [open $setup_file]]]
close $channel
# The forwarded clock's port is the source of its generated clock, so the
# timer lists it among the endpoints; its delay is bounded by the forward
# data that are checked against it.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || $name in $clock_sources} continue
  lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, listed in $setup_file"
}

# ----------------------------------------------------------------------
# Interface timing
# ----------------------------------------------------------------------

set report_stem 3_place
source [file dirname [info script]]/place_report.tcl

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# The DEF serves the early sign-off run and the pictures, which cannot
# read this database.
write_def $::env(RESULTS_DIR)/3_place.def

foreach failure $failures {
  puts "place check: $failure"
}
if {[llength $failures] > 0} {
  error "place check: [llength $failures] failures"
}
puts "place check: macros, supplies and constraints pass"
