# Layout picture in a headless session

read_db $::env(PICTURE_ODB)
gui::show "source [file dirname [info script]]/layout_picture.tcl" false
exit
