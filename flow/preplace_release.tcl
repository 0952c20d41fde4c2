# Release of the cells placed ahead of global placement

# Hand each fence's registers to the legalizer, and free the rest of the fixed cells
# Global placement stops on a region that has a group (GPL-0304), so the groups are made
# only now. From here on every legalization keeps the registers inside their fence.
set block [ord::get_db_block]
set groups {}
foreach region [$block getRegions] {
  lappend groups [lindex [$region getBoundaries] 0] [odb::dbGroup_create $region [$region getName]]
}
# Keep each DDR output gate and its pad driver where they were placed
# They sit on the row nearest their pad, about 225 um from the readout pads below the
# derandomizer, and legalization in release 2.1 moved one of them 19 um further, past 250 um.
set held {}
foreach inst [$block getInsts] {
  if {[string match u_pad_*_driver [$inst getName]] && [$inst getPlacementStatus] == "FIRM"} {
    set gate [[[$inst findITerm A] getNet] getFirstOutput]
    lappend held [$inst getName]
    if {$gate != "NULL" && [string match sg13g2_xor2_* [[[$gate getInst] getMaster] getName]]} {
      lappend held [[$gate getInst] getName]
    }
  }
}
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] != "FIRM" || ![string match CORE* [[$inst getMaster] getType]]
      || [$inst getName] in $held} {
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
puts "Release: $released cells free to legalize, [llength $held] DDR gates and pad drivers held"

# Put the clock gates among their registers
source $::env(FLOW_SCRIPTS)/gate_place.tcl

# Place the spare cells for metal-only changes
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
