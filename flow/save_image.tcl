# Layout picture of a database for the run records
read_db $::env(IMAGE_ODB)
gui::show "source [file join [file dirname [info script]] save_image_view.tcl]" false
