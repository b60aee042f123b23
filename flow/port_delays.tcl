# Seed port lag, hit_busy arrival and pad delays of the final layout, one corner a session

set corner $::env(CORNER)
set spef [file join $::env(SPEF_DIR) $corner.spef]
if { ![file readable $spef] } {
  puts "Error: no parasitics of corner $corner, $spef is missing"
  exit 1
}

# Libraries of one corner
set family [lindex [split $corner _] 0]
foreach lib $::env(LIB_FILES) {
  if { ![string match "*_${family}_*" [file tail $lib]] } {
    puts "Error: library [file tail $lib] is not of corner $corner"
    exit 1
  }
  read_liberty $lib
}

# Layout
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $::env(DEF)

# Constraints and parasitics, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

proc all {iterator} {
  set found {}
  while { [$iterator has_next] } {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc emit {args} {
  puts $::out [join $args " "]
}

# Pins on the other side of a pin's wires
proc neighbours {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge [concat [all [$vertex in_edge_iterator]] [all [$vertex out_edge_iterator]]] {
      if { [$edge role] ne "wire" } {
        continue
      }
      lappend found [expr {[$edge to_pin] eq $pin ? [$edge from_pin] : [$edge to_pin]}]
    }
  }
  return $found
}

proc is_pad {pin} {
  expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad]}
}

# Worst arrival at a pin for one edge and side, empty where none arrives
proc arrival {pin edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if { $path eq "NULL" } {
    return ""
  }
  return [$path arrival]
}

proc worst_end {port side} {
  set end [lindex [sta::find_timing_paths -path_delay $side -to $port] 0]
  if { $end eq "" || ![$end is_output_delay] } {
    error "no $side path ends at [get_full_name $port]"
  }
  return $end
}

set out [open $::env(PORT_OUT) w]
emit corner $corner

# The pads' core-side nets must carry parasitics, or their delays would be
# taken without wire load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# Pad of every signal port
set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
emit ports [llength $ports]
set pads {}
foreach name $ports {
  set port_pin [sta::get_port_pin [get_ports $name]]
  set outer [lsearch -inline -all [lmap pin [neighbours $port_pin] { expr {[is_pad $pin] ? $pin : ""} }] ?*]
  if { [llength $outer] != 1 } {
    error "port $name meets [llength $outer] pads"
  }
  set core_direction [expr {[get_property $outer direction] eq "output" ? "input" : "output"}]
  set inner [lsearch -inline -all [lmap pin [get_pins -of_objects [$outer instance]] {
    expr {[get_property $pin direction] eq $core_direction ? $pin : ""}
  }] ?*]
  if { [llength $inner] != 1 } {
    error "pad of $name has [llength $inner] core-side pins"
  }
  if { [get_property $outer direction] eq "output" } {
    set driver [lsearch -inline -all [lmap pin [neighbours $inner] {
      expr {[get_property $pin direction] eq "output" ? $pin : ""}
    }] ?*]
    set checked [lmap pin $driver { get_full_name $pin }]
    dict set pads $name [list out $inner $outer]
  } else {
    set checked [list [get_full_name $inner]]
    dict set pads $name [list in $outer $inner]
  }
  foreach pin $checked {
    if { [dict exists $unannotated [string map {\\ {}} $pin]] } {
      error "the net of $pin has no parasitics in $spef"
    }
  }
}

# Seed port against the forwarded clock. The timer gives the capturing edge
# by its time in the waveform, which is that of the launching edge, so every
# time counts from the launching edge. The credit is the clock reconvergence
# pessimism that a check removes on the common part of the two clock paths.
set seed_ports [lsort -dictionary [lmap port [get_ports {seed_data[*] seed_valid trigger_accept}] { get_full_name $port }]]
set seed {}
foreach name $seed_ports {
  foreach side {min max} {
    set end [worst_end [get_ports $name] $side]
    set edge [[$end target_clk_edge] time]
    dict set seed $name $side [list [$end data_arrival_time] [expr {$edge + [$end target_clk_delay]}] \
      [$end data_required_time] [$end slack]]
  }
}

# Link output, against hit_clk at its pin
foreach side {min max} {
  set end [worst_end [get_ports hit_busy] $side]
  set busy($side) [list [$end data_arrival_time] [$end slack]]
}
emit busy hit_busy [ns [lindex $busy(min) 0]] [ns [lindex $busy(max) 0]] [ns [lindex $busy(min) 1]] \
  [ns [lindex $busy(max) 1]]

# Pad delays, pin to pin at the pad. An input held by case analysis has
# no arrival and is reported as none.
dict for {name pad} $pads {
  lassign $pad direction from to
  set delays {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set start [arrival $from $edge $side]
      set finish [arrival $to $edge $side]
      if { $start eq "" || $finish eq "" } {
        lappend delays none
      } else {
        lappend delays [ns [expr {$finish - $start}]]
      }
    }
  }
  emit pad $name $direction [get_full_name [$from instance]] [get_property [$from instance] ref_name] {*}$delays
}

# Required times once more without the reconvergence credit
sta::set_crpr_enabled 0
foreach name $seed_ports {
  foreach side {min max} {
    set required [[worst_end [get_ports $name] $side] data_required_time]
    lassign [dict get $seed $name $side] arrival clock with_credit slack
    set credit [expr {$side eq "min" ? $required - $with_credit : $with_credit - $required}]
    dict set seed $name $side [list $arrival $clock $credit $slack]
  }
}
sta::set_crpr_enabled 1

foreach name $seed_ports {
  lassign [dict get $seed $name min] early clock_late hold_credit hold_slack
  lassign [dict get $seed $name max] late clock_early setup_credit setup_slack
  emit seed $name [ns $early] [ns $late] [ns $clock_late] [ns $clock_early] [ns $hold_credit] [ns $setup_credit] \
    [ns $hold_slack] [ns $setup_slack]
}

emit end
close $out
