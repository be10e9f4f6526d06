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

  localparam [9:0] FULL = 10'd512;

  genvar queue;
  generate
    for (queue = 0; queue < QUEUES; queue = queue + 1) begin : g_queue

      // lowest level of the destinations of this queue, at most four, by a
      // tree of two compare stages
      reg [3:0] slot [0:3];
      integer   index;

      always @* begin
        for (index = 0; index < 4; index = index + 1) begin
          if (queue + index * QUEUES < 64) begin
            slot[index] = rate_level_q[4*(queue+index*QUEUES) +: 4];
          end else begin
            slot[index] = 4'd15;
          end
        end
      end

      wire [3:0] lower_01 = slot[1] < slot[0] ? slot[1] : slot[0];
      wire [3:0] lower_23 = slot[3] < slot[2] ? slot[3] : slot[2];
      wire [3:0] lowest = lower_23 < lower_01 ? lower_23 : lower_01;

      reg [3:0] level;

      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          level <= 4'd15;
        end else begin
          level <= lowest;
        end
      end

      // bucket, as whole flits and a fraction of 32 units
      reg [9:0] bucket;

      wire       unlimited = level == 4'd15;
      wire       granted = run_valid_q && run_queue_q == queue;
      wire [5:0] fraction_sum = {1'b0, bucket[4:0]} + {2'd0, level};
      wire [4:0] fraction = fraction_sum[4:0];
      wire       carry = fraction_sum[5];

      // The flit counts are built for both values of the carry, which comes
      // last. A count of 16 or more is a full bucket, so the fraction is
      // dropped there.
      wire [4:0] flits_left = bucket[9:5] - (granted ? run_length_q : 5'd0);
      wire [4:0] flits_more = flits_left + 5'd1;
      wire [4:0] flits_less = flits_left - 5'd1;
      wire [4:0] flits_kept = carry ? flits_more : flits_left;
      wire [4:0] flits_forward = carry ? flits_left : flits_less;
      wire [9:0] kept = flits_kept[4] ? FULL : {flits_kept, fraction};
      wire [9:0] kept_forward = flits_forward[4] ? FULL : {flits_forward, fraction};

      always @(posedge core_clk) begin
        if (!core_reset_n || unlimited) begin
          bucket <= FULL;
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
