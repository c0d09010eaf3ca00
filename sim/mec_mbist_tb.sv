module mec_mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_MBIST_CTRL = 12'h060;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h064;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h068;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int MBIST_LIMIT = 20000;
  localparam real TIME_LIMIT = 200000.0;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic trst_n = 1'b0;

  logic echo_valid = 1'b0;
  logic echo_ready;
  logic [119:0] echo_data = '0;
  logic echo_sof = 1'b0;
  logic echo_eof = 1'b0;

  logic [255:0] lab_tdata;
  logic lab_tvalid;
  logic lab_tready = 1'b1;
  logic lab_tlast;

  logic [127:0] rec_tdata;
  logic [10:0] rec_tuser;
  logic rec_tvalid;
  logic rec_tready = 1'b1;
  logic rec_tlast;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  mec dut (.*);

  // clocks at speed, with no common edge
  always #0.5 clk_core = !clk_core;

  initial begin
    #0.37;
    forever #1.0 clk_fabric = !clk_fabric;
  end

  initial begin
    #3.1;
    forever #10.0 tck = !tck;
  end

  int failures = 0;
  int core_cycles = 0;

  always @(posedge clk_core) core_cycles++;

  function automatic void fail(string message);
    failures++;
    $error("mbist: %s", message);
  endfunction

  // register port
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fabric);
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fabric);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB access to %03h answered %b", address, ahb_hresp));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    ahb_access(1'b1, address, wdata, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    ahb_access(1'b0, address, 32'h0, rdata);
  endtask

  // test access port
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_ir(input logic [3:0] value);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 4; index++) tap_step(index == 3, value[index], out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // status: [0] busy, [1] done, [2] fail, [3] refused, [13:4] fail per macro
  function automatic void judge(string route, logic [31:0] status, int cycles);
    if ($isunknown(status[13:0]) || status[3:0] !== 4'b0010 || status[13:4] !== 10'h000) begin
      fail($sformatf("%s: status %08h, expected done with no fail bits", route, status));
    end
    if (cycles <= 0 || cycles > MBIST_LIMIT) begin
      fail($sformatf("%s: %0d cycles, outside 1 to %0d", route, cycles, MBIST_LIMIT));
    end
    $display("mbist %s: status %03h, %0d cycles", route, status[13:0], cycles);
  endfunction

  // one planted macro fault, for the run that must fail
  initial begin
    int macro;
    int address;
    int bit_index;
    if ($value$plusargs("stuck_macro=%d", macro)) begin
      if (!$value$plusargs("stuck_address=%d", address)) address = 5;
      if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 3;
      mec_fault_pkg::fault_macro = macro;
      mec_fault_pkg::fault_kind = mec_fault_pkg::FAULT_STUCK;
      mec_fault_pkg::fault_address = address;
      mec_fault_pkg::fault_bit = bit_index;
      mec_fault_pkg::fault_value = 1;
      $display("mbist: bit %0d of address %0d of macro %0d stuck at 1", bit_index, address, macro);
    end
  end

  initial begin
    #TIME_LIMIT;
    fail("time limit");
    $display("MBIST FAIL time limit at %0d core cycles", core_cycles);
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] cycles;
    int start;

    // every domain in reset, then released one at a time
    repeat (20) @(posedge clk_fabric);
    trst_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);

    // start and read over the TAP, from Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0, status[0]);
    tap_step(1'b0, 1'b0, status[0]);
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 32'h1, status);
    tap_ir(IR_MBIST_STATUS);
    start = core_cycles;
    do begin
      tap_dr(32, 32'h0, status);
      if (core_cycles - start > 2 * MBIST_LIMIT) break;
    end while (status[1:0] !== 2'b10);
    judge("TAP", status, int'(status[31:16]));

    // start and read over AHB
    ahb_write(REG_MBIST_CTRL, 32'h1);
    start = core_cycles;
    do begin
      repeat (16) @(negedge clk_fabric);
      ahb_read(REG_MBIST_STATUS, status);
    end while (status[1:0] !== 2'b10 && core_cycles - start <= 2 * MBIST_LIMIT);
    ahb_read(REG_MBIST_CYCLES, cycles);
    judge("AHB", status, int'(cycles[15:0]));

    if (failures == 0) begin
      $display("MBIST PASS over the TAP and AHB");
    end else begin
      $display("MBIST FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
