# ============================================================================
# floorplan.tcl : outline, keep-out, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files { read_lef $file }
read_libraries
read_verilog $synth_dir/$top.v
link_design $top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

# The SRAM pins sit on the M4 track pitch from the macro's origin, so macros
# stand on that pitch to keep their pins on track.
set pin_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]

proc um {value} { expr {round($value * $::dbu)} }
proc snap_down {value origin step} { expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step} }
proc master_area {master} { expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)} }

# ----------------------------------------------------------------------------
# Area after scan insertion
# ----------------------------------------------------------------------------
# Each DFFHQN is counted as the SDFH of the same drive that replaces it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze from 52% starting utilization and is an
# input from then on. The keep-out is cut from the die; only its part inside
# the core is taken off the free area.
lassign $core_size core_w core_h
lassign $die_size  die_w  die_h
set rows  [expr {int(round($core_h / $row_height))}]
set sites [expr {int(round($core_w / $site_width))}]
if {abs($rows * $row_height - $core_h) > 1e-6 || abs($sites * $site_width - $core_w) > 1e-6} {
  error "core $core_w x $core_h um is not a whole number of rows and sites"
}
set core_margin_x [expr {($die_w - $core_w) / 2.0}]
set core_margin_y [expr {($die_h - $core_h) / 2.0}]

set core_ux   [expr {$core_margin_x + $core_w}]
set core_uy   [expr {$core_margin_y + $core_h}]
# The keep-out's lower left corner stands on the site and row grid.
lassign $keepout_origin keepout_x keepout_y
if {abs([snap_down $keepout_x $core_margin_x $site_width] - $keepout_x) > 1e-6 ||
    abs([snap_down $keepout_y $core_margin_y $row_height] - $keepout_y) > 1e-6} {
  error "keep-out corner ($keepout_x, $keepout_y) is off the site and row grid"
}
lassign $utilization_keepout_origin utilization_keepout_x utilization_keepout_y
set free      [expr {$core_w * $core_h - ($core_ux - $utilization_keepout_x) * ($core_uy - $utilization_keepout_y)}]
set utilization [expr {($cell_area + $macro_area) / $free}]
puts [format "starting utilization %.4f on the %s outline" $utilization $outline]

# The same over the core less the keep-out as drawn, and less the
# requirements' quarter of the width by a third of the height, unsnapped
set bases {}
foreach {basis origin_x origin_y} [list drawn {*}$keepout_origin quarter [expr {0.75 * $die_w}] [expr {2.0 * $die_h / 3.0}]] {
  set cut [expr {max(0.0, $core_ux - $origin_x) * max(0.0, $core_uy - $origin_y)}]
  lappend bases $basis [expr {($cell_area + $macro_area) / ($core_w * $core_h - $cut)}]
}

initialize_floorplan -site $site -rows $rows -sites $sites \
  -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
source $platform_dir/openRoad/make_tracks.tcl

set die      [$block getDieArea]
set core     [$block getCoreArea]
set die_w    [expr {[$die dx] / double($dbu)}]
set die_h    [expr {[$die dy] / double($dbu)}]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]
set keepout_lx $keepout_x
set keepout_ly $keepout_y
set keepout_ux $die_w
set keepout_uy $die_h

# ----------------------------------------------------------------------------
# Keep-out for the sample-clock PLL
# ----------------------------------------------------------------------------
proc cut_rows_in {box} {
  lassign $box lx ly ux uy
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= [um $uy] || [$bbox yMax] <= [um $ly]} continue
    if {[$bbox xMin] >= [um $ux] || [$bbox xMax] <= [um $lx]} continue
    set site    [$row getSite]
    set step    [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] x y
    set count   [$row getSiteCount]
    odb::dbRow_destroy $row
    set left  [expr {int(floor(([um $lx] - $x) / double($step)))}]
    set right [expr {int(ceil(([um $ux] - $x) / double($step)))}]
    if {$left > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_w $site $x $y $orient HORIZONTAL $left $step
    }
    if {$right < $count} {
      odb::dbRow_create [ord::get_db_block] ${name}_e $site [expr {$x + $right * $step}] $y $orient HORIZONTAL \
        [expr {$count - $right}] $step
    }
  }
}

