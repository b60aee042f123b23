# Worst setup and hold slack by class of path, at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(DEF)] } {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
    read_lef $::env(PLATFORM_DIR)/lef/$lef.lef
  }
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/$macro.lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
set ::clock_tree_built [expr { $::env(CLOCKS) eq "propagated" }]
cd $::env(PROJECT_ROOT)
source $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef { read_spef $::env(SPEF) }
}

# A path's class: SRAM read data, SRAM inputs, ports, crossings, or the unit
# that holds its endpoint
proc unit_of {name} {
  set parts [split $name .]
  if { [lindex $parts 0] eq "u_core" && [llength $parts] > 2 } {
    regsub -all {\\?\[[0-9]+\\?\]} [lindex $parts 1] {} unit
    return $unit
  }
  return [lindex $parts 0]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if { [get_property $start is_port] || [get_property $end is_port] } {
    return "port"
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if { $start_clock eq "" || $end_clock eq "" } {
    return "unclocked"
  }
  set start_clock [get_property $start_clock name]
  set end_clock [get_property $end_clock name]
  if { $start_clock ne $end_clock } {
    return "crossing $start_clock to $end_clock"
  }
  if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $start] ref_name]] } {
    return "sram read data"
  }
  set end_cell [get_cells -of_objects $end]
  if { [string match RM_IHPSG13_* [get_property $end_cell ref_name]] } {
    return "sram inputs"
  }
  return "register [unit_of [get_full_name $end_cell]]"
}

foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst [dict create]
  set where [dict create]
  set failing [dict create]
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if { $slack < 0 } {
      dict incr failing $class
    }
    if { ![dict exists $worst $class] || $slack < [dict get $worst $class] } {
      dict set worst $class $slack
      dict set where $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  set rows {}
  dict for {class slack} $worst {
    lappend rows [list $class $slack]
  }
  foreach row [lsort -real -index 1 $rows] {
    lassign $row class slack
    set count [expr { [dict exists $failing $class] ? [dict get $failing $class] : 0 }]
    puts [format "CLASS %s %-34s worst %7.3f ns, %5d failing, %s" $check $class $slack $count [dict get $where $class]]
  }
}
