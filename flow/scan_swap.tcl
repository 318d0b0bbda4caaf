# ==============================================================================
# scan_swap.tcl
# Every flop to its scan twin, enable on scan_en
# ==============================================================================
# Done before the power grid, since the swap is known to crash once the grid
# is built.  The scan data inputs stay open until the chains are stitched.

array set scan_twin $scan_flop_map
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} {
    continue
  }
  set twin [$db findMaster $scan_twin($master)]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  incr swapped
}

# a flop is a cell with D and CLK; one left without SCE has no twin in the map
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm SCE] eq "NULL"} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan: $swapped flops swapped to scan twins, $plain flops left without scan"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin in scan_flop_map"
}
