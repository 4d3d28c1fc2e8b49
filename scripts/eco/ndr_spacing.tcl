# Spacing to the clock nets' non-default rule, for a routed ECO database
#
# The clock nets carry a non-default rule of twice the LEF spacing (CTS_NDR_*: 36
# nm on M2 and M3). The router's rule check, which the ECO stage runs, holds them
# to the LEF's spacing only (a wire of another net put 20 nm from a clock wire on
# M3 drew no marker against it), and so does the sign-off command's routing check
# (its note: nets with a non-default rule were held to the LEF's spacing). This
# check measures, on every layer where a net's rule asks for more than the LEF,
# the distance from each wire, via enclosure and patch of such a net to the
# shapes of every other net, and lists each pair nearer than the rule's spacing.
#
# ODB      database to check
# NETS     optional file of net names: only pairs with at least one of them count
#          (the others are printed as the start database's)
# Prints ndr_spacing_* figures; exits 1 on a counted pair.

read_db $::env(ODB)
source [file join [file dirname [info script]] .. .. flow eco_route.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set named {}
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set stream [open $::env(NETS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne "" && ![string match "#*" $name]} {
      dict set named [string map {\\ ""} $name] 1
    }
  }
  close $stream
}

# rectangles of a wire by layer: {layer x0 y0 x1 y1}
proc wire_rects_by_layer {wire} {
  set rects {}
  foreach shape [wire_shapes $wire] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      lappend rects $shape
    }
  }
  return $rects
}

# the rule's spacing by layer, where it exceeds the LEF's
set bin 1000
set ndr_bins {}
set ndr_nets 0
set ndr_shapes 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr ndr_nets
  foreach rect [wire_rects_by_layer [$net getWire]] {
    lassign $rect layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
      continue
    }
    set space [$layer_rule getSpacing]
    incr ndr_shapes
    for {set bx [expr {($x0 - $space) / $bin}]} {$bx <= ($x1 + $space) / $bin} {incr bx} {
      for {set by [expr {($y0 - $space) / $bin}]} {$by <= ($y1 + $space) / $bin} {incr by} {
        dict lappend ndr_bins [$layer getName],$bx,$by [list $net $space $x0 $y0 $x1 $y1]
      }
    }
  }
}
if {$ndr_shapes == 0} {
  puts "ndr_spacing: no net with a non-default rule wider than the LEF's spacing"
  exit 1
}

set pairs {}
set counted 0
set start_db 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach rect [wire_rects_by_layer [$net getWire]] {
    lassign $rect layer a0 b0 a1 b1
    set name [$layer getName]
    set seen {}
    for {set bx [expr {$a0 / $bin}]} {$bx <= $a1 / $bin} {incr bx} {
      for {set by [expr {$b0 / $bin}]} {$by <= $b1 / $bin} {incr by} {
        if {![dict exists $ndr_bins $name,$bx,$by]} {
          continue
        }
        foreach entry [dict get $ndr_bins $name,$bx,$by] {
          lassign $entry clock space x0 y0 x1 y1
          if {$clock eq $net || [dict exists $seen $entry]} {
            continue
          }
          dict set seen $entry 1
          set dx [expr {max(0, max($x0 - $a1, $a0 - $x1))}]
          set dy [expr {max(0, max($y0 - $b1, $b0 - $y1))}]
          if {$dx * $dx + $dy * $dy >= $space * $space} {
            continue
          }
          set key [lsort [list [$clock getName] [$net getName]]]
          if {[dict exists $pairs $key,$name]} {
            continue
          }
          set ours [expr {[dict size $named] == 0 || [dict exists $named [$clock getName]]
                          || [dict exists $named [$net getName]]}]
          dict set pairs $key,$name 1
          set distance [format %.0f [expr {sqrt($dx * $dx + $dy * $dy)}]]
          if {$ours} {
            incr counted
            puts "NDR spacing: [$clock getName] and [$net getName] on $name, $distance nm (rule $space) near [expr {max($x0, $a0)}] [expr {max($y0, $b0)}]"
          } else {
            incr start_db
          }
        }
      }
    }
  }
}
puts "ndr_spacing_nets_with_rule: $ndr_nets"
puts "ndr_spacing_shapes_checked: $ndr_shapes"
puts "ndr_spacing_pairs_counted: $counted"
puts "ndr_spacing_pairs_start_database: $start_db"
exit [expr {$counted > 0}]
