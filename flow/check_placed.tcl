# Placed design against its constraints: endpoints, macros and supplies

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# Every name in the SDC must match. The log between the markers is searched
# for the timer's warnings by the make rule.
puts "CHECK SDC BEGIN"
read_sdc $::env(SDC_FILE)
puts "CHECK SDC END"

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

# Unconstrained endpoints, unclocked registers and clocks without a master.
# A forwarded clock leaves on a port that has no data check, so the clock
# source ports are set apart from the endpoint list.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report $::env(CHECK_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set handle [open $report]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set gaps 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {$name in $clock_ports} {
    puts "clock port $name has no data check"
    continue
  }
  puts "constraint gap: $name"
  incr gaps
}
if {$gaps > 0} {
  fail "$gaps endpoints or clock pins are unconstrained, see $report"
}

# Macros inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# Every supply pin of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are not connected"
}

# The core grid reaches every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

puts "CHECK placed design: $failures failures"
if {$failures > 0} {
  exit 1
}
