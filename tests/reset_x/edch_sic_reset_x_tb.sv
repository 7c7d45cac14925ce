`timescale 1ns/1ps

module edch_sic_reset_x_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real SMP_PERIOD = 32.55;
  localparam real RESET_LENGTH = 4 * SMP_PERIOD;
  localparam int CHECK_CYCLES = 4000;

  logic        clk = 1'b0;
  logic        clk_smp = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        llr_valid = 1'b0;
  logic        llr_first = 1'b0;
  logic [31:0] llr_data = 32'd0;
  logic        llr_ready;
  logic        hb_valid = 1'b0;
  logic        hb_first = 1'b0;
  logic [31:0] hb_data = 32'd0;
  logic        hb_ready;
  logic        est_valid = 1'b0;
  logic        est_first = 1'b0;
  logic [31:0] est_data = 32'd0;
  logic        est_ready;
  logic        stat_aligned;
  logic        stat_late;
  logic        stat_ring_err;
  logic        stat_pkt_err;
  logic        smp_valid = 1'b0;
  logic        smp_ant = 1'b0;
  logic        smp_sync = 1'b0;
  logic [31:0] smp_data = 32'd0;
  logic        res_valid;
  logic        res_ant;
  logic        res_sync;
  logic [31:0] res_data;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;

  edch_sic u_dut (
    .clk          (clk),
    .clk_smp      (clk_smp),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .llr_valid    (llr_valid),
    .llr_first    (llr_first),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .hb_valid     (hb_valid),
    .hb_first     (hb_first),
    .hb_data      (hb_data),
    .hb_ready     (hb_ready),
    .est_valid    (est_valid),
    .est_first    (est_first),
    .est_data     (est_data),
    .est_ready    (est_ready),
    .stat_aligned (stat_aligned),
    .stat_late    (stat_late),
    .stat_ring_err(stat_ring_err),
    .stat_pkt_err (stat_pkt_err),
    .smp_valid    (smp_valid),
    .smp_ant      (smp_ant),
    .smp_sync     (smp_sync),
    .smp_data     (smp_data),
    .res_valid    (res_valid),
    .res_ant      (res_ant),
    .res_sync     (res_sync),
    .res_data     (res_data)
  );

  // unknown control outputs, by name
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(llr_ready))     names = {names, " llr_ready"};
    if ($isunknown(hb_ready))      names = {names, " hb_ready"};
    if ($isunknown(est_ready))     names = {names, " est_ready"};
    if ($isunknown(stat_aligned))  names = {names, " stat_aligned"};
    if ($isunknown(stat_late))     names = {names, " stat_late"};
    if ($isunknown(stat_ring_err)) names = {names, " stat_ring_err"};
    if ($isunknown(stat_pkt_err))  names = {names, " stat_pkt_err"};
    if ($isunknown(res_valid))     names = {names, " res_valid"};
    if ($isunknown(res_ant))       names = {names, " res_ant"};
    if ($isunknown(res_sync))      names = {names, " res_sync"};
    if ($isunknown(scan_out))      names = {names, " scan_out"};
    return names;
  endfunction

  // power-on reset of the minimum length
  initial begin
    string names;
    string first_names;
    int bad_cycles;
    int checked;

    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;

    // both synchronizers release within three cycles of their clock
    repeat (4) @(posedge clk_smp);
    repeat (4) @(posedge clk);

    bad_cycles = 0;
    checked = 0;
    first_names = "";
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      names = unknown_outputs();
      checked++;
      if (names != "") begin
        if (bad_cycles == 0) begin
          first_names = names;
          $display("unknown at %0.2f ns:%s", $realtime, names);
        end
        bad_cycles++;
      end
    end

    if (bad_cycles == 0 && checked == CHECK_CYCLES) begin
      $display("RESET-X PASS (%0d cycles checked)", checked);
    end else begin
      $display("RESET-X FAIL (%0d of %0d cycles):%s", bad_cycles, checked, first_names);
    end
    $finish;
  end

endmodule
