module mec_cluster_close
  import mec_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic push,
  input  label_t push_label,
  input  record_t push_record,
  input  logic push_need_read,
  output logic [$clog2(DEPTH)-1:0] tail,
  output logic [$clog2(DEPTH):0] count,
  output record_t [DEPTH-1:0] parts,
  input  logic [1:0] bank_done,
  input  logic [1:0][$clog2(DEPTH)-1:0] bank_index,
  input  record_t [1:0] bank_data,
  input  logic pop,
  output logic head_ready,
  output label_t head_label,
  output record_t head_record,
  output logic empty
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0] valid;
  label_t [DEPTH-1:0] label;
  record_t [DEPTH-1:0] cached;
  logic [DEPTH-1:0] need_read;
  logic [DEPTH-1:0] arrived;
  logic [POINTER-1:0] head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      need_read <= '0;
      arrived <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      label <= '0;
    end else begin
      if (push) begin
        valid[tail] <= 1'b1;
        label[tail] <= push_label;
        need_read[tail] <= push_need_read;
        arrived[tail] <= 1'b0;
        tail <= tail + 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_done[b]) begin
          arrived[bank_index[b]] <= 1'b1;
        end
      end
      if (pop) begin
        valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  // a bank read returns the cached part combined with the bank word, so it replaces the entry
  always_ff @(posedge clk) begin
    if (push) begin
      cached[tail] <= push_record;
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_done[b]) begin
        cached[bank_index[b]] <= bank_data[b];
      end
    end
  end

  assign parts = cached;

  assign head_ready = valid[head] && (!need_read[head] || arrived[head]);
  assign head_label = label[head];
  assign head_record = cached[head];
  assign empty = valid == '0;

endmodule
