# ports of eco/rev4_change.sv on revision 3's netlist: a register's output,
# a clock gate's enable, a register's present next state (next) or its D pin
# (load), and the new register's data and output
set change_bindings {
  run_start    register u_scheduler.run_start
  run_stop     register u_scheduler.run_stop
  load_side    enable   u_spreader.u_gate_gains.u_cell
  pl_ready     register u_spreader.pl_ready
  pl_tail      register u_spreader.pl_tail
  pl_cont      register u_spreader.pl_cont
  cur_ok       register u_spreader.cur_ok
  cur_skewed   register u_spreader.cur_skewed
  cur_tail     flop_q   u_spreader.cur_tail
  tail_start   flop_d   u_spreader.cur_tail
  armed_next   next     u_residual.run_armed
  contrib_next next     u_spreader.cur_contrib
  armed_load   load     u_residual.run_armed
  contrib_load load     u_spreader.cur_contrib
}

# the new register, the clock gate of its load (run_start), its data and
# output ports, and a register of its unit whose reset it takes
set change_flop {u_spreader.cur_tail u_spreader.u_gate_cur_fs.u_cell tail_start cur_tail u_spreader.cur_ok}
