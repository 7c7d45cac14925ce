`timescale 1ns / 1ps

module edch_sic_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 200;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic clk_smp = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire llr_ready;
  wire hb_ready;
  wire est_ready;
  wire stat_aligned;
  wire stat_late;
  wire stat_ring_err;
  wire stat_pkt_err;
  wire res_valid;
  wire res_ant;
  wire res_sync;
  wire [31:0] res_data;

  // shift mode at 25 MHz on both clocks
  always #20 clk = ~clk;
  always #20 clk_smp = ~clk_smp;

  edch_sic dut (
    .clk(clk),
    .clk_smp(clk_smp),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .llr_valid(1'b0),
    .llr_first(1'b0),
    .llr_data(32'd0),
    .llr_ready(llr_ready),
    .hb_valid(1'b0),
    .hb_first(1'b0),
    .hb_data(32'd0),
    .hb_ready(hb_ready),
    .est_valid(1'b0),
    .est_first(1'b0),
    .est_data(32'd0),
    .est_ready(est_ready),
    .stat_aligned(stat_aligned),
    .stat_late(stat_late),
    .stat_ring_err(stat_ring_err),
    .stat_pkt_err(stat_pkt_err),
    .smp_valid(1'b0),
    .smp_ant(1'b0),
    .smp_sync(1'b0),
    .smp_data(32'd0),
    .res_valid(res_valid),
    .res_ant(res_ant),
    .res_sync(res_sync),
    .res_data(res_data)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int errors [CHAINS];
  logic first_wrong [CHAINS];
  int first_cycle [CHAINS];

  // a different sequence on every chain, so crossed chains show
  function automatic void make_pattern(int chain, int count);
    logic [30:0] state = 31'h1234_5678 ^ (31'h0bad_c0de * (chain + 1));
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      pattern[chain][bit_index] = state[0];
      state = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  initial begin
    int cycles;
    int failed;
    bit ready;

    ready = 1'b1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: no length given", chain);
        ready = 1'b0;
      end
      if (length[chain] + EXTRA > cycles)
        cycles = length[chain] + EXTRA;
      errors[chain] = 0;
      first_cycle[chain] = -1;
    end
    if (!ready)
      $fatal(1, "scan shift not run");
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain, cycles);

    // drive on the falling edge, compare what the last rising edge shifted out
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_wrong[chain] = scan_out[chain];
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN PASS chain %0d: %0d flip-flops, %0d bits compared", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d flip-flops, %0d of %0d bits wrong, first in cycle %0d (%b)",
                 chain, length[chain], errors[chain], cycles - length[chain], first_cycle[chain],
                 first_wrong[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
