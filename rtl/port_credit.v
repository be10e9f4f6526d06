// Link credit return: FIFO pops counted on core_clk, sent on tx_clk.
// The pop count crosses in Gray code, and every tx cycle sends the pops seen
// since the last one. While the tx or the rx reset is in force the tx side
// keeps following the count but sends nothing, so those pops are dropped.
module port_credit (
  input  wire       core_clk,
  input  wire       core_rx_reset_n,
  input  wire       pop,
  input  wire       tx_clk,
  input  wire       tx_reset_n,
  input  wire       tx_rx_reset_n,
  output wire       tx_credit_valid,
  output reg  [4:0] tx_credit_count
);

  // pop count
  reg [4:0] pop_count;
  reg [4:0] pop_gray;

  wire [4:0] pop_count_next = pop_count + 5'd1;

  always @(posedge core_clk) begin
    if (!core_rx_reset_n) begin
      pop_count <= 5'd0;
      pop_gray <= 5'd0;
    end else if (pop) begin
      pop_count <= pop_count_next;
      pop_gray <= pop_count_next ^ (pop_count_next >> 1);
    end
  end

  // count into the tx domain
  wire [4:0] pop_gray_sync;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_pop_sync
      ccu_sync u_sync (
        .clk (tx_clk),
        .d   (pop_gray[bit_index]),
        .q   (pop_gray_sync[bit_index])
      );
    end
  endgenerate

  reg [4:0] pop_seen;

  wire [4:0] pop_tx = {
    pop_gray_sync[4],
    ^pop_gray_sync[4:3],
    ^pop_gray_sync[4:2],
    ^pop_gray_sync[4:1],
    ^pop_gray_sync[4:0]
  };
  wire [4:0] returned = pop_tx - pop_seen;
  wire       sending = tx_reset_n && tx_rx_reset_n;

  // credit output
  reg credit_valid_q;

  always @(posedge tx_clk) begin
    pop_seen <= pop_tx;
    credit_valid_q <= sending && returned != 5'd0;
    tx_credit_count <= returned;
  end

  // Gate the valid with both synchronised resets so that it falls as soon as
  // either reset is asserted, rather than at the next tx edge.
  assign tx_credit_valid = credit_valid_q && sending;

endmodule
