// Stuck-at fault that the testbench plants in the action-table model
package pfe_sram_fault_pkg;

  bit          stuck = 1'b0;
  int unsigned stuck_word = 0;
  int unsigned stuck_bit = 0;
  bit          stuck_value = 1'b0;

endpackage
