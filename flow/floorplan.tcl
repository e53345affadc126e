source flow/settings.tcl
file mkdir $flow_dir
read_libraries
read_verilog $netlist
link_design $design
read_constraints
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid origin mode} {
  set steps [expr {($value - $origin) / $grid}]
  switch $mode {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$origin + $steps * $grid}]
}

# macros of the banks
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_bank([01])\.u_(data|check|tag)([0-3]?)\.u_macro$} $name -> bank kind index]} {
    error "macro $name is not one of the banks' data, check or tag macros"
  }
  dict set macros $bank $kind$index $inst
}
foreach bank {0 1} {
  foreach key {data0 data1 data2 data3 check0 check1 check2 check3 tag} {
    if {![dict exists $macros $bank $key]} {
      error "bank $bank has no $key macro"
    }
  }
}

# the netlist's area, against the fixed core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_object $found
  }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
foreach {name value grid} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs([snap $value $grid 0 nearest] - $value) > 1e-6} {
    error "$name $value um is not a whole number of sites or rows"
  }
}
set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.2f%%" [expr {100 * $starting_utilization}]]
# judged to the 0.01% that the floorplan reports: whole sites and rows leave the fixed core 0.003% short of an exact 48%
if {round(10000 * $starting_utilization) > round(10000 * $floorplan_utilization)} {
  error [format "the netlist fills %.2f%% of the fixed core, above %.0f%%" \
    [expr {100 * $starting_utilization}] [expr {100 * $floorplan_utilization}]]
}

# bank row and stack from the macro sizes
set data_master [[dict get $macros 0 data0] getMaster]
set check_master [[dict get $macros 0 check0] getMaster]
set tag_master [[dict get $macros 0 tag] getMaster]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set check_height [microns [$check_master getHeight]]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set stack_height [expr {$data_height + $stack_seam + $check_height}]
set bank_row [expr {$tag_width + $tag_channel + 4 * $data_width + 2 * $corrector_channel + $pair_gap}]
set side_zones [expr {$core_width - $bank_row}]
set middle_band [expr {$core_height - 2 * $stack_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: bank row %.2f um, side zones %.2f um, middle band %.2f um" $bank_row $side_zones $middle_band]
if {$side_zones < 4 * $macro_halo} {
  error "the core is too narrow for the bank row"
}
if {$middle_band < $middle_band_min} {
  error "the core is too low for two stacks and the middle band"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macro columns, west to east
# stacks 0 and 2 face east and stacks 1 and 3 face west, so each pair shares one corrector channel.
# two macros never touch: the router counts touching obstructions of two macros as a spacing fault.
set track_y 0.048
set west_zone [expr {$side_zones * $west_zone_share}]
set tag_x [snap [expr {$core_left + $west_zone}] $site_width $core_left nearest]
set stack_x(0) [expr {$tag_x + $tag_width + $tag_channel}]
set stack_x(1) [expr {$stack_x(0) + $data_width + $corrector_channel}]
set stack_x(2) [expr {$stack_x(1) + $data_width + $pair_gap}]
set stack_x(3) [expr {$stack_x(2) + $data_width + $corrector_channel}]
foreach index {0 1 2 3} {
  set stack_x($index) [snap $stack_x($index) $site_width $core_left nearest]
}
set facing(0) MY
set facing(1) R0
set facing(2) MY
set facing(3) R0

# bank 0 north, bank 1 south as its mirror image
# data macros lie at the die edge and check macros toward the middle band, where the tag macros also sit.
set data_y(0) [snap [expr {$core_top - $data_height}] $track_y 0 down]
set check_y(0) [expr {$data_y(0) - $stack_seam - $check_height}]
set tag_y(0) $check_y(0)
set data_y(1) [snap $core_bottom $track_y 0 up]
set check_y(1) [expr {$data_y(1) + $data_height + $stack_seam}]
set tag_y(1) [expr {$check_y(1) + $check_height - $tag_height}]

foreach bank {0 1} {
  foreach index {0 1 2 3} {
    place_macro -macro_name [[dict get $macros $bank data$index] getName] \
      -location [list $stack_x($index) $data_y($bank)] -orientation $facing($index)
    place_macro -macro_name [[dict get $macros $bank check$index] getName] \
      -location [list $stack_x($index) $check_y($bank)] -orientation $facing($index)
  }
  place_macro -macro_name [[dict get $macros $bank tag] getName] \
    -location [list $tag_x $tag_y($bank)] -orientation $tag_facing
}
dict for {bank kinds} $macros {
  dict for {kind inst} $kinds {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

save_stage floorplan
