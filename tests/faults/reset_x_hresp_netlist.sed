# the data input of the ahb_hresp register left unknown, so that reset no longer sets it
/\\u_control\.u_registers\.ahb_hresp\$_DFF_P_ /,/;/s/\.D([^)]*)/.D(1'bx)/
