// Lane elastic buffer with Gray write pointer

module lane_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic [49:0] lane_data,
  input  logic        core_clk,
  input  logic [2:0]  rd_addr,
  output logic [49:0] rd_word,
  output logic [3:0]  wr_gray_sync
);

  logic [49:0] words [8];
  logic [3:0]  write_count;
  logic [3:0]  next_count;
  logic [3:0]  write_gray;

  // Write side
  assign next_count = write_count + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst) begin
      words[write_count[2:0]] <= lane_data;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= next_count;
      write_gray <= next_count ^ (next_count >> 1);
    end
  end

  // Pointer into the core domain
  // Only the Gray register may feed these cells, so that at most one bit changes per lane write.
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_cell u_sync (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (wr_gray_sync[i])
    );
  end

  // Read side
  assign rd_word = words[rd_addr];

endmodule