set keepout [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}
# The row just below the keep-out is cut too, since its upper rail would lie
# on the keep-out's edge.
cut_rows_in [list $keepout_lx [expr {$keepout_ly - $row_height}] $keepout_ux $keepout_uy]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macros of any of the masters whose instance names match the pattern, in
# name order
proc macros_of {masters pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc width_of  {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# Stacks of up to per_column macros in list order. A macro joins the first
# stack still open for its master, so a stack holds one master and its
# macros' pins and backs line up.
proc columns_of {insts per_column} {
  set columns {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set joined 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
      set column [lindex $columns $index]
      if {[llength $column] < $per_column && [[[lindex $column 0] getMaster] getName] eq $master} {
        lset columns $index [concat $column [list $inst]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend columns [list $inst] }
  }
  return $columns
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Columns of stacked macros, eastmost column facing west. Going west, a
# column faces its eastern neighbour across a channel, and the next one
# stands back to back with it. A channel wide enough for tapped rows takes
# cells, a narrower one is blocked to cells and carries routes only.
set cell_channel [expr {14.0 + 2 * $macro_halo}]
set least_channel 4.0

# Macros stacked flush left the lower one's top pin a track from the upper
# one's metal, which the router could not space. A gap of ten M4 tracks
# keeps the pins on track.
set stack_gap [expr {10 * $pin_pitch}]

# ----------------------------------------------------------------------------
# Channel demand
# ----------------------------------------------------------------------------
# Every pin net of the macros facing a blocked channel leaves it along its
# length, on the vertical layers M3, M5 and M7. Their tracks across the
# channel, less the router's adjustment, are its capacity.
proc layer_adjustment {name} {
  set index [string range $name 1 end]
  foreach {layers value} $::route_adjustments {
    lassign [split $layers -] low high
    if {$high eq ""} { set high $low }
    if {$index >= [string range $low 1 end] && $index <= [string range $high 1 end]} { return $value }
  }
  return 0.0
}

set channel_layers {M3 M5 M7}
proc channel_tracks {width} {
  set tracks 0
  set capacity 0.0
  foreach name $::channel_layers {
    set pitch [expr {[[[[ord::get_db] getTech] findLayer $name] getPitch] / double($::dbu)}]
    set count [expr {int(floor($width / $pitch + 1e-9))}]
    incr tracks $count
    set capacity [expr {$capacity + $count * (1.0 - [layer_adjustment $name])}]
  }
  list $tracks $capacity
}

proc stack_nets {stacks} {
  set nets {}
  foreach stack $stacks {
    foreach inst $stack {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] 1
      }
    }
  }
  dict size $nets
}

# With channel_fill set, a channel is made just wide enough that its pin
# nets take at most that share of its capacity, in steps of 0.1 um.
proc demand_width {nets} {
  for {set tenths [expr {int(round(10 * $::least_channel))}]} {$tenths < 1000} {incr tenths} {
    set width [expr {$tenths / 10.0}]
    if {$nets <= $::channel_fill * [lindex [channel_tracks $width] 1]} { return $width }
  }
  error "no channel width carries $nets nets"
}

set channel_records {}

proc place_columns {name insts per_column west east anchor top} {
  global cell_channel least_channel core_ly core_uy pin_pitch stack_gap channel_records
  set stacks  [columns_of $insts $per_column]
  set columns [llength $stacks]
  set widths  [lmap stack $stacks { tcl::mathfunc::max {*}[lmap inst $stack { width_of $inst }] }]
  set heights [lmap stack $stacks { tcl::mathfunc::max {*}[lmap inst $stack { height_of $inst }] }]
  set channels [expr {$columns / 2}]
  set spare [expr {$east - $west - [tcl::mathop::+ {*}$widths]}]
  set blocked 0
  set channel 0.0
  if {$channels > 0} {
    if {$spare >= $channels * $cell_channel} {
      set channel $cell_channel
    } else {
      set channel [expr {min($cell_channel, floor(10.0 * $spare / $channels) / 10.0)}]
      set blocked 1
    }
    if {$channel < $least_channel} { error "no room for [llength $insts] macros between $west and $east" }
  }

  # A channel follows each column that faces east.
  set channel_widths {}
  set channel_nets {}
  set channel_index 0
  for {set column 0} {$column < $columns - 1} {incr column} {
    if {($columns - 1 - $column) % 2 == 0} continue
    set nets [stack_nets [lrange $stacks $column [expr {$column + 1}]]]
    lappend channel_nets $nets
    lappend channel_widths [expr {[info exists ::channel_fill] ? [demand_width $nets] : $channel}]
  }
  if {[info exists ::channel_fill] && $channels > 0} {
    set blocked 1
    if {[tcl::mathop::+ {*}$channel_widths] > $spare + 1e-6} {
      error "$name channels of $channel_widths um do not fit between $west and $east"
    }
  }
  set span [expr {[tcl::mathop::+ {*}$widths] + [tcl::mathop::+ 0.0 {*}$channel_widths]}]
  set x [expr {$anchor eq "west" ? $west : $east - $span}]
  for {set column 0} {$column < $columns} {incr column} {
    set orient [expr {($columns - 1 - $column) % 2 == 0 ? "R0" : "MY"}]
    set width  [lindex $widths $column]
    set height [lindex $heights $column]
    # A narrower macro in a wider stack keeps its pins on the stack's pin
    # edge, since the facing channel is sized from that edge.
    set level 0
    foreach inst [lindex $stacks $column] {
      if {$top} {
        set y [expr {floor(($core_uy - ($level + 1) * $height - $level * $stack_gap) / $pin_pitch) * $pin_pitch}]
      } else {
        set y [expr {$core_ly + $level * ($height + $stack_gap)}]
      }
      set inst_x [expr {$orient eq "MY" ? $x + $width - [width_of $inst] : $x}]
      place_at $inst $inst_x $y $orient
      incr level
    }
    set x [expr {$x + $width}]
    if {$orient eq "MY" && $column < $columns - 1} {
      set channel [lindex $channel_widths 0]
      set nets    [lindex $channel_nets 0]
      set channel_widths [lrange $channel_widths 1 end]
      set channel_nets   [lrange $channel_nets 1 end]
      lassign [channel_tracks $channel] tracks capacity
      lappend channel_records [list $name [incr channel_index] $x $channel $nets $tracks $capacity $blocked]
      if {$blocked} {
        set channel_box [list $x $core_ly [expr {$x + $channel}] $core_uy]
        set stack [expr {$per_column * $height + ($per_column - 1) * $stack_gap}]
        if {$top} { lset channel_box 1 [expr {$core_uy - $stack}] }
        if {!$top} { lset channel_box 3 [expr {$core_ly + $stack}] }
        create_blockage -region $channel_box
        cut_rows_in $channel_box
      }
      set x [expr {$x + $channel}]
    }
  }
  return $x
}

# The ring-loaded tables are 256x34 in the parity part, the IFFT buffers
# 256x32; the widths come from the masters.
set table_masters {fakeram7_256x32 fakeram7_256x34}
set engine_macros [macros_of $table_masters {^u_engine\.}]
set gain_macros   [macros_of $table_masters {^u_detect\.}]
set kernel_macros [macros_of fakeram7_128x64 {^gen_pulse}]
set delay_macros  [macros_of fakeregfile_128x64 {^u_delay\.}]

set placed [concat $engine_macros $gain_macros $kernel_macros $delay_macros]
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend all_macros $inst }
}
if {[llength $placed] != [llength $all_macros] || [llength $gain_macros] != 1 || [llength $delay_macros] != 1} {
  error "the macro list does not match the floorplan's regions"
}

