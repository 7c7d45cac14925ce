module edch_sic_scrambler (
  input  logic        clk,
  input  logic        step,
  input  logic        odd,
  input  logic        load_x,
  input  logic [24:0] x_in,
  input  logic        load_y,
  input  logic [24:0] y_in,
  output logic [24:0] x_state,
  output logic [24:0] y_state,
  output logic        neg1,
  output logic        neg2
);

  // bit k holds x(i+k) and y(i+k) of the current chip i
  logic [24:0] x;
  logic [24:0] y;
  logic        c2;
  logic        c2_even;

  assign c2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];

  always_ff @(posedge clk) begin
    if (load_x) begin
      x <= x_in;
    end else if (step) begin
      x <= {x[3] ^ x[0], x[24:1]};
    end
    if (load_y) begin
      y <= y_in;
    end else if (step) begin
      y <= {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
    end
    if (step && !odd) begin
      c2_even <= c2;
    end
  end

  // s1 and s2 as sign flags, s2 from the even chip of the pair
  assign neg1 = x[0] ^ y[0];
  assign neg2 = odd ? !c2_even : c2;

  assign x_state = x;
  assign y_state = y;

endmodule
