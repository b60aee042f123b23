# scan_en and rst_n in the capture mode, at one corner: worst setup and hold of
# scan_en at each kind of sink (scan flip-flop SCE, clock gate SCE, anything
# else apart), and the worst slack of rst_n's bound. Fails when a slack is
# negative, when no path leaves scan_en, or when a scan flip-flop or clock gate
# in the design is not among the timed sinks.
#
# Environment: ODB, SPEF (the sign-off command's extraction of that layout at
# CORNER), LIB_FILES, CORNER, SDC_FILE, PROJECT_ROOT.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source $::env(SDC_FILE)

set corner $::env(CORNER)
set failures 0
proc fail {message} {
  global corner failures
  puts "SCAN_EN $corner FAIL $message"
  incr failures
}

# Sinks that the design holds
set flops 0
set gates 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { [string match sg13g2_sdfrbp*_* $master] } { incr flops }
  if { [string match sg13g2_slgcp_* $master] } { incr gates }
}
puts "SCAN_EN $corner sinks in the design: $flops scan flip-flops, $gates clock gates"

foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $paths] == 0 } {
    fail "$check: no timed path from scan_en"
    continue
  }
  set worst [dict create]
  set count [dict create]
  set where [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      set kind "port"
    } else {
      set master [get_property [get_property $pin instance] ref_name]
      set lib_pin [get_property [get_property $pin liberty_port] name]
      if { [string match sg13g2_sdfrbp*_* $master] && $lib_pin eq "SCE" } {
        set kind "scan_flop_SCE"
      } elseif { [string match sg13g2_slgcp_* $master] && $lib_pin eq "SCE" } {
        set kind "clock_gate_SCE"
      } else {
        set kind "other_${master}_$lib_pin"
      }
    }
    set slack [get_property $path slack]
    dict incr count $kind
    if { ![dict exists $worst $kind] || $slack < [dict get $worst $kind] } {
      dict set worst $kind $slack
      dict set where $kind [get_full_name $pin]
    }
  }
  foreach kind [lsort [dict keys $worst]] {
    puts [format "SCAN_EN %s %s %s endpoints %d worst %.3f ns at %s" $corner $check $kind \
      [dict get $count $kind] [dict get $worst $kind] [dict get $where $kind]]
    if { [dict get $worst $kind] < 0 } {
      fail "$check of $kind: [format %.3f [dict get $worst $kind]] ns"
    }
  }
  foreach {kind expected} [list scan_flop_SCE $flops clock_gate_SCE $gates] {
    set timed [expr { [dict exists $count $kind] ? [dict get $count $kind] : 0 }]
    if { $timed != $expected } {
      fail "$check: $timed of $expected $kind pins timed from scan_en"
    }
  }
}

# rst_n: its bound from the pin, set_max_delay in the test constraints
set paths [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  fail "rst_n: no timed path"
} else {
  set path [lindex $paths 0]
  puts [format "RST_N %s bound worst %.3f ns at %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  if { [get_property $path slack] < 0 } {
    fail "rst_n bound: [format %.3f [get_property $path slack]] ns"
  }
}

if { $failures == 0 } {
  puts "SCAN_EN $corner PASS"
}
