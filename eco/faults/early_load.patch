deliberate test bug: the budget load also fires while context word 2 is being captured,
so its operands change in the cycle before it and the assertion must fail
--- a/rtl/edch_sic_symbol_unit.sv
+++ b/rtl/edch_sic_symbol_unit.sv
@@ -592,7 +592,7 @@
   // budget load
   // The load waits for the write-back of the burst before, which still needs
   // the loop and the slot and gain registers.
-  assign load           = (state == BUDGET) & (retire == IDLE) & ~abort;
+  assign load           = ((state == BUDGET) & (retire == IDLE) & ~abort) | (ctx_rvalid && returned[1:0] == 2'd2);
   assign initial_budget = (budget_valid && stored_valid_operand && stored_slot == slot_next) ? stored_remaining
                                                                                             : budget_operand;
 
