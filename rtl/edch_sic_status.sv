module edch_sic_status (
  input  logic clk,
  input  logic rst_n,
  input  logic tb_aligned,
  input  logic clear,
  input  logic late_burst,
  input  logic late_hard_bits,
  input  logic late_run,
  input  logic ring_error,
  input  logic packet_error_decoder,
  input  logic packet_error_burst,
  input  logic packet_error_hard_bits,
  output logic stat_aligned,
  output logic stat_late,
  output logic stat_ring_err,
  output logic stat_pkt_err
);

  logic late_event;
  logic packet_error_event;

  assign late_event         = late_burst | late_hard_bits | late_run;
  assign packet_error_event = packet_error_decoder | packet_error_burst | packet_error_hard_bits;

  // sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_aligned  <= 1'b0;
      stat_late     <= 1'b0;
      stat_ring_err <= 1'b0;
      stat_pkt_err  <= 1'b0;
    end else begin
      stat_aligned  <= tb_aligned;
      stat_late     <= (stat_late & ~clear) | late_event;
      stat_ring_err <= (stat_ring_err & ~clear) | ring_error;
      stat_pkt_err  <= (stat_pkt_err & ~clear) | packet_error_event;
    end
  end

endmodule
