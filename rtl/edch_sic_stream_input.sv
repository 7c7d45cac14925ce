module edch_sic_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        port_valid,
  input  logic        port_first,
  input  logic [31:0] port_data,
  output logic        port_ready,
  output logic        head_valid,
  output logic        head_first,
  output logic [31:0] head_data,
  input  logic        pop,
  input  logic        flush,
  input  logic        hold,
  output logic [2:0]  stage_first,
  output logic [20:0] stage_low
);

  logic        capture_valid;
  logic        capture_ready;
  logic        capture_first;
  logic [31:0] capture_data;
  logic        transfer;

  logic [32:0] entry [2];
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        read_pointer;
  logic        write_pointer;
  logic        push;
  logic        pop_entry;

  // port capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= port_valid;
      capture_ready <= port_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_first <= port_first;
    capture_data  <= port_data;
  end

  assign transfer = capture_valid & capture_ready;

  // two-entry skid with bypass
  // While flush is 1 the skid is emptied and a word leaving the capture flop
  // is dropped.
  assign head_valid = ((count != 2'd0) | transfer) & ~flush;
  assign head_first = (count != 2'd0) ? entry[read_pointer][32] : capture_first;
  assign head_data  = (count != 2'd0) ? entry[read_pointer][31:0] : capture_data;

  assign pop_entry  = pop & (count != 2'd0);
  assign push       = transfer & ~(pop & (count == 2'd0));
  assign count_next = count + {1'b0, push} - {1'b0, pop_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else if (flush) begin
      count         <= 2'd0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (pop_entry) begin
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {capture_first, capture_data};
    end
  end

  // ready from a flop
  // The word offered while ready is 1 is assumed taken, because the port
  // valid is not looked at before its capture flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= enable & ~hold & ~flush & ({1'b0, count_next} + {2'b0, port_ready} <= 3'd1);
    end
  end

  // Each word in the stage, for a look past the head: the word leaving the
  // capture flop and the two skid entries, with their first flags and low
  // seven bits.
  assign stage_first[0] = transfer & capture_first & ~flush;
  assign stage_low[6:0] = capture_data[6:0];
  for (genvar i = 0; i < 2; i++) begin : g_stage
    assign stage_first[i+1]     = ((count == 2'd2) | ((count == 2'd1) & (read_pointer == 1'(i)))) & entry[i][32] & ~flush;
    assign stage_low[7*i+7 +: 7] = entry[i][6:0];
  end

  // The checks wait for known controls, because a reset that is low from
  // time zero leaves them unknown until the first clock edge.
  always_ff @(posedge clk) begin
    assert ($isunknown({push, count, pop_entry}) || !(push && count == 2'd2 && !pop_entry))
      else $error("stream skid overflow");
    assert ($isunknown({pop, head_valid, flush}) || !(pop && !head_valid && !flush))
      else $error("stream pop without a word");
  end

endmodule