# Engine banks: spectrum, buffer A and buffer B of one bank sit together.
proc engine_order {inst} {
  set name [$inst getName]
  if {[regexp {u_(spectrum|buffer_a|buffer_b)_(\d+)\.} $name -> kind bank]} {
    return [format %d%d $bank [lsearch {spectrum buffer_a buffer_b} $kind]]
  }
  return 99
}
set engine_macros [lsort -command {apply {{a b} {expr {[engine_order $a] - [engine_order $b]}}}} $engine_macros]

# The engine's west extent stands on the site grid from the core's west
# edge. The detector reads the gain table, and the configuration unit and
# ring interface write it. All three are placed east of the engine on the
# south side, so the table stands back to back with the engine's east
# column, its pins facing them.
lassign $engine_extent engine_west_fraction engine_east_fraction
set engine_west [expr {max($core_lx, [snap_down [expr {$engine_west_fraction * $die_w}] $core_lx $site_width])}]
set engine_east [place_columns engine $engine_macros $engine_levels $engine_west [expr {$engine_east_fraction * $die_w}] west 0]
place_at [lindex $gain_macros 0] $engine_east $core_ly MY

place_columns kernel $kernel_macros 2 [expr {$kernel_west * $die_w}] $keepout_lx east 1

# Delay line in the south-east corner, pins west towards the output stage.
# Flush with the core its pins stood 4 nm past an M5 track, and the router
# left 251 violations at them. On the parity part they stand 34 nm past a
# multiple of the M5 pitch and route clean, which is 22 nm past an M5 track
# and 13 nm past an M3 track. At 22 nm past M5 but 25 nm past M3, on the
# compact outline, the router left 64 violations at them, 5 of them shorts
# to the macro's supply pins, so the delay line keeps both phases.
set delay [lindex $delay_macros 0]
proc track_phase {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  expr {($x - $origin) % $step}
}
set delay_x [expr {[um $core_ux] - [[$delay getMaster] getWidth]}]
while {[track_phase M5 $delay_x] != [um 0.022] || [track_phase M3 $delay_x] != [um 0.013]} {
  incr delay_x -1
}
place_at $delay [expr {$delay_x / double($dbu)}] $core_ly R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  lsort -dictionary $found
}

