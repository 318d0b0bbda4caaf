# ==============================================================================
# 4_1_gpl.tcl
# First global placement and the scan flop table
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/fences.tcl

# Plain placement here: the chains are cut by these places, and the final
# timing-driven pass follows once they are stitched.
global_placement -density $gpl_density -random_seed $gpl_seed

# ------------------------------------------------------------------ spare pool
source $results/floorplan_data.tcl
source $::env(FLOW_DIR)/spares.tcl
insert_spare_pool
report_spare_pool $reports/4_1_gpl_spares.txt

# ------------------------------------------------------------------ flop table
# Walks each flop's clock back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

set table [open $results/scan_flops.txt w]
puts $table "# instance x_um y_um clock master"
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $table [format "%s %.2f %.2f %s %s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [clock_root [$inst findITerm CLK]] [[$inst getMaster] getName]]
}
close $table

write_db $results/4_1_gpl.odb
