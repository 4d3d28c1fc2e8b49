# Before the clock tree: clock wire model, SRAM clock pins off the tree

# clock wires
# The platform estimates clock wires at about 51 ohm/um, nearly three times what
# the tree is routed on, so the builder would size the tree for a much slower wire.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The builder puts macro clock pins on a tree of their own, which arrives well ahead
# of the registers. The pins are taken off here and hung back on the register tree
# at its mean arrival by cts_post.tcl, in the same session.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
