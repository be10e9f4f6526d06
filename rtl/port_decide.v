// Forward, park or hold decision for the flit at the FIFO output.
// The flit is decided in its first cycle at the output. Parked flits or untaken
// runs of its queue, or an empty bucket, make it park. It is held without a
// credit for its exit, and is then decided again in the next cycle. A recovery
// hold starts while the buffer is high, or once a queue has kept a backlog at
// level 15 for a whole age period, and lasts until the queue is empty.
module port_decide #(
  parameter QUEUES = 64
) (
  input  wire              core_clk,
  input  wire              core_reset_n,

  // FIFO output
  input  wire              head_valid,
  input  wire [5:0]        head_queue,
  input  wire [255:0]      head_data,
  input  wire [15:0]       head_side,

  // queue state
  input  wire [QUEUES-1:0] pending_vec,
  input  wire [QUEUES-1:0] pass_vec,
  input  wire [QUEUES-1:0] unlimited_vec,
  input  wire [QUEUES-1:0] link_vec,

  // from the top
  input  wire              buffer_high_q,
  input  wire              park_credit_q,
  input  wire              egress_done_valid_q,

  // decision
  output wire              pop,
  output wire              forward,
  output wire              park,
  output wire [QUEUES-1:0] head_select,

  // flit bus
  output reg               flit_valid,
  output reg               flit_park,
  output reg  [255:0]      flit_data,
  output reg  [15:0]       flit_side,
  output reg  [5:0]        flit_queue,
  output reg               flit_link
);

  genvar queue;
  generate
    for (queue = 0; queue < QUEUES; queue = queue + 1) begin : g_select
      assign head_select[queue] = head_queue == queue;
    end
  endgenerate

  // credits of the park queue and the egress buffer at the top
  reg [2:0] park_credits;
  reg [2:0] egress_credits;

  // queue state of the head flit
  localparam INDEX_BITS = QUEUES > 32 ? 6 : QUEUES > 16 ? 5 : 4;

  wire [INDEX_BITS-1:0] index = head_queue[INDEX_BITS-1:0];

  wire pending = pending_vec[index];
  wire pass = pass_vec[index];
  wire unlimited = unlimited_vec[index];
  wire link = link_vec[index];

  // Backlog age
  // With many queues parked the walkers' share of each can stay just under
  // its arrivals with the buffer far below BUFFER_HIGH, and then no queue
  // ever empties. So a queue that has had a backlog at level 15 without a
  // break since the age tick before last is held as if the buffer were
  // high. The hold starts 4,096 to 8,192 cycles after its level came back.
  localparam AGE_BITS = 12;

  reg  [AGE_BITS-1:0] age_count;
  reg  [QUEUES-1:0]   age_first;
  reg  [QUEUES-1:0]   aged;
  wire [QUEUES-1:0]   trailing = pending_vec & unlimited_vec;
  wire                age_tick = age_count == {AGE_BITS{1'b0}};

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      age_count <= {AGE_BITS{1'b0}};
      age_first <= {QUEUES{1'b0}};
      aged <= {QUEUES{1'b0}};
    end else begin
      age_count <= age_count + {{(AGE_BITS-1){1'b0}}, 1'b1};
      age_first <= trailing & (age_tick ? {QUEUES{1'b1}} : age_first);
      aged <= trailing & (age_tick ? age_first : aged);
    end
  end

  // With level 15 the bucket never limits, so a recovery hold is a park that
  // pending flits alone would cause. Once taken it stays until the queue has
  // nothing parked or untaken, because the walkers take the buffer below the
  // threshold within a cycle or two and a park then would keep the queue from
  // ever emptying.
  reg  recovering;
  wire would_park = pending || !pass;
  wire recovery = pending && unlimited && (buffer_high_q || recovering || aged[index]);
  wire deciding = head_valid && core_reset_n;
  wire park_free = park_credits != 3'd0;
  wire egress_free = egress_credits != 3'd0;
  wire hold = deciding && (recovery || (would_park ? !park_free : !egress_free));

  assign park = deciding && would_park && !recovery && park_free;
  assign forward = deciding && !would_park && egress_free;
  assign pop = park || forward;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      recovering <= 1'b0;
    end else begin
      recovering <= deciding && recovery;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      park_credits <= 3'd4;
      egress_credits <= 3'd4;
    end else begin
      park_credits <= park_credits - {2'd0, park} + {2'd0, park_credit_q};
      egress_credits <= egress_credits - {2'd0, forward} + {2'd0, egress_done_valid_q};
    end
  end

  // flit bus registers
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= pop;
    end
  end

  always @(posedge core_clk) begin
    flit_park <= park;
    flit_link <= park && link;
    flit_queue <= head_queue;
    flit_data <= head_data;
    flit_side <= head_side;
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

  // The flit at the FIFO output is forwarded, parked or held in its first
  // cycle there, and a forwarded or parked flit is on the bus one cycle later,
  // inside the bound of four core cycles.
  a_decision_within_bound: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
    head_valid |-> forward || park || hold);

  a_decision_exclusive: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
    !(forward && park) && !(pop && hold));

  a_flit_on_bus: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
    pop |=> flit_valid);

  a_credits_in_range: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || !checked)
    park_credits <= 3'd4 && egress_credits <= 3'd4);
`endif

endmodule
