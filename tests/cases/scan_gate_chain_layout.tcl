# Placed and routed layout of scan_gate_chain.sv, with its SPEF and netlist

set platform [file join $::env(FLOW_HOME) platforms asap7]
set out $::env(CASE_DIR)

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
foreach library $::env(LIBS_TT) {
  read_liberty $library
}
read_verilog [file join $out netlist.v]
link_design coniston_lfu

# supplies, as pins of the block like those of its grid
set block [ord::get_db_block]
foreach {supply type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $supply]
  $net setSpecial
  $net setSigType $type
  set pin [odb::dbBTerm_create $net $supply]
  $pin setSigType $type
  $pin setIoType INOUT
  add_global_connection -net $supply -pin_pattern "^$supply\$" -[string tolower $type]
}
global_connect

# floorplan
initialize_floorplan -die_area {0 0 8.64 8.64} -core_area {1.08 1.08 7.56 7.56} -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
place_pins -hor_layers M4 -ver_layers M5

# placement
global_placement -density 0.4
detailed_placement
check_placement

# routing
set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route -output_drc [file join $out route_drc.rpt]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $out 6_final.spef]

write_db [file join $out 6_final.odb]
write_verilog [file join $out coniston_lfu.v]
