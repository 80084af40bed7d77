// Proof models of kit cells

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule

// The proofs run on one clock and do not model clock nets, so a register
// behind a gate would step in every cycle. The gated clock is kept as a net
// of its own, so that a proof can find those registers and cut them free.
// GATE_LATCH holds the enable in a latch while CLK is low, as the kit cell
// does, so that formalff -declockgate can give those registers an enable.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

`ifdef GATE_LATCH
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
`else
  assign GCLK = CLK & (GATE | SCE);
`endif

endmodule
