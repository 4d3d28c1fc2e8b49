# Read-back of the netlist with supplies against the cell LEFs

source [file join [file dirname [info script]] .. check_session.tcl]
source [file join [file dirname [info script]] ports.tcl]

set expected [rtl_ports [check_file [check_env VIEWS_RTL_PORTS]]]
read_lef [check_file [check_env VIEWS_TECH_LEF]]
foreach lef [check_env VIEWS_CELL_LEFS] {
  read_lef [check_file $lef]
}
read_verilog [check_file [check_env VIEWS_NETLIST]]
link_design coniston_lfu
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail "$::env(VIEWS_NETLIST) did not link"
}

# Verilog gives no supply type, so the supply ports are found by name and must
# reach the cells' supply pins.
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    set pins [llength [[$bterm getNet] getITerms]]
    puts "netlist_${name}_cell_pins: $pins"
    if {$pins > 0} {
      lappend supplies $name
    }
  } else {
    dict set signals $name [$bterm getIoType]
  }
}
set failed [compare_ports netlist $expected $signals]
if {[lsort $supplies] ne {VDD VSS}} {
  puts "MISS: netlist supply ports that reach the cells are [lsort $supplies], expected VDD and VSS"
  set failed 1
}
puts "netlist_instances: [llength [$block getInsts]]"

if {$failed} {
  check_fail "the netlist $::env(VIEWS_NETLIST) differs from the RTL"
}
