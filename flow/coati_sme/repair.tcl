# Engine timing repair after buffering

source flow/lib/setup.tcl
source flow/lib/place.tcl

repair_placed_setup
