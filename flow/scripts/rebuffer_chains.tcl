# Rebuffer chain removal

# Take out every chain of two or more rebuffer cells that the timing repair strings along one net. At
# the clock tree it put 22 of them between fail_ready and u_retire/fail_last (run r13), 2.5 ns that
# the later repairs could not take back. remove_buffers strips every buffer, the clock tree's too, when
# its list is empty, so it runs only on a list of found names.
proc rebuffer_chain_members {} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set chained 0
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
          set chained 1
        }
      }
    }
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
          set chained 1
        }
      }
    }
    if {$chained} {
      lappend members [$inst getName]
    }
  }
  return $members
}

set chain_members [rebuffer_chain_members]
if {[llength $chain_members]} {
  remove_buffers {*}$chain_members
}
puts "rebuffer chains: removed [llength $chain_members] cells"
