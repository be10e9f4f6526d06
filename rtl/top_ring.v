// Register ring node and the register file in the core domain.
// On ring_clk the node passes every frame that is not its own one cycle later, with the hop count of a
// read or write lowered by one. A read or write with a hop count of 0 is handed to the core domain by a
// four-phase handshake (request and acknowledge levels through synchronisers, address and data held
// stable meanwhile), served there in one core cycle, and answered with a response frame.
module top_ring (
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output reg          ring_out_valid,
  output reg  [7:0]   ring_out_data,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire [11:0]  occupancy,
  input  wire [3:0]   park_count,
  input  wire [1:0]   drain_count,
  input  wire [255:0] rate_level,
  output reg  [2:0]   ccu_id,
  output reg  [3:0]   cut_floor,
  output reg  [7:0]   cut_period,
  output reg  [7:0]   restore_period,
  output reg          buffer_high
);

  localparam [1:0] OP_WRITE = 2'b01;
  localparam [1:0] OP_READ = 2'b10;
  localparam [7:0] RESPONSE_HEADER = 8'hC0;

  // Receive side
  reg  [1:0] byte_count;
  reg        frame_local;
  reg        request_write;
  reg  [7:0] request_addr;
  reg [11:0] request_data;
  reg        request_pending;

  wire [1:0] op = ring_in_data[7:6];
  wire [5:0] hops = ring_in_data[5:0];
  wire       access = (op == OP_WRITE) | (op == OP_READ);
  wire       header = (byte_count == 2'd0);
  wire       header_local = access & (hops == 6'd0);
  wire       byte_local = header ? header_local : frame_local;
  wire [7:0] passed_byte = (header & access) ? {op, hops - 6'd1} : ring_in_data;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_count <= 2'd0;
      frame_local <= 1'b0;
    end else if (ring_in_valid) begin
      byte_count <= byte_count + 2'd1;
      if (header) begin
        frame_local <= header_local;
      end
    end
  end

  // No register is wider than 12 bits, so the top four data bits are not stored. The request
  // fields change only on a frame of this node, and the controller sends no frame before the
  // previous answer, so they are stable while the core domain reads them.
  always @(posedge ring_clk) begin
    if (ring_in_valid & byte_local) begin
      case (byte_count)
        2'd0:    request_write <= (op == OP_WRITE);
        2'd1:    request_addr <= ring_in_data;
        2'd2:    request_data[11:8] <= ring_in_data[3:0];
        default: request_data[7:0] <= ring_in_data;
      endcase
    end
  end

  // Handshake, ring side
  reg        request;
  reg [15:0] response_data;
  reg        response_pending;
  reg        sending;
  reg  [1:0] send_count;
  wire       acknowledge_seen;
  reg        acknowledge;
  reg [15:0] core_response;

  wire frame_done = ring_in_valid & frame_local & (byte_count == 2'd3);
  wire receive_idle = ~ring_in_valid & (byte_count == 2'd0);

  // After a ring reset the acknowledge of an earlier access can still be high, so a new
  // request waits until it has fallen.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_pending <= 1'b0;
      request <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (frame_done) begin
        request_pending <= 1'b1;
      end else if (request_pending & ~acknowledge_seen) begin
        request_pending <= 1'b0;
      end
      if (request_pending & ~acknowledge_seen) begin
        request <= 1'b1;
      end else if (request & acknowledge_seen) begin
        request <= 1'b0;
      end
      if (request & acknowledge_seen) begin
        response_pending <= 1'b1;
      end else if (response_pending & receive_idle & ~sending) begin
        response_pending <= 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (request & acknowledge_seen) begin
      response_data <= core_response;
    end
  end

  // Response frame
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sending <= 1'b0;
      send_count <= 2'd0;
    end else if (sending) begin
      send_count <= send_count + 2'd1;
      if (send_count == 2'd3) begin
        sending <= 1'b0;
      end
    end else if (response_pending & receive_idle) begin
      sending <= 1'b1;
      send_count <= 2'd0;
    end
  end

  reg [7:0] send_byte;

  always @(*) begin
    case (send_count)
      2'd0:    send_byte = RESPONSE_HEADER;
      2'd1:    send_byte = request_addr;
      2'd2:    send_byte = response_data[15:8];
      default: send_byte = response_data[7:0];
    endcase
  end

  // Output register
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= send_byte;
    end else begin
      ring_out_valid <= ring_in_valid & ~byte_local;
      ring_out_data <= passed_byte;
    end
  end

  // Handshake, core side
  wire request_seen;

  ccu_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  ccu_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  wire serve = request_seen & ~acknowledge;
  wire write_enable = serve & request_write;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Register file
  reg [11:0] buffer_high_level;
  reg [15:0] park_total;
  reg [15:0] drain_total;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ccu_id <= 3'd0;
      cut_floor <= 4'd2;
      cut_period <= 8'd16;
      restore_period <= 8'd32;
      buffer_high_level <= 12'd1792;
    end else if (write_enable) begin
      case (request_addr)
        8'h01:   ccu_id <= request_data[2:0];
        8'h02:   cut_floor <= request_data[3:0];
        8'h03:   cut_period <= request_data[7:0];
        8'h04:   restore_period <= request_data[7:0];
        8'h05:   buffer_high_level <= request_data[11:0];
        default: ;
      endcase
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_total <= 16'd0;
      drain_total <= 16'd0;
      buffer_high <= 1'b0;
    end else begin
      park_total <= park_total + {12'd0, park_count};
      drain_total <= drain_total + {14'd0, drain_count};
      buffer_high <= (occupancy >= buffer_high_level);
    end
  end

  // Read value, and the value after a write
  reg [15:0] read_value;
  reg [15:0] written_value;
  reg        writable;

  always @(*) begin
    case (request_addr)
      8'h00:   read_value = 16'hCC01;
      8'h01:   read_value = {13'd0, ccu_id};
      8'h02:   read_value = {12'd0, cut_floor};
      8'h03:   read_value = {8'd0, cut_period};
      8'h04:   read_value = {8'd0, restore_period};
      8'h05:   read_value = {4'd0, buffer_high_level};
      8'h06:   read_value = {4'd0, occupancy};
      8'h07:   read_value = park_total;
      8'h08:   read_value = drain_total;
      default: read_value = (request_addr[7:6] == 2'b01) ? {12'd0, rate_level[4 * request_addr[5:0] +: 4]} : 16'd0;
    endcase
  end

  always @(*) begin
    writable = 1'b1;
    case (request_addr)
      8'h01:   written_value = {13'd0, request_data[2:0]};
      8'h02:   written_value = {12'd0, request_data[3:0]};
      8'h03:   written_value = {8'd0, request_data[7:0]};
      8'h04:   written_value = {8'd0, request_data[7:0]};
      8'h05:   written_value = {4'd0, request_data[11:0]};
      default: begin
        written_value = 16'd0;
        writable = 1'b0;
      end
    endcase
  end

  // Held while acknowledge is high, so the ring side can sample it after synchronising acknowledge
  always @(posedge core_clk) begin
    if (serve) begin
      core_response <= (request_write & writable) ? written_value : read_value;
    end
  end

endmodule
