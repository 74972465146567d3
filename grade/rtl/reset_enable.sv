// ============================================================================
// reset_enable.sv  Asserted core reset into a clock gate's enable
// ============================================================================

// The pin arrives 425 ps into the cycle, after every other term of the
// enable, so it must reach the gate through one cell. Synthesis maps this
// module on its own, because the delay mapper takes the pin for an early
// input and may put it at the head of the enable's gate chain.
(* keep_hierarchy *)
module reset_enable (
  input  logic rst_n,
  input  logic enable,
  output logic gate_enable
);

  assign gate_enable = !rst_n | enable;

endmodule
