# Picture of the global-route congestion over the macros

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# Gcell map of the saved route
# The heat map reads the database's gcell grid, which DEF does not carry, so
# the map is loaded into it here: free tracks as the capacity and the nets'
# demand as the usage, so 100% is the adjusted capacity.
set grid [[ord::get_db_block] getGCellGrid]
set tech [ord::get_db_tech]
set map [open $::env(HEATMAP_FILE)]
set count 0
set over_places {}
while {[gets $map line] >= 0} {
  if {[lindex $line 0] == "over"} {
    lappend over_places [lrange $line 1 2]
    continue
  }
  lassign $line kind layer_name x y free demand
  set layer [$tech findLayer $layer_name]
  $grid setCapacity $layer $x $y $free
  $grid setUsage $layer $x $y $demand
  incr count
}
close $map

# Macros outlined and named, the map and the places over capacity
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing DisplayMin 0
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  gui::selection_add_inst [$inst getName]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {u_(home|overflow)_bank\[(\d+)\]} $name -> kind index]} {
    regexp {u_dac\.u_(way)(\d+)} $name -> kind index
  }

  # Kind above index, because abutted banks leave no room for both on a line
  add_label -position [list $x [expr {$y + 3}]] -anchor center -color white -size 8 $kind
  add_label -position [list $x [expr {$y - 3}]] -anchor center -color white -size 8 $index
}
foreach place $over_places {
  add_label -position $place -anchor center -color white -size 9 "x"
}

# The die, with room on the east for the legend
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
gui::fit
save_image -area [list 0 0 [expr {$width * 1.25}] $height] -width 640 $::env(IMAGE_FILE)
puts "picture: $count gcell values, [llength $over_places] places over capacity"
exit
