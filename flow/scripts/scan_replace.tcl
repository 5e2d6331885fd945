# Scan flip-flops

# Swap every flip-flop for its scan twin now, since scan_replace crashes once the power grid is built
scan_replace

# Count what is left unswapped
set block [ord::get_db_block]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} continue
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain
  }
}
puts "scan: $scan scan flip-flops, $plain plain flip-flops"
if {$plain > 0} {
  error "$plain flip-flops have no scan twin"
}
