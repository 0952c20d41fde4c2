# Database with one scan chain cut

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Disconnect the scan input of the first chained flop found past the first thousand
set seen 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data == "NULL" || [$scan_data getNet] == "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr seen
  if {$seen == 1000} {
    $scan_data disconnect
    puts "make_bad_chain_hops: [$inst getName]/SCD disconnected"
    break
  }
}
if {$seen < 1000} {
  puts "make_bad_chain_hops: fewer than 1000 chained flops"
  exit 1
}
write_db $::env(BAD_DB)
