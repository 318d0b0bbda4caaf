# ============================================================================
# synth.tcl
# Synthesis of either part at the slow corner
# ============================================================================

# ---------------------------------------------------------------- settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top        [setting SYNTH_TOP    acqmem]
set rtl_list   [setting RTL_LIST     rtl/files.f]
set sdc        [setting SYNTH_SDC    constraints/acqmem_func.sdc]
set out        [setting SYNTH_DIR    build/synth]
set threads    [setting THREADS      8]
set effort     [setting SYNTH_EFFORT medium]
set kit        $env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $out
set_thread_count $threads

# ---------------------------------------------------------------- libraries
# The standard cells come first, since the first library sets the units.
set macros [list \
    [setting SYNTH_RING_MACRO RM_IHPSG13_1P_256x64_c2_bm_bist] \
    RM_IHPSG13_1P_64x64_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives real wires in place of the wire-load model.
read_lef -tech    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# ---------------------------------------------------------------- cells barred
# Scan flops are swapped in after the floorplan, delay cells belong to hold
# repair, and clock gates come only from the clock_gate wrapper.
set_dont_use {
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------- register rules
# Registers keep their polarity and are never merged, so that the sign-off
# RTL comparison and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {lane_rst_n link_rst_n}


# ---------------------------------------------------------------- sources
set files {}
set list [open $rtl_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend files $line
}
close $list

# Register bits are named as the sign-off RTL comparison reads them. An
# unpacked array counts over all its bits with the left element highest, so
# element 0 of a 32-entry one-bit array is bit 31. Named by element, that bit
# would pair with the RTL's element 31 and fail the comparison.
read_rtl -top $top -arrays registers {*}$files
link_design

# Clock gates stay even where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

# ---------------------------------------------------------------- ECO provisions
# The base ties the scheduler's frame cut low, and nothing reads the last
# divider stage's remainder and divisor. Both serve the ECO revisions, so the
# scheduler keeps its logic and names without constants folded in, and the
# 24 stage registers stay.
set scheduler [get_cells -quiet u_burst_scheduler]
set stage_registers [get_cells -quiet {u_trigger.u_interp.g_divide?3?.remainder* u_trigger.u_interp.g_divide?3?.divisor*}]
if {[llength $scheduler] != 1 || [llength $stage_registers] != 24} {
    error "ECO provisions: found [llength $scheduler] scheduler and [llength $stage_registers] of 24 stage registers"
}
set_dont_touch $scheduler
set_dont_touch $stage_registers

# ECO 1 adds the take-back to the finished flags' clear. Kept apart, the
# decoder is mended at its enable by one gate, where a clear folded into the
# flags' logic left 12 of the 64 flags to copies of their cones.
set clear_decoder [get_cells -quiet u_segment_manager.u_clear_decoder]
if {[llength $clear_decoder] != 1} {
    error "ECO provisions: found [llength $clear_decoder] finished-flag clear decoders"
}
set_dont_touch $clear_decoder

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- synthesis
synthesize -effort $effort -stages $out/stages

# ---------------------------------------------------------------- reports
report_results                          > $out/results.txt
report_estimate -path_count 20          > $out/estimate.txt
report_checks -path_count 20            > $out/setup.txt
report_checks -path_delay min -path_count 5 > $out/hold.txt
report_wns                              > $out/wns.txt
report_tns                              > $out/tns.txt
report_check_types -violators           > $out/design_rules.txt
report_cell_usage                       > $out/cells.txt
report_memories                         > $out/memories.txt
report_self_check                       > $out/self_check.txt

write_netlist $out/$top.v

# ---------------------------------------------------------------- cells by unit
# The flat netlist keeps the path only in the names of registers, macros and
# instantiated cells. Each other gate is counted with the unit that reads
# its output, found by walking back from the named cells.
set outputs {X Y Q Q_N GCLK L_HI L_LO}
set unit_of [dict create]
set driver  [dict create]
set inputs  [dict create]
set cell ""
set netlist [open $out/$top.v]
foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s+\($} $line -> kind cell]} {
        set cell [string trimleft $cell \\]
        set unit [lindex [split $cell .] 0]
        dict set unit_of $cell [expr {[string match u_* $unit] && $unit ne $cell ? $unit : ""}]
        dict set inputs $cell {}
    } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin nets]} {
        set nets [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?} $nets]
        if {$pin in $outputs} {
            foreach net $nets { dict set driver $net $cell }
        } else {
            dict set inputs $cell [concat [dict get $inputs $cell] $nets]
        }
    } elseif {[regexp {^\s+\);} $line]} {
        set cell ""
    }
}
close $netlist

set queue [dict keys [dict filter $unit_of value u_*]]
while {[llength $queue]} {
    set next {}
    foreach cell $queue {
        set unit [dict get $unit_of $cell]
        foreach net [dict get $inputs $cell] {
            if {![dict exists $driver $net]} continue
            set source [dict get $driver $net]
            if {[dict get $unit_of $source] ne ""} continue
            dict set unit_of $source $unit
            lappend next $source
        }
    }
    set queue $next
}

set counts [dict create]
dict for {cell unit} $unit_of {
    dict incr counts [expr {$unit eq "" ? "(ports)" : $unit}]
}
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-24s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-24s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-24s %8d" total $total]
close $report
