# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rail_width 0.0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE" || $rail_width > 0.0} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "POWER"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "Metal1" && [$box xMin] == 0} {
            set rail_width [expr {[$box getDY] / $dbu}]
          }
        }
      }
    }
  }
}
if {$rail_width <= 0.0} {
  error "power grid: no Metal1 supply rail found in the cell library"
}

# CORE GRID
# Metal5 straps run midway between two rails. At 1.6 um and wider they came too close to
# the stacks that drop from TopMetal1 to the rails, and pdngen left those rails
# unconnected.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set metal5_width 1.2
set metal5_pitch [expr {32 * $row_height}]
set topmetal1_width 4.0
set topmetal1_pitch 100.8

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {($row_height - $metal5_width) / 2}] -spacing [expr {$metal5_pitch / 2 - $metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}] -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins are upright Metal4 bars, VDD! in the periphery and VDDARRAY! over
# the array. The strap pitch stays below the shortest of those spans less one strap, so
# every span meets a strap of each net in either orientation.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
set sram_strap_width 2.0
set sram_strap_pitch 15.12

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset 1.0 -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
