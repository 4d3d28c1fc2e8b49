# cells and macros, and with ROUTED=1 the signal and clock wires on M2 to M7
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/V*" visible false
if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Layers/M*" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -resolution 0.25 $::env(IMAGE)
