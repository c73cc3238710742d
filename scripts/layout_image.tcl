read_db $::env(IMAGE_ODB)
gui::show "source [file dirname [info script]]/layout_image_view.tcl" false
