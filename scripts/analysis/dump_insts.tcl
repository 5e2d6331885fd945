# Dump every instance with its master, bounding box and input nets (for antenna_strict.sh)
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set nets {}
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
      lappend nets "[[$it getMTerm] getName]=[[$it getNet] getName]"
    }
  }
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}] \
    [$inst getOrient] [join $nets ,]]
}
close $out
