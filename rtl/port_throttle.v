// Token buckets of the queues, 0 to 512 units each, 32 units a flit.
// A queue's level is the lowest level of the destinations that map to it, and
// its bucket gains that many units a cycle. Level 15 holds the bucket full.
// Forwards spend in the cycle of the decision, runs in the cycle after the
// grant, when the run is at the partition pins.
module port_throttle #(
  parameter QUEUES = 64
) (
  input  wire              core_clk,
  input  wire              core_reset_n,
  input  wire [255:0]      rate_level_q,
  input  wire [QUEUES-1:0] head_select,
  input  wire              forward,
  input  wire              run_valid_q,
  input  wire [5:0]        run_queue_q,
  input  wire [4:0]        run_length_q,
  output wire [QUEUES-1:0] pass_vec,
  output wire [QUEUES-1:0] unlimited_vec,
  output wire [5*QUEUES-1:0] flits_vec
);

  localparam [10:0] FULL = 11'd512;

  genvar queue;
  generate
    for (queue = 0; queue < QUEUES; queue = queue + 1) begin : g_queue

      // lowest level of the destinations of this queue
      reg [3:0] lowest;
      integer   destination;

      always @* begin
        lowest = 4'd15;
        for (destination = queue; destination < 64; destination = destination + QUEUES) begin
          if (rate_level_q[4*destination +: 4] < lowest) begin
            lowest = rate_level_q[4*destination +: 4];
          end
        end
      end

      reg [3:0] level;

      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          level <= 4'd15;
        end else begin
          level <= lowest;
        end
      end

      // bucket
      reg [9:0] bucket;

      wire        unlimited = level == 4'd15;
      wire        granted = run_valid_q && run_queue_q == queue;
      wire [10:0] gained = {1'b0, bucket} + {7'd0, level};
      wire [10:0] spent = granted ? {1'b0, run_length_q, 5'd0} : 11'd0;
      wire [10:0] after_grant = gained - spent;
      wire [10:0] after_forward = after_grant - 11'd32;
      wire [9:0]  kept = after_grant > FULL ? FULL[9:0] : after_grant[9:0];
      wire [9:0]  kept_forward = after_forward > FULL ? FULL[9:0] : after_forward[9:0];

      always @(posedge core_clk) begin
        if (!core_reset_n || unlimited) begin
          bucket <= FULL[9:0];
        end else if (forward && head_select[queue]) begin
          bucket <= kept_forward;
        end else begin
          bucket <= kept;
        end
      end

      assign pass_vec[queue] = unlimited || bucket[9:5] != 5'd0;
      assign unlimited_vec[queue] = unlimited;
      assign flits_vec[5*queue +: 5] = unlimited ? 5'd16 : bucket[9:5];

    end
  endgenerate

endmodule
