# Faulty placed site for the placement gate

foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_db $::env(GOOD_DB)
read_sdc tests/cases/bad_site.sdc

# Stop after the constraints in the first pass, whose output is the log that the gate reads
if {$::env(CASE_STEP) eq "constraints"} {
  exit
}
set block [ord::get_db_block]

# Let one flip-flop's scan input float
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

# Move u_rob_lo onto u_exp_lo
set moved [$block findInst u_rob_lo/u_sram]
lassign [[$block findInst u_exp_lo/u_sram] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 10000}]
$moved setPlacementStatus FIRM

# Take one cell off its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

puts "case: four faults planted"
source flow/scripts/ci_checks.tcl
