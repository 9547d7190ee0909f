# Layout pictures

source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Draw inside a viewer that opens offscreen and closes again
proc draw_pictures {folder stage} {
  # Scale to about 1,200 pixels across
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set resolution [expr {$width / 1200.0}]
  gui::fit

  # Draw cells, macros and pins
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true

  if {$stage eq "routed"} {
    # Draw the signal wires, then the supply grid over them
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution $resolution $folder/routed.png
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    save_image -resolution $resolution $folder/routed_grid.png

    # Draw a small picture without the grid, about 600 pixels across
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible false
    save_image -resolution [expr {$width / 600.0}] $folder/routed_small.png
    return
  }

  save_image -resolution $resolution $folder/placed.png

  # Draw the supply grid over them
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution $resolution $folder/grid.png

  # Draw the estimated routing congestion over the cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution $folder/congestion.png
}

set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
gui::show "draw_pictures [file normalize $::env(PICTURE_FOLDER)] $stage" false
exit
