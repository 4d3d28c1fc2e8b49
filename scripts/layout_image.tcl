# Floorplan picture for the README: ODB in, IMAGE out (PNG), run under xvfb-run
read_db $::env(ODB)
gui::show "source [file join [file dirname [info script]] layout_image_view.tcl]" false
