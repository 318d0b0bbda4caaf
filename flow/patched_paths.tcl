# ==============================================================================
# patched_paths.tcl
# Worst setup and hold of an ECO's changed endpoints
# ==============================================================================
# Reads the ECO's final database and extracted parasitics, and writes the
# worst setup and hold path into the endpoints that PATCHED_ENDPOINTS lists,
# at each corner. An endpoint that matches no pin fails the stage.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing.tcl

foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
read_tree_constraints

# ------------------------------------------------------------------ endpoints
set handle [open $::env(PATCHED_ENDPOINTS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set endpoints {}
foreach name $names {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "patched_paths: the endpoint $name matches [llength $pin] pins"
  }
  lappend endpoints $pin
}

# ------------------------------------------------------------------ worst paths
set out [open $reports/final_patched_paths.txt w]
puts $out [format "# %d changed endpoints, lane period %s ns, extracted parasitics of the final database" \
  [llength $endpoints] $::lane_period]
puts $out [format "%-6s %-5s %9s  %s" corner side slack "start -> end"]
foreach corner $corners {
  foreach {side kind} {max setup min hold} {
    set paths [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1 -scenes $corner]
    if {[llength $paths] == 0} {
      error "patched_paths: no timed $kind path into the changed endpoints at the $corner corner"
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} {
        set path $other
      }
    }
    puts $out [format "%-6s %-5s %+9.3f  %s -> %s" $corner $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
