# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage global_place

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die_w  [[$block getDieArea] dx]

set chain_count  8
set strip_count  16
set lockup_cell  DLLx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan flops and their clock trees
# ----------------------------------------------------------------------------
# A flop's tree is the clock port that its clock pin leads back to, through
# buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} { error "[$inst getName] is clocked from '$port'" }
  dict set domain $inst $port
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Units of the chain order
# ----------------------------------------------------------------------------
# A synchronizer's first stage is followed in its chain by its own second
# stage, which it already feeds, so no chain ends on it and its output
# reaches no other flop.
set second_of {}
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*\.)stage1((\\?\[\d+\\?\])?)\$} $name -> path bit]} continue
  set partner ""
  foreach other $flops {
    if {[string first "${path}stage2${bit}\$" [$other getName]] == 0} { set partner $other; break }
  }
  if {$partner eq ""} { error "no second stage for $name" }
  dict set second_of $inst $partner
}
set paired [dict values $second_of]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Serpentine over vertical strips: up the even strips, down the odd ones.
proc serpentine_key {x y} {
  set strip [expr {min($::strip_count - 1, int($x * $::dbu * $::strip_count / double($::die_w)))}]
  list $strip [expr {$strip % 2 ? -$y : $y}]
}

# Order by strip, then along the strip.
proc unit_order {units} {
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    lassign [serpentine_key $x $y] strip along
    lappend keyed [list $strip $along [[lindex $unit 0] getName] $unit]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap entry $keyed { lindex $entry 3 }
}

set units {clk {} ring_clk {}}
foreach inst $flops {
  if {$inst in $paired} continue
  set unit [list $inst]
  if {[dict exists $second_of $inst]} { lappend unit [dict get $second_of $inst] }
  dict lappend units [dict get $domain $inst] $unit
}

# The ring_clk flops form one block, spliced into the core order where the
# serpentine passes their centre, so a chain changes trees at most twice.
# The block is never split, so no chain ends on it: scan_out is timed
# against clk, and a ring_clk flop there would be a crossing in functional
# mode.
set order [unit_order [dict get $units clk]]
set ring_units [unit_order [dict get $units ring_clk]]
if {[llength $ring_units]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $ring_units {
    lassign [location [lindex $unit 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [serpentine_key [expr {$sum_x / [llength $ring_units]}] [expr {$sum_y / [llength $ring_units]}]]
  set at 0
  foreach unit $order {
    lassign [location [lindex $unit 0]] x y
    set key [serpentine_key $x $y]
    if {[lindex $key 0] > [lindex $centre 0] ||
        ([lindex $key 0] == [lindex $centre 0] && [lindex $key 1] >= [lindex $centre 1])} break
    incr at
  }
  set order [concat [lrange $order 0 [expr {$at - 1}]] [list [concat {*}$ring_units]] [lrange $order $at end]]
}

# ----------------------------------------------------------------------------
# Chains balanced to within one flop
# ----------------------------------------------------------------------------
# A pair that would be split at a chain's end waits for the next chain, and
# the next single flop takes its place.
set total [llength $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set size [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  set chain {}
  while {[llength $chain] < $size} {
    set room [expr {$size - [llength $chain]}]
    set pick -1
    for {set i 0} {$i < [llength $order]} {incr i} {
      if {[llength [lindex $order $i]] <= $room} { set pick $i; break }
    }
    if {$pick < 0} { error "chain $k cannot be filled to $size flops" }
    lappend chain {*}[lindex $order $pick]
    set order [lreplace $order $pick $pick]
  }
  lappend chains $chain
}
if {[llength $order]} { error "[llength $order] flops left outside the chains" }

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# A port's old driver, the tie and buffer that held scan_out low, goes with
# the net once nothing else reads it.
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_unread $input }
  }
}

set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set report [open $flow_dir/scan_chains.txt w]
puts $report "# chain position instance tree inverted"
puts $report "# SDFH has only QN: a flop sees scan_in inverted when 'inverted' is 1."

for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]

  set head_port [$block findBTerm "scan_in\[$k\]"]
  set source [$head_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_chain_${k}_in]
    $head_port connect $source
  }

  set previous ""
  set position 0
  foreach inst $chain {
    set tree [dict get $domain $inst]
    if {$previous ne "" && [dict get $domain $previous] ne $tree} {
      # The lockup latch holds the last bit of one tree through the high
      # phase of its clock, so the other tree's skew cannot race it.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${k}_$lockups]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block scan_lockup_${k}_${lockups}_q]
      [$latch findITerm Q] connect $source
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set source [output_net $inst QN scan_chain_${k}_$position]
    puts $report "$k $position [$inst getName] $tree [expr {$position % 2}]"
    set previous $inst
    incr position
  }

  set tail_port [$block findBTerm "scan_out\[$k\]"]
  set old [$tail_port getNet]
  if {$old ne "NULL"} {
    $tail_port disconnect
    drop_unread $old
  }
  $tail_port connect $source
}
close $report
global_connect

# The lockup latches stand on their flops until they get sites of their own.
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set sizes [lmap chain $chains { llength $chain }]
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
  error "chains are unbalanced: $sizes"
}
foreach chain $chains {
  if {[dict exists $second_of [lindex $chain end]]} {
    error "a chain ends on the synchronizer stage [[lindex $chain end] getName]"
  }
  if {[dict get $domain [lindex $chain end]] ne "clk"} {
    error "a chain ends on the ring_clk flop [[lindex $chain end] getName]"
  }
}
puts "scan_stitch: $chain_count chains of $sizes flops, $lockups lockup latches"

write_stage scan_stitch
