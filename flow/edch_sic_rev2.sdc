# budget load of the second revision
# The operands of the budget load come from context registers that settle
# at least two cycles before the load takes them: the context words are read
# one per cycle, the load comes once the fetch is complete, and an assertion
# in the symbol unit checks that none of them changed in the cycle before a
# load. Their paths into the loop register get two cycles for setup.
set budget_sources [get_cells -quiet {u_front.u_symbol.budget\[*\]$_* u_front.u_symbol.stored_remaining\[*\]$_*
  u_front.u_symbol.stored_valid$_* u_front.u_symbol.hs_off\[*\]$_* u_front.u_symbol.frame_position\[*\]$_*
  u_front.u_symbol.ack_scale$_*}]
set budget_loop [get_cells -quiet {u_front.u_symbol.u_gate.budget\[*\]$_*}]
set_multicycle_path 2 -setup -from $budget_sources -to $budget_loop
set_multicycle_path 1 -hold -from $budget_sources -to $budget_loop
