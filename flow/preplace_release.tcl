# Release of the cells placed ahead of global placement

# Hand each fence's registers to the legalizer, and free the rest of the fixed cells
# Global placement stops on a region that has a group (GPL-0304), so the groups are made
# only now. From here on every legalization keeps the registers inside their fence.
set block [ord::get_db_block]
set groups {}
foreach region [$block getRegions] {
  lappend groups [lindex [$region getBoundaries] 0] [odb::dbGroup_create $region [$region getName]]
}
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] != "FIRM" || ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach {box group} $groups {
    if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]
        && [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
      $group addInst $inst
    }
  }
  $inst setPlacementStatus PLACED
  incr released
}
foreach {box group} $groups {
  puts "Release: [$group getName] holds [llength [$group getInsts]] registers"
}
puts "Release: $released cells free to legalize"

# Put the clock gates among their registers
source $::env(FLOW_SCRIPTS)/gate_place.tcl

# Place the spare cells for metal-only changes
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
