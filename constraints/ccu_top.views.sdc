# ccu_top timing views: the functional constraints without the input driving cell
set top_views 1
source [file join [file dirname [info script]] ccu_top.func.sdc]
