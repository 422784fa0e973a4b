# ============================================================================
# metal_eco.tcl : metal-only change of a routed layout with its spares
# ============================================================================
# Applies a change's gate plan to a layout's final database: spare inputs
# leave their tie nets for the plan's nets, new nets join spare outputs to
# their readers, one pin is rewired, the new flop joins a scan chain, and
# only the nets whose pins changed are routed again. No cell is added,
# removed, moved or resized.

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
# Start state
# ----------------------------------------------------------------------------
# Cells and their places, to show afterwards that none changed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Each spare must still be free: inputs on its own tie net, output unread
dict for {role name} $eco_spares {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { error "metal ECO: spare $name for $role drives a net" }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        error "metal ECO: spare $name for $role has input [[$iterm getMTerm] getName] off its tie net"
      }
    }
  }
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
      if {$net ne "NULL" && ![string match eco_* [$net getName]]} {
        $iterm disconnect
        odb::dbNet_destroy $net
        set net NULL
      }
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_${::eco_name}_$role]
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

# Spares and their tie nets are held by dont_touch until the change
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

# The read term's pin leaves its net for the plan's gate
lassign $eco_insertion insertion_inst insertion_pin insertion_net
if {[[[find_inst $insertion_inst] findITerm $insertion_pin] getNet] ne [find_net $insertion_net]} {
  error "metal ECO: $insertion_inst/$insertion_pin is not on $insertion_net"
}
reconnect [find_inst $insertion_inst] $insertion_pin [source_net $eco_rewire]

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

set routed_again [lsort [dict keys $touched]]
if {[llength $routed_again] > $eco_nets_rerouted} {
  error "metal ECO: [llength $routed_again] nets touched, the plan allows $eco_nets_rerouted"
}

# Only the touched nets are routed again. Their wires stay, so the router
# keeps what still serves and draws the rest (run eco_peak_missed: 166 um
# drawn against 265 um with each touched net's wire destroyed).
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer

# The router may move a neighbour's wire to make way (two nets of the 2:1
# layout in run eco_output_saturated). The route runs first with the rest
# free, and the DEF's nets are compared with the start's. If any other net
# changed, the session names them and stops with status 3, and make runs
# the stage again with ECO_HOLD=1, in which every other net is held for the
# route: made special, with its wire's shapes copied as special wires, and
# set back afterwards.
set hold_others [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"}]
set moved_file $eco_dir/metal_eco_moved.txt
set wires_script [file join [file dirname [info script]] eco_wires.py]

proc others_changed {} {
  write_def $::eco_dir/free_route.def
  exec $::env(PYTHON_EXE) $::wires_script $::env(ECO_START_DEF) \
    $::eco_dir/free_route.def $::eco_dir/free_route_wires.rpt
  set others {}
  set channel [open $::eco_dir/free_route_wires.rpt]
  while {[gets $channel line] >= 0} {
    set name [string map {\\ {}} [lindex $line 0]]
    if {[llength $line] >= 6 && [string is double -strict [lindex $line 2]] && ![dict exists $::touched $name]} {
      lappend others $name
    }
  }
  close $channel
  file delete $::eco_dir/free_route.def
  return $others
}

set held {}
if {$hold_others} {
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] STRIPE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
    }
    $net setSpecial
    lappend held $net
  }
  puts "metal ECO: [llength $held] other nets held for the route"
}

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $eco_dir/metal_eco_drc.rpt -verbose 1

foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}

if {$hold_others} {
  set moved {}
  if {[file exists $moved_file]} {
    set channel [open $moved_file]
    set moved [split [string trim [read $channel]] "\n"]
    close $channel
  }
} else {
  file delete $moved_file
  set moved [others_changed]
  if {[llength $moved]} {
    set channel [open $moved_file w]
    puts $channel [join $moved "\n"]
    close $channel
    puts "metal ECO: the free route moved [llength $moved] other nets ([join $moved {, }]); to be routed again with them held"
    exit 3
  }
  puts "metal ECO: the free route changed no other net"
}

set opens [check_wiring]

# The route's own last count sees each held shape twice, so the rules are
# checked again on the wiring as it now stands.
detailed_route -check_only -output_drc $eco_dir/metal_eco_check.rpt -verbose 0
set violations 0
set channel [open $eco_dir/metal_eco_check.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $channel

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------
set cell_faults 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before [$inst getName]]} {
    puts "metal ECO: cell [$inst getName] was added"
    incr cell_faults
  } elseif {[dict get $cells_before [$inst getName]] ne $now} {
    puts "metal ECO: cell [$inst getName] changed from [dict get $cells_before [$inst getName]] to $now"
    incr cell_faults
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  puts "metal ECO: [dict size $cells_before] cells before, [llength [$block getInsts]] after"
  incr cell_faults
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $eco_dir/metal_eco.rpt w]
puts $record "start            $start_db"
puts $record "spares_used      [dict size $eco_spares]"
dict for {role name} $eco_spares {
  set inst [find_inst $name]
  puts $record [format "spare %-18s %-22s %-38s %s" $role [[$inst getMaster] getName] $name [$inst getLocation]]
}
puts $record "nets_rerouted    [llength $routed_again] (plan $eco_nets_rerouted)"
foreach name $routed_again { puts $record "net $name" }
puts $record "cells_changed    $cell_faults"
puts $record "nets_moved_free  [llength $moved]"
puts $record "nets_held        [llength $held]"
puts $record "wiring_faults    $opens"
puts $record "violations       $violations"
close $record

file mkdir $eco_dir/final
write_db      $eco_dir/final/$top.odb
write_def     $eco_dir/final/$top.def
write_verilog $eco_dir/final/$top.v
write_db      $eco_dir/final.odb

if {$cell_faults != 0} { error "metal ECO: $cell_faults cells changed" }
if {$opens != 0} { error "metal ECO: $opens wiring faults" }
if {$violations != 0} { error "metal ECO: $violations rule violations after the route" }
