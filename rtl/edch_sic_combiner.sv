module edch_sic_combiner #(
  parameter int NUM_TAPS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run_stop,

  input  logic [14:0]         chip_i,
  input  logic [14:0]         chip_q,
  input  logic                chip_shift,
  input  logic                chip_first,
  input  logic                chip_copy,
  input  logic                chip_contrib,
  input  logic                chip_tail,
  input  logic [7:0]          chip_skip,
  input  logic [47:0]         coef_data,
  input  logic                coef_delay_load,
  input  logic [NUM_TAPS-1:0] coef_tap_load,

  output logic                contrib_valid,
  output logic [31:0]         contrib_a0,
  output logic [31:0]         contrib_a1
);

  localparam int GROUPS = (NUM_TAPS + 1) / 2;

  // delay line, current chip at 0
  logic        clk_line;
  logic [14:0] line_i [17];
  logic [14:0] line_q [17];
  logic [14:0] tail_i [1:16];
  logic [14:0] tail_q [1:16];
  logic        load_tail;

  assign load_tail = chip_first && chip_copy;

  edch_sic_clock_gate u_gate_line (
    .clk      (clk),
    .enable   (chip_shift),
    .scan_en  (scan_en),
    .gated_clk(clk_line)
  );

  always_ff @(posedge clk_line) begin
    line_i[0] <= chip_i;
    line_q[0] <= chip_q;
    for (int k = 1; k < 17; k++) begin
      line_i[k] <= load_tail ? tail_i[k] : line_i[k-1];
      line_q[k] <= load_tail ? tail_q[k] : line_q[k-1];
    end
  end

  // primed tail of the next run, oldest chip at 16
  logic clk_tail;

  edch_sic_clock_gate u_gate_tail (
    .clk      (clk),
    .enable   (chip_tail),
    .scan_en  (scan_en),
    .gated_clk(clk_tail)
  );

  always_ff @(posedge clk_tail) begin
    tail_i[1] <= chip_i;
    tail_q[1] <= chip_q;
    for (int k = 2; k < 17; k++) begin
      tail_i[k] <= tail_i[k-1];
      tail_q[k] <= tail_q[k-1];
    end
  end

  // path delays and channel estimates, loaded ahead and taken at the run boundary
  logic                      first_late;
  logic                      clk_delay_shadow;
  logic                      clk_delay;
  logic                      clk_estimate;
  logic [5*NUM_TAPS-1:0]     delay_shadow;
  logic [4:0]                delay [NUM_TAPS];
  logic [48*NUM_TAPS-1:0]    estimate_shadow;
  logic signed [11:0]        est_i [2][NUM_TAPS];
  logic signed [11:0]        est_q [2][NUM_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_late <= 1'b0;
    end else begin
      first_late <= chip_first;
    end
  end

  edch_sic_clock_gate u_gate_delay_shadow (
    .clk      (clk),
    .enable   (coef_delay_load),
    .scan_en  (scan_en),
    .gated_clk(clk_delay_shadow)
  );

  always_ff @(posedge clk_delay_shadow) begin
    delay_shadow <= coef_data[5*NUM_TAPS-1:0];
  end

  edch_sic_clock_gate u_gate_delay (
    .clk      (clk),
    .enable   (chip_first),
    .scan_en  (scan_en),
    .gated_clk(clk_delay)
  );

  always_ff @(posedge clk_delay) begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      delay[t] <= delay_shadow[5*t +: 5];
    end
  end

  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_shadow
    logic        clk_shadow;
    logic [47:0] shadow;

    edch_sic_clock_gate u_gate_shadow (
      .clk      (clk),
      .enable   (coef_tap_load[t]),
      .scan_en  (scan_en),
      .gated_clk(clk_shadow)
    );

    always_ff @(posedge clk_shadow) begin
      shadow <= coef_data;
    end

    assign estimate_shadow[48*t +: 48] = shadow;
  end

  // the estimates change one cycle after the delays, with the first products
  edch_sic_clock_gate u_gate_estimate (
    .clk      (clk),
    .enable   (first_late),
    .scan_en  (scan_en),
    .gated_clk(clk_estimate)
  );

  always_ff @(posedge clk_estimate) begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      est_i[0][t] <= estimate_shadow[48*t +: 12];
      est_q[0][t] <= estimate_shadow[48*t + 12 +: 12];
      est_i[1][t] <= estimate_shadow[48*t + 24 +: 12];
      est_q[1][t] <= estimate_shadow[48*t + 36 +: 12];
    end
  end

  // sample framing; the first chip_skip samples of a run are left out
  logic       even;
  logic       line_contrib;
  logic [7:0] skip_left;
  logic       skip_clk;
  logic       sel_valid;
  logic       prod_valid;

  // the skip count loads at a run's first chip and then counts down to 0
  edch_sic_clock_gate u_gate_skip (
    .clk      (clk),
    .enable   (run_stop | chip_first | (skip_left != 8'd0)),
    .scan_en  (scan_en),
    .gated_clk(skip_clk)
  );

  always_ff @(posedge skip_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_left <= '0;
    end else if (run_stop) begin
      skip_left <= '0;
    end else if (chip_first) begin
      skip_left <= chip_skip;
    end else if (skip_left != '0) begin
      skip_left <= skip_left - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even          <= 1'b0;
      line_contrib  <= 1'b0;
      sel_valid     <= 1'b0;
      prod_valid    <= 1'b0;
      contrib_valid <= 1'b0;
    end else begin
      even <= chip_shift;
      if (run_stop) begin
        line_contrib  <= 1'b0;
        sel_valid     <= 1'b0;
        prod_valid    <= 1'b0;
        contrib_valid <= 1'b0;
      end else begin
        if (chip_first) begin
          line_contrib <= chip_contrib;
        end
        sel_valid     <= line_contrib && skip_left == '0;
        prod_valid    <= sel_valid;
        contrib_valid <= prod_valid;
      end
    end
  end

  // tap select: chip (n - d) >> 1 sits (d + 1) >> 1 back for even n and d >> 1 for odd n
  logic [4:0]         offset [NUM_TAPS];
  logic signed [14:0] sel_i [2][NUM_TAPS];
  logic signed [14:0] sel_q [2][NUM_TAPS];

  always_comb begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      offset[t] = {1'b0, delay[t][4:1]} + {4'd0, even && delay[t][0]};
    end
  end

  // The selected chips are registered once per antenna, so each copy drives
  // only the multipliers of its own antenna and the fanout is split at the flop.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int t = 0; t < NUM_TAPS; t++) begin
        sel_i[a][t] <= line_i[offset[t]];
        sel_q[a][t] <= line_q[offset[t]];
      end
    end
  end

  // complex products, summed in pairs of taps
  logic signed [27:0] part_i [2][GROUPS];
  logic signed [27:0] part_q [2][GROUPS];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic signed [27:0] sum_i;
        logic signed [27:0] sum_q;
        sum_i = '0;
        sum_q = '0;
        for (int k = 0; k < 2; k++) begin
          if (2 * g + k < NUM_TAPS) begin
            sum_i = sum_i + 28'(est_i[a][2*g+k]) * 28'(sel_i[a][2*g+k]) - 28'(est_q[a][2*g+k]) * 28'(sel_q[a][2*g+k]);
            sum_q = sum_q + 28'(est_i[a][2*g+k]) * 28'(sel_q[a][2*g+k]) + 28'(est_q[a][2*g+k]) * 28'(sel_i[a][2*g+k]);
          end
        end
        part_i[a][g] <= sum_i;
        part_q[a][g] <= sum_q;
      end
    end
  end

  // Round and take bits 29:14. With 12-bit estimates, chips within 15872 and
  // at most five taps the sum stays below 2^29, so the result always fits 16
  // bits and needs no saturation.
  logic [15:0] out_i [2];
  logic [15:0] out_q [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic signed [29:0] total_i;
      logic signed [29:0] total_q;
      total_i = 30'sd8192;
      total_q = 30'sd8192;
      for (int g = 0; g < GROUPS; g++) begin
        total_i = total_i + 30'(part_i[a][g]);
        total_q = total_q + 30'(part_q[a][g]);
      end
      out_i[a] = total_i[29:14];
      out_q[a] = total_q[29:14];
    end
  end

  always_ff @(posedge clk) begin
    contrib_a0 <= {out_q[0], out_i[0]};
    contrib_a1 <= {out_q[1], out_i[1]};
  end

endmodule
