# Scan flop swap, before the power grid

# Swapped by odb because scan_replace crashes on this kit once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan_en behind its input pad
set scan_en_net "NULL"
set port [$block findBTerm scan_en]
foreach iterm [[$port getNet] getITerms] {
  set pad [$iterm getInst]
  if { [[$pad getMaster] isPad] } {
    set p2c [$pad findITerm p2c]
    set scan_en_net [$p2c getNet]
    if { $scan_en_net == "NULL" } {
      set scan_en_net [odb::dbNet_create $block scan_en_core]
      $p2c connect $scan_en_net
    }
  }
}
if { $scan_en_net == "NULL" } {
  utl::error FLW 301 "scan_en has no input pad."
}

# Swap masters, keeping every connection
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # A scan twin has more pins, so the swap is done as remove and create under the same name.
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}

utl::info FLW 302 "Swapped $swapped flip-flops for their scan twins."

# Removing a flop drops every constraint that names its pins, so the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
