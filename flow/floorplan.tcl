# Scan flops, SRAM row and pass-through columns

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($micron)}]

set column $::env(PASSTHRU_COLUMN_WIDTH)
set slice [expr {($core_right - $core_left - 2 * $column) / 4.0}]
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram getWidth] / double($micron)}]

# SRAM row height
# The macros' pins sit on the M4 tracks (0.012 + n * 0.048 um) only when a macro's
# origin is a multiple of 0.048 um, and their edges sit on row boundaries only when
# the origin is a whole number of rows above the core edge. The row nearest the
# middle of the core that meets both is taken.
set row [$site getHeight]
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set middle [expr {round(([$core dy] - [$sram getHeight]) / 2.0 / $row)}]
set sram_bottom ""
for {set step 0} {$sram_bottom eq "" && $step < 100} {incr step} {
  foreach rows [list [expr {$middle - $step}] [expr {$middle + $step}]] {
    set y [expr {[$core yMin] + $rows * $row}]
    if {$sram_bottom eq "" && $y % $pitch == 0} { set sram_bottom [expr {$y / double($micron)}] }
  }
}

# SRAM pairs
# The even macro is mirrored so that its pins face east into the channel, and the odd
# one is unrotated so that its pins face west. Origins are on the site grid, the even
# macro rounded up and the odd one down so that neighbouring slices never overlap.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {u_port([0-3])\..*u_sram_(even|odd)} [$inst getName] -> port half]} {
    utl::error FLW 920 "SRAM [$inst getName] belongs to no port slice."
  }
  set slice_left [expr {$core_left + $column + $port * $slice}]
  if {$half eq "even"} {
    set sites [expr {ceil(($slice_left - $core_left) / $site_width)}]
    set orientation MY
  } else {
    set sites [expr {floor(($slice_left + $slice - $sram_width - $core_left) / $site_width)}]
    set orientation R0
  }
  set x [format %.3f [expr {$core_left + $sites * $site_width}]]
  place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation $orientation -exact
  incr placed
}
if {$placed != 8} {
  utl::error FLW 921 "Found $placed SRAMs; the floorplan has room for exactly 8."
}

# Pass-through columns
# The first ft_clk stage is fenced into the west column and the second, which drives
# fte_*, into the east one, for global placement only. Left alone the placer pulls
# both stages to the middle of the die, on top of the port slices.
source $::env(FLOW_DIR)/netlist.tcl
set stages {west {} east {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_root [$inst findITerm CLK]] ne "ft_clk"} continue
  if {[drives_port [$inst findITerm QN] fte_*]} {
    dict lappend stages east $inst
  } else {
    dict lappend stages west $inst
  }
}

# The fence is a whole number of sites wide, or the legaliser leaves a cell
# straddling its edge.
set fence [expr {floor($column / $site_width) * $site_width}]
set column_left(west) $core_left
set column_left(east) [expr {$core_right - $fence}]
foreach side {west east} {
  set region [odb::dbRegion_create $block passthru_$side]
  odb::dbBox_create $region [expr {round($column_left($side) * $micron)}] [$core yMin] \
    [expr {round(($column_left($side) + $fence) * $micron)}] [$core yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region passthru_$side]
  foreach inst [dict get $stages $side] {
    $group addInst $inst
  }
  utl::info FLW 922 "[llength [dict get $stages $side]] pass-through flops fenced into the $side column."
}
