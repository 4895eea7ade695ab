set block [ord::get_db_block]
set db [ord::get_db]

# SCAN EQUIVALENTS
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan insertion: the block has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# SWAP
# The scan flops have two more pins than their plain twins, so each flop is
# rebuilt under its own name with its nets and place. SCD stays open until
# the chains are stitched after global placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_masters $master_name]]
  if {$scan_master eq "NULL"} {
    error "scan insertion: no scan master for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

puts "scan insertion: $swapped flops swapped to scan flops"
if {[llength $left]} {
  puts "scan insertion: [llength $left] sequential cells have no scan equivalent:"
  foreach text $left {
    puts "  $text"
  }
}
