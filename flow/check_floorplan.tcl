# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage    $::env(CHECK_STAGE)
set database $::env(CHECK_DB)

read_libraries
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / double($::dbu)} }
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {rect} { list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }

set die     [box_of [$block getDieArea]]
set core    [box_of [$block getCoreArea]]
lassign $die  die_lx die_ly die_w die_h
lassign $core core_lx core_ly core_ux core_uy
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {$die_lx != 0 || $die_ly != 0} { fail "die does not start at the origin" }
if {abs($die_w / $die_h - $die_ratio) > 0.005} {
  fail "die is [format %.3f $die_w] x [format %.3f $die_h], not [format %g $die_ratio]:1"
}
if {abs($core_w / $core_h - $core_ratio) > 0.005} {
  fail "core is [format %.3f $core_w] x [format %.3f $core_h], not [format %g $core_ratio]:1"
}
lassign $die_size  frozen_die_w  frozen_die_h
lassign $core_size frozen_core_w frozen_core_h
if {abs($die_w - $frozen_die_w) > 0.0005 || abs($die_h - $frozen_die_h) > 0.0005} {
  fail [format "die is %.3f x %.3f, not the %s outline's %.3f x %.3f" $die_w $die_h $outline $frozen_die_w $frozen_die_h]
}
if {abs($core_w - $frozen_core_w) > 0.0005 || abs($core_h - $frozen_core_h) > 0.0005} {
  fail [format "core is %.3f x %.3f, not the %s outline's %.3f x %.3f" $core_w $core_h $outline $frozen_core_w $frozen_core_h]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The keep-out is the outline's rectangle from its settings to the die's
# north-east corner. It must hold the requirements' quarter of the die's
# width by a third of its height.
set keepout [list {*}$keepout_origin $die_w $die_h]
set inner   [list [expr {[lindex $keepout 0] + 0.01}] [expr {[lindex $keepout 1] + 0.01}] $die_w $die_h]
if {[lindex $keepout 0] > 0.75 * $die_w + 1e-6 || [lindex $keepout 1] > 2.0 * $die_h / 3.0 + 1e-6} {
  fail [format "keep-out from (%.3f, %.3f) does not hold a quarter of the width by a third of the height" \
    {*}$keepout_origin]
}

# A blockage or obstruction covers the keep-out when it holds the whole
# rectangle and starts at most one site and one row outside it.
proc covers {area box} {
  expr {[lindex $area 0] <= [lindex $box 0] + 0.001 && [lindex $area 1] <= [lindex $box 1] + 0.001 &&
        [lindex $area 0] >= [lindex $box 0] - 0.06 && [lindex $area 1] >= [lindex $box 1] - 0.28 &&
        [lindex $area 2] >= [lindex $box 2] - 0.001 && [lindex $area 3] >= [lindex $box 3] - 0.001}
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_of [$blockage getBBox]] $keepout]} { set blocked 1 }
}
if {!$blocked} { fail "no placement blockage covers the keep-out" }

set obstructed {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[covers [box_of $shape] $keepout]} { lappend obstructed [[$shape getTechLayer] getName] }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} { fail "no routing obstruction covers the keep-out on $layer" }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $inner]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $inner]} { fail "row [$row getName] reaches into the keep-out" }
}

set low_layers {M1 M2 M3 M4 M5 M6 M7}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set layers [list [[[$wire getBlockVia] getBottomLayer] getName] [[[$wire getBlockVia] getTopLayer] getName]]
        if {[$wire getBlockVia] eq "NULL"} { set layers [list [[[$wire getTechVia] getBottomLayer] getName]] }
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      set low 0
      foreach layer $layers { if {$layer in $low_layers} { set low 1 } }
      if {$low && [overlaps [box_of $wire] $inner]} {
        fail "supply shape of [$net getName] on [join $layers /] in the keep-out"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] in $low_layers && [overlaps [box_of $shape] $inner]} {
        fail "wire of [$net getName] in the keep-out"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# Taken from the netlist just after scan insertion, before placement repairs
# cells: standard cells, taps aside, plus macros, over the core less the part
# of the keep-out inside it. That netlist is read from its DEF components.
set cell_area  0.0
set macro_area 0.0
set components [open $::env(CHECK_START_DEF)]
set inside 0
while {[gets $components line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $components
# Each outline names the keep-out rectangle its outline was chosen with.
lassign $utilization_keepout_origin utilization_keepout_x utilization_keepout_y
set keepout_in_core [expr {($core_ux - $utilization_keepout_x) * ($core_uy - $utilization_keepout_y)}]
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h - $keepout_in_core)}]
puts [format "starting utilization %.4f over the core less the keep-out" $utilization]
if {abs($utilization - $target_utilization) > $utilization_margin} {
  fail [format "starting utilization %.4f is outside %.3f +- %.3f" $utilization $target_utilization $utilization_margin]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_place {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set found [list [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [expr {([$shape yMin] + [$shape yMax]) / 2}]] \
        [[$shape getTechLayer] getName]]
    }
  }
  return $found
}

proc side {x y} {
  if {$x <= 0.5} { return west }
  if {$x >= $::die_w - 0.5} { return east }
  if {$y <= 0.5} { return south }
  if {$y >= $::die_h - 0.5} { return north }
  return inside
}

