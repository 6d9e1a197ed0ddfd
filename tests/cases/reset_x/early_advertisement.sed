s/^\(  assign advertise = port_rst_n && !port_active\) && (epoch_known || lock_event);$/\1;/
