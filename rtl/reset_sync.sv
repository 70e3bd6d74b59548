// Reset synchronizer, applied synchronously because the scan flops have no asynchronous pins

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic released;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (released)
  );

  assign rst = ~released;

endmodule
