# Add a third acknowledge stage
s/\.q(acknowledge_seen)/.q(acknowledge_synced)/
/^  wire acknowledge_seen;$/c\
  wire acknowledge_synced;\
  reg acknowledge_seen;\
\
  always @(posedge reg_clk) begin\
    if (!handshake_reset_n)\
      acknowledge_seen <= 1'b0;\
    else\
      acknowledge_seen <= acknowledge_synced;\
  end
