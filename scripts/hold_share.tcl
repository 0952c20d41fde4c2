# Hold buffer and delay cell share

set database $::env(ROUTED_DB)
set limit 0.08
puts "hold_share: $database"
if {![file exists $database]} {
  puts "FAIL hold_share: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell areas, leaving out fill
# Hold repair names its buffers hold*, and every delay cell counts as hold repair.
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type == "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr delay_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold_share: no standard cells in $database"
  exit 1
}

# Report the share
set share [expr {$hold_area / $cell_area}]
puts [format "hold_share: %d hold buffers and %d other delay cells, %.0f um2 of %.0f um2 of standard cells" \
  $hold_buffers $delay_cells $hold_area $cell_area]
puts [format "TARGET %s hold buffers and delay cells %.2f%% of standard-cell area (release target 0.5%%)" \
  [expr {$share <= 0.005 ? "met" : "missed"}] [expr {100 * $share}]]
if {$share <= $limit} {
  puts [format "PASS hold buffers and delay cells %.2f%% of standard-cell area (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $limit}]]
  exit 0
}
puts [format "FAIL hold buffers and delay cells %.2f%% of standard-cell area (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $limit}]]
exit 1
