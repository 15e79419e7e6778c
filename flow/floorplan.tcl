# Outline from the synthesized netlist with scan flops: all instance area
# (standard cells, SRAMs, sensor) over the core area is 52%, and the core is
# twice as tall as wide. Die and core are given as one rectangle; the rows
# then fill it to the last whole site and row.
source $::env(FLOW_DIR)/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.52

# Instance area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Width on the 0.192 um pitch of three M7 tracks, so that the reserved tracks,
# counted from the die's west edge, meet the top's
set track_group 0.192
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width_exact [expr {sqrt($core_area / 2.0)}]
set width_now [expr {round($width_exact / $track_group) * $track_group}]
# The outline is fixed at RTL freeze (commit 2602a2d), where this arithmetic
# gave 139.200 um on the frozen netlist; a later netlist keeps it, and the
# width that its own area would give is printed for comparison
set frozen_width 139.200
set width $frozen_width
set height [expr {2.0 * $width}]
set width [format %.3f $width]
set height [format %.3f $height]

puts "Floorplan arithmetic"
puts [format "  standard cells     %6d  %10.2f um2" $cell_count $cell_area]
puts [format "  macros             %6d  %10.2f um2" $macro_count $macro_area]
puts [format "  all instances              %10.2f um2" [expr {$cell_area + $macro_area}]]
puts [format "  / %.2f utilization -> core %10.2f um2" $utilization $core_area]
puts [format "  width = sqrt(core / 2)     %10.3f um" $width_exact]
puts [format "  width on the %.3f um grid  %10.3f um (this netlist)" $track_group $width_now]
puts [format "  width fixed at freeze      %10.3f um" $width]
puts [format "  height = 2 x width         %10.3f um" $height]
puts [format "  utilization of the outline %10.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set ::env(DIE_AREA) "0 0 $width $height"
# The core starts one row height above the die's south edge (the flow
# rounds 0.144 um up to the 0.27 um row grid), so the first row's ground rail
# lies inside the die and joins the grid; west, east and north stay flush
set ::env(CORE_AREA) "0 0.144 $width $height"
