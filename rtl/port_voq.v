// State of the virtual output queues and the link writes of their chains.
// Each queue counts its parks from the decision on, first as unlocated and then,
// once the top returns the location, as located until a run takes them. It also
// keeps the chain's head and tail, its runs until they are taken at the drain
// exit, and its forwards until they leave the egress buffer. Updates from
// different sources on one queue in one cycle are all applied.
module port_voq #(
  parameter QUEUES = 64
) (
  input  wire                 core_clk,
  input  wire                 core_reset_n,

  // decision
  input  wire [QUEUES-1:0]    head_select,
  input  wire                 park,
  input  wire                 forward,

  // park returns
  input  wire                 park_ret_valid_q,
  input  wire [5:0]           park_ret_queue_q,
  input  wire [10:0]          park_ret_loc_q,
  input  wire [15:0]          park_ret_side_q,
  input  wire                 park_ret_link_q,

  // runs: the grant being decided and the one at the pins
  input  wire [QUEUES-1:0]    pick,
  input  wire                 tail_grant,
  input  wire                 run_valid_q,
  input  wire [5:0]           run_queue_q,
  input  wire [4:0]           run_length_q,
  input  wire                 run_stream_q,
  input  wire                 run_tail_q,

  // reports from the top
  input  wire                 run_end0_valid_q,
  input  wire [5:0]           run_end0_queue_q,
  input  wire [10:0]          run_end0_head_q,
  input  wire                 run_end1_valid_q,
  input  wire [5:0]           run_end1_queue_q,
  input  wire [10:0]          run_end1_head_q,
  input  wire                 run_accept0_valid_q,
  input  wire [5:0]           run_accept0_queue_q,
  input  wire                 run_accept1_valid_q,
  input  wire [5:0]           run_accept1_queue_q,
  input  wire                 egress_done_valid_q,
  input  wire [5:0]           egress_done_queue_q,

  // to the decision
  output wire [QUEUES-1:0]    pending_vec,
  output wire [QUEUES-1:0]    link_vec,

  // to the drain
  output wire [QUEUES-1:0]    ready_vec,
  output wire [QUEUES-1:0]    all_located_vec,
  output wire [QUEUES-1:0]    bound_vec,
  output wire [QUEUES-1:0]    last_stream_vec,
  output wire [11*QUEUES-1:0] located_vec,
  output wire [11*QUEUES-1:0] head_loc_vec,
  output wire [16*QUEUES-1:0] tail_side_vec,

  // link writes
  output reg                  link_valid,
  output reg  [10:0]          link_addr,
  output reg  [10:0]          link_next,
  output reg  [15:0]          link_side
);

  wire [10:0] tail_loc_of [0:QUEUES-1];
  wire [15:0] tail_side_of [0:QUEUES-1];

  genvar queue;
  generate
    for (queue = 0; queue < QUEUES; queue = queue + 1) begin : g_queue

      wire parked = park && head_select[queue];
      wire forwarded = forward && head_select[queue];
      wire returned = park_ret_valid_q && park_ret_queue_q == queue;
      wire granted = run_valid_q && run_queue_q == queue;
      wire ended0 = run_end0_valid_q && run_end0_queue_q == queue;
      wire ended1 = run_end1_valid_q && run_end1_queue_q == queue;
      wire accepted0 = run_accept0_valid_q && run_accept0_queue_q == queue;
      wire accepted1 = run_accept1_valid_q && run_accept1_queue_q == queue;
      wire done = egress_done_valid_q && egress_done_queue_q == queue;

      reg [10:0] located;
      reg [4:0]  unlocated;
      reg        chain_open;
      reg [10:0] head_loc;
      reg        head_known;
      reg [10:0] tail_loc;
      reg [15:0] tail_side;
      reg        run_open;
      reg        run_takes_head;
      reg [3:0]  untaken;
      reg        last_stream;
      reg [2:0]  egress;

      // parked flit counts
      // Every mix of updates has its own sum, and the queue matches select
      // one at the end because they come late from the pin decoders.
      wire [10:0] located_up = located + 11'd1;
      wire [10:0] located_run = located - {6'd0, run_length_q};
      wire [10:0] located_run_up = located_run + 11'd1;

      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          located <= 11'd0;
        end else begin
          case ({granted, returned})
            2'b01: located <= located_up;
            2'b10: located <= located_run;
            2'b11: located <= located_run_up;
            default: located <= located;
          endcase
        end
      end

      wire [4:0] unlocated_up = unlocated + 5'd1;
      wire [4:0] unlocated_down = unlocated - 5'd1;

      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          unlocated <= 5'd0;
        end else begin
          case ({parked, returned})
            2'b10: unlocated <= unlocated_up;
            2'b01: unlocated <= unlocated_down;
            default: unlocated <= unlocated;
          endcase
        end
      end

      // A park in the cycle of a grant that takes the tail starts a new chain,
      // so chain_open follows the grant at once while the counts follow it a
      // cycle later from the run pins.
      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          chain_open <= 1'b0;
        end else if (parked) begin
          chain_open <= 1'b1;
        end else if (tail_grant && pick[queue]) begin
          chain_open <= 1'b0;
        end
      end

      // head and tail of the chain
      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          head_known <= 1'b0;
        end else if (granted) begin
          head_known <= 1'b0;
        end else if (returned && !park_ret_link_q) begin
          head_known <= 1'b1;
        end else if ((ended0 || ended1) && run_takes_head) begin
          head_known <= 1'b1;
        end
      end

      always @(posedge core_clk) begin
        if (returned && !park_ret_link_q) begin
          head_loc <= park_ret_loc_q;
        end else if (ended0 && run_takes_head) begin
          head_loc <= run_end0_head_q;
        end else if (ended1 && run_takes_head) begin
          head_loc <= run_end1_head_q;
        end
      end

      always @(posedge core_clk) begin
        if (returned) begin
          tail_loc <= park_ret_loc_q;
          tail_side <= park_ret_side_q;
        end
      end

      // runs
      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          run_open <= 1'b0;
          run_takes_head <= 1'b0;
          last_stream <= 1'b0;
        end else if (granted) begin
          run_open <= 1'b1;
          run_takes_head <= !run_tail_q;
          last_stream <= run_stream_q;
        end else if (ended0 || ended1) begin
          run_open <= 1'b0;
        end
      end

      wire [3:0] untaken_up = untaken + 4'd1;
      wire [3:0] untaken_down = untaken - 4'd1;
      wire [3:0] untaken_down2 = untaken - 4'd2;

      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          untaken <= 4'd0;
        end else begin
          case ({granted, accepted0, accepted1})
            3'b100: untaken <= untaken_up;
            3'b010, 3'b001, 3'b111: untaken <= untaken_down;
            3'b011: untaken <= untaken_down2;
            default: untaken <= untaken;
          endcase
        end
      end

      // forwards in the egress buffer
      wire [2:0] egress_up = egress + 3'd1;
      wire [2:0] egress_down = egress - 3'd1;

      always @(posedge core_clk) begin
        if (!core_reset_n) begin
          egress <= 3'd0;
        end else begin
          case ({forwarded, done})
            2'b10: egress <= egress_up;
            2'b01: egress <= egress_down;
            default: egress <= egress;
          endcase
        end
      end

      // A run can take the tail only when every park is located; otherwise the
      // last located flit has no successor yet and stays for the next run.
      wire all_located = unlocated == 5'd0;
      wire runnable = all_located ? located != 11'd0 : located[10:1] != 10'd0;

      assign pending_vec[queue] = located != 11'd0 || unlocated != 5'd0 || untaken != 4'd0;
      assign link_vec[queue] = chain_open && !(tail_grant && pick[queue]);
      assign ready_vec[queue] = head_known && !run_open && egress == 3'd0 && runnable;
      assign all_located_vec[queue] = all_located;
      assign bound_vec[queue] = untaken != 4'd0;
      assign last_stream_vec[queue] = last_stream;
      assign located_vec[11*queue +: 11] = located;
      assign head_loc_vec[11*queue +: 11] = head_loc;
      assign tail_side_vec[16*queue +: 16] = tail_side;
      assign tail_loc_of[queue] = tail_loc;
      assign tail_side_of[queue] = tail_side;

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

      // reports from the top match what this queue has outstanding
      a_return_expected: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
        returned |-> unlocated != 5'd0);

      a_run_end_expected: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
        ended0 || ended1 |-> run_open && !(ended0 && ended1));

      a_accept_expected: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
        accepted0 || accepted1 |-> untaken != 4'd0 && !(accepted0 && accepted1));

      a_egress_done_expected: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
        done |-> egress != 3'd0 || forwarded);

      a_counts_in_range: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
        unlocated != 5'd31 && untaken != 4'd15 && egress <= 3'd4);

      a_run_within_located: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
        granted |-> {6'd0, run_length_q} <= located);
`endif

    end
  endgenerate

  // link write for the previous tail
  localparam INDEX_BITS = QUEUES > 32 ? 6 : QUEUES > 16 ? 5 : 4;

  wire [INDEX_BITS-1:0] return_index = park_ret_queue_q[INDEX_BITS-1:0];

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= park_ret_valid_q && park_ret_link_q;
    end
  end

  always @(posedge core_clk) begin
    link_addr <= tail_loc_of[return_index];
    link_side <= tail_side_of[return_index];
    link_next <= park_ret_loc_q;
  end

endmodule