set engine_top 0.0
foreach inst $engine_macros {
  set engine_top [expr {max($engine_top, [[$inst getBBox] yMax] / double($dbu))}]
}
set delay_top [expr {[[$delay getBBox] yMax] / double($dbu) + 2.0}]
set clk_x     [expr {$keepout_lx - 4.0}]

set W $die_w
set H $die_h
# The outline's stretches; buses keep their order as a group.
foreach {pattern edge from to kind} $pin_stretches {
  set low  [expr $from]
  set high [expr $to]
  set options [expr {$kind eq "group" ? {-group -order} : {}}]
  set_io_pin_constraint -region $edge:$low-$high {*}$options -pin_names [ports_matching $pattern]
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# Since release 1.1 the pins are an input of the block: every pin is moved
# to the rectangle that the layout's committed abstract gives it, so that a
# new netlist, which place_pins would weigh afresh, leaves them where they
# were. place_pins above chose them once from the data flow. PINS_FROM_PLACER
# set to 1 keeps the placer's pins, for a layout whose abstract is not yet
# committed.
set abstract [file join [file dirname [info script]] .. $pin_abstract]
if {[info exists ::env(PINS_FROM_PLACER)] && $::env(PINS_FROM_PLACER) eq "1"} {
  puts "pins: chosen by the pin placer (PINS_FROM_PLACER)"
} elseif {![file exists $abstract]} {
  error "the abstract $pin_abstract that holds the pins is missing"
} else {
  set pin_shapes [abstract_pins $abstract]
  set tech [$db getTech]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_shapes $name]} { error "pin $name has no rectangle in $abstract" }
    lassign [dict get $pin_shapes $name] layer_name low_x low_y high_x high_y
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [um $low_x] [um $low_y] [um $high_x] [um $high_y]
    $bpin setPlacementStatus PLACED
  }
  if {[dict size $pin_shapes] != [llength [$block getBTerms]]} {
    error "the abstract has [dict size $pin_shapes] pins, the netlist [llength [$block getBTerms]]"
  }
  puts "pins: held to $pin_abstract"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $flow_dir/floorplan.rpt w]
puts $record [format "outline               %s" $outline]
puts $record [format "cell_area_um2         %.1f" $cell_area]
puts $record [format "macro_area_um2        %.1f" $macro_area]
puts $record [format "starting_utilization  %.4f" $utilization]
puts $record [format "die_um                %.3f x %.3f" $die_w $die_h]
puts $record [format "core_um               %.3f x %.3f" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $record [format "keepout_um            %.3f %.3f %.3f %.3f" {*}$keepout]
puts $record [format "utilization_drawn     %.4f" [dict get $bases drawn]]
puts $record [format "utilization_quarter   %.4f" [dict get $bases quarter]]
puts $record [format "rows                  %d" $rows]
foreach entry $channel_records {
  lassign $entry name index x width nets tracks capacity blocked
  puts $record [format "channel %-6s %d  x %8.3f  width %5.2f um  pin nets %4d  tracks %4d  capacity %6.1f  fill %.3f%s" \
    $name $index $x $width $nets $tracks $capacity [expr {$nets / $capacity}] [expr {$blocked ? "" : "  open to cells"}]]
}
close $record

write_stage floorplan
