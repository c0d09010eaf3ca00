module mec_accumulator_push_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int PUSHES = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [PUSHES-1:0] push,
  input  logic [PUSHES-1:0][WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH):0] count,
  output logic [DEPTH-1:0] occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [PUSHES-1:0][POINTER-1:0] place;
  logic [POINTER:0] pushes;

  // pushes of one cycle land in port order
  always_comb begin
    pushes = '0;
    for (int k = 0; k < PUSHES; k++) begin
      place[k] = write_pointer + POINTER'(pushes);
      pushes = pushes + (POINTER+1)'(push[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PUSHES; k++) begin
      if (push[k]) begin
        entries[place[k]] <= push_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      occupied <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER'(pushes);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        occupied[read_pointer] <= 1'b0;
      end
      for (int k = 0; k < PUSHES; k++) begin
        if (push[k]) begin
          occupied[place[k]] <= 1'b1;
        end
      end
      count <= count + ($clog2(DEPTH)+1)'(pushes) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign head_valid = occupied[read_pointer];

endmodule
