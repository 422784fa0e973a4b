# ============================================================================
# inject_faults.tcl : a stitched layout with known faults for the checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Macro mirrored about the x axis, which turns its pins upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}

# A cell in the middle of the keep-out
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 10 * $dbu}]
    break
  }
}

# Chain 0 cut behind its fifth flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set step 0} {$step < 5} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
  }
  set net [[$flop findITerm QN] getNet]
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}

write_db $::env(FAULT_DIR)/faulty.odb
