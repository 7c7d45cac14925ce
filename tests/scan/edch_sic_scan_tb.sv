`timescale 1ns / 1ps

module edch_sic_scan_tb;

  localparam int CHAINS = 8;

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

  `include "scan_order.svh"

  // The flops are read on 31 cycles in a row. The sequences come from a
  // maximal-length 31-bit shift register, in which no two 31-bit windows are
  // equal, so two flops that trade places differ in at least one read.
  localparam int WINDOW = 31;
  localparam int EXTRA = 32;
  localparam int CYCLES = 2 * ORDER_LONGEST + WINDOW + EXTRA;
  localparam int REPORTED = 8;

  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  logic first_wrong [CHAINS];
  int first_cycle [CHAINS];
  int misplaced [CHAINS];
  bit flop_failed [CHAINS][ORDER_LONGEST];

  // a different sequence on every chain, so crossed chains show
  function automatic void make_pattern(int chain);
    logic [30:0] state = 31'h1234_5678 ^ (31'h0bad_c0de * (chain + 1));
    for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
      pattern[chain][bit_index] = state[0];
      state = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  // at a falling edge, position p holds the bit driven p + 1 cycles before
  function automatic void check_flops(int cycle);
    read_flops();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < ORDER_LENGTH[chain]; position++) begin
        logic expected;
        expected = pattern[chain][cycle - 1 - position] ^ flop_inverted[chain][position];
        if (flop_state[chain][position] !== expected && !flop_failed[chain][position]) begin
          flop_failed[chain][position] = 1'b1;
          if (misplaced[chain] < REPORTED)
            $display("SCAN FAIL chain %0d position %0d %s: %b in cycle %0d, %b expected", chain, position,
                     flop_name[chain][position], flop_state[chain][position], cycle, expected);
          misplaced[chain]++;
        end
      end
  endfunction

  initial begin
    int failed;

    if (ORDER_CHAINS != CHAINS)
      $fatal(1, "scan shift not run: the order has %0d chains", ORDER_CHAINS);
    name_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      errors[chain] = 0;
      misplaced[chain] = 0;
      first_cycle[chain] = -1;
    end

    // drive on the falling edge, compare what the last rising edge shifted out;
    // once every chain is full, read the flops, then shift all of it out
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= ORDER_LONGEST && cycle < ORDER_LONGEST + WINDOW)
        check_flops(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= ORDER_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - ORDER_LENGTH[chain]] ^ ORDER_INVERTED[chain];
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
      if (errors[chain] == 0 && misplaced[chain] == 0) begin
        $display("SCAN PASS chain %0d: %0d flip-flops in order, read %0d times, %0d bits compared", chain,
                 ORDER_LENGTH[chain], WINDOW, CYCLES - ORDER_LENGTH[chain]);
      end else begin
        string first;
        first = errors[chain] == 0 ? "" : $sformatf(", first in cycle %0d (%b)", first_cycle[chain], first_wrong[chain]);
        $display("SCAN FAIL chain %0d: %0d flip-flops, %0d not as ordered, %0d of %0d bits wrong%s", chain,
                 ORDER_LENGTH[chain], misplaced[chain], errors[chain], CYCLES - ORDER_LENGTH[chain], first);
        failed++;
      end
    end
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
