# ============================================================================
# metal_eco.tcl : metal-only change of the routed block with spare cells
# ============================================================================
# Applies the plan of flow/eco_plan.py to the release's final database:
# spare inputs leave their tie nets for the plan's nets, new nets join spare
# outputs to their readers, and only the nets whose pins changed are routed
# again. No cell is added, removed, moved or resized.

source [file join [file dirname [info script]] settings.tcl]

set start_db $::env(ECO_START_DB)
set eco_dir  $::env(ECO_DIR)
source $::env(ECO_PLAN)

read_libraries
read_db $start_db
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "metal ECO: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "metal ECO: no instance $name" }
  return $inst
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# A spare's output net, made on first use
proc output_net {role} {
  set inst [find_inst [dict get $::eco_spares $role]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_peak_missed_$role]
        $iterm connect $net
      }
      touch $net
      return $net
    }
  }
  error "metal ECO: spare $role has no output"
}

proc source_net {source} {
  switch -glob -- $source {
    tap:*     { return [find_net [dict get $::eco_taps [string range $source 4 end]]] }
    out:*     { return [output_net [string range $source 4 end]] }
    insertion { return [find_net [lindex $::eco_insertion 2]] }
  }
  error "metal ECO: unknown source $source"
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal ECO: [$inst getName] has no pin $pin" }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# Spares are held by dont_touch, as are their tie nets, until the change
dict for {role name} $eco_spares {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} { $net setDoNotTouch 0 }
  }
}

foreach {role pin source} $eco_gates {
  reconnect [find_inst [dict get $eco_spares $role]] $pin [source_net $source]
}

# The answer's read term
lassign $eco_insertion insertion_inst insertion_pin insertion_net
lassign $eco_rewire - rewire_source
reconnect [find_inst $insertion_inst] $insertion_pin [source_net $rewire_source]

# Scan: the new flop takes the successor's scan input, and the successor
# takes the new flop's output
set flag [find_inst [dict get $eco_spares flag]]
set successor [find_inst [dict get $eco_scan successor]]
if {[[$successor findITerm SI] getNet] ne [find_net [dict get $eco_scan scan_in]]} {
  error "metal ECO: the successor's scan input is not on [dict get $eco_scan scan_in]"
}
reconnect $flag SI [find_net [dict get $eco_scan scan_in]]
reconnect $flag SE [find_net [dict get $eco_scan scan_enable]]
reconnect $successor SI [output_net flag]

# The used spares keep dont_touch, so no later step resizes them
dict for {role name} $eco_spares { [find_inst $name] setDoNotTouch 1 }

# Only the touched nets are routed again. Their wires stay, so the router
# keeps what still serves and draws the rest (run eco_peak_missed: 166 um
# of wire drawn against 265 um with each touched net's wire destroyed).
set routed_again [lsort [dict keys $touched]]
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $eco_dir/metal_eco_drc.rpt -verbose 1
set opens [check_wiring]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $eco_dir/metal_eco.rpt w]
puts $record "start            $start_db"
puts $record "spares_used      [dict size $eco_spares]"
dict for {role name} $eco_spares {
  set inst [find_inst $name]
  puts $record [format "spare %-12s %-22s %-38s %s" $role [[$inst getMaster] getName] $name [$inst getLocation]]
}
puts $record "nets_rerouted    [llength $routed_again]"
foreach name $routed_again { puts $record "net $name" }
puts $record "wiring_faults    $opens"
close $record

file mkdir $eco_dir/final
write_db      $eco_dir/final/$top.odb
write_def     $eco_dir/final/$top.def
write_verilog $eco_dir/final/$top.v
write_db      $eco_dir/final.odb

if {$opens != 0} { error "metal ECO: $opens wiring faults" }
