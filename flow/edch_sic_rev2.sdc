# budget load of the second revision
# The operands of the budget load come from context registers that settle
# at least two cycles before the load takes them: the context words are read
# one per cycle, the load comes once the fetch is complete, and an assertion
# in the symbol unit checks that none of them changed in the cycle before a
# load. Their paths into the loop register get two cycles for setup.
# (budget* takes budget_valid too, which the assertion covers)
set budget_sources [get_cells {u_front.u_symbol.budget*$_DFFE_PP_ u_front.u_symbol.stored_remaining*$_DFFE_PP_
  u_front.u_symbol.stored_valid$_DFFE_PP_ u_front.u_symbol.hs_off*$_DFFE_PP_ u_front.u_symbol.frame_position*$_DFF_P_
  u_front.u_symbol.ack_scale$_DFFE_PP_}]
set budget_loop [get_pins {u_front.u_symbol.u_gate.budget*$_DFF_P_/D}]
# two cycles for setup, hold checked at the launching edge as before
set_multicycle_path 2 -setup -from $budget_sources -to $budget_loop
set_multicycle_path 1 -hold -from $budget_sources -to $budget_loop
