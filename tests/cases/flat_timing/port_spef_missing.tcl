# The partition's parasitics missing, as when its extraction has not run
# mode: func
# corner: FF
# fails: inputs: missing: \S*ccu_port\.spef
set port_spef [file join $out_dir ccu_port.spef]
