# ============================================================================
# scan_swap.tcl : replace every flop by the scan flop of like drive
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQN and SDFH differ in their pins, so each flop is made again under its
# own name with the scan master, on the same nets. SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} { lappend unscanned "[$inst getName] ($master_name)" }
}
if {[llength $unscanned]} {
  error "flops without a scan twin: [lrange $unscanned 0 9]"
}
puts "scan_swap: $swapped flops now scan flops"

write_stage scan_swap
