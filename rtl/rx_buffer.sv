// Elastic receive buffer of one link, written on the rx clock and read on the core clock.
module rx_buffer (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [63:0] rx_word,
  input  logic        rx_valid,
  input  logic        clk,
  input  logic        rst,
  input  logic        pop,
  input  logic        resync,
  input  logic [2:0]  synced_pointer,     // the one synchronized write pointer of all five links
  output logic [2:0]  write_gray,
  output logic [63:0] word,
  output logic        word_valid,
  output logic        available,
  output logic        overrun
);

  // WRITE SIDE
  logic [64:0] entry [4];                 // {rx_valid, word}
  logic [2:0]  write_pointer;
  logic [2:0]  write_pointer_next;

  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst) begin
      entry[write_pointer[1:0]] <= {rx_valid, rx_word};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // READ SIDE
  // The five buffers share rx_clk and rx_rst, so their write pointers are one
  // value. One synchronized copy of it (rx_pointer_sync) loads every read
  // pointer and gives every lead, so that the entries of one rx edge stay
  // together whatever the synchronizers resolve.
  logic [2:0] read_pointer;
  logic [2:0] lead;

  assign lead = synced_pointer - read_pointer;
  assign available = lead != 3'd0;
  assign overrun = lead >= 3'd3;

  always_ff @(posedge clk) begin
    if (rst || resync) begin
      read_pointer <= synced_pointer;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  assign {word_valid, word} = entry[read_pointer[1:0]];

endmodule
