// Two-flop synchronizer whose flops the reset clears at once, also while the clock is stopped, so that
// no value taken before the reset passes it.
module mec_sync_clear #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= '0;
      q <= '0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
