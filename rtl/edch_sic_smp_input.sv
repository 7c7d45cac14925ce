module edch_sic_smp_input (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_ant,
  input  logic        smp_sync,
  input  logic [31:0] smp_data,

  output logic        out_valid,
  output logic        out_ant,
  output logic        out_sync,
  output logic [31:0] out_data,
  input  logic        out_ready,

  output logic        overflow
);

  localparam int DEPTH = 8;
  localparam int AW = 3;

  // port capture
  logic        in_valid;
  logic        in_ant;
  logic        in_sync;
  logic [31:0] in_data;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    in_ant  <= smp_ant;
    in_sync <= smp_sync;
    in_data <= smp_data;
  end

  // read side out of reset, seen in the sample domain
  logic read_live;
  logic read_live_smp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= 1'b0;
    end else begin
      read_live <= 1'b1;
    end
  end

  edch_sic_sync u_sync_live (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (read_live),
    .q    (read_live_smp)
  );

  // write pointer
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_smp;
  logic        full;
  logic        push;
  logic        overflow_toggle;
  logic [AW:0] wr_bin_next;

  assign full = (wr_gray == {~rd_gray_smp[AW:AW-1], rd_gray_smp[AW-2:0]});
  assign push = in_valid && read_live_smp && !full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wr_bin          <= '0;
      wr_gray         <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (push) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (in_valid && read_live_smp && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // storage, one clock gate per word
  logic [33:0] word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [33:0] stored;

    edch_sic_clock_gate u_gate (
      .clk      (clk_smp),
      .enable   (push && wr_bin[AW-1:0] == i),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= {in_ant, in_sync, in_data};
    end

    assign word[i] = stored;
  end

  // read pointer
  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_clk;
  logic [AW:0] rd_bin_next;
  logic        empty;
  logic        pop;

  edch_sic_sync #(.WIDTH(AW + 1)) u_sync_wr (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (wr_gray),
    .q    (wr_gray_clk)
  );

  edch_sic_sync #(.WIDTH(AW + 1)) u_sync_rd (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (rd_gray),
    .q    (rd_gray_smp)
  );

  assign empty = (rd_gray == wr_gray_clk);
  assign pop = !empty && (!out_valid || out_ready);
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
    end else begin
      if (pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      if (pop) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {out_ant, out_sync, out_data} <= word[rd_bin[AW-1:0]];
    end
  end

  // overflow event into the core domain
  logic overflow_toggle_clk;
  logic overflow_seen;

  edch_sic_sync u_sync_overflow (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overflow_toggle),
    .q    (overflow_toggle_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_clk;
      overflow      <= overflow_toggle_clk ^ overflow_seen;
    end
  end

endmodule
