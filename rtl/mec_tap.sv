module mec_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  output logic mbist_start,
  input  logic [31:0] mbist_status
);

  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    RESET = 4'hF
  } state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A1EC001;

  state_t state;
  state_t next_state;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;
  logic long_register;

  // controller
  always_comb begin
    case (state)
      RESET: next_state = tms ? RESET : IDLE;
      IDLE: next_state = tms ? SELECT_DR : IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : IDLE;
      SELECT_IR: next_state = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        RESET: instruction <= IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // one shift register serves every data register, and the one-bit registers use bit 0
  assign long_register = instruction == IDCODE || instruction == MBIST_STATUS;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= IDCODE_VALUE;
        MBIST_STATUS: data_shift <= mbist_status;
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR && long_register) begin
      data_shift <= {tdi, data_shift[31:1]};
    end else if (state == SHIFT_DR) begin
      data_shift[0] <= tdi;
    end
  end

  // decoded, not registered, so that the bridge's request rises at the edge that leaves Update-DR. A start
  // held in a register of its own until the next edge could pass a short core reset unseen.
  assign mbist_start = state == UPDATE_DR && instruction == MBIST_CTRL && data_shift[0];

  // output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
