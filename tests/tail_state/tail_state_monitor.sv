module edch_sic_tail_state_monitor #(
  parameter logic [6:0] LOAD_SIDE = 7'd8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       run_start,
  input logic       run_tail,
  input logic       start_ok,
  input logic       pl_cont,
  input logic [3:0] enables,
  input logic [3:0] regen_enables,
  input logic       running,
  input logic [6:0] pos,
  input logic       cur_ok,
  input logic       cur_contrib,
  input logic [3:0] cur_user
);

  int cycle = 0;
  int tail_runs = 0;
  int continued_runs = 0;
  int enabled_runs = 0;
  bit failed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A continuing run's tail is the last chips of the run before, whose code
  // enables are still held at the start. Any other tail comes from the preload.
  always @(posedge clk) begin
    if (rst_n && run_start && run_tail && !start_ok) begin
      tail_runs++;
      if (pl_cont) begin
        continued_runs++;
      end
      if ((pl_cont ? enables : regen_enables) != '0) begin
        enabled_runs++;
      end
    end
  end

  // a run without a valid scrambling state contributes nothing
  always @(posedge clk) begin
    if (rst_n && running && !run_start && pos == LOAD_SIDE + 7'd1 && cur_contrib && !cur_ok && !failed) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d: run of user %0d contributes without a valid scrambling state",
               cycle, cur_user);
      $finish;
    end
  end

  final begin
    $display("- runs with a tail and no valid scrambling state: %0d (%0d continued, %0d stored), with tail codes enabled: %0d",
             tail_runs, continued_runs, tail_runs - continued_runs, enabled_runs);
  end

endmodule

bind edch_sic_spreader edch_sic_tail_state_monitor #(.LOAD_SIDE(LOAD_SIDE)) u_tail_state_monitor (.*);
