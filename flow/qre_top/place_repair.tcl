source $::env(QRE_ROOT)/flow/place_repair.tcl

# constant nets as buffer trees by position
source $::env(QRE_ROOT)/flow/static_nets.tcl
