# Repair would take the port buffers out or turn them into inverter pairs, and sign-off wants a buffer at each port.
set_opt_config -keep_port_buffers 1
