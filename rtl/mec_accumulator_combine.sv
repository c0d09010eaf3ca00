module mec_accumulator_combine
  import mec_pkg::*;
(
  input  record_t [3:0] part,
  output record_t y
);

  logic [17:0] surface;
  logic [17:0] vegetation;
  logic [25:0] intensity;
  logic [3:0][7:0] beam_min;
  logic [3:0][7:0] beam_max;
  logic [3:0][11:0] column_first;
  logic [3:0][11:0] column_last;
  logic [3:0][15:0] range_min;
  logic [3:0][15:0] range_max;

  // saturating sums of four
  assign surface = 18'(part[0].surface_count) + 18'(part[1].surface_count) + 18'(part[2].surface_count)
                   + 18'(part[3].surface_count);
  assign vegetation = 18'(part[0].vegetation_count) + 18'(part[1].vegetation_count)
                      + 18'(part[2].vegetation_count) + 18'(part[3].vegetation_count);
  assign intensity = 26'(part[0].intensity_sum) + 26'(part[1].intensity_sum) + 26'(part[2].intensity_sum)
                     + 26'(part[3].intensity_sum);

  assign y.surface_count = (surface[17:16] != 2'd0) ? 16'hffff : surface[15:0];
  assign y.vegetation_count = (vegetation[17:16] != 2'd0) ? 16'hffff : vegetation[15:0];
  assign y.intensity_sum = (intensity[25:24] != 2'd0) ? 24'hffffff : intensity[23:0];

  // extents
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beam_min[i] = part[i].beam_min;
      beam_max[i] = part[i].beam_max;
      column_first[i] = part[i].column_first;
      column_last[i] = part[i].column_last;
      range_min[i] = part[i].range_min;
      range_max[i] = part[i].range_max;
    end
  end

  mec_accumulator_extreme #(.WIDTH(8), .MAXIMUM(1'b0)) u_beam_min (.value(beam_min), .result(y.beam_min));
  mec_accumulator_extreme #(.WIDTH(8), .MAXIMUM(1'b1)) u_beam_max (.value(beam_max), .result(y.beam_max));
  mec_accumulator_extreme #(.WIDTH(12), .MAXIMUM(1'b0)) u_column_first (.value(column_first), .result(y.column_first));
  mec_accumulator_extreme #(.WIDTH(12), .MAXIMUM(1'b1)) u_column_last (.value(column_last), .result(y.column_last));
  mec_accumulator_extreme #(.WIDTH(16), .MAXIMUM(1'b0)) u_range_min (.value(range_min), .result(y.range_min));
  mec_accumulator_extreme #(.WIDTH(16), .MAXIMUM(1'b1)) u_range_max (.value(range_max), .result(y.range_max));

endmodule
