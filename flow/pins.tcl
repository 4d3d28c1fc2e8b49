# Block pins by interface and side

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# The four port slices sit between the two pass-through columns. Each slice's pins
# are centred on its SRAM channel, in the middle of the slice.
set column $::env(PASSTHRU_COLUMN_WIDTH)
set slice [expr {($core_right - $core_left - 2 * $column) / 4.0}]
set centre [expr {($core_left + $core_right) / 2.0}]
for {set p 0} {$p < 4} {incr p} {
  set channel($p) [expr {$core_left + $column + ($p + 0.5) * $slice}]
}

# Names of the block's ports matching each pattern in turn, bits in order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Place ports along one edge from a start coordinate at a fixed pitch, each on a track
# of its layer. North and south pins are on M5, west and east pins on M4.
proc place_edge {names edge start pitch} {
  upvar die_top die_top die_right die_right
  set offset 0.012
  set track 0.048
  set position $start
  foreach name $names {
    set snapped [expr {$offset + round(($position - $offset) / $track) * $track}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $snapped $die_top] -pin_size {0.024 0.096} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $snapped 0] -pin_size {0.024 0.096} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $snapped] -pin_size {0.096 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_right $snapped] -pin_size {0.096 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# Bus pins are two M5 or M4 tracks apart
set pitch 0.096

# north: crossbar TLPs in, per port above its slice
for {set p 0} {$p < 4} {incr p} {
  set names [ports_of [list xbar${p}_valid xbar${p}_sop xbar${p}_eop xbar${p}_class* xbar${p}_last_dw* \
    xbar${p}_poison xbar${p}_data* xbar${p}_ready xbar${p}_nph_avail* xbar${p}_npd_avail*]]
  place_edge $names north [expr {$channel($p) - [llength $names] * $pitch / 2.0}] $pitch
}

# north, middle: AHB-Lite, clocks and resets, completions, scan
set ahb [ports_of {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready \
  ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set clocks [ports_of {hclk hrst_n core_rst_n core_clk scan_en ft_rst_n ft_clk}]
set completions [ports_of {xbar_cpl_valid xbar_cpl_port* xbar_cpl_data* xbar_cpl_ready}]
set scan [ports_of {scan_in* scan_out*}]

# Clock and reset pins are 1.6 um apart, with core_clk on the middle of the edge.
set spread 1.6
set start [expr {$centre - 3 * $spread - 1.0 - [llength $ahb] * $pitch}]
place_edge $ahb north $start $pitch
place_edge $clocks north [expr {$centre - 3 * $spread}] $spread
set start [expr {$centre + 3 * $spread + 1.0}]
place_edge $completions north $start $pitch
place_edge $scan north [expr {$start + [llength $completions] * $pitch + 1.0}] $pitch

# south: port TLPs out, credit and sequence updates, link status, per port below its slice
for {set p 0} {$p < 4} {incr p} {
  set names [ports_of [list egr${p}_valid egr${p}_sop egr${p}_eop egr${p}_class* egr${p}_last_dw* \
    egr${p}_poison egr${p}_data* egr${p}_ready upd${p}_valid upd${p}_kind* upd${p}_value* link${p}_up]]
  place_edge $names south [expr {$channel($p) - [llength $names] * $pitch / 2.0}] $pitch
}

# west and east: pass-through bus, spread over the whole edge with bit i of both sides
# at the same height
set west [ports_of {ftw_ctrl* ftw_data*}]
set east [ports_of {fte_ctrl* fte_data*}]
set margin 2.0
set spread [expr {($core_top - $core_bottom - 2 * $margin) / ([llength $west] - 1)}]
place_edge $west west [expr {$core_bottom + $margin}] $spread
place_edge $east east [expr {$core_bottom + $margin}] $spread

# every port must have found its side
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 901 "Port [$bterm getName] has no pin: add it to an interface in pins.tcl."
  }
}
