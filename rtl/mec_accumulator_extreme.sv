module mec_accumulator_extreme #(
  parameter int WIDTH = 8,
  parameter bit MAXIMUM = 1'b0
) (
  input  logic [3:0][WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  logic [3:0] wins;

  // every pair is compared at once, ties go to the lower index
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && (MAXIMUM ? value[i] > value[j] : value[i] < value[j]);
        end else if (j > i) begin
          wins[i] = wins[i] && (MAXIMUM ? value[i] >= value[j] : value[i] <= value[j]);
        end
      end
    end
  end

  always_comb begin
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | (value[i] & {WIDTH{wins[i]}});
    end
  end

endmodule
