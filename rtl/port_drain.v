// Run requests: one queue at a time is granted a run of 1 to 16 parked flits.
// The first stage picks a ready queue round robin. The second reads that
// queue's state again, takes the length from the bucket, the cap of 16 and the
// located flits, and sends the run when the mailbox credit is there. A run goes
// on the stream of the queue's untaken runs. When the top returns the credit
// with run_move, a queue bound to that run's stream waits until its runs are
// taken, and the next free run goes on the other stream. Other runs alternate.
module port_drain #(
  parameter QUEUES = 64
) (
  input  wire                 core_clk,
  input  wire                 core_reset_n,
  input  wire                 run_credit_q,
  input  wire                 run_move_q,
  input  wire [QUEUES-1:0]    ready_vec,
  input  wire [QUEUES-1:0]    pass_vec,
  input  wire [QUEUES-1:0]    all_located_vec,
  input  wire [QUEUES-1:0]    bound_vec,
  input  wire [QUEUES-1:0]    last_stream_vec,
  input  wire [5*QUEUES-1:0]  flits_vec,
  input  wire [11*QUEUES-1:0] located_vec,
  input  wire [11*QUEUES-1:0] head_loc_vec,
  input  wire [16*QUEUES-1:0] tail_side_vec,
  output reg  [QUEUES-1:0]    pick,
  output wire                 tail_grant,
  output reg                  run_valid,
  output reg  [5:0]           run_queue,
  output reg  [10:0]          run_head,
  output reg  [4:0]           run_length,
  output reg                  run_stream,
  output reg                  run_tail,
  output reg  [15:0]          run_tail_side
);

  // bit i is the OR of bits 0 to i-1
  function [QUEUES-1:0] below;
    input [QUEUES-1:0] value;
    integer shift;
    begin
      below = value << 1;
      for (shift = 1; shift < QUEUES; shift = shift * 2) begin
        below = below | (below << shift);
      end
    end
  endfunction

  // stream steering
  reg  avoid_valid;
  reg  avoid_stream;
  wire [QUEUES-1:0] steered = avoid_valid ? bound_vec & (avoid_stream ? last_stream_vec : ~last_stream_vec)
                                          : {QUEUES{1'b0}};

  wire [QUEUES-1:0] eligible = ready_vec & pass_vec & ~steered;

  // round-robin pick
  reg [QUEUES-1:0] after_last;

  wire [QUEUES-1:0] eligible_after = eligible & after_last;
  wire [QUEUES-1:0] first_after = eligible_after & ~below(eligible_after);
  wire [QUEUES-1:0] first_any = eligible & ~below(eligible);
  wire [QUEUES-1:0] pick_next = eligible_after != {QUEUES{1'b0}} ? first_after : first_any;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      pick <= {QUEUES{1'b0}};
    end else begin
      pick <= pick_next;
    end
  end

  // state of the picked queue
  reg        picked_eligible;
  reg        picked_all_located;
  reg        picked_bound;
  reg        picked_last_stream;
  reg [4:0]  picked_flits;
  reg [10:0] picked_located;
  reg [10:0] picked_head;
  reg [15:0] picked_tail_side;
  reg [5:0]  picked_queue;
  integer    queue;

  always @* begin
    picked_eligible = 1'b0;
    picked_all_located = 1'b0;
    picked_bound = 1'b0;
    picked_last_stream = 1'b0;
    picked_flits = 5'd0;
    picked_located = 11'd0;
    picked_head = 11'd0;
    picked_tail_side = 16'd0;
    picked_queue = 6'd0;
    for (queue = 0; queue < QUEUES; queue = queue + 1) begin
      picked_eligible = picked_eligible | (pick[queue] & eligible[queue]);
      picked_all_located = picked_all_located | (pick[queue] & all_located_vec[queue]);
      picked_bound = picked_bound | (pick[queue] & bound_vec[queue]);
      picked_last_stream = picked_last_stream | (pick[queue] & last_stream_vec[queue]);
      picked_flits = picked_flits | ({5{pick[queue]}} & flits_vec[5*queue +: 5]);
      picked_located = picked_located | ({11{pick[queue]}} & located_vec[11*queue +: 11]);
      picked_head = picked_head | ({11{pick[queue]}} & head_loc_vec[11*queue +: 11]);
      picked_tail_side = picked_tail_side | ({16{pick[queue]}} & tail_side_vec[16*queue +: 16]);
      picked_queue = picked_queue | ({6{pick[queue]}} & queue[5:0]);
    end
  end

  // run length
  wire [10:0] movable = picked_all_located ? picked_located : picked_located - 11'd1;
  wire [4:0]  movable_capped = movable > 11'd16 ? 5'd16 : movable[4:0];
  wire [4:0]  length = movable_capped < picked_flits ? movable_capped : picked_flits;
  wire        takes_tail = picked_all_located && picked_located <= {6'd0, picked_flits};

  // stream
  reg  alternate;
  wire stream = picked_bound ? picked_last_stream : avoid_valid ? !avoid_stream : alternate;

  // mailbox credit
  reg  credit;
  wire fire = core_reset_n && picked_eligible && credit && !run_valid;

  assign tail_grant = fire && takes_tail;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit <= 1'b1;
      alternate <= 1'b0;
      after_last <= {QUEUES{1'b1}};
    end else begin
      credit <= (credit && !fire) || run_credit_q;
      if (fire) begin
        alternate <= !stream;
        after_last <= below(pick);
      end
    end
  end

  // Stream move asked by the top with the credit
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      avoid_valid <= 1'b0;
      avoid_stream <= 1'b0;
    end else if (run_credit_q && !credit) begin
      avoid_valid <= run_move_q;
      avoid_stream <= run_stream;
    end
  end

  // run pins
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= fire;
    end
  end

  always @(posedge core_clk) begin
    if (fire) begin
      run_queue <= picked_queue;
      run_head <= picked_head;
      run_length <= length;
      run_stream <= stream;
      run_tail <= takes_tail;
      run_tail_side <= picked_tail_side;
    end
  end

`ifndef SYNTHESIS
  // Simulation only. From a random power-up state the checks below judge
  // nothing until the reset has reached this logic once. For the first
  // eight edges the reset pipeline from the top can still hold junk, so a
  // low reset counts only after them.
  reg       checked = 1'b0;
  reg [3:0] settle = 4'd0;

  always @(posedge core_clk) begin
    if (settle != 4'd8) begin
      settle <= settle + 4'd1;
    end
    if (core_reset_n === 1'b0 && settle == 4'd8) begin
      checked <= 1'b1;
    end
  end

  a_run_length_in_range: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
    fire |-> length != 5'd0 && length <= 5'd16);

  a_pick_one_hot: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
    (pick & (pick - {{(QUEUES-1){1'b0}}, 1'b1})) == {QUEUES{1'b0}});

  a_run_credit_single: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
    !(credit && run_credit_q));
`endif

endmodule
