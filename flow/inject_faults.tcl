# ============================================================================
# inject_faults.tcl : a placed layout with known faults for the checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage spares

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
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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

# A spare gate with a floating input, one moved off its place, and the ring
# interface's clusters gone
set floating [$block findInst spare_engine_1_nand2x1_0]
$floating setDoNotTouch 0
[[$floating findITerm A] getNet] setDoNotTouch 0
[$floating findITerm A] disconnect
set moved [$block findInst spare_engine_2_nand2x1_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10 * $dbu}] $y
$moved setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[string match spare_ring_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

write_db $::env(FAULT_DIR)/faulty.odb
