// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic bypass,
  output logic port_rst_n,
  output logic mem_rst_n,
  output logic rst_n
);

  logic tie_high;
  logic first;
  logic second;
  logic core;
  logic all_released;
  logic port_first;
  logic port;

  sg13g2_tiehi u_tie (
    .L_HI (tie_high)
  );

  // Sample the pin reset in both directions
  // The first two stages have no reset, so the assertion reaches the SRAM enables and the core on clock
  // edges. An asynchronous assertion would move SRAM pins between edges.
  sg13g2_dfrbpq_1 u_first (
    .Q       (first),
    .CLK     (clk),
    .D       (rst_in_n),
    .RESET_B (tie_high)
  );

  sg13g2_dfrbpq_1 u_second (
    .Q       (second),
    .CLK     (clk),
    .D       (first),
    .RESET_B (tie_high)
  );

  // Delay the core reset one cycle behind the SRAM enables
  sg13g2_dfrbpq_1 u_core (
    .Q       (core),
    .CLK     (clk),
    .D       (second),
    .RESET_B (tie_high)
  );

  // Clear the port flops at once, release them last
  // The port reset is a two-stage chain of its own, cleared by the pin at once. Its first stage waits for
  // the last two stages above to read high. A pin pulse of two cycles would otherwise let it load a stale
  // high from the last stage, release early and clear a second time. The first stage of the pin's chain
  // stays a plain synchronizer stage, and so does the port chain's: each stage but the last feeds only
  // the next, since a single port stage that also drove the output registers read as a chain of one.
  sg13g2_and2_1 u_released (
    .X (all_released),
    .A (second),
    .B (core)
  );

  sg13g2_dfrbpq_1 u_port_first (
    .Q       (port_first),
    .CLK     (clk),
    .D       (all_released),
    .RESET_B (rst_in_n)
  );

  sg13g2_dfrbpq_1 u_port (
    .Q       (port),
    .CLK     (clk),
    .D       (port_first),
    .RESET_B (rst_in_n)
  );

  // Hand reset to the tester in test mode
  sg13g2_mux2_1 u_mux_mem (
    .X  (mem_rst_n),
    .A0 (second),
    .A1 (rst_in_n),
    .S  (bypass)
  );

  sg13g2_mux2_1 u_mux_core (
    .X  (rst_n),
    .A0 (core),
    .A1 (rst_in_n),
    .S  (bypass)
  );

  sg13g2_mux2_1 u_mux_port (
    .X  (port_rst_n),
    .A0 (port),
    .A1 (rst_in_n),
    .S  (bypass)
  );

endmodule
