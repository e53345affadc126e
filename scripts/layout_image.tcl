# usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl, with DEF and IMAGE in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
# supply wiring hides the cells, so the picture is drawn from a copy of the DEF without it
set def $::env(DEF)
if {![info exists ::env(IMAGE_SUPPLY)] || !$::env(IMAGE_SUPPLY)} {
  set source [open $def]
  set def $::env(IMAGE).def
  if {[info exists ::env(IMAGE_COPY)]} {
    set def $::env(IMAGE_COPY)
  }
  set copy [open $def w]
  set keep 1
  while {[gets $source line] >= 0} {
    if {[string match "SPECIALNETS *" $line]} {
      set keep 0
    }
    if {$keep} {
      puts $copy $line
    }
    if {[string match "END SPECIALNETS*" $line]} {
      set keep 1
    }
  }
  close $source
  close $copy
}
read_def $def

set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# a height in pixels sets the microns per pixel from the die
if {[info exists ::env(IMAGE_HEIGHT)]} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
  set resolution [expr {$die_height / $::env(IMAGE_HEIGHT)}]
}
# the M8 and M9 meshes and the M9 supply pins cover the whole die, so they are left out
set display {{Layers/M8 false} {Layers/M9 false}}
# IMAGE_WIRES=0 leaves out signal and clock wiring, which hides the macros at a small size
if {[info exists ::env(IMAGE_WIRES)] && !$::env(IMAGE_WIRES)} {
  lappend display {Nets/Signal false} {Nets/Clock false}
}
set options [list -resolution $resolution]
foreach option $display {
  lappend options -display_option $option
}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image {*}$options $::env(IMAGE)
