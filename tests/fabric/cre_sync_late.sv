// Synchronizer model with late resolution

`timescale 1ps/1ps

// Stands in for cre_sync. An input bit that changed less than +window_ps
// before an edge keeps its old first-stage value at random, as a flop that
// resolves late would, so a change can take one more edge to cross.
module cre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] last_d;
  longint           changed [WIDTH];
  int unsigned      window_ps;
  int unsigned      late_count;

  initial begin
    window_ps = 200;
    late_count = 0;
    void'($value$plusargs("window_ps=%d", window_ps));
    for (int i = 0; i < WIDTH; i++)
      changed[i] = -1000000;
  end

  // Record when each input bit last changed
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i])
        changed[i] = $time;
    end
    last_d = d;
  end

  // Resolve late at random inside the window
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if ($time - changed[i] < longint'(window_ps) && $urandom_range(1) == 1) begin
        stage1[i] <= stage1[i];
        late_count++;
      end else begin
        stage1[i] <= d[i];
      end
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
