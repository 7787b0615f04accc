// Synchronizes the receive buffers' Gray write pointer into the core clock domain.
module rx_pointer_sync (
  input  logic       clk,
  input  logic [2:0] write_gray,
  output logic [2:0] synced_pointer
);

  // Only the registered Gray copy crosses, so at most one bit is changing
  // when the core edge samples it.
  logic [2:0] synced_gray;

  for (genvar i = 0; i < 3; i++) begin : g_sync
    sync_bit u_sync (
      .clk (clk),
      .d   (write_gray[i]),
      .q   (synced_gray[i])
    );
  end

  assign synced_pointer = {synced_gray[2], ^synced_gray[2:1], ^synced_gray};

endmodule
