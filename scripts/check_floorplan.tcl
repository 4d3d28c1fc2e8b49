# Floorplan and scan targets on the placed block and the flow's settings

# targets
set aspect 2.0
set utilisation_min 45.0
set utilisation_max 54.0
set halo_min 1.0
set band_min 22.0
set channel_min 26.0
set channel_max 32.0
set column_slack 1.5
set top_layer M7
set supply_layer M7
set chain_domains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12}
  ft_clk {13 14}
  hclk {15}
}
set sides {
  north {xbar* ahb_* core_clk hclk ft_clk core_rst_n hrst_n ft_rst_n scan_en scan_in* scan_out*}
  south {egr* upd* link*_up}
  west {ftw_*}
  east {fte_*}
}

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# flow settings: plain 'export NAME = value' lines of the file in SETTINGS
set settings {}
set file [open $::env(SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
foreach key {DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PASSTHRU_COLUMN_WIDTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    error "$::env(SETTINGS) does not set $key"
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# A globally placed block is legalised here first (LEGALISE=1), since keep-outs and
# fences hold only once every cell sits in a row.
if {[info exists ::env(LEGALISE)] && $::env(LEGALISE) eq "1"} {
  detailed_placement
}
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  global micron
  return [expr {$dbu / double($micron)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# outline
set ratio [expr {[$die dx] / double([$die dy])}]
result outline [expr {abs($ratio - $aspect) < 0.01}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
set wanted_die [join [lmap value [dict get $settings DIE_AREA] {format %.3f $value}]]
set found_die [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
result die_setting [expr {$wanted_die eq $found_die}] "DIE_AREA $wanted_die, database $found_die"
set wanted_core [join [lmap value [dict get $settings CORE_AREA] {format %.3f $value}]]
set found_core [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
result core_setting [expr {$wanted_core eq $found_core}] "CORE_AREA $wanted_core, database $found_core"

# utilisation: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst }
  if {[$master getType] in {CORE_SPACER}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
result utilisation [expr {$utilisation >= $utilisation_min && $utilisation <= $utilisation_max}] \
  [format "%.1f%% of the core, target %.0f to %.0f%%" $utilisation $utilisation_min $utilisation_max]

# SRAM row: even macro MY at the slice's west edge, odd macro R0 at its east edge
set column [dict get $settings PASSTHRU_COLUMN_WIDTH]
set slice [expr {($core_right - $core_left - 2 * $column) / 4.0}]
result sram_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {u_port([0-3])\..*u_sram_(even|odd)} $name -> port half]} {
    result sram_name 0 "$name belongs to no port slice"
    continue
  }
  set orientation [$inst getOrient]
  set slice_left [expr {$core_left + $column + $port * $slice}]
  if {$half eq "even"} {
    result orientation [expr {$orientation eq "MY"}] "$name is $orientation, wants MY"
    result position [expr {abs([um [$box xMin]] - $slice_left) < 0.1}] [format "%s west edge at %.3f, slice starts at %.3f" $name [um [$box xMin]] $slice_left]
  } else {
    result orientation [expr {$orientation eq "R0"}] "$name is $orientation, wants R0"
    result position [expr {abs([um [$box xMax]] - $slice_left - $slice) < 0.1}] [format "%s east edge at %.3f, slice ends at %.3f" $name [um [$box xMax]] [expr {$slice_left + $slice}]]
  }
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set on_sites [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  result grid [expr {$on_grid && $on_sites}] "$name at ([um [$box xMin]], [um [$box yMin]]) on the manufacturing grid and the site grid"
  set band_south [expr {[um [$box yMin]] - $core_bottom}]
  set band_north [expr {$core_top - [um [$box yMax]]}]
  result bands [expr {$band_south >= $band_min && $band_north >= $band_min}] [format "%s leaves %.2f um south and %.2f um north" $name $band_south $band_north]
  set edges($port,$half) [list [um [$box xMin]] [um [$box xMax]]]
}
for {set p 0} {$p < 4} {incr p} {
  if {![info exists edges($p,even)] || ![info exists edges($p,odd)]} continue
  set channel [expr {[lindex $edges($p,odd) 0] - [lindex $edges($p,even) 1]}]
  result channel [expr {$channel >= $channel_min && $channel <= $channel_max}] [format "port %d channel %.2f um, target %.0f to %.0f" $p $channel $channel_min $channel_max]
}

# keep-outs: no standard cell within the halo of a macro
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
result halo_setting [expr {$halo_x >= $halo_min && $halo_y >= $halo_min}] "MACRO_ROWS_HALO $halo_x x $halo_y um, at least $halo_min"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x * $micron && [$box xMin] < [$keep xMax] + $halo_x * $micron &&
        [$box yMax] > [$keep yMin] - $halo_y * $micron && [$box yMin] < [$keep yMax] + $halo_y * $micron} {
      if {[incr intruders] <= 5} { puts "  [$inst getName] inside the halo of [$macro getName]" }
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# pass-through columns: every ft_clk flop with its centre in the west or east column.
# The fence holds only through global placement, so legalisation may leave a flop up
# to column_slack outside.
source [file dirname [file normalize [info script]]]/../flow/netlist.tcl
set outside 0
set counted 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_root [$inst findITerm CLK]] ne "ft_clk"} continue
  incr counted
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x > $core_left + $column + $column_slack && $x < $core_right - $column - $column_slack} {
    if {[incr outside] <= 5} { puts "  [$inst getName] is outside the pass-through columns" }
  }
}
result passthru [expr {$counted > 0 && $outside == 0}] "$outside of $counted ft_clk flops more than $column_slack um outside the columns"

# pins by side and layer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$wanted eq "" || $found ne $wanted} {
    lappend misplaced "$name on $found, wants [expr {$wanted eq {} ? {no side} : $wanted}]"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getRoutingLevel]
      if {$layer < 1 || $layer > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend wrong_layer "$name on [[$pin_box getTechLayer] getName]"
      }
    }
  }
  if {[regexp {^(xbar|egr|upd|link)([0-3])} $name -> interface port]} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set slice_left [expr {$core_left + $column + $port * $slice}]
    if {$x < $slice_left || $x > $slice_left + $slice} {
      lappend out_of_slice "$name at x $x, port $port's slice is [format %.2f $slice_left] to [format %.2f [expr {$slice_left + $slice}]]"
    }
  }
}
foreach list {misplaced wrong_layer out_of_slice} {
  if {![info exists $list]} { set $list {} }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins above $top_layer [lrange $wrong_layer 0 4]"
result pin_order [expr {[llength $out_of_slice] == 0}] "[llength $out_of_slice] port pins outside their slice [lrange $out_of_slice 0 4]"

# routing layers: settings within M1 to M7, nothing drawn above M7, supply pins on M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set min_layer [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
result routing_setting [expr {$max_layer ne "NULL" && $min_layer ne "NULL" && [$max_layer getRoutingLevel] <= $top_level}] \
  "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], top $top_layer"
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box isVia]} {
        set via [$wire_box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$wire_box getBlockVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$wire_box getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { incr above }
    }
  }
}
result supply_layers [expr {$above == 0}] "$above supply shapes above $top_layer"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] { lappend layers [[$pin_box getTechLayer] getName] }
      }
    }
  }
  set layers [lsort -unique $layers]
  result supply_pins [expr {$layers eq $supply_layer}] "$name pins on [expr {$layers eq {} ? {no layer} : $layers}], wants $supply_layer"
}

# scan chains: each from scan_in[k] to scan_out[k] through flops of one clock domain.
# A hop may pass through port and repair buffers, so each one is a search through the
# buffer tree below a net for the next scan input or the chain's own scan_out.
proc next_in_chain {net chain} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set below {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found port }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend below $output }
        }
      }
    }
    set nets $below
  }
  return $found
}

set in_chains 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
dict for {domain chains} $chain_domains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    set broken ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next [next_in_chain $net $chain]
      if {[llength $next] != 1} {
        set broken "[llength $next] successors after [expr {$last eq {} ? {scan_in} : $last}]"
        break
      }
      if {$next eq "port"} {
        set ended 1
        break
      }
      incr length
      lappend domains [clock_root [$next findITerm CLK]]
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    incr in_chains $length
    set ok [expr {$ended && $length > 0 && $domains eq $domain && ![string match *first_stage* $last]}]
    result chain $ok "scan_in\[$chain\] to scan_out\[$chain\]: $broken $length flops on [expr {$domains eq {} ? {no clock} : $domains}], wants $domain, last $last"
  }
}
result chain_cover [expr {$in_chains == $scan_flops}] "$in_chains of $scan_flops scan flops in a chain"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
