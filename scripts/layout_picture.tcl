# Layout picture

# Open the database named by the caller
read_db $::env(PICTURE_DB)
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
exit
