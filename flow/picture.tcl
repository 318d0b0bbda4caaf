# ==============================================================================
# picture.tcl
# Layout picture of one stage from its DEF
# ==============================================================================
# Runs in OpenROAD with QT_QPA_PLATFORM=offscreen: PICTURE_DEF, PICTURE_PNG and
# PICTURE_MODE (layout or density) come from the environment.

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# save_image takes one display option outside the GUI
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
if {$::env(PICTURE_MODE) eq "density"} {
  save_image -width $width -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
} else {
  save_image -width $width -display_option {Layers/TopMetal1 false} $::env(PICTURE_PNG)
}
exit
