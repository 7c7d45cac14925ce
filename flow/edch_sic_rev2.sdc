# budget load of the second revision
# The operands of the budget load come from context registers that settle
# at least two cycles before the load takes them: the context words are read
# one per cycle, the load comes once the fetch is complete, and an assertion
# in the symbol unit checks that none of them changed in the cycle before a
# load. Their paths into the loop register get two cycles for setup.
# (budget* takes budget_valid too, which the assertion covers)
# Registers are picked out of the cells that carry their RTL names by their
# clock pins, which leaves out tie cells that synthesis names after them.
set budget_sources [get_cells -of_objects [get_pins -filter "is_register_clock == 1" {
  u_front.u_symbol.budget*/* u_front.u_symbol.stored_remaining*/* u_front.u_symbol.stored_valid*/*
  u_front.u_symbol.hs_off*/* u_front.u_symbol.frame_position*/* u_front.u_symbol.ack_scale*/*}]]
set loop_registers [get_cells -of_objects [get_pins -filter "is_register_clock == 1" {u_front.u_symbol.u_gate.budget*/*}]]
set budget_loop [get_pins -of_objects $loop_registers -filter "name == D"]
# two cycles for setup, hold checked at the launching edge as before
set_multicycle_path 2 -setup -from $budget_sources -to $budget_loop
set_multicycle_path 1 -hold -from $budget_sources -to $budget_loop
