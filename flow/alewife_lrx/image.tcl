source [file join [file dirname [info script]] settings.tcl]
set stage $::env(IMAGE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $partition_lef
read_def $results/$stage.def

# supply straps hidden, so that cells and pins show
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set image $results/$stage.png
if {[info exists ::env(IMAGE_OUT)]} {
  set image $::env(IMAGE_OUT)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
