// Main reset synchronizer

module rcfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] sync_q;

  // Synchronize the reset release
  always_ff @(posedge clk) begin
    sync_q[0] <= rst_n;
    sync_q[1] <= sync_q[0];
  end

  assign rst = ~sync_q[1];

endmodule
