module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;

  sync2 u_sync (
    .clk(clk),
    .d  (reset_n),
    .q  (reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule
