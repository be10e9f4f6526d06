# ccu_port timing views: the functional constraints without the input driving cell
set port_views 1
source [file join [file dirname [info script]] ccu_port.func.sdc]
