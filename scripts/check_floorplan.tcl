# Floorplan and scan targets against a placed database and the flow's settings.
# Run by openroad with CHECK_LEVEL (fsc_seq or fsc_cluster) and CHECK_ODB; an
# optional CHECK_CASE script changes the design first, to show a failure.

source [file join [file dirname [info script]] threshold_cells.tcl]

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Targets of each level. The partition's outline is sized at 54% from its
# synthesized netlist; the flow removes the synthesis buffers and adds its
# own, so the placed design may lie between 50 and 60%.
set targets(fsc_seq) {
  utilization {50 60}
  keep_out 1.0
  channel_max 12
  region_min 20
  min_layer M2
  max_layer M6
  supply_layer M6
  chains 24
  chain_length 500
  slvt_share 28
  pins {
    {lane_* bottom {M5}}
    {quad_* right {M4 M6}}
    {group_done_valid right {M4 M6}}
    {fetch_* right {M4 M6}}
    {tex_* right {M4 M6}}
    {shade_* right {M4 M6}}
    {clk right {M4 M6}}
    {reset_n right {M4 M6}}
    {config_reset_n right {M4 M6}}
    {ring_* right {M4 M6}}
    {scan_* right {M4 M6}}
  }
  orientations {
    {fakeram7_64x256 west MY}
    {fakeram7_64x256 east R0}
    {fakeregfile_64x64 any R0}
  }
}
set targets(fsc_cluster) {
  keep_out 1.0
  channel_max 12
  region_min 20
  min_layer M2
  max_layer M7
  supply_layer M9
  chains 112
  chain_length 500
  slvt_share 28
  pins {
    {quad_* top {M5 M7}}
    {lane* bottom {M5 M7}}
    {shade_* bottom {M5 M7}}
    {tex_* right {M4 M6}}
    {ring_* left {M4 M6}}
    {{scan_*\[1[6-9]\]} top {M5 M7}}
    {{scan_*\[[2-5][0-9]\]} top {M5 M7}}
    {{scan_*\[6[0-3]\]} top {M5 M7}}
    {scan_* bottom {M5 M7}}
    {rst_n left {M4 M6}}
    {ring_rst_n left {M4 M6}}
    {clk top {M5 M7}}
    {ring_clk left {M4 M6}}
  }
  orientations {
    {fsc_seq west R0}
    {fsc_seq east MY}
    {fakeram_256x64 west MY}
    {fakeram_256x64 east R0}
  }
}
array set target $targets($level)
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# Flow settings: routing layers of the level's configuration
set config [read [open flow/$level/config.mk]]
foreach {name expected} [list MIN_ROUTING_LAYER $target(min_layer) MAX_ROUTING_LAYER $target(max_layer)] {
  if {![regexp "export $name = (\\S+)" $config -> value] || $value ne $expected} {
    fail "$name is not $expected in flow/$level/config.mk"
  }
}

# Utilization: cells, taps and macros over the core
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {[info exists target(utilization)]} {
  lassign $target(utilization) low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %s to %s%%" $utilization $low $high]
  }
}

# Threshold mix
lassign [slvt_count $block] slvt cells
if {$cells == 0} {
  fail "no standard cell counted for the SLVT share"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
  if {$share > $target(slvt_share)} {
    fail [format "SLVT share %.1f%% is over %s%%" $share $target(slvt_share)]
  }
}

# Keep-outs: no row within the keep-out around a macro
set halo [expr {round(1000 * $target(keep_out))}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# Channels: a gap between facing macros, or between a macro and the core
# edge, is either a placement region or at most the channel width
proc check_gap {gap what} {
  upvar #0 target target
  set width [microns $gap]
  if {$width > $target(channel_max) && $width < $target(region_min)} {
    fail [format "%s is a %.2f um channel, over %s um" $what $width $target(channel_max)]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [string compare $name [$other getName]] > 0} {
      continue
    }
    if {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
      if {$gap >= 0} { check_gap $gap "the gap between $name and [$other getName]" }
    }
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
      set gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
      if {$gap >= 0} { check_gap $gap "the gap between $name and [$other getName]" }
    }
  }
  foreach {gap edge} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
                           [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
    check_gap $gap "the gap between $name and the $edge core edge"
  }
}

