// Scan flush of every chain of a netlist, in shift mode on scan_clk alone
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 72;
  localparam realtime PERIOD = 10ns;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Design under test with every reset asserted. The partition alone gets
  // scan_clk on its three clock pins. The top gets it on scan_clk only, with
  // every functional clock held low, so that its clock multiplexers must
  // carry it to every domain.
`ifdef SCAN_PARTITION
  ccu_port dut (
    .core_clk   (scan_clk),
    .rx_clk     (scan_clk),
    .tx_clk     (scan_clk),
    .core_rst_n (1'b0),
    .rx_rst_n   (1'b0),
    .tx_rst_n   (1'b0),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );
  assign scan_out[CHAINS-1:8] = 'z;
`else
  ccu_top dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b0),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b0),
    .pcs0_rx_clk   (1'b0),
    .pcs0_rx_rst_n (1'b0),
    .pcs0_tx_clk   (1'b0),
    .pcs0_tx_rst_n (1'b0),
    .pcs1_rx_clk   (1'b0),
    .pcs1_rx_rst_n (1'b0),
    .pcs1_tx_clk   (1'b0),
    .pcs1_tx_rst_n (1'b0),
    .pcs2_rx_clk   (1'b0),
    .pcs2_rx_rst_n (1'b0),
    .pcs2_tx_clk   (1'b0),
    .pcs2_tx_rst_n (1'b0),
    .pcs3_rx_clk   (1'b0),
    .pcs3_rx_rst_n (1'b0),
    .pcs3_tx_clk   (1'b0),
    .pcs3_tx_rst_n (1'b0),
    .pcs4_rx_clk   (1'b0),
    .pcs4_rx_rst_n (1'b0),
    .pcs4_tx_clk   (1'b0),
    .pcs4_tx_rst_n (1'b0),
    .pcs5_rx_clk   (1'b0),
    .pcs5_rx_rst_n (1'b0),
    .pcs5_tx_clk   (1'b0),
    .pcs5_tx_rst_n (1'b0),
    .pcs6_rx_clk   (1'b0),
    .pcs6_rx_rst_n (1'b0),
    .pcs6_tx_clk   (1'b0),
    .pcs6_tx_rst_n (1'b0),
    .pcs7_rx_clk   (1'b0),
    .pcs7_rx_rst_n (1'b0),
    .pcs7_tx_clk   (1'b0),
    .pcs7_tx_rst_n (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Expected chains, one line each: chain index and flop count
  int expected_length [CHAINS];
  int chains;
  int longest;

  task automatic read_expected();
    string path;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read chain list %s", path);
    end
    foreach (expected_length[index]) begin
      expected_length[index] = -1;
    end
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || expected_length[chain] != -1) begin
        $fatal(1, "bad line in chain list %s: %0d %0d", path, chain, length);
      end
      expected_length[chain] = length;
      chains++;
      longest = length > longest ? length : longest;
    end
    if (!$feof(file) || chains == 0) begin
      $fatal(1, "chain list %s is empty or has an unreadable line", path);
    end
    $fclose(file);
  endtask

  // Stimulus. Every chain gets 0011 repeated, then a marker of ones longer
  // than the longest chain, then 0011 again. The marker starts four cycles
  // later on each chain index, so that two chains swapped at their ports
  // show as a wrong length.
  int fill;
  int marker;
  int cycles;

  function automatic int marker_start(int chain);
    return fill + 4 * chain;
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    int start = marker_start(chain);
    if (cycle < 0) begin
      return 1'bx;
    end else if (cycle < start) begin
      return cycle % 4 >= 2;
    end else if (cycle < start + marker) begin
      return 1'b1;
    end
    return (cycle - start - marker) % 4 >= 2;
  endfunction

  // scan_out of every chain, sampled just before each rising edge
  logic [CHAINS-1:0] samples [];

  initial begin
    int last_chain;

    read_expected();
    foreach (expected_length[chain]) begin
      if (expected_length[chain] > 0) begin
        last_chain = chain;
      end
    end
    // fill ends in 00 (fill mod 4 is 2), so the marker's edges are clean
    fill = longest + 2 + ((4 - longest % 4) % 4);
    marker = longest + 8;
    cycles = marker_start(last_chain) + marker + longest + 8;
    samples = new[cycles];
    $display("SCAN FLUSH %0d chains, longest %0d flops, %0d cycles", chains, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (expected_length[chain]) begin
        scan_in[chain] = expected_length[chain] > 0 ? stimulus(chain, cycle) : 1'b0;
      end
      #(PERIOD / 2 - 1ns);
      samples[cycle] = scan_out;
      #1ns;
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // Checks of each chain: the marker gives the measured length and
  // polarity, and then every sample from the filled chain must match
  task automatic check_chains();
    string path;
    int measured_file;
    int failed;
    int shortest;
    int longest_seen;

    if ($value$plusargs("measured=%s", path)) begin
      measured_file = $fopen(path, "w");
    end
    shortest = cycles;

    foreach (expected_length[chain]) begin
      int length;
      int expected_inverting;
      int first_known;
      int run_start;
      int run_length;
      int measured_length;
      logic measured_inverting;
      int errors;
      int unknowns;
      int first_error;
      string reason;

      length = expected_length[chain];
      if (length < 0) begin
        continue;
      end
      // Every scan flop passes QN on, and the lockup latches do not invert
      expected_inverting = length % 2;

      // Marker: the first run of three equal known samples
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
        if (!$isunknown(samples[cycle][chain])) begin
          first_known = cycle;
        end
      end
      run_start = -1;
      for (int cycle = 0; cycle + 2 < cycles; cycle++) begin
        if (!$isunknown(samples[cycle][chain]) && samples[cycle + 1][chain] === samples[cycle][chain]
            && samples[cycle + 2][chain] === samples[cycle][chain]) begin
          run_start = cycle;
          break;
        end
      end
      run_length = 0;
      if (run_start >= 0) begin
        while (run_start + run_length < cycles
               && samples[run_start + run_length][chain] === samples[run_start][chain]) begin
          run_length++;
        end
      end
      measured_length = run_start - marker_start(chain);
      measured_inverting = run_start >= 0 ? !samples[run_start][chain] : 1'bx;

      // Every sample once the expected length has filled the chain
      errors = 0;
      unknowns = 0;
      first_error = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        logic expected;
        expected = stimulus(chain, cycle - length) ^ expected_inverting[0];
        if (samples[cycle][chain] !== expected) begin
          errors++;
          if ($isunknown(samples[cycle][chain])) begin
            unknowns++;
          end
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end

      reason = "";
      if (run_start < 0) begin
        reason = "no marker at the scan output";
      end else if (run_start == first_known && run_start + run_length == cycles) begin
        reason = $sformatf("scan output stuck at %b from cycle %0d", samples[run_start][chain], run_start);
      end else if (measured_length < 0) begin
        reason = $sformatf("a run of %0d equal samples from cycle %0d, before the marker can arrive",
                           run_length, run_start);
      end else if (measured_length != length) begin
        reason = $sformatf("length %0d flops, %0d expected", measured_length, length);
      end else if (run_length != marker) begin
        reason = $sformatf("marker not intact (a run of %0d samples, %0d sent)", run_length, marker);
      end else if (measured_inverting !== expected_inverting[0]) begin
        reason = $sformatf("%s, %s expected", measured_inverting ? "inverting" : "not inverting",
                           expected_inverting ? "inverting" : "not inverting");
      end
      if (errors > 0) begin
        reason = {reason, reason == "" ? "" : "; ",
                  $sformatf("%0d of %0d samples wrong (%0d unknown), first in cycle %0d: %b, %b expected",
                            errors, cycles - length, unknowns, first_error, samples[first_error][chain],
                            stimulus(chain, first_error - length) ^ expected_inverting[0])};
      end

      if (reason == "") begin
        $display("chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, %s, pass", chain, chain, chain,
                 measured_length, measured_inverting ? "inverting" : "not inverting");
        if (measured_file != 0) begin
          $fdisplay(measured_file, "%0d %0d", chain, measured_length);
        end
        shortest = measured_length < shortest ? measured_length : shortest;
        longest_seen = measured_length > longest_seen ? measured_length : longest_seen;
      end else begin
        failed++;
        $error("FAIL chain %0d scan_in[%0d] to scan_out[%0d]: %s", chain, chain, chain, reason);
      end
    end

    if (measured_file != 0) begin
      $fclose(measured_file);
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS %0d chains, %0d to %0d flops", chains, shortest, longest_seen);
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d chains", failed, chains);
    end
  endtask

endmodule
