// Revision 4's change on revision 3's netlist: the terms that eco/rev4.patch
// adds to the next state of two registers, written against the old next
// states so that the layout change only puts a gate in front of their D pins.
module edch_sic_rev4_change (
  input  logic run_start,
  input  logic run_stop,
  input  logic load_side,
  input  logic pl_ready,
  input  logic pl_tail,
  input  logic pl_cont,
  input  logic cur_ok,
  input  logic cur_tail,
  input  logic cur_skewed,
  input  logic armed_next,
  input  logic contrib_next,
  output logic tail_start,
  output logic armed_load,
  output logic contrib_load
);

  assign tail_start = pl_ready && (pl_tail || pl_cont);

  // residual unit: reads armed for a run with a tail
  assign armed_load = armed_next || (run_start && !run_stop && tail_start);

  // spreader: a run with a tail and no burst contributes
  assign contrib_load = contrib_next || (!run_stop && !run_start && load_side && cur_ok && cur_tail && !cur_skewed);

endmodule
