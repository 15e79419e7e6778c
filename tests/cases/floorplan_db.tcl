# Builds the test databases of the floorplan check's macro rows from
# tests/cases/floorplan.v: the block's outline and core, with the SRAMs and
# the sensor placed by the flow's own flow/macro_placement.tcl.
#
# usage: FLOORPLAN_CASE=VARIANT FLOORPLAN_CASE_ODB=OUT.odb openroad -no_splash -exit tests/cases/floorplan_db.tcl
# Variants:
#   upright         as the flow places them: both rows upright (R0 and MY)
#   north_mirrored  the north row mirrored about the x axis (R0 to MX, MY to
#                   R180), its base moved so that its pins stay on the M4
#                   tracks, as the north row stood on commit 2c77913
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
set variant $::env(FLOORPLAN_CASE)
if {$variant ni {upright north_mirrored}} {
  puts "floorplan_db: unknown variant $variant"
  exit 2
}
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef [file join $platform lef $lef]
}
read_lef [file join $root macros therm_sensor therm_sensor.lef]
read_verilog [file join $here floorplan.v]
link_design douai_rop

# The block's outline and core, as the flow reports them (the plan, section Outline)
initialize_floorplan -die_area {0 0 139.2 278.4} -core_area {0 0.27 139.158 278.37} -site asap7sc7p5t

set ::env(FLOW_DIR) [file join $root flow]
source [file join $root flow macro_placement.tcl]

if {$variant eq "north_mirrored"} {
  # macro_placement.tcl's block, procedures, north_y and sram_height serve here.
  # A pin 0.012 + 0.048 k um above the master's base lies 0.024 um past a
  # multiple of 0.048 um below the mirrored macro's top
  set y [expr {0.024 + 0.048 * floor(([microns [$core yMax]] - $sram_height - 0.024) / 0.048 + 1e-6)}]
  set mirrored {R0 MX MY R180}
  # The north channels' soft blockages move with the row
  set channels [lmap blockage [$block getBlockages] {
    if {![$blockage isSoft] || [[$blockage getBBox] yMin] != [um $north_y]} continue
    set blockage
  }]
  foreach blockage $channels {
    set x0 [[$blockage getBBox] xMin]
    set x1 [[$blockage getBBox] xMax]
    odb::dbBlockage_destroy $blockage
    [odb::dbBlockage_create $block $x0 [um $y] $x1 [um [expr {$y + $sram_height}]]] setSoft
  }
  foreach inst [$block getInsts] {
    if {![regexp {^u_sram_(ptr|dep)\[} [string map {\\ {}} [$inst getName]]]} continue
    set x [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $mirrored [$inst getOrient]]
    $inst setLocation $x [um $y]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(FLOORPLAN_CASE_ODB)
puts "floorplan_db: $variant written to $::env(FLOORPLAN_CASE_ODB)"
