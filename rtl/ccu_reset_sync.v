// Reset synchroniser: asserts at once, releases on the second clock edge.
// In shift mode the output is held inactive so that the chains shift.
module ccu_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2 | scan_mode;

endmodule
