# cells and macros only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M*" visible false
gui::set_display_controls "Layers/V*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -resolution 0.25 $::env(IMAGE)