set engine_top 0.0
set delay_top  0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match u_engine.* [$inst getName]]} {
    set engine_top [expr {max($engine_top, [um [[$inst getBBox] yMax]])}]
  }
  if {[string match u_delay.* [$inst getName]]} { set delay_top [expr {[um [[$inst getBBox] yMax]] + 2.0}] }
}
set W $die_w
set H $die_h
set keepout_lx [lindex $keepout 0]
set keepout_ly [lindex $keepout 1]
set clk_x      [expr {$keepout_lx - 4.0}]

# Each port on its edge within the outline's stretch for it, less half a
# micron of rounding at each end
array set edge_name {left west right east top north bottom south}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {$place eq ""} { fail "port $name is not placed"; continue }
  lassign $place x y layer
  set where [side $x $y]
  if {$layer ni $low_layers} { fail "port $name is on $layer" }
  set found 0
  foreach {pattern edge from to kind} $pin_stretches {
    if {![regexp $pattern $name]} continue
    set found 1
    set want $edge_name($edge)
    set along [expr {$edge in {left right} ? $y : $x}]
    set ok [expr {$along >= [expr $from] - 0.5 && $along <= [expr $to] + 0.5}]
    break
  }
  if {!$found} { fail "port $name has no stretch in the $outline outline's settings"; continue }
  if {$where ne $want} { fail "port $name is on the $where edge, not $want" }
  if {!$ok} { fail "port $name at ([format %.2f $x], [format %.2f $y]) is outside its stretch of the $want edge" }
}

# Each port's one rectangle equals the committed abstract's
set abstract [file join [file dirname [info script]] .. $pin_abstract]
if {![file exists $abstract]} {
  fail "the abstract $pin_abstract that holds the pins is missing"
} else {
  set abstract_shapes [abstract_pins $abstract]
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
      }
    }
    if {![dict exists $abstract_shapes $name]} { fail "port $name is not in $pin_abstract"; continue }
    set want [dict get $abstract_shapes $name]
    set same [expr {[llength $shapes] == 1 && [lindex $shapes 0 0] eq [lindex $want 0]}]
    foreach have [lrange [lindex $shapes 0] 1 4] value [lrange $want 1 4] {
      if {$have eq "" || abs($have - $value) > 0.0005} { set same 0 }
    }
    if {!$same} { fail "port $name is [join $shapes {, }], not $want as in $pin_abstract" }
  }
  if {[dict size $abstract_shapes] != $signal_ports} {
    fail "$pin_abstract has [dict size $abstract_shapes] signal pins, the layout $signal_ports"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set area [box_of [$inst getBBox]]
  lassign $area lx ly ux uy
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is placed [$inst getOrient], not R0 or MY" }
  if {![$inst isFixed]} { fail "macro $name is not fixed" }
  if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
    fail "macro $name leaves the core"
  }
  if {[overlaps $area $inner]} { fail "macro $name reaches into the keep-out" }
  foreach other $macros {
    if {$other ne $inst && [overlaps $area [box_of [$other getBBox]]]} { fail "macro $name overlaps [$other getName]" }
  }
  set master [[$inst getMaster] getName]
  set ok 0
  foreach {pattern region} $macro_regions {
    if {[regexp $pattern $name]} { set ok [expr $region]; break }
  }
  if {!$ok} { fail "macro $name ($master) lies outside its region of the $outline outline" }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in through the SI pins, over buffers and
# lockup latches, to scan_out.
# Buffers, inverters, delay cells and lockup latches pass the chain on; an
# odd number of inverters on the way would change what the chain shifts.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName] $inverted] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB|DLL|INV|CKINV)} $master]} {
          set flip [regexp {^(INV|CKINV)} $master]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Spare flops are scan flops but stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} { incr scan_flops }
  if {[regexp {^(DFF|DHL|SDFL)} $master]} { fail "flop [$inst getName] ($master) has no scan" }
}

set sizes {}
set seen 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set count 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $count <= $scan_flops} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    foreach load $loads {
      lassign $load kind object inverted
      if {$kind eq "port" && $object ne "scan_out\[$k\]"} continue
      if {$inverted} { fail "chain $k passes an odd number of inverters after $count flops" }
      if {$kind eq "port"} { set ended 1 }
    }
    if {[llength $flops] != 1} {
      if {[llength $flops] > 1} { fail "chain $k forks after $count flops" }
      break
    }
    set last [lindex $flops 0 1]
    incr count
    set net [[$last findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $k does not end at scan_out\[$k\]"
  } elseif {$last ne "" && [regexp {\.stage1(\\?\[\d+\\?\])?\$} [$last getName]]} {
    fail "chain $k ends on the synchronizer stage [$last getName]"
  }
  lappend sizes $count
  incr seen $count
}
puts "scan chains: [llength $sizes] of $sizes flops"
if {[llength $sizes] != 8} { fail "[llength $sizes] scan chains, not 8" }
if {[llength $sizes] && [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
  fail "scan chains differ by more than one flop: $sizes"
}
if {$seen != $scan_flops} { fail "chains hold $seen of $scan_flops scan flops" }

# The scan enable reaches every flop, so the placed design must have built
# a buffer tree behind its port.
if {$stage eq "place"} {
  set direct [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  if {$direct > 16} { fail "scan_en drives $direct pins without a buffer tree" }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [lindex [split $signal_layers -] 1]
if {$top_layer ne $max_signal_layer || $max_signal_layer ne "M7"} {
  fail "signals may reach $top_layer, above M7"
}
if {[lindex [split $clock_layers -] 1] ne "M7"} { fail "clocks may reach [lindex [split $clock_layers -] 1], above M7" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $low_layers} {
      fail "signal [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text [lrange $failures 0 49] { puts "FAIL $text" }
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
