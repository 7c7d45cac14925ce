module edch_sic_gate (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] load_budget,
  input  logic [39:0] energy,
  input  logic [3:0]  pass,
  output logic [3:0]  accept,
  output logic [15:0] remaining
);

  logic [9:0]  e [4];
  logic [9:0]  single [4];
  logic [10:0] pair [6];
  logic [11:0] triple [4];
  logic [11:0] quad;
  logic [3:0]  pass_held;

  logic [11:0] total [16];
  logic [16:0] difference [16];
  logic [15:0] ok;
  logic        decision0;
  logic        decision1;
  logic        decision2;
  logic        decision3;
  logic [3:0]  decision;
  logic [15:0] budget;
  logic [15:0] budget_next;

  // accept pattern totals
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      e[i] = energy[10*i +: 10];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      single[i] <= e[i];
    end
    pair[0]   <= {1'b0, e[0]} + {1'b0, e[1]};
    pair[1]   <= {1'b0, e[0]} + {1'b0, e[2]};
    pair[2]   <= {1'b0, e[1]} + {1'b0, e[2]};
    pair[3]   <= {1'b0, e[0]} + {1'b0, e[3]};
    pair[4]   <= {1'b0, e[1]} + {1'b0, e[3]};
    pair[5]   <= {1'b0, e[2]} + {1'b0, e[3]};
    triple[0] <= {2'b00, e[0]} + {2'b00, e[1]} + {2'b00, e[2]};
    triple[1] <= {2'b00, e[0]} + {2'b00, e[1]} + {2'b00, e[3]};
    triple[2] <= {2'b00, e[0]} + {2'b00, e[2]} + {2'b00, e[3]};
    triple[3] <= {2'b00, e[1]} + {2'b00, e[2]} + {2'b00, e[3]};
    quad      <= {2'b00, e[0]} + {2'b00, e[1]} + {2'b00, e[2]} + {2'b00, e[3]};
    pass_held <= pass;
  end

  // totals by pattern
  assign total[0]  = 12'd0;
  assign total[1]  = {2'b00, single[0]};
  assign total[2]  = {2'b00, single[1]};
  assign total[3]  = {1'b0, pair[0]};
  assign total[4]  = {2'b00, single[2]};
  assign total[5]  = {1'b0, pair[1]};
  assign total[6]  = {1'b0, pair[2]};
  assign total[7]  = triple[0];
  assign total[8]  = {2'b00, single[3]};
  assign total[9]  = {1'b0, pair[3]};
  assign total[10] = {1'b0, pair[4]};
  assign total[11] = triple[1];
  assign total[12] = {1'b0, pair[5]};
  assign total[13] = triple[2];
  assign total[14] = triple[3];
  assign total[15] = quad;

  // budget differences
  always_comb begin
    for (int pattern = 0; pattern < 16; pattern++) begin
      difference[pattern] = {1'b0, budget} - {5'b00000, total[pattern]};
      ok[pattern]         = ~difference[pattern][16];
    end
  end

  // select chain
  // Symbol i is tested against the total of itself and the symbols before
  // it that were accepted, which is pattern (1 << i) plus the lower decisions.
  assign decision0 = pass_held[0] & ok[1];
  assign decision1 = pass_held[1] & (decision0 ? ok[3] : ok[2]);
  assign decision2 = pass_held[2] & ok[{2'b01, decision1, decision0}];
  assign decision3 = pass_held[3] & ok[{1'b1, decision2, decision1, decision0}];
  assign decision  = {decision3, decision2, decision1, decision0};

  assign budget_next = difference[decision][15:0];

  // budget operand
  always_ff @(posedge clk) begin
    if (load) begin
      budget <= load_budget;
    end else begin
      budget <= budget_next;
    end
  end

  always_ff @(posedge clk) begin
    accept <= decision;
  end

  assign remaining = budget;

endmodule
