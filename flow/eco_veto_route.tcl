# Routing of the changed nets alone

# The router also moves the wires of neighbouring nets and clock trunks, whatever their type,
# so this session reads the patched chip from its DEF (read from the database, the router
# stopped), holds every other net as special wiring and routes only the changed nets. Their
# wiring is then spliced into the patched database (scripts/veto_splice.py).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/veto_patched.def
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/veto_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Neighbours released after a first pass left violations against their held wires
set released [dict create]
if {[file exists $::env(RESULTS_DIR)/veto_release.txt]} {
  set file [open $::env(RESULTS_DIR)/veto_release.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name != ""} {
      dict set released $name 1
      dict set changed $name 1
      set net [$block findNet $name]
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $file
}
puts "veto_route: [dict size $released] neighbouring nets released"

# Hold every other net: its wire becomes special wiring of the same shapes
set held 0
set shapes 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net FIXED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isSegment]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      } elseif {[$shape isVia]} {
        set point [$path_shape cget -point]
        if {[$shape getTechVia] != "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] [$point getX] [$point getY] NONE
        }
      } else {
        error "veto_route: unexpected shape on net [$net getName]"
      }
      incr shapes
    }
  }
  # The path iterator leaves out the patches, which come from the wire's raw data
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set point {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set point [dict get $points [$decoder getJunctionValue]]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign $point x y
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + [$wire getData $index]}] \
        [expr {$y + [$wire getData [expr {$index + 1}]]}] [expr {$x + [$wire getData [expr {$index + 2}]]}] \
        [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
      incr patches
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "veto_route: $held nets held as special wiring, $shapes shapes and $patches patches, [dict size $changed] nets to route"

# Route the changed nets with the flow's layers and adjustments
# Metal1 is open to these nets: the spare outputs were never routed, other nets' Metal2 passes
# over some of them, and a path along Metal1 reaches them
# Metal4 and Metal5 are left out: a wire that rises to them and comes down again leaves a long
# lower-layer piece on a gate until the upper layer is made, which broke the antenna ratio on
# three changed nets, and no diode can be added
set_routing_layers -signal $::env(VETO_MIN_LAYER)-$::env(VETO_MAX_LAYER)
if {$::env(VETO_MIN_LAYER) == "Metal1"} {
  set_global_routing_layer_adjustment Metal1 0.8
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -congestion_report_file $::env(REPORTS_DIR)/veto_congestion.rpt -verbose

# Antennas by a change of layer only: no diode can be added
repair_antennas -jumper_only
# The held wires reach their pins through Via1_YY, and a Via1_XY of a new wire beside one broke
# the Metal2 spacing at the pin of a two-pin pair
drt::detailed_route_set_default_via Via1_YY
detailed_route -output_drc $::env(REPORTS_DIR)/veto_route_drc.rpt -verbose 1 -droute_end_iter $::env(VETO_ROUTE_ITERATIONS)
set violations [drt::detailed_route_num_drvs]
puts "veto_route: $violations router violations before antenna repair"
check_antennas -report_file $::env(REPORTS_DIR)/veto_antenna.rpt

# Jumpers again on the routed nets where a long run still breaks the ratio, then route them again
for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
  puts "veto_route: antenna round $round, [ant::antenna_violation_count] violations"
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/veto_route_drc.rpt -verbose 1 -droute_end_iter $::env(VETO_ROUTE_ITERATIONS)
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $::env(REPORTS_DIR)/veto_antenna.rpt
}
puts "veto_route: $violations router violations"
puts "veto_route: [ant::antenna_violation_count] antenna violations"

# Held nets in the remaining violations, for a second pass that releases them
set neighbours [dict create]
set file [open $::env(REPORTS_DIR)/veto_route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $changed $name]} {
        dict set neighbours $name 1
      }
    }
  }
}
close $file
set file [open $::env(RESULTS_DIR)/veto_neighbours.txt w]
puts $file [join [dict keys $neighbours] \n]
close $file
puts "veto_route: [dict size $neighbours] held nets in the remaining violations"
write_db $::env(RESULTS_DIR)/veto_scratch.odb
puts "veto_route: done"