# Macro orientation by side of the middle of the macros of one kind
proc center_x {inst} {
  return [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
}
set sum {}
foreach inst $macros {
  dict lappend sum [[$inst getMaster] getName] [center_x $inst]
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set middle [expr {[tcl::mathop::+ {*}[dict get $sum $master]] / [llength [dict get $sum $master]]}]
  set side [expr {[center_x $inst] < $middle ? "west" : "east"}]
  foreach rule $target(orientations) {
    lassign $rule rule_master rule_side orientation
    if {$rule_master eq $master && $rule_side in [list $side any] && [$inst getOrient] ne $orientation} {
      fail "[$inst getName] ($master, $side) is [$inst getOrient], not $orientation"
    }
  }
}

# Pins by side and layer, supply pins on the supply layer
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target(supply_layer)} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  set rule ""
  foreach candidate $target(pins) {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no planned side"
    continue
  }
  lassign $rule pattern edge layers
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                      [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
      if {$side ne $edge || $layer ni $layers} {
        fail "port $name is on the $side edge on $layer, planned on the $edge edge on [join $layers /]"
      }
    }
  }
}

# Pins clear of the straps: a pin at most 2 um from a strap end keeps one
# free track between itself and the strap, so that its wire can leave the
# edge on its own layer
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      set needed [expr {[lindex $tracks 1] - [lindex $tracks 0] - [$layer getWidth]}]
      foreach strap $straps {
        if {[$strap getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          set along [expr {max([$strap yMin] - [$box yMax], [$box yMin] - [$strap yMax], 0)}]
          set across [expr {max([$strap xMin] - [$box xMax], [$box xMin] - [$strap xMax], 0)}]
        } else {
          set along [expr {max([$strap xMin] - [$box xMax], [$box xMin] - [$strap xMax], 0)}]
          set across [expr {max([$strap yMin] - [$box yMax], [$box yMin] - [$strap yMax], 0)}]
        }
        if {$along <= 2000 && $across < $needed} {
          fail "port [$bterm getName] lies [microns $across] um from a strap on [$layer getName], under [microns $needed] um"
          break
        }
      }
    }
  }
}

# Scan chains: follow each scan input through SI and QN, across buffers
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}
proc chain_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[buffer_like $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc ends_at_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [buffer_like [$term getInst]]} {
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [ends_at_port [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc clock_source {inst} {
  set term [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set term [$driver findITerm CLK]
    if {$term eq "NULL"} {
      set term [$driver findITerm A]
    }
    if {$term eq "NULL"} {
      return ""
    }
  }
  return ""
}
proc data_source_clock {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      return [clock_source [$term getInst]]
    }
  }
  return ""
}

# A hardened block's scan pin that a net reaches across buffers
proc block_scan_pin {net direction} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] && [string match scan_* [[$term getMTerm] getName]]} {
      return "[$inst getName]/[[$term getMTerm] getName]"
    }
    if {[buffer_like $inst] && ($direction eq "load" ? [$term isInputSignal] : [$term isOutputSignal])} {
      foreach other [$inst getITerms] {
        if {($direction eq "load" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          set found [block_scan_pin [$other getNet] $direction]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set scan_flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set visited [dict create]
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # A chain of a hardened block passes through the top as a wire
  set entry [block_scan_pin $net load]
  if {$entry ne ""} {
    set exit [block_scan_pin [[$block findBTerm "scan_out\[$chain\]"] getNet] driver]
    if {[file dirname $exit] ne [file dirname $entry] || [string map {scan_out scan_in} [file tail $exit]] ne [file tail $entry]} {
      fail "scan chain $chain enters $entry but leaves from [expr {$exit eq "" ? "nowhere" : $exit}]"
    }
    continue
  }
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [chain_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "scan chain $chain branches after [expr {$last eq "" ? "its input" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $visited [$last getName]]} {
      fail "scan chain $chain runs into [$last getName] again"
      break
    }
    dict set visited [$last getName] $chain
    incr length
    set clock [clock_source $last]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$last eq "" || $net eq "NULL" || ![ends_at_port $net]} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > $target(chain_length)} {
    fail "scan chain $chain holds $length flops, over $target(chain_length)"
  }
  if {[llength $clocks] != 1} {
    fail "scan chain $chain mixes clocks: $clocks"
  }
  if {$last ne "" && [data_source_clock $last] ni [list "" [lindex $clocks 0]]} {
    fail "scan chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  puts "scan chain $chain: $length flops on [join $clocks {, }]"
}
if {$chain_count != $target(chains)} {
  fail "$chain_count scan chains, planned $target(chains)"
}
foreach inst $scan_flops {
  if {![dict exists $visited [$inst getName]]} {
    fail "[$inst getName] is on no scan chain"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
