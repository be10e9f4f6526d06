// Congestion vector input register and its merge with the lane state of the local ports
module top_backpressure (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  cong_vec,
  input  wire [15:0]  lanes,
  input  wire [2:0]   ccu_id,
  output reg  [63:0]  congested,
  output reg  [255:0] level_cap
);

  // Cycle 0: input register
  reg [63:0] cong_input;

  always @(posedge clk) begin
    cong_input <= cong_vec;
  end

  // Cycle 1: congested bit and level cap per destination
  always @(posedge clk) begin
    if (!rst_n) begin
      congested <= 64'd0;
    end else begin
      congested <= cong_input;
    end
  end

  genvar d;
  generate
    for (d = 0; d < 64; d = d + 1) begin : gen_cap
      localparam [5:0] DEST = d;

      wire       local_port = (ccu_id == DEST[5:3]);
      wire [1:0] port_lanes = lanes[2 * DEST[2:0] +: 2];
      reg  [3:0] lane_cap;

      always @(*) begin
        case (port_lanes)
          2'b11:   lane_cap = 4'd15;
          2'b10:   lane_cap = 4'd7;
          2'b01:   lane_cap = 4'd3;
          default: lane_cap = 4'd0;
        endcase
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          level_cap[4 * d +: 4] <= 4'd15;
        end else begin
          level_cap[4 * d +: 4] <= local_port ? lane_cap : 4'd15;
        end
      end
    end
  endgenerate

`ifndef SYNTHESIS
  // Simulation only. From a random power-up state the checks below judge
  // nothing until the reset has reached this logic once. For the first
  // eight edges the reset pipeline from the top can still hold junk, so a
  // low reset counts only after them.
  reg       checked = 1'b0;
  reg [3:0] settle = 4'd0;

  always @(posedge clk) begin
    if (settle != 4'd8) begin
      settle <= settle + 4'd1;
    end
    if (rst_n === 1'b0 && settle == 4'd8) begin
      checked <= 1'b1;
    end
  end

  // A change at the input register is in the congested bits one cycle later.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked)
    $past(rst_n) |-> (congested == $past(cong_vec, 2)));
`endif

endmodule
