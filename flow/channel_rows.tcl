# SRAM pin channels without rows
# Each channel lies between two facing SRAM pin edges and is covered by the
# macros' pin-side halos, so no cell is placed there. The row cut leaves the
# channel's rows in place all the same, with their tap cells; their rails then
# need M2-M5 via stacks on the channel's M5 strap, which stands 0.07 um from
# the pins, and the detailed router could not reach the pins past them (41
# violations on the first full pass). The rows and their tap cells go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/macro_pin_side.tcl

# Channels: the gaps between an SRAM with its pins east and the next SRAM
# west of it with its pins west, over the macros' common height
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
set channels {}
foreach west $srams {
  if {[macro_pin_side $west] ne "east"} {
    continue
  }
  set west_box [$west getBBox]
  foreach east $srams {
    set east_box [$east getBBox]
    if {[$east_box yMin] != [$west_box yMin] || [$east_box xMin] < [$west_box xMax]} {
      continue
    }
    if {[macro_pin_side $east] eq "west" && [$east_box xMin] - [$west_box xMax] < round(6.0 * $dbu)} {
      lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    }
    break
  }
}
if {[llength $channels] == 0} {
  error "channel_rows: no SRAM pin channel found"
}

# Rows inside a channel, and the cells on them: only the tap cells are
# placed at this point
proc inside {box region} {
  lassign $region x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    dict set placed [$inst getName] $inst
  }
}

# Cells within each channel's x range. They keep the order of the design's
# instances, which sets the order of removal and so the database written.
set candidates {}
foreach region $channels {
  lassign $region x0 y0 x1 y1
  set names {}
  dict for {name inst} $placed {
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= $x0 && [$inst_box xMax] <= $x1} {
      lappend names $name
    }
  }
  lappend candidates $names
}

set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_centre [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $channels names $candidates {
    lassign $region x0 y0 x1 y1
    # The first and last rows reach a little past the macros' edges
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || $row_centre < $y0 || $row_centre > $y1} {
      continue
    }
    set row_region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach name $names {
      if {![dict exists $placed $name]} {
        continue
      }
      set inst [dict get $placed $name]
      if {[inside [$inst getBBox] $row_region]} {
        if {![string match *TAP* [[$inst getMaster] getName]]} {
          error "channel_rows: unexpected [[$inst getMaster] getName] $name in a channel row"
        }
        dict unset placed $name
        odb::dbInst_destroy $inst
        incr removed_cells
      }
    }
    odb::dbRow_destroy $row
    incr removed_rows
    break
  }
}
puts "channel_rows: $removed_rows rows and $removed_cells tap cells removed from [llength $channels] SRAM pin channels"
