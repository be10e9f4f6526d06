// Lane state into the core domain by a toggle handshake.
// The rx side holds a copy and toggles a request; the core side takes the copy
// when the request arrives and returns the toggle as an acknowledge, so the
// copy never changes while the core samples it. Both sides are in the rx
// reset, and the lane state reads as link down (2'b00) until the first copy.
module port_lane_sync (
  input  wire       rx_clk,
  input  wire       rx_reset_n,
  input  wire [1:0] rx_lanes,
  input  wire       core_clk,
  input  wire       core_rx_reset_n,
  output reg  [1:0] lanes
);

  // rx side
  reg [1:0] rx_lanes_q;
  reg [1:0] held;
  reg       request;

  wire acknowledge_sync;

  always @(posedge rx_clk) begin
    rx_lanes_q <= rx_lanes;
  end

  always @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      held <= 2'b00;
      request <= 1'b0;
    end else if (request == acknowledge_sync && rx_lanes_q != held) begin
      held <= rx_lanes_q;
      request <= !request;
    end
  end

  // core side
  reg  acknowledge;
  wire request_sync;

  ccu_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  always @(posedge core_clk) begin
    if (!core_rx_reset_n) begin
      lanes <= 2'b00;
      acknowledge <= 1'b0;
    end else if (request_sync != acknowledge) begin
      lanes <= held;
      acknowledge <= request_sync;
    end
  end

  ccu_sync u_acknowledge_sync (
    .clk (rx_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

endmodule
