// Core event counters

module cre_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall_event,
  input  logic        window_drop_event,
  input  logic [3:0]  error_event,
  input  logic        clear_counters,
  input  logic [3:0]  error_clear,
  output logic [31:0] stalls,
  output logic [31:0] window_drops,
  output logic [3:0]  errors
);

  // Count stalls
  logic stalls_clock;
  logic stalls_enable;

  assign stalls_enable = rst | clear_counters | (stall_event & ~&stalls);

  cre_clock_gate u_stalls_gate (
    .clk         (clk),
    .enable      (stalls_enable),
    .test_enable (scan_en),
    .gated_clk   (stalls_clock)
  );

  // Let a clear win over an event in the same cycle
  always_ff @(posedge stalls_clock) begin
    if (rst | clear_counters)
      stalls <= '0;
    else
      stalls <= stalls + 32'd1;
  end

  // Count window drops
  logic window_drops_clock;
  logic window_drops_enable;

  assign window_drops_enable = rst | clear_counters | (window_drop_event & ~&window_drops);

  cre_clock_gate u_window_drops_gate (
    .clk         (clk),
    .enable      (window_drops_enable),
    .test_enable (scan_en),
    .gated_clk   (window_drops_clock)
  );

  always_ff @(posedge window_drops_clock) begin
    if (rst | clear_counters)
      window_drops <= '0;
    else
      window_drops <= window_drops + 32'd1;
  end

  // Hold the error bits until cleared
  // An event in the cycle of its clear sets the bit again, so the event wins.
  always_ff @(posedge clk) begin
    if (rst)
      errors <= '0;
    else
      errors <= (errors & ~error_clear) | error_event;
  end

endmodule
