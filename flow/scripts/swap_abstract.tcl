# Partition abstract swap

# The top's database carries the partition's abstract from the clock-tree stage, which the top was
# placed and routed with. Before the top's ECO, read the routed partition's final abstract into a
# library of its own and put each partition instance on it. The two abstracts share outline and
# pins; the final one holds its Metal1 obstruction to the partition's core, clear of the top's rails.
set lef $::env(ECO_ABSTRACT_LEF)
set block [ord::get_db_block]
set lib_name [file rootname [file tail $lef]]_final
ord::read_lef_cmd $lef $lib_name "" 0 1
set new_lib [[ord::get_db] findLib $lib_name]
if {$new_lib eq "NULL"} {
  error "swap_abstract: $lef gave no library"
}
set swapped 0
foreach master [$new_lib getMasters] {
  foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {[$old getName] ne [$master getName] || [$old getLib] eq $new_lib} continue
    foreach mterm [$old getMTerms] {
      if {[$master findMTerm [$mterm getName]] eq "NULL"} {
        error "swap_abstract: [$master getName] has no pin [$mterm getName]"
      }
    }
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "swap_abstract: the outline of [$master getName] changed"
    }
    if {![$inst swapMaster $master]} {
      error "swap_abstract: [$inst getName] kept its abstract"
    }
    incr swapped
  }
}
if {$swapped == 0} {
  error "swap_abstract: no instance took an abstract of $lef"
}
puts "swap_abstract: $swapped instances on the abstract of $lef"
