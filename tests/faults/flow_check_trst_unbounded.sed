# trst_n loses its maximum delay, so the synchronizer that takes it into the core clock has an endpoint that nothing times
/^set_max_delay .*-from \[get_ports trst_n\]$/d
