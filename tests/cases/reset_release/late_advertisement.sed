/^  assign advertise = /i\
  logic port_released;\
  logic lock_seen;\
\
  always_ff @(posedge clk) begin\
    port_released <= port_rst_n;\
    lock_seen <= lock_event;\
  end\

s/^  assign advertise = port_rst_n && !port_active && (epoch_known || lock_event);$/  assign advertise = port_released \&\& port_rst_n \&\& !port_active \&\& (epoch_known || lock_seen);/
