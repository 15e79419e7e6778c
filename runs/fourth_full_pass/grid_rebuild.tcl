# Grid experiment (run grid_rebuild_drt1): the routed database of run
# third_full_pass, variant drt1, with its power grid removed and built again
# from flow/pdn.tcl and flow/pdn_finish.tcl, for sign-off's drop analysis.
#   IR_IN=<drt1 6_final.odb> IR_OUT=build/flow/results/asap7/douai_rop/irexp/6_final.odb \
#     openroad -no_splash -exit runs/fourth_full_pass/grid_rebuild.tcl
# with the drt1 GDS copied beside IR_OUT, then
#   signoff run signoff/douai_rop.toml --only ir -D variant=irexp --out build/signoff/irexp
read_db $::env(IR_IN)
set block [ord::get_db_block]

# The old grid, its supply pins and the reserved-track obstructions, which
# pdn_finish.tcl lays again after the grid
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}

set ::env(FLOW_DIR) [file normalize [file join [file dirname [info script]] ../../flow]]
source $::env(FLOW_DIR)/pdn.tcl
pdngen
source $::env(FLOW_DIR)/pdn_finish.tcl
write_db $::env(IR_OUT)
