// Parking buffer: park queues, bank allocation, link writes, banks and drain
module top_parking (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_enable,

  input  wire [7:0]    flit_valid,
  input  wire [7:0]    flit_park,
  input  wire [2047:0] flit_data,
  input  wire [127:0]  flit_side,
  input  wire [47:0]   flit_queue,
  input  wire [7:0]    flit_link,

  input  wire [7:0]    link_valid,
  input  wire [87:0]   link_addr,
  input  wire [87:0]   link_next,
  input  wire [127:0]  link_side,

  input  wire [7:0]    run_valid,
  input  wire [47:0]   run_queue,
  input  wire [87:0]   run_head,
  input  wire [39:0]   run_length,
  input  wire [7:0]    run_stream,
  input  wire [7:0]    run_tail,
  input  wire [127:0]  run_tail_side,

  output wire [7:0]    park_ret_valid,
  output wire [47:0]   park_ret_queue,
  output wire [87:0]   park_ret_loc,
  output wire [127:0]  park_ret_side,
  output wire [7:0]    park_ret_link,
  output wire [7:0]    park_credit,
  output wire [7:0]    run_credit,
  output wire [7:0]    run_move,

  output wire [7:0]    run_end0_valid,
  output wire [47:0]   run_end0_queue,
  output wire [87:0]   run_end0_head,
  output wire [7:0]    run_end1_valid,
  output wire [47:0]   run_end1_queue,
  output wire [87:0]   run_end1_head,
  output wire [7:0]    run_accept0_valid,
  output wire [47:0]   run_accept0_queue,
  output wire [7:0]    run_accept1_valid,
  output wire [47:0]   run_accept1_queue,

  output wire          drain0_valid,
  output wire [255:0]  drain0_data,
  output wire [15:0]   drain0_side,
  input  wire          drain0_ready,
  output wire          drain1_valid,
  output wire [255:0]  drain1_data,
  output wire [15:0]   drain1_side,
  input  wire          drain1_ready,

  output wire [11:0]   occupancy,
  output wire [3:0]    park_count,
  output wire [1:0]    drain_count
);

  // Park queues
  wire [2047:0] granted_data;
  wire [7:0]    grant;

  top_park_queue u_park_queue_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[0]),
    .flit_park      (flit_park[0]),
    .flit_data      (flit_data[255:0]),
    .flit_side      (flit_side[15:0]),
    .flit_queue     (flit_queue[5:0]),
    .flit_link      (flit_link[0]),
    .grant          (grant[0]),
    .granted_data   (granted_data[255:0]),
    .park_ret_queue (park_ret_queue[5:0]),
    .park_ret_side  (park_ret_side[15:0]),
    .park_ret_link  (park_ret_link[0])
  );

  top_park_queue u_park_queue_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[1]),
    .flit_park      (flit_park[1]),
    .flit_data      (flit_data[511:256]),
    .flit_side      (flit_side[31:16]),
    .flit_queue     (flit_queue[11:6]),
    .flit_link      (flit_link[1]),
    .grant          (grant[1]),
    .granted_data   (granted_data[511:256]),
    .park_ret_queue (park_ret_queue[11:6]),
    .park_ret_side  (park_ret_side[31:16]),
    .park_ret_link  (park_ret_link[1])
  );

  top_park_queue u_park_queue_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[2]),
    .flit_park      (flit_park[2]),
    .flit_data      (flit_data[767:512]),
    .flit_side      (flit_side[47:32]),
    .flit_queue     (flit_queue[17:12]),
    .flit_link      (flit_link[2]),
    .grant          (grant[2]),
    .granted_data   (granted_data[767:512]),
    .park_ret_queue (park_ret_queue[17:12]),
    .park_ret_side  (park_ret_side[47:32]),
    .park_ret_link  (park_ret_link[2])
  );

  top_park_queue u_park_queue_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[3]),
    .flit_park      (flit_park[3]),
    .flit_data      (flit_data[1023:768]),
    .flit_side      (flit_side[63:48]),
    .flit_queue     (flit_queue[23:18]),
    .flit_link      (flit_link[3]),
    .grant          (grant[3]),
    .granted_data   (granted_data[1023:768]),
    .park_ret_queue (park_ret_queue[23:18]),
    .park_ret_side  (park_ret_side[63:48]),
    .park_ret_link  (park_ret_link[3])
  );

  top_park_queue u_park_queue_4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[4]),
    .flit_park      (flit_park[4]),
    .flit_data      (flit_data[1279:1024]),
    .flit_side      (flit_side[79:64]),
    .flit_queue     (flit_queue[29:24]),
    .flit_link      (flit_link[4]),
    .grant          (grant[4]),
    .granted_data   (granted_data[1279:1024]),
    .park_ret_queue (park_ret_queue[29:24]),
    .park_ret_side  (park_ret_side[79:64]),
    .park_ret_link  (park_ret_link[4])
  );

  top_park_queue u_park_queue_5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[5]),
    .flit_park      (flit_park[5]),
    .flit_data      (flit_data[1535:1280]),
    .flit_side      (flit_side[95:80]),
    .flit_queue     (flit_queue[35:30]),
    .flit_link      (flit_link[5]),
    .grant          (grant[5]),
    .granted_data   (granted_data[1535:1280]),
    .park_ret_queue (park_ret_queue[35:30]),
    .park_ret_side  (park_ret_side[95:80]),
    .park_ret_link  (park_ret_link[5])
  );

  top_park_queue u_park_queue_6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[6]),
    .flit_park      (flit_park[6]),
    .flit_data      (flit_data[1791:1536]),
    .flit_side      (flit_side[111:96]),
    .flit_queue     (flit_queue[41:36]),
    .flit_link      (flit_link[6]),
    .grant          (grant[6]),
    .granted_data   (granted_data[1791:1536]),
    .park_ret_queue (park_ret_queue[41:36]),
    .park_ret_side  (park_ret_side[111:96]),
    .park_ret_link  (park_ret_link[6])
  );

  top_park_queue u_park_queue_7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .flit_valid     (flit_valid[7]),
    .flit_park      (flit_park[7]),
    .flit_data      (flit_data[2047:1792]),
    .flit_side      (flit_side[127:112]),
    .flit_queue     (flit_queue[47:42]),
    .flit_link      (flit_link[7]),
    .grant          (grant[7]),
    .granted_data   (granted_data[2047:1792]),
    .park_ret_queue (park_ret_queue[47:42]),
    .park_ret_side  (park_ret_side[127:112]),
    .park_ret_link  (park_ret_link[7])
  );

  // Bank allocation
  wire [7:0]  link_popped;
  wire [7:0]  walk_bank;
  wire [7:0]  write_valid;
  wire [63:0] write_index;
  wire [15:0] walk_hit;
  wire        walk_first;
  wire [15:0] walk_index;
  wire [7:0]  bank_written;
  wire [7:0]  free_valid;
  wire [63:0] free_index;
  wire [1:0]  free_count;
  wire [7:0]  bank_write;
  wire [39:0] bank_select;
  wire [63:0] bank_index;

  top_park_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .park_push   (flit_valid & flit_park),
    .park_link   (flit_link),
    .link_popped (link_popped),
    .walk_bank   (walk_bank),
    .free_valid  (free_valid),
    .free_index  (free_index),
    .free_count  (free_count),
    .grant       (grant),
    .grant_loc   (park_ret_loc),
    .bank_write  (bank_write),
    .bank_select (bank_select),
    .bank_index  (bank_index),
    .occupancy   (occupancy),
    .park_count  (park_count)
  );

  assign park_ret_valid = grant;
  assign park_credit = grant;

  // Link writes
  wire [7:0]   stage_valid;
  wire [63:0]  stage_index;
  wire [255:0] stage_word;
  wire [7:0]   stage_done;
  wire [7:0]   issued_valid;
  wire [63:0]  issued_index;

  top_link_queue u_link_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .link_valid   (link_valid),
    .link_addr    (link_addr),
    .link_next    (link_next),
    .link_side    (link_side),
    .popped       (link_popped),
    .stage_valid  (stage_valid),
    .stage_index  (stage_index),
    .stage_word   (stage_word),
    .stage_done   (stage_done),
    .clear_valid  (write_valid),
    .clear_index  (write_index),
    .walk_hit     (walk_hit),
    .walk_first   (walk_first),
    .walk_index   (walk_index),
    .bank_written (bank_written),
    .issued_valid (issued_valid),
    .issued_index (issued_index)
  );

  // Walkers and drain streams
  wire [255:0]  link_word;
  wire [2047:0] read_data;
  wire [15:0]   read_walker;

  top_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .run_valid         (run_valid),
    .run_queue         (run_queue),
    .run_head          (run_head),
    .run_length        (run_length),
    .run_stream        (run_stream),
    .run_tail          (run_tail),
    .run_tail_side     (run_tail_side),
    .run_credit        (run_credit),
    .run_move          (run_move),
    .run_end0_valid    (run_end0_valid),
    .run_end0_queue    (run_end0_queue),
    .run_end0_head     (run_end0_head),
    .run_end1_valid    (run_end1_valid),
    .run_end1_queue    (run_end1_queue),
    .run_end1_head     (run_end1_head),
    .run_accept0_valid (run_accept0_valid),
    .run_accept0_queue (run_accept0_queue),
    .run_accept1_valid (run_accept1_valid),
    .run_accept1_queue (run_accept1_queue),
    .drain0_valid      (drain0_valid),
    .drain0_data       (drain0_data),
    .drain0_side       (drain0_side),
    .drain0_ready      (drain0_ready),
    .drain1_valid      (drain1_valid),
    .drain1_data       (drain1_data),
    .drain1_side       (drain1_side),
    .drain1_ready      (drain1_ready),
    .drain_count       (drain_count),
    .link_word         (link_word),
    .read_data         (read_data),
    .read_walker       (read_walker),
    .walk_hit          (walk_hit),
    .walk_first        (walk_first),
    .walk_index        (walk_index),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .free_count        (free_count),
    .bank_written      (bank_written),
    .issued_valid      (issued_valid),
    .issued_index      (issued_index)
  );

  // Write selects and banks
  // Window slot s of bank b holds port b+s-2, and zero past the ends of the row.
  wire [255:0]  zero_data = 256'd0;
  wire [2047:0] write_data;

  top_write_xbar u_write_xbar_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[0]),
    .select      (bank_select[4:0]),
    .index       (bank_index[7:0]),
    .window_data ({granted_data[767:512], granted_data[511:256], granted_data[255:0], zero_data, zero_data}),
    .write_valid (write_valid[0]),
    .write_index (write_index[7:0]),
    .write_data  (write_data[255:0])
  );

  top_write_xbar u_write_xbar_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[1]),
    .select      (bank_select[9:5]),
    .index       (bank_index[15:8]),
    .window_data ({granted_data[1023:768], granted_data[767:512], granted_data[511:256], granted_data[255:0], zero_data}),
    .write_valid (write_valid[1]),
    .write_index (write_index[15:8]),
    .write_data  (write_data[511:256])
  );

  top_write_xbar u_write_xbar_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[2]),
    .select      (bank_select[14:10]),
    .index       (bank_index[23:16]),
    .window_data ({granted_data[1279:1024], granted_data[1023:768], granted_data[767:512], granted_data[511:256], granted_data[255:0]}),
    .write_valid (write_valid[2]),
    .write_index (write_index[23:16]),
    .write_data  (write_data[767:512])
  );

  top_write_xbar u_write_xbar_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[3]),
    .select      (bank_select[19:15]),
    .index       (bank_index[31:24]),
    .window_data ({granted_data[1535:1280], granted_data[1279:1024], granted_data[1023:768], granted_data[767:512], granted_data[511:256]}),
    .write_valid (write_valid[3]),
    .write_index (write_index[31:24]),
    .write_data  (write_data[1023:768])
  );

  top_write_xbar u_write_xbar_4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[4]),
    .select      (bank_select[24:20]),
    .index       (bank_index[39:32]),
    .window_data ({granted_data[1791:1536], granted_data[1535:1280], granted_data[1279:1024], granted_data[1023:768], granted_data[767:512]}),
    .write_valid (write_valid[4]),
    .write_index (write_index[39:32]),
    .write_data  (write_data[1279:1024])
  );

  top_write_xbar u_write_xbar_5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[5]),
    .select      (bank_select[29:25]),
    .index       (bank_index[47:40]),
    .window_data ({granted_data[2047:1792], granted_data[1791:1536], granted_data[1535:1280], granted_data[1279:1024], granted_data[1023:768]}),
    .write_valid (write_valid[5]),
    .write_index (write_index[47:40]),
    .write_data  (write_data[1535:1280])
  );

  top_write_xbar u_write_xbar_6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[6]),
    .select      (bank_select[34:30]),
    .index       (bank_index[55:48]),
    .window_data ({zero_data, granted_data[2047:1792], granted_data[1791:1536], granted_data[1535:1280], granted_data[1279:1024]}),
    .write_valid (write_valid[6]),
    .write_index (write_index[55:48]),
    .write_data  (write_data[1791:1536])
  );

  top_write_xbar u_write_xbar_7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (bank_write[7]),
    .select      (bank_select[39:35]),
    .index       (bank_index[63:56]),
    .window_data ({zero_data, zero_data, granted_data[2047:1792], granted_data[1791:1536], granted_data[1535:1280]}),
    .write_valid (write_valid[7]),
    .write_index (write_index[63:56]),
    .write_data  (write_data[2047:1792])
  );

  top_bank u_bank_0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[1:0]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[31:0]),
    .stage_valid        (stage_valid[0]),
    .stage_index        (stage_index[7:0]),
    .stage_word         (stage_word[31:0]),
    .stage_done         (stage_done[0]),
    .write_valid        (write_valid[0]),
    .write_index        (write_index[7:0]),
    .write_data         (write_data[255:0]),
    .follow_valid       (walk_bank[0]),
    .read_data          (read_data[255:0]),
    .read_walker        (read_walker[1:0])
  );

  top_bank u_bank_1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[3:2]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[63:32]),
    .stage_valid        (stage_valid[1]),
    .stage_index        (stage_index[15:8]),
    .stage_word         (stage_word[63:32]),
    .stage_done         (stage_done[1]),
    .write_valid        (write_valid[1]),
    .write_index        (write_index[15:8]),
    .write_data         (write_data[511:256]),
    .follow_valid       (walk_bank[1]),
    .read_data          (read_data[511:256]),
    .read_walker        (read_walker[3:2])
  );

  top_bank u_bank_2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[5:4]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[95:64]),
    .stage_valid        (stage_valid[2]),
    .stage_index        (stage_index[23:16]),
    .stage_word         (stage_word[95:64]),
    .stage_done         (stage_done[2]),
    .write_valid        (write_valid[2]),
    .write_index        (write_index[23:16]),
    .write_data         (write_data[767:512]),
    .follow_valid       (walk_bank[2]),
    .read_data          (read_data[767:512]),
    .read_walker        (read_walker[5:4])
  );

  top_bank u_bank_3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[7:6]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[127:96]),
    .stage_valid        (stage_valid[3]),
    .stage_index        (stage_index[31:24]),
    .stage_word         (stage_word[127:96]),
    .stage_done         (stage_done[3]),
    .write_valid        (write_valid[3]),
    .write_index        (write_index[31:24]),
    .write_data         (write_data[1023:768]),
    .follow_valid       (walk_bank[3]),
    .read_data          (read_data[1023:768]),
    .read_walker        (read_walker[7:6])
  );

  top_bank u_bank_4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[9:8]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[159:128]),
    .stage_valid        (stage_valid[4]),
    .stage_index        (stage_index[39:32]),
    .stage_word         (stage_word[159:128]),
    .stage_done         (stage_done[4]),
    .write_valid        (write_valid[4]),
    .write_index        (write_index[39:32]),
    .write_data         (write_data[1279:1024]),
    .follow_valid       (walk_bank[4]),
    .read_data          (read_data[1279:1024]),
    .read_walker        (read_walker[9:8])
  );

  top_bank u_bank_5 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[11:10]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[191:160]),
    .stage_valid        (stage_valid[5]),
    .stage_index        (stage_index[47:40]),
    .stage_word         (stage_word[191:160]),
    .stage_done         (stage_done[5]),
    .write_valid        (write_valid[5]),
    .write_index        (write_index[47:40]),
    .write_data         (write_data[1535:1280]),
    .follow_valid       (walk_bank[5]),
    .read_data          (read_data[1535:1280]),
    .read_walker        (read_walker[11:10])
  );

  top_bank u_bank_6 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[13:12]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[223:192]),
    .stage_valid        (stage_valid[6]),
    .stage_index        (stage_index[55:48]),
    .stage_word         (stage_word[223:192]),
    .stage_done         (stage_done[6]),
    .write_valid        (write_valid[6]),
    .write_index        (write_index[55:48]),
    .write_data         (write_data[1791:1536]),
    .follow_valid       (walk_bank[6]),
    .read_data          (read_data[1791:1536]),
    .read_walker        (read_walker[13:12])
  );

  top_bank u_bank_7 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .walk_hit           (walk_hit[15:14]),
    .walk_first         (walk_first),
    .walk_index         (walk_index),
    .link_word          (link_word[255:224]),
    .stage_valid        (stage_valid[7]),
    .stage_index        (stage_index[63:56]),
    .stage_word         (stage_word[255:224]),
    .stage_done         (stage_done[7]),
    .write_valid        (write_valid[7]),
    .write_index        (write_index[63:56]),
    .write_data         (write_data[2047:1792]),
    .follow_valid       (walk_bank[7]),
    .read_data          (read_data[2047:1792]),
    .read_walker        (read_walker[15:14])
  );

endmodule
