set level $::env(LEVEL)
source flow/asap7.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# a level with macros needs their abstracts too
source flow/level.tcl
foreach lef $level_lefs {
  read_lef $lef
}
read_def $build_dir/final.def

# cells, wires and pins, at a width that keeps the file small; a level may leave out
# what would cover the rest, such as its supply straps
set options {}
if {[info exists picture_hidden]} {
  foreach item $picture_hidden {
    lappend options -display_option [list $item false]
  }
}
set picture runs/$level.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
save_image -width 300 {*}$options $picture
