module mec_tb;

  localparam int ECHO_MAX = 32768;
  localparam int LAB_MAX = 32768;
  localparam int CLOSE_MAX = 8192;
  localparam int COLUMN_MAX = 256;
  localparam int CONFIG_MAX = 32;
  localparam int HOLD_MAX = 64;
  localparam int BEAMS = 256;
  localparam int LABEL_NONE = 511;
  localparam int MAX_FAILURES = 10;
  // the closes of a frame's last column follow its last labeled beat without a next frame; with
  // both streams ready this allows two column times and four cycles for each close missing then
  localparam int CLOSE_WAIT = 2 * BEAMS;
  localparam int CLOSE_WAIT_EACH = 4;

  // outputs are judged in a power-on reset only after this many edges of the domain's clock: two
  // synchronizer flops, the edge that clears the logic behind them, and one of margin
  localparam int SYNC_DEPTH = 2;
  localparam int RESET_SETTLE = SYNC_DEPTH + 2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_GATE = 12'h010;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h040;
  localparam logic [11:0] REG_DROPPED_BEATS = 12'h044;
  localparam logic [11:0] REG_LABEL_EXHAUSTED = 12'h048;
  localparam logic [11:0] REG_FRAMES = 12'h04C;
  localparam logic [11:0] REG_STALLS = 12'h050;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h060;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h064;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h068;

  localparam logic [31:0] ID_VALUE = 32'h4D454301;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A1EC001;
  // a clean memory test as the TAP reads it: 5,382 cycles, done
  localparam logic [31:0] MBIST_CLEAN_TAP = {16'd5382, 16'h0002};

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // ports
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

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  mec dut (.*);

  // run settings and stimulus
  string test = "";
  string folder = "";
  int seed = 1;
  real period_ns = 1.0;

  logic [159:0] echo_mem [ECHO_MAX];
  logic [495:0] lab_mem [LAB_MAX];
  logic [167:0] close_mem [CLOSE_MAX];
  logic [127:0] column_mem [COLUMN_MAX];
  logic [47:0] config_mem [CONFIG_MAX];
  logic [47:0] hold_mem [HOLD_MAX];
  logic [31:0] info [32];

  int echo_lines = 0;
  int lab_lines = 0;
  int close_lines = 0;
  int column_lines = 0;
  int hold_lines = 0;

  // bench state
  longint cycle = 0;
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  int tap_reset_edges = 0;
  bit core_reset_known = 1'b0;
  bit fabric_reset_known = 1'b0;
  bit tap_reset_known = 1'b0;
  int failures = 0;
  int epoch = 0;
  int current_config = -1;
  int commits = 0;
  bit commit_in_flight = 1'b0;
  int echo_line = 0;
  bit driver_go = 1'b0;
  bit driver_done = 1'b0;
  bit checker_done = 1'b0;
  int checker_sequence = 0;
  bit ahb_busy = 1'b0;
  bit backpressure = 1'b0;
  int accepted_beats = 0;
  longint accept_cycle [ECHO_MAX];
  longint tlast_cycle [COLUMN_MAX];
  longint frame_start_cycle [COLUMN_MAX];
  longint held_cycles = 0;
  longint held_until [longint];
  longint latency_max = 0;
  string latency_where = "";
  longint timed_latency_max = 0;
  string timed_latency_where = "";
  int frame_commits [$];

  logic [255:0] lab_queue [$];
  longint lab_time [$];
  logic [29:0] pair_queue [$];
  int pair_beat [$];
  int pair_count [$];
  logic [127:0] got_close [512][$];
  int got_position [512][$];
  logic [127:0] expected_close [512][$];
  int expected_sequence [512][$];
  int open_got = 0;
  int open_expected = 0;
  int lab_beats = 0;
  longint last_lab_cycle = 0;
  longint last_rec_cycle = 0;
  longint last_echo_cycle = 0;
  int merge_pairs = 0;
  int close_records = 0;

  // record order by centre column: record stream position of each merge beat and close, counted
  // from the pass's first record
  int record_position = 0;
  int merge_beats [COLUMN_MAX][$];
  int merge_beat_pairs [COLUMN_MAX][$];
  int closes_left [COLUMN_MAX];
  int close_positions [COLUMN_MAX][$];
  int close_labels [COLUMN_MAX][$];

  // stall rule and latency figures: each pass's, and the run's largest
  int pass_seeds [$];
  int pass_index = 0;
  longint pass_excess = 0;
  longint run_excess = 0;
  longint run_latency = 0;

  // reporting

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (%0.3f ns, core cycle %0d)", test, message, $realtime / 1.0ns, cycle);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test, failures);
      $finish;
    end
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns * 0.5ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.37ns);
    forever begin
      #(1.0ns);
      clk_fabric = ~clk_fabric;
    end
  end

  // tck stops low while tck_stopped is set
  bit tck_stopped = 1'b0;

  initial begin
    #(3.1ns);
    forever begin
      #(10.0ns);
      if (!tck_stopped || tck) begin
        tck = ~tck;
      end
    end
  end

  // reset edges in each domain; once a reset has settled, the synchronizer holds a known state and
  // later assertions act at their first edge, as the reset table states
  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      core_reset_edges++;
    end else begin
      core_reset_known |= core_reset_edges >= RESET_SETTLE;
      core_reset_edges = 0;
    end
  end

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_reset_edges++;
    end else begin
      fabric_reset_known |= fabric_reset_edges >= RESET_SETTLE;
      fabric_reset_edges = 0;
    end
  end

  always @(negedge tck) begin
    if (!trst_n) begin
      tap_reset_edges++;
    end else begin
      tap_reset_known |= tap_reset_edges >= RESET_SETTLE;
      tap_reset_edges = 0;
    end
  end

  function automatic bit core_reset_acted();
    return core_reset_edges >= (core_reset_known ? 1 : RESET_SETTLE);
  endfunction

  function automatic bit fabric_reset_acted();
    return fabric_reset_edges >= (fabric_reset_known ? 1 : RESET_SETTLE);
  endfunction

  // random source for back-pressure
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int lab_phase = 0;
  int rec_phase = 0;
  int unsigned lab_percent = 100;
  int unsigned rec_percent = 100;

  function automatic int unsigned phase_percent(int unsigned pick);
    case (pick % 6)
      0: return 100;
      1: return 80;
      2: return 50;
      3: return 20;
      4: return 0;
      default: return 65;
    endcase
  endfunction

  // record stream held around a frame end, and labeled echo stream from a frame's last beam
  localparam int HOLD_CYCLES = 1500;
  longint hold_start = 0;
  longint lab_hold_start = 0;
  int lab_hold_closes = 0;
  int hold_pointer = 0;
  longint hold_end = 0;

  // output monitors: transfers are decided at the falling edge, where ready and valid are stable
  logic [255:0] lab_held_data = '0;
  logic lab_held_last = 1'b0;
  bit lab_holding = 1'b0;
  logic [127:0] rec_held_data = '0;
  logic [10:0] rec_held_user = '0;
  bit rec_holding = 1'b0;

  // the labeler waits while the labeled echo FIFO (2 beats) holds a beat or the record FIFO (8) holds more than
  // two, and sees that room a cycle late, so the cycles up to 3 and 7 after a stream was last held count as
  // held too, until its tvalid falls
  localparam int LAB_DRAIN = 3;
  localparam int REC_DRAIN = 7;
  int lab_drain = 0;
  int rec_drain = 0;

  always @(negedge clk_core) begin
    if (backpressure) begin
      if (lab_phase == 0) begin
        lab_percent = phase_percent(next_random());
        lab_phase = 50 + int'(next_random() % 400);
      end
      lab_phase--;
      if (rec_phase == 0) begin
        rec_percent = phase_percent(next_random());
        rec_phase = 50 + int'(next_random() % 400);
      end
      rec_phase--;
      lab_tready = (next_random() % 100) < lab_percent;
      rec_tready = (next_random() % 100) < rec_percent;
    end else begin
      lab_tready = 1'b1;
      rec_tready = 1'b1;
    end
    if (hold_start == 0 && info[15] != 32'hFFFF_FFFF && echo_line >= int'(info[15])) begin
      hold_start = cycle;
      $display("NOTE %s: record stream held for %0d cycles from echo beat %0d (cycle %0d)", test, HOLD_CYCLES,
               echo_line, cycle);
    end
    if (hold_start != 0 && cycle - hold_start < HOLD_CYCLES) begin
      rec_tready = 1'b0;
    end
    if (hold_start != 0 && cycle - hold_start == HOLD_CYCLES) begin
      $display("NOTE %s: record stream released with %0d close records expected and not yet seen, rec_tvalid %b",
               test, open_expected, rec_tvalid);
    end

    if (lab_hold_start == 0 && info[25] != 32'hFFFF_FFFF && info[25] != 0 && lab_beats >= int'(info[25])) begin
      lab_hold_start = cycle;
      lab_hold_closes = close_records;
      $display("NOTE %s: labeled echo stream held for %0d cycles from labeled beat %0d (cycle %0d)", test,
               HOLD_CYCLES, lab_beats, cycle);
    end
    if (lab_hold_start != 0 && cycle - lab_hold_start < HOLD_CYCLES) begin
      lab_tready = 1'b0;
    end
    if (lab_hold_start != 0 && cycle - lab_hold_start == HOLD_CYCLES) begin
      $display("NOTE %s: labeled echo stream released after %0d close records, %0d expected and not yet seen",
               test, close_records - lab_hold_closes, open_expected);
    end

    // short holds of the labeled echo stream from hold.hex
    if (cycle >= hold_end && hold_pointer < hold_lines && lab_beats >= int'(hold_mem[hold_pointer][31:0])) begin
      hold_end = cycle + longint'(hold_mem[hold_pointer][47:32]);
      hold_pointer++;
    end
    if (cycle < hold_end) begin
      lab_tready = 1'b0;
    end

    if (!rst_core_n) begin
      lab_holding = 1'b0;
      rec_holding = 1'b0;
      lab_drain = 0;
      rec_drain = 0;
    end
    if (core_reset_acted()) begin
      if (echo_ready !== 1'b0) begin
        fail("echo_ready is high while rst_core_n is low");
      end
      if (lab_tvalid !== 1'b0 || rec_tvalid !== 1'b0) begin
        fail("an output stream is valid while rst_core_n is low");
      end
    end else if (rst_core_n) begin
      if (lab_holding && (lab_tvalid !== 1'b1 || lab_tdata !== lab_held_data || lab_tlast !== lab_held_last)) begin
        fail("lab stream changed before it was taken");
      end
      if (rec_holding && (rec_tvalid !== 1'b1 || rec_tdata !== rec_held_data || rec_tuser !== rec_held_user)) begin
        fail("record stream changed before it was taken");
      end
      lab_holding = lab_tvalid === 1'b1 && !lab_tready;
      lab_held_data = lab_tdata;
      lab_held_last = lab_tlast;
      rec_holding = rec_tvalid === 1'b1 && !rec_tready;
      if (lab_holding || rec_holding || lab_drain != 0 || rec_drain != 0) begin
        held_cycles++;
      end

      // drain windows
      if (lab_holding) begin
        lab_drain = LAB_DRAIN;
      end else if (lab_tvalid !== 1'b1) begin
        lab_drain = 0;
      end else if (lab_drain != 0) begin
        lab_drain--;
      end
      if (rec_holding) begin
        rec_drain = REC_DRAIN;
      end else if (rec_tvalid !== 1'b1) begin
        rec_drain = 0;
      end else if (rec_drain != 0) begin
        rec_drain--;
      end

      rec_held_data = rec_tdata;
      rec_held_user = rec_tuser;
      if (lab_tvalid === 1'b1 && lab_tready) begin
        lab_queue.push_back(lab_tdata);
        lab_time.push_back(cycle + 1);
        lab_beats++;
        last_lab_cycle = cycle + 1;
        if (lab_tlast !== (lab_tdata[199:192] == 8'd255)) begin
          fail($sformatf("lab_tlast %b on beam %0d", lab_tlast, lab_tdata[199:192]));
        end
      end
      if (rec_tvalid === 1'b1 && rec_tready) begin
        last_rec_cycle = cycle + 1;
        take_record(rec_tdata, rec_tuser, rec_tlast);
      end
    end
    held_until[cycle + 1] = held_cycles;
  end

  always @(negedge clk_fabric) begin
    if (fabric_reset_acted() && ahb_hreadyout !== 1'b0) begin
      fail("ahb_hreadyout is high while rst_fabric_n is low");
    end
  end

  function automatic void match_closes(int label);
    logic [127:0] got;
    logic [127:0] expected;
    int position;
    int sequence_number;
    while (got_close[label].size() > 0 && expected_close[label].size() > 0) begin
      got = got_close[label].pop_front();
      expected = expected_close[label].pop_front();
      position = got_position[label].pop_front();
      sequence_number = expected_sequence[label].pop_front();
      open_got--;
      open_expected--;
      if (got !== expected) begin
        fail($sformatf("close record of label %0d: expected %032h, seen %032h", label, expected, got));
      end
      if (merge_beats[sequence_number].size() != 0 && position < merge_beats[sequence_number][$]) begin
        fail($sformatf("centre column %0d: close of label %0d is record %0d, ahead of the column's last merge beat (record %0d): the partial beat of a column is sent ahead of that column's closes",
                       sequence_number, label, position, merge_beats[sequence_number][$]));
      end
      close_positions[sequence_number].push_back(position);
      close_labels[sequence_number].push_back(label);
      closes_left[sequence_number]--;
      if (closes_left[sequence_number] == 0) begin
        check_close_order(sequence_number);
      end
    end
  endfunction

  // closes of one centre column in stream order
  function automatic void check_close_order(int sequence_number);
    int order [$];
    int previous;
    order = {};
    foreach (close_positions[sequence_number][index]) begin
      order.push_back(index);
    end
    order.sort() with (close_positions[sequence_number][item]);
    for (int index = 1; index < order.size(); index++) begin
      previous = close_labels[sequence_number][order[index - 1]];
      if (close_labels[sequence_number][order[index]] < previous) begin
        fail($sformatf("centre column %0d: close of label %0d (record %0d) follows the close of label %0d: closes of a column are sent in ascending label order",
                       sequence_number, close_labels[sequence_number][order[index]],
                       close_positions[sequence_number][order[index]], previous));
        break;
      end
    end
  endfunction

  // merge beats of one centre column, once all its pairs have been checked
  function automatic void check_merge_beats(int sequence_number);
    int beats;
    beats = merge_beats[sequence_number].size();
    for (int index = 0; index + 1 < beats; index++) begin
      if (merge_beat_pairs[sequence_number][index] != 6) begin
        fail($sformatf("centre column %0d: merge beat %0d of %0d (record %0d) holds %0d pairs: a merge beat is sent with six pairs, or as the column's partial beat once its last beam has been labeled",
                       sequence_number, index + 1, beats, merge_beats[sequence_number][index],
                       merge_beat_pairs[sequence_number][index]));
        break;
      end
    end
  endfunction

  function automatic void clear_record_order();
    record_position = 0;
    for (int sequence_number = 0; sequence_number < COLUMN_MAX; sequence_number++) begin
      merge_beats[sequence_number].delete();
      merge_beat_pairs[sequence_number].delete();
      closes_left[sequence_number] = 0;
      close_positions[sequence_number].delete();
      close_labels[sequence_number].delete();
    end
  endfunction

  function automatic void take_record(logic [127:0] data, logic [10:0] user, logic last);
    int count;
    if (last !== 1'b1) begin
      fail("rec_tlast low on a record beat");
    end
    case (user[10:9])
      2'd0: begin
        if (user[8:0] == 9'(LABEL_NONE)) begin
          fail("close record for label 511");
        end
        got_close[user[8:0]].push_back(data);
        got_position[user[8:0]].push_back(record_position);
        open_got++;
        close_records++;
        match_closes(int'(user[8:0]));
      end
      2'd1: begin
        count = int'(user[2:0]);
        if (count < 1 || count > 6 || user[8:3] != 0 || data[127:120] != 0) begin
          fail($sformatf("malformed merge beat tuser %03h tdata %032h", user, data));
        end
        for (int pair = 0; pair < 6; pair++) begin
          if (pair < count) begin
            pair_queue.push_back({data[119:108], data[18 * pair +: 9], data[18 * pair + 9 +: 9]});
            pair_beat.push_back(record_position);
            pair_count.push_back(count);
            merge_pairs++;
          end else if (data[18 * pair +: 18] != 0) begin
            fail($sformatf("unused merge pair %0d not zero: %032h", pair, data));
          end
        end
      end
      default: begin
        fail($sformatf("record of unknown kind, tuser %03h", user));
      end
    endcase
    record_position++;
  endfunction

  // AHB-Lite master

  task automatic ahb_lock();
    while (ahb_busy) begin
      @(negedge clk_fabric);
    end
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  // address phase driven now, at a falling edge of clk_fabric
  task automatic ahb_cycle(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    bit first_error;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
    end
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    first_error = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      first_error = ahb_hresp === 1'b1;
      @(negedge clk_fabric);
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    if (resp === 1'b1 && !first_error) begin
      fail($sformatf("ERROR response to %03h without its first cycle (hresp high, hreadyout low)", address));
    end
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    ahb_lock();
    @(negedge clk_fabric);
    ahb_cycle(write, address, wdata, size, rdata, resp);
    ahb_unlock();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic resp;
    ahb_access(1'b1, address, wdata, 3'd2, rdata, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("AHB write to %03h answered ERROR", address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic resp;
    ahb_access(1'b0, address, 32'h0, 3'd2, rdata, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("AHB read of %03h answered ERROR", address));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit_cycles, input string what);
    logic [31:0] rdata;
    longint start;
    start = cycle;
    forever begin
      ahb_read(address, rdata);
      if ((rdata & mask) == value) begin
        break;
      end
      if (cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("%s: register %03h reads %08h after %0d cycles", what, address, rdata, limit_cycles));
        break;
      end
      repeat (8) @(negedge clk_fabric);
    end
  endtask

  // configuration

  task automatic commit_config(input int index, input bit enable);
    for (int word = 0; word < 9; word++) begin
      ahb_write(config_mem[index * 9 + word][43:32], config_mem[index * 9 + word][31:0]);
    end
    // a frame that starts while the commit crosses may take either set
    commit_in_flight = 1'b1;
    ahb_write(REG_CTRL, {30'h0, 1'b1, enable});
    commits++;
    current_config = index;
    // the status may be a few cycles old, so give the commit time to show as pending
    repeat (64) @(negedge clk_fabric);
    poll(REG_STATUS, 32'h0000_000C, 32'h0000_0008, 20000, "configuration commit");
    commit_in_flight = 1'b0;
    if (enable) begin
      poll(REG_STATUS, 32'h0000_0001, 32'h0000_0001, 20000, "enable acknowledge");
    end
  endtask

  // tap controller states, to check tdo_en in every tck cycle
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR,
    TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(tap_state_t state, logic high);
    case (state)
      TAP_RESET: return high ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return high ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return high ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return high ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return high ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return high ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return high ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return high ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return high ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return high ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return high ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return high ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return high ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return high ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return high ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return high ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo_en was set at the falling edge from the state now held
  always @(posedge tck) begin
    if ((tap_reset_known || tap_reset_edges >= RESET_SETTLE)
        && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
      fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
    end
    tap_state = trst_n ? tap_next(tap_state, tms) : TAP_RESET;
  end

  // test access port: tms and tdi change at the falling edge, tdo is taken at the rising edge

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] value, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], out);
      captured[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index], out);
      if (tdo_en !== 1'b1) begin
        fail("tdo_en low in Shift-DR");
      end
      captured[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // instruction and data scans that pause halfway, and scans that skip the shift
  task automatic tap_paths();
    bit out;
    logic [3:0] captured_ir;
    logic [31:0] captured;

    // IR scan of IDCODE through Pause-IR, left from Exit2-IR to Update-IR
    tap_ir(IR_BYPASS, captured_ir);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 1 || bit_index == 3, IR_IDCODE[bit_index], out);
      captured_ir[bit_index] = out;
      if (bit_index == 1 || bit_index == 3) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        if (bit_index == 1) begin
          tap_step(1'b0, 1'b0, out);
        end
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured_ir[1:0] !== 2'b01) begin
      fail($sformatf("paused IR scan captures %b, expected xx01", captured_ir));
    end

    // DR scan of IDCODE paused after bit 15
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 15 || bit_index == 31, 1'b0, out);
      captured[bit_index] = out;
      if (bit_index == 15) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read with a pause reads %08h", captured));
    end

    // Capture-IR straight to Exit1-IR: Update-IR loads the captured 0001, which is IDCODE
    tap_ir(IR_BYPASS, captured_ir);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);

    // Capture-DR straight to Exit1-DR, through Pause-DR into Shift-DR
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, out);
      captured[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after an IR update without shift reads %08h", captured));
    end
  endtask

  task automatic tap_idcode(input string when);
    logic [3:0] captured_ir;
    logic [31:0] captured;
    tap_ir(IR_IDCODE, captured_ir);
    if (captured_ir[1:0] !== 2'b01) begin
      fail($sformatf("IR capture %b, expected xx01", captured_ir));
    end
    tap_dr(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads %08h, expected %08h", when, captured, IDCODE_VALUE));
    end
  endtask

  // commits that a running frame asks for, one after the other beside the driver
  int commit_queue [$];
  int commits_waiting = 0;

  task automatic commit_worker();
    forever begin
      @(negedge clk_fabric);
      if (commit_queue.size() != 0) begin
        commit_config(commit_queue.pop_front(), 1'b1);
        commits_waiting--;
      end
    end
  endtask

  // echo driver

  task automatic driver_wait_idle(input int sequence_number);
    while (checker_sequence < sequence_number || open_expected != 0 || open_got != 0 || pair_queue.size() != 0) begin
      @(negedge clk_core);
    end
    poll(REG_STATUS, 32'h0000_0002, 32'h0000_0002, 20000, "idle before frame");
    repeat (64) @(negedge clk_core);
  endtask

  task automatic echo_driver();
    int line;
    int my_epoch;
    int repeat_start;
    int repeat_count;
    int repeat_index;
    int block_offset;
    logic [159:0] word;
    bit in_repeat;
    while (!driver_go) begin
      @(negedge clk_core);
    end
    line = 0;
    in_repeat = 1'b0;
    repeat_start = 0;
    repeat_count = 0;
    repeat_index = 0;
    block_offset = 0;
    my_epoch = epoch;
    @(negedge clk_core);
    while (line < echo_lines) begin
      if (in_repeat) begin
        word = echo_mem[repeat_start + block_offset];
      end else begin
        word = echo_mem[line];
        if (word[149]) begin
          in_repeat = 1'b1;
          repeat_count = int'(word[15:0]);
          repeat_start = line - BEAMS;
          repeat_index = 0;
          block_offset = 0;
          continue;
        end
      end
      echo_line = line;
      if (word[148]) begin
        driver_wait_idle(int'(word[159:150]));
        if (line == int'(info[27])) begin
          logic [31:0] value;
          ahb_read(REG_LABEL_EXHAUSTED, value);
          $display("NOTE %s: LABEL_EXHAUSTED %0d before echo beat %0d", test, value, line);
          if (value !== info[28]) begin
            fail($sformatf("LABEL_EXHAUSTED %0d before echo beat %0d, expected %0d returns given 511 for want of a label",
                           value, line, info[28]));
          end
        end
      end
      for (int gap = 0; gap < int'(word[143:128]); gap++) begin
        @(negedge clk_core);
      end
      if (word[120]) begin
        while (commits_waiting != 0) begin
          @(negedge clk_core);
        end
      end
      if (word[123]) begin
        commit_queue.push_back(int'(word[127:124]));
        commits_waiting++;
      end else if (word[120] && int'(word[127:124]) != current_config) begin
        commit_config(int'(word[127:124]), 1'b1);
      end
      echo_valid = 1'b1;
      echo_data = word[119:0];
      echo_sof = word[120];
      echo_eof = word[121];
      forever begin
        bit taken;
        if (epoch != my_epoch) begin
          break;
        end
        taken = echo_ready === 1'b1;
        if (taken) begin
          accept_cycle[line] = cycle + 1;
          last_echo_cycle = cycle + 1;
          accepted_beats++;
          if (word[120]) begin
            frame_commits.push_back(commit_in_flight ? -1 : commits);
          end
        end
        @(negedge clk_core);
        if (taken) begin
          break;
        end
      end
      echo_valid = 1'b0;
      echo_sof = 1'b0;
      echo_eof = 1'b0;
      if (epoch != my_epoch) begin
        // core reset: resume at the next segment, offered in the first cycle after the reset
        my_epoch = epoch;
        in_repeat = 1'b0;
        line = int'(info[19]);
        @(posedge rst_core_n);
        continue;
      end
      if (in_repeat) begin
        block_offset++;
        if (block_offset == BEAMS) begin
          block_offset = 0;
          repeat_index++;
          if (repeat_index == repeat_count) begin
            in_repeat = 1'b0;
            line++;
          end
        end
      end else begin
        line++;
      end
    end
    echo_line = line;
    driver_done = 1'b1;
  endtask

  // checker

  int id_label [int];
  int label_id [512];
  int loser_sequence [512];
  int checker_epoch = 0;
  bit have_tag = 1'b0;
  bit frame_tag = 1'b0;
  int frame_commit_count = 0;
  int lab_pointer = 0;
  int close_pointer = 0;
  bit lab_in_repeat = 1'b0;
  int lab_repeat_start = 0;
  int lab_repeat_count = 0;
  int lab_repeat_index = 0;
  int lab_block_offset = 0;
  int frame_index = 0;

  function automatic void clear_labels();
    id_label.delete();
    for (int label = 0; label < 512; label++) begin
      label_id[label] = -1;
      loser_sequence[label] = -100;
      got_close[label].delete();
      got_position[label].delete();
      expected_close[label].delete();
      expected_sequence[label].delete();
    end
    open_got = 0;
    open_expected = 0;
  endfunction

  // next expected beat, with the column offset of a repeated block
  function automatic bit next_expected(output logic [495:0] word, output int column_offset, output bit repeated);
    column_offset = 0;
    repeated = 1'b0;
    if (!lab_in_repeat && lab_pointer < lab_lines && lab_mem[lab_pointer][492]) begin
      lab_in_repeat = 1'b1;
      lab_repeat_count = int'(lab_mem[lab_pointer][15:0]);
      lab_repeat_start = lab_pointer - BEAMS;
      lab_repeat_index = 0;
      lab_block_offset = 0;
    end
    if (lab_in_repeat) begin
      word = lab_mem[lab_repeat_start + lab_block_offset];
      column_offset = lab_repeat_index + 1;
      repeated = 1'b1;
      lab_block_offset++;
      if (lab_block_offset == BEAMS) begin
        lab_block_offset = 0;
        lab_repeat_index++;
        if (lab_repeat_index == lab_repeat_count) begin
          lab_in_repeat = 1'b0;
          lab_pointer++;
        end
      end
      return 1'b1;
    end
    if (lab_pointer >= lab_lines) begin
      return 1'b0;
    end
    word = lab_mem[lab_pointer];
    lab_pointer++;
    return 1'b1;
  endfunction

  task automatic close_column(input int sequence_number);
    int identifier;
    int label;
    check_merge_beats(sequence_number);
    // the column's order is judged once all its closes are matched
    for (int index = close_pointer; index < close_lines && int'(close_mem[index][163:148]) == sequence_number; index++) begin
      closes_left[sequence_number]++;
    end
    while (close_pointer < close_lines && int'(close_mem[close_pointer][163:148]) == sequence_number) begin
      identifier = int'(close_mem[close_pointer][147:128]);
      if (!id_label.exists(identifier)) begin
        fail($sformatf("bench: cluster %0d closes but is not open", identifier));
      end else begin
        label = id_label[identifier];
        id_label.delete(identifier);
        label_id[label] = -1;
        expected_close[label].push_back(close_mem[close_pointer][127:0]);
        expected_sequence[label].push_back(sequence_number);
        open_expected++;
        match_closes(label);
      end
      close_pointer++;
    end
  endtask

  task automatic check_beam(input logic [495:0] expected, input int column_offset, input bit repeated,
                            input logic [255:0] got, input longint got_cycle, output bit flushed);
    int column;
    int beam;
    int label [3];
    int group_label [3];
    int group_size [3];
    int prior_count [3];
    int prior_id [8];
    int prior_group [8];
    int priors;
    int unions;
    int winner;
    int identifier;
    logic [29:0] pair;
    int expected_pairs [$];
    int seen_pairs [$];
    string where;

    flushed = 1'b0;
    column = int'(expected[139:128]) + column_offset;
    beam = int'(expected[127:120]);
    where = $sformatf("frame %0d column %0d beam %0d", frame_index, column, beam);

    // fields fixed by the stimulus
    if (got[199:192] !== expected[127:120] || got[211:200] !== 12'(column)) begin
      fail($sformatf("%s: beat carries beam %0d column %0d", where, got[199:192], got[211:200]));
    end
    if (got[212] !== expected[140] || got[213] !== expected[141]) begin
      fail($sformatf("%s: frame_first %b frame_last %b, expected %b %b", where, got[212], got[213],
                     expected[140], expected[141]));
    end
    if (got[255:215] !== '0) begin
      fail($sformatf("%s: reserved bits set", where));
    end
    for (int plane = 0; plane < 3; plane++) begin
      if (got[64 * plane +: 40] !== expected[40 * plane +: 40]) begin
        fail($sformatf("%s plane %0d: data %010h, expected %010h", where, plane, got[64 * plane +: 40],
                       expected[40 * plane +: 40]));
      end
      if (got[64 * plane + 49 +: 2] !== expected[144 + 2 * plane +: 2]) begin
        fail($sformatf("%s plane %0d: class %0d, expected %0d", where, plane, got[64 * plane + 49 +: 2],
                       expected[144 + 2 * plane +: 2]));
      end
      if (got[64 * plane + 51 +: 5] !== expected[150 + 5 * plane +: 5]) begin
        fail($sformatf("%s plane %0d: support %0d, expected %0d", where, plane, got[64 * plane + 51 +: 5],
                       expected[150 + 5 * plane +: 5]));
      end
      if (got[64 * plane + 56 +: 8] !== '0) begin
        fail($sformatf("%s plane %0d: reserved bits set", where, plane));
      end
      label[plane] = int'(got[64 * plane + 40 +: 9]);
    end

    // configuration set of the frame
    if (expected[140]) begin
      int commit_count;
      commit_count = frame_commits.size() > 0 ? frame_commits.pop_front() : -1;
      if (have_tag && commit_count >= 0) begin
        if (commit_count == frame_commit_count && got[214] !== frame_tag) begin
          fail($sformatf("%s: configuration set changed without a commit", where));
        end
        if (commit_count == frame_commit_count + 1 && got[214] === frame_tag) begin
          fail($sformatf("%s: configuration set did not change after a commit", where));
        end
      end
      have_tag = commit_count >= 0;
      frame_commit_count = commit_count;
      frame_tag = got[214];
    end else if (have_tag && got[214] !== frame_tag) begin
      fail($sformatf("%s: configuration set changed inside a frame", where));
    end

    // latency, from the acceptance of the same echo beat
    if (expected[468] && !repeated) begin
      longint latency;
      latency = got_cycle - accept_cycle[int'(expected[491:472])];
      if (latency > latency_max) begin
        latency_max = latency;
        latency_where = where;
      end
      if (expected[493] && latency > timed_latency_max) begin
        timed_latency_max = latency;
        timed_latency_where = where;
      end
      if ((expected[127:120] == 8'd255 || latency > 280) && test == "latency") begin
        $display("NOTE latency: %s taken at cycle %0d, out at %0d, %0d cycles", where,
                 accept_cycle[int'(expected[491:472])], got_cycle, latency);
      end
    end

    // labels
    priors = 0;
    for (int group = 0; group < 3; group++) begin
      group_label[group] = -1;
      group_size[group] = 0;
      prior_count[group] = int'(expected[196 + 32 * group +: 4]);
    end
    for (int index = 0; index < 8; index++) begin
      if (expected[272 + 24 * index +: 20] != 0) begin
        prior_id[priors] = int'(expected[272 + 24 * index +: 20]);
        prior_group[priors] = int'(expected[292 + 24 * index +: 2]);
        priors++;
      end
    end
    for (int plane = 0; plane < 3; plane++) begin
      int group;
      group = int'(expected[168 + 2 * plane +: 2]);
      if (group == 3) begin
        if (label[plane] != LABEL_NONE) begin
          fail($sformatf("%s plane %0d: label %0d on a return that takes 511", where, plane, label[plane]));
        end
      end else if (group_size[group] == 0) begin
        group_label[group] = label[plane];
        group_size[group] = 1;
      end else begin
        group_size[group]++;
        if (label[plane] != group_label[group]) begin
          fail($sformatf("%s plane %0d: label %0d, but the linked return of this beam has %0d", where, plane,
                         label[plane], group_label[group]));
        end
      end
    end

    unions = 0;
    for (int group = 0; group < 3; group++) begin
      if (group_size[group] == 0) begin
        continue;
      end
      identifier = int'(expected[176 + 32 * group +: 20]);
      if (expected[200 + 32 * group]) begin
        if (group_label[group] != LABEL_NONE) begin
          fail($sformatf("%s: label %0d where no label is free, expected 511", where, group_label[group]));
        end
        continue;
      end
      if (group_label[group] == LABEL_NONE) begin
        fail($sformatf("%s: label 511 on a return that the model labels: a return gets 511 only when no label is free or on its way back",
                       where));
        continue;
      end
      if (prior_count[group] == 0) begin
        // a new cluster
        if (label_id[group_label[group]] >= 0) begin
          fail($sformatf("%s: new cluster takes label %0d, which is still open", where, group_label[group]));
        end
        if (checker_sequence < loser_sequence[group_label[group]] + 2) begin
          fail($sformatf("%s: label %0d reused one column after it lost a union", where, group_label[group]));
        end
        id_label[identifier] = group_label[group];
        label_id[group_label[group]] = identifier;
      end else begin
        // joins the clusters it meets; the smallest label wins
        winner = 1000;
        for (int index = 0; index < priors; index++) begin
          if (prior_group[index] != group) begin
            continue;
          end
          if (!id_label.exists(prior_id[index])) begin
            fail($sformatf("bench: cluster %0d is not open", prior_id[index]));
            continue;
          end
          if (id_label[prior_id[index]] < winner) begin
            winner = id_label[prior_id[index]];
          end
        end
        if (group_label[group] != winner) begin
          fail($sformatf("%s: label %0d, expected %0d (the smallest root met)", where, group_label[group], winner));
        end
        for (int index = 0; index < priors; index++) begin
          int loser;
          if (prior_group[index] != group || !id_label.exists(prior_id[index])) begin
            continue;
          end
          loser = id_label[prior_id[index]];
          id_label.delete(prior_id[index]);
          if (loser != winner) begin
            expected_pairs.push_back(loser << 9 | winner);
            label_id[loser] = -1;
            loser_sequence[loser] = checker_sequence;
            unions++;
          end
        end
        id_label[identifier] = winner;
        label_id[winner] = identifier;
      end
    end

    // merge records of this beam, in stream order
    if (unions > 0) begin
      while (pair_queue.size() < unions) begin
        if (epoch != checker_epoch) begin
          flushed = 1'b1;
          return;
        end
        @(negedge clk_core);
      end
      for (int index = 0; index < unions; index++) begin
        pair = pair_queue.pop_front();
        if (merge_beats[checker_sequence].size() == 0 || merge_beats[checker_sequence][$] != pair_beat[0]) begin
          merge_beats[checker_sequence].push_back(pair_beat[0]);
          merge_beat_pairs[checker_sequence].push_back(pair_count[0]);
        end
        void'(pair_beat.pop_front());
        void'(pair_count.pop_front());
        if (int'(pair[29:18]) != column) begin
          fail($sformatf("%s: merge pair (%0d, %0d) names column %0d", where, pair[17:9], pair[8:0], pair[29:18]));
        end
        seen_pairs.push_back(int'(pair[17:0]));
      end
      expected_pairs.sort();
      seen_pairs.sort();
      if (expected_pairs != seen_pairs) begin
        string text;
        text = "";
        foreach (expected_pairs[index]) begin
          text = {text, $sformatf(" (%0d,%0d)", expected_pairs[index] >> 9, expected_pairs[index] & 511)};
        end
        text = {text, " seen"};
        foreach (seen_pairs[index]) begin
          text = {text, $sformatf(" (%0d,%0d)", seen_pairs[index] >> 9, seen_pairs[index] & 511)};
        end
        fail($sformatf("%s: merge pairs (loser,winner) expected%s", where, text));
      end
    end
  endtask

  task automatic check_stream();
    logic [495:0] expected;
    logic [255:0] got;
    longint got_cycle;
    int column_offset;
    bit repeated;
    bit flushed;
    clear_labels();
    forever begin
      if (epoch != checker_epoch) begin
        // core reset: drop what is in flight and start again at the next segment
        while (rst_core_n !== 1'b1) begin
          @(negedge clk_core);
        end
        checker_epoch = epoch;
        lab_queue.delete();
        lab_time.delete();
        pair_queue.delete();
        pair_beat.delete();
        pair_count.delete();
        frame_commits.delete();
        clear_labels();
        have_tag = 1'b0;
        lab_in_repeat = 1'b0;
        lab_pointer = 0;
        while (lab_pointer < lab_lines && lab_mem[lab_pointer][467:464] != 4'(epoch)) begin
          lab_pointer++;
        end
        checker_sequence = 0;
        while (checker_sequence < column_lines && column_mem[checker_sequence][51:48] != 4'(epoch)) begin
          checker_sequence++;
        end
        close_pointer = 0;
        while (close_pointer < close_lines && close_mem[close_pointer][167:164] != 4'(epoch)) begin
          close_pointer++;
        end
      end
      if (!next_expected(expected, column_offset, repeated)) begin
        break;
      end
      while (lab_queue.size() == 0 && epoch == checker_epoch) begin
        @(negedge clk_core);
      end
      if (epoch != checker_epoch) begin
        continue;
      end
      got = lab_queue.pop_front();
      got_cycle = lab_time.pop_front();
      if (expected[140]) begin
        frame_index++;
        if (expected[468] && !repeated) begin
          frame_start_cycle[checker_sequence] = accept_cycle[int'(expected[491:472])];
        end
      end
      check_beam(expected, column_offset, repeated, got, got_cycle, flushed);
      if (flushed) begin
        continue;
      end
      if (expected[127:120] == 8'd255) begin
        tlast_cycle[checker_sequence] = got_cycle;
        close_column(checker_sequence);
        checker_sequence++;
      end
    end
    checker_done = 1'b1;
  endtask

  // end of a run

  task automatic drain(input string what);
    longint limit;
    bit late;
    while (!checker_done) begin
      @(negedge clk_core);
    end
    limit = longint'(CLOSE_WAIT + CLOSE_WAIT_EACH * open_expected);
    late = 1'b0;
    while (!(driver_done && open_expected == 0 && open_got == 0 && pair_queue.size() == 0)) begin
      @(negedge clk_core);
      if (!late && !backpressure && cycle - last_lab_cycle > limit) begin
        fail($sformatf("%s: %0d close records still missing %0d cycles after the last labeled beat", what,
                       open_expected, limit));
        late = 1'b1;
      end
    end
    if (last_rec_cycle > last_lab_cycle) begin
      $display("NOTE %s: last record %0d cycles after the last labeled beat", what, last_rec_cycle - last_lab_cycle);
    end
    repeat (500) @(negedge clk_core);
    if (lab_queue.size() != 0 || pair_queue.size() != 0 || open_got != 0) begin
      fail($sformatf("%s: output beyond the expected (%0d beats, %0d merge pairs, %0d close records)", what,
                     lab_queue.size(), pair_queue.size(), open_got));
    end
  endtask

  // the model's stall allowance of the centre columns after first up to last
  function automatic int stall_allowance(input int first, input int last);
    int allowance;
    allowance = 0;
    for (int sequence_number = first + 1; sequence_number <= last; sequence_number++) begin
      allowance += int'(column_mem[8'(sequence_number)][15:0]);
    end
    return allowance;
  endfunction

  // the centre columns after first up to last against the law: 256 cycles each and their allowance
  task automatic check_stall_law(input int first, input int last);
    int allowance;
    longint cycles;
    allowance = stall_allowance(first, last);
    cycles = tlast_cycle[8'(last)] - tlast_cycle[8'(first)];
    $display("NOTE %s: columns %0d to %0d took %0d cycles with a stall allowance of %0d", test, first + 1, last,
             cycles, allowance);
    if (cycles - longint'(allowance) > longint'(BEAMS * (last - first))) begin
      if (cycles - longint'(allowance) - longint'(BEAMS * (last - first)) > pass_excess) begin
        pass_excess = cycles - longint'(allowance) - longint'(BEAMS * (last - first));
      end
      fail($sformatf("regression bar: columns %0d to %0d meet the stall rule there, and now took %0d cycles with a stall allowance of %0d",
                     first + 1, last, cycles, allowance));
    end
  endtask

  localparam longint FIRST_COLUMN_OFFSET = 269;

  // cycles held by the outputs after edge first, up to edge last
  function automatic longint held_between(input longint first, input longint last);
    if (!held_until.exists(first) || !held_until.exists(last)) begin
      fail($sformatf("stall rule: no held count at edge %0d or %0d", first, last));
      return 0;
    end
    return held_until[last] - held_until[first];
  endfunction

  // Regression bars from the frozen RTL, each at most the figure of the frozen RTL of release 1.0 (commit
  // 0e348c5, given after it where it differs) in the frames that both run; the exhaustion run's frames of
  // labels on their way back are newer. They are not the specification's limits, which the
  // goals bench_max_stall_excess_cycles and bench_max_latency_cycles judge: they fail a run on any stall or
  // latency beyond what the RTL shows. missing lists the columns that miss the stall rule there, each
  // listed in signoff/pending under those goals; any other column over its bound fails the run. stalls is
  // the STALLS count where it is above the run's bound (-1: the bound itself), excess the missing columns'
  // total excess, latency the largest timed latency (-1: the run times none).
  function automatic void regression_bars(input string name, input int output_seed, output bit missing [COLUMN_MAX],
                                      output longint stalls, output longint excess, output longint latency);
    missing = '{default: 1'b0};
    stalls = -1;
    excess = 0;
    latency = -1;
    case (name)
      "unions": begin
        foreach (missing[column]) begin
          missing[column] = column inside {0, 1, 3, 6, 7, 9};
        end
        stalls = 584;
        excess = 257;
        // 1.0: columns 0, 1, 3, 4, 6, 7, 9 and 10, STALLS 1037, excess 644
      end
      "misses": begin
        foreach (missing[column]) begin
          missing[column] = column inside {2, 10, 11, 12};
        end
        stalls = 1083;
        excess = 182;
        latency = 270;
        // 1.0: columns 2, 10, 11, 12, 15 and 16, STALLS 1166, excess 265, latency 290
      end
      // 1.0: columns 1 and 14, excess 10
      "exhaustion": begin
        // columns 5, 12 and 14 wait for labels on their way back, 7 and 10 take three new labels a beam as 0 does,
        // and 11, 13 and 15 wait three cycles at their start for the closes of the column before
        foreach (missing[column]) begin
          missing[column] = column inside {0, 5, 7, 10, 11, 12, 13, 14, 15};
        end
        stalls = 1405;
        excess = 895;
      end
      "latency": begin
        latency = 270;
        // 1.0: column 14, STALLS 6, excess 6, latency 276
      end
      "backpressure": begin
        case (output_seed)
          6: stalls = 171;
          8: begin
            missing[2] = 1'b1;
            stalls = 176;
            excess = 15;
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  endfunction

  // every judged centre column against 256 cycles, its allowance, its bank credit K and the run's own terms
  task automatic check_stall_rule();
    int judged;
    int over;
    int unreached;
    longint worst_excess;
    string worst;
    longint total_cycles;
    longint total_budget;
    longint total_held;
    longint sum_allowance;
    longint sum_k;
    longint sum_q;
    longint sum_f;
    longint sum_r;
    bit missing [COLUMN_MAX];
    longint stalls_bar;
    longint excess_bar;
    longint latency_bar;
    longint missing_excess;
    regression_bars(test, pass_seeds[pass_index], missing, stalls_bar, excess_bar, latency_bar);
    missing_excess = 0;
    judged = 0;
    over = 0;
    unreached = 0;
    worst_excess = -longint'(BEAMS);
    worst = "none";
    total_cycles = 0;
    total_budget = 0;
    total_held = 0;
    sum_allowance = 0;
    sum_k = 0;
    sum_q = 0;
    sum_f = 0;
    sum_r = 0;
    for (int sequence_number = 0; sequence_number < column_lines; sequence_number++) begin
      logic [127:0] word;
      longint cycles;
      longint held;
      longint budget;
      string text;
      word = column_mem[sequence_number];
      if (!word[52]) begin
        continue;
      end
      if (frame_start_cycle[sequence_number] != 0) begin
        // a frame's first column: its last beat leaves 525 cycles after the frame's first beat is taken
        // when nothing stalls, so it is timed from there less 269, or from the column before when that
        // gives the shorter time, so that a stall of the frame before is not counted twice
        longint start;
        longint previous_held;
        if (tlast_cycle[sequence_number] == 0) begin
          unreached++;
          continue;
        end
        start = frame_start_cycle[sequence_number];
        held = held_between(start + longint'(BEAMS), tlast_cycle[sequence_number]);
        cycles = tlast_cycle[sequence_number] - start - FIRST_COLUMN_OFFSET - held;
        if (sequence_number > 0 && tlast_cycle[sequence_number - 1] > start) begin
          start = tlast_cycle[sequence_number - 1];
          previous_held = held_between(start, tlast_cycle[sequence_number]);
          if (tlast_cycle[sequence_number] - start - previous_held < cycles) begin
            held = previous_held;
            cycles = tlast_cycle[sequence_number] - start - held;
          end
        end
      end else begin
        if (sequence_number == 0 || tlast_cycle[sequence_number] == 0 || tlast_cycle[sequence_number - 1] == 0) begin
          unreached++;
          continue;
        end
        held = held_between(tlast_cycle[sequence_number - 1], tlast_cycle[sequence_number]);
        cycles = tlast_cycle[sequence_number] - tlast_cycle[sequence_number - 1] - held;
      end
      judged++;
      budget = longint'(BEAMS) + longint'(word[15:0]) + longint'(word[79:64]) + longint'(word[95:80])
               + longint'(word[111:96]) + longint'(word[127:112]);
      total_cycles += cycles;
      total_budget += budget;
      total_held += held;
      sum_allowance += longint'(word[15:0]);
      sum_k += longint'(word[79:64]);
      sum_q += longint'(word[95:80]);
      sum_f += longint'(word[111:96]);
      sum_r += longint'(word[127:112]);
      text = $sformatf("column %0d took %0d cycles (%0d held by the outputs) against %0d: 256, allowance %0d, K %0d",
                       sequence_number, cycles, held, budget, word[15:0], word[79:64]);
      if (word[127:80] != 0) begin
        text = {text, $sformatf(", Q %0d, F %0d, R %0d", word[95:80], word[111:96], word[127:112])};
      end
      if (cycles - budget > worst_excess) begin
        worst_excess = cycles - budget;
        worst = text;
      end
      if (cycles > budget) begin
        over++;
        $display("NOTE %s: stall rule: %s, %0d over", test, text, cycles - budget);
        if (cycles - budget > pass_excess) begin
          pass_excess = cycles - budget;
        end
        if (missing[sequence_number]) begin
          missing_excess += cycles - budget;
        end else begin
          fail($sformatf("regression bar: column %0d meets the stall rule there, and now %s, %0d over",
                         sequence_number, text, cycles - budget));
        end
      end
    end
    $display("NOTE %s: stall rule: %0d centre columns judged, %0d over, %0d left out, %0d not reached", test, judged,
             over, column_lines - judged - unreached, unreached);
    $display("NOTE %s: stall rule: worst %s", test, worst);
    $display("NOTE %s: stall rule: %0d cycles in all against %0d (allowance %0d, K %0d), %0d held by the outputs",
             test, total_cycles, total_budget, sum_allowance, sum_k, total_held);
    if (sum_q != 0 || sum_f != 0 || sum_r != 0 || test == "unions" || test == "chains") begin
      $display("NOTE %s: stall rule: terms added Q %0d, F %0d, R %0d cycles", test, sum_q, sum_f, sum_r);
    end
    if (over != 0) begin
      $display("NOTE %s: stall rule: %0d of %0d judged centre columns over 256 cycles, allowance and K, worst by %0d, %0d in all over the columns that the bars let miss (their bar %0d)",
               test, over, judged, worst_excess, missing_excess, excess_bar);
    end
    if (missing_excess > excess_bar) begin
      fail($sformatf("regression bar: the columns that miss the stall rule there are %0d cycles over in all, above its %0d",
                     missing_excess, excess_bar));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    longint stall_terms;
    repeat (200) @(negedge clk_core);
    ahb_read(REG_FRAMING_ERRORS, value);
    if (value !== info[5]) begin
      fail($sformatf("FRAMING_ERRORS %0d, expected %0d", value, info[5]));
    end
    ahb_read(REG_DROPPED_BEATS, value);
    if (value !== info[6]) begin
      fail($sformatf("DROPPED_BEATS %0d, expected %0d", value, info[6]));
    end
    ahb_read(REG_LABEL_EXHAUSTED, value);
    if (value !== info[7]) begin
      fail($sformatf("LABEL_EXHAUSTED %0d at the end, expected %0d returns given 511 for want of a label", value, info[7]));
    end
    ahb_read(REG_FRAMES, value);
    if (value !== info[8]) begin
      fail($sformatf("FRAMES %0d, expected %0d", value, info[8]));
    end
    poll(REG_STATUS, 32'h0000_000B, 32'h0000_000B, 5000, "enabled, idle and configured at the end");
    ahb_read(REG_STALLS, value);
    $display("NOTE %s: STALLS register %0d, %0d beats, %0d merge pairs, %0d close records", test, value,
             lab_beats, merge_pairs, close_records);

    // a stall that falls in a held cycle is hidden from the column times, so the run's own count must stay
    // within what the rule allows over all its centre columns
    stall_terms = 0;
    for (int sequence_number = 0; sequence_number < column_lines; sequence_number++) begin
      stall_terms += longint'(column_mem[sequence_number][15:0]) + longint'(column_mem[sequence_number][79:64])
                     + longint'(column_mem[sequence_number][95:80]) + longint'(column_mem[sequence_number][111:96])
                     + longint'(column_mem[sequence_number][127:112]);
    end
    begin
      bit missing [COLUMN_MAX];
      longint stalls_bar;
      longint excess_bar;
      longint latency_bar;
      regression_bars(test, pass_seeds[pass_index], missing, stalls_bar, excess_bar, latency_bar);
      if (longint'(value) > stall_terms) begin
        $display("NOTE %s: stall rule: STALLS register %0d above the %0d cycles of allowance, K, Q, F and R of the run, %0d over",
                 test, value, stall_terms, longint'(value) - stall_terms);
        if (longint'(value) - stall_terms > pass_excess) begin
          pass_excess = longint'(value) - stall_terms;
        end
      end
      if (stalls_bar < 0 && longint'(value) > stall_terms) begin
        fail($sformatf("regression bar: the run meets the stall rule there, and now the STALLS register reads %0d, above the %0d cycles of allowance, K, Q, F and R",
                       value, stall_terms));
      end else if (stalls_bar >= 0 && longint'(value) > stalls_bar) begin
        fail($sformatf("regression bar: STALLS register %0d, above its %0d", value, stalls_bar));
      end
    end
  endtask

  // memory test

  task automatic mbist_ahb(input logic [9:0] expected_fail, input string what, output logic [31:0] status);
    logic [31:0] cycles;
    ahb_write(REG_MBIST_CTRL, 32'h1);
    poll(REG_MBIST_STATUS, 32'h1, 32'h1, 4000, {what, ": busy"});
    poll(REG_MBIST_STATUS, 32'h3, 32'h2, 40000, {what, ": done"});
    ahb_read(REG_MBIST_STATUS, status);
    if (status[2] !== (expected_fail != 0) || status[13:4] !== expected_fail || status[3] !== 1'b0) begin
      fail($sformatf("%s: MBIST_STATUS %08h, expected fail bits %03h", what, status, expected_fail));
    end
  endtask

  task automatic mbist_tap(input logic [9:0] expected_fail, input string what, output logic [31:0] status);
    logic [3:0] captured_ir;
    logic [31:0] captured;
    longint start;
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_dr(1, 32'h1, captured);
    tap_ir(IR_MBIST_STATUS, captured_ir);
    start = cycle;
    do begin
      tap_dr(32, 32'h0, status);
      if (cycle - start > 40000) begin
        fail($sformatf("%s: MBIST not done over the TAP, status %08h", what, status));
        break;
      end
    end while (!(status[1] && !status[0]));
    if (status[2] !== (expected_fail != 0) || status[13:4] !== expected_fail || status[3] !== 1'b0) begin
      fail($sformatf("%s: TAP MBIST_STATUS %08h, expected fail bits %03h", what, status, expected_fail));
    end
  endtask

  task automatic plant(input int macro, input int kind, input int address, input int bit_index, input int value);
    mec_fault_pkg::fault_macro = macro;
    mec_fault_pkg::fault_kind = kind;
    mec_fault_pkg::fault_address = address;
    mec_fault_pkg::fault_bit = bit_index;
    mec_fault_pkg::fault_value = value;
    mec_fault_pkg::fault_alias_address = address ^ 32'h41;
  endtask

  task automatic scenario_mbist();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] tap_status;
    logic resp;
    logic [3:0] captured_ir;
    logic [31:0] captured;

    // register port corner cases
    fabric_reset_pulse(1'b1);
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %08h", value));
    end
    ahb_access(1'b0, 12'h0F0, 32'h0, 3'd2, value, resp);
    if (resp !== 1'b1) begin
      fail("read of an unmapped address answered OKAY");
    end
    ahb_read(REG_GATE, value);
    ahb_access(1'b1, REG_GATE, 32'hFFFF_FFFF, 3'd0, captured, resp);
    if (resp !== 1'b1) begin
      fail("byte write answered OKAY");
    end
    ahb_access(1'b1, REG_GATE, 32'hFFFF_FFFF, 3'd1, captured, resp);
    if (resp !== 1'b1) begin
      fail("halfword write answered OKAY");
    end
    ahb_read(REG_GATE, captured);
    if (captured !== value) begin
      fail($sformatf("byte or halfword write changed GATE from %08h to %08h", value, captured));
    end

    // test access port
    tap_reset();
    tap_idcode("after test-logic-reset");
    tap_ir(IR_BYPASS, captured_ir);
    tap_dr(8, 32'h0000_00A5, captured);
    if (captured[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS shifts out %02h for a5, expected 4a", captured[7:0]));
    end
    tap_paths();

    // status after power-up
    tap_ir(IR_MBIST_STATUS, captured_ir);
    tap_dr(32, 32'h0, captured);
    ahb_read(REG_MBIST_STATUS, status);
    if (captured !== 32'h0 || status !== 32'h0) begin
      fail($sformatf("MBIST_STATUS after power-up reads %08h over the TAP and %08h over AHB-Lite, expected 0",
                     captured, status));
    end

    // clean runs from both ports
    mbist_tap(10'h000, "clean run over the TAP", tap_status);
    ahb_read(REG_MBIST_STATUS, status);
    if (status[13:0] !== tap_status[13:0] || tap_status[15:14] !== 2'b00) begin
      fail($sformatf("MBIST_STATUS %08h, TAP status %08h", status, tap_status));
    end
    ahb_read(REG_MBIST_CYCLES, value);
    if (value[15:0] !== tap_status[31:16]) begin
      fail($sformatf("MBIST_CYCLES %0d, TAP status gives %0d", value, tap_status[31:16]));
    end
    mbist_ahb(10'h000, "clean run over AHB", status);
    ahb_read(REG_MBIST_CYCLES, value);
    $display("FIGURE mbist_cycles %0d", value);
    if (value[15:0] > 16'd20000 || value[15:0] < 16'd5376) begin
      fail($sformatf("memory test took %0d cycles, expected 5,376 operation cycles and at most 20,000 in all", value));
    end

    // one fault in each macro
    for (int macro = 0; macro < 10; macro++) begin
      int kind;
      int address;
      string what;
      kind = mec_fault_pkg::FAULT_STUCK;
      address = (macro * 37 + 5) % ((macro == 6 || macro == 7) ? 128 : 256);
      if (macro == 3 || macro == 8) begin
        kind = mec_fault_pkg::FAULT_ALIAS;
      end
      if (macro == 6) begin
        kind = mec_fault_pkg::FAULT_MASK;
      end
      plant(macro, kind, address, (macro * 7) % ((macro == 4 || macro == 5) ? 34 : 64), macro % 2);
      if (macro == 6 || macro == 8) begin
        mec_fault_pkg::fault_alias_address = address ^ 32'h21;
      end
      what = $sformatf("fault kind %0d in macro %0d", kind, macro);
      if (macro % 3 == 1) begin
        mbist_tap(10'(1 << macro), what, tap_status);
        $display("NOTE mbist: %s, TAP status %08h", what, tap_status);
      end else begin
        mbist_ahb(10'(1 << macro), what, status);
        $display("NOTE mbist: %s, MBIST_STATUS %08h", what, status);
      end
      plant(-1, mec_fault_pkg::FAULT_NONE, -1, 0, 0);
    end

    mbist_status_resets();
    mbist_short_tap_resets();

    // refused while the pipeline is enabled
    commit_config(0, 1'b1);
    ahb_write(REG_MBIST_CTRL, 32'h1);
    poll(REG_MBIST_STATUS, 32'h9, 32'h8, 4000, "start refused while enabled");
    driver_go = 1'b1;
  endtask

  // after a failed run, a 4 cycle core reset between two rising tck edges while the TAP captures
  // MBIST_STATUS scan after scan. The reset ends 10 to 14 ns after its edge, at a later edge in each case, so
  // that in some case the TCK end copies the status in the cycles after the core end reloads it
  task automatic mbist_status_resets();
    logic [31:0] last_copy;
    logic [31:0] seen [8];
    logic [31:0] status;
    bit cleared;
    string what;
    for (int index = 0; index < 4; index++) begin
      what = $sformatf("TAP status across a 4 cycle core reset %0d ns after a tck edge", 6 + index);
      plant(8, mec_fault_pkg::FAULT_STUCK, 5, 3, 1);
      mbist_tap(10'h100, {what, ": failed run"}, last_copy);
      plant(-1, mec_fault_pkg::FAULT_NONE, -1, 0, 0);
      fork
        for (int scan = 0; scan < 8; scan++) begin
          tap_dr(32, 32'h0, seen[scan]);
        end
        begin
          repeat (40 + 5 * index) @(posedge tck);
          #((6.0 + index) * 1ns);
          @(posedge clk_core);
          rst_core_n = 1'b0;
          repeat (4) @(posedge clk_core);
          rst_core_n = 1'b1;
        end
      join
      cleared = 1'b0;
      foreach (seen[scan]) begin
        if (seen[scan][1] === 1'b1 && seen[scan][2] !== 1'b1) begin
          fail($sformatf("%s: scan %0d reads %08h, done without fail after a failed run", what, scan, seen[scan]));
        end else if (!(seen[scan] === last_copy && !cleared) && seen[scan] !== 32'h1 && seen[scan] !== 32'h0) begin
          fail($sformatf("%s: scan %0d reads %08h, neither the copy from last_copy the reset (%08h), busy alone nor 00000000",
                         what, scan, seen[scan], last_copy));
        end
        cleared |= seen[scan] === 32'h0;
      end
      if (!cleared) begin
        fail($sformatf("%s: no scan reads 00000000 after the reset, last %08h", what, seen[7]));
      end
      poll(REG_STATUS, 32'h0000_0010, 32'h0, 4000, {what, ": core out of reset"});
      repeat (20) @(negedge clk_fabric);
      ahb_read(REG_MBIST_STATUS, status);
      if (status !== 32'h0) begin
        fail($sformatf("%s: MBIST_STATUS %08h after the core reset, expected 00000000", what, status));
      end
    end
  endtask

  // trst_n of one tck period while a run started over AHB-Lite goes on. The pulse falls lead_ns before a
  // rising tck edge and lasts one period, or ends 0.5 ns after the second edge (tms high)
  task automatic trst_pulse_running(input real lead_ns, input bit past_edge);
    @(posedge tck);
    #((20.0 - lead_ns) * 1ns);
    trst_n = 1'b0;
    #((past_edge ? 20.5 + lead_ns : 20.0) * 1ns);
    trst_n = 1'b1;
  endtask

  task automatic trst_pulse_stopped();
    @(negedge tck);
    tck_stopped = 1'b1;
    #(50ns);
    trst_n = 1'b0;
    #(20ns);
    trst_n = 1'b1;
    #(100ns);
    tck_stopped = 1'b0;
  endtask

  // six pulses during one run. The gap to the next pulse grows by one tck period, so that the pulses meet
  // the status handshake to TCK in each of its phases
  task automatic mbist_short_tap_resets();
    real leads [3] = '{1.0, 1.5, 2.0};
    logic [3:0] captured_ir;
    logic [31:0] seen;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [15:0] last_cycles;
    longint start;
    bit unused;
    string what;
    for (int index = 0; index < 7; index++) begin
      if (index < 6) begin
        what = $sformatf("trst_n from %0.1f ns before a tck edge, %s", leads[index / 2],
                         index % 2 == 1 ? "over two edges" : "one tck period");
      end else begin
        what = "trst_n of one tck period with tck stopped";
      end
      ahb_write(REG_MBIST_CTRL, 32'h1);
      poll(REG_MBIST_STATUS, 32'h1, 32'h1, 4000, {what, ": busy"});
      @(negedge tck);
      tms = 1'b1;
      for (int pulse = 0; pulse < 6; pulse++) begin
        repeat (12 + pulse) @(posedge tck);
        if (index < 6) begin
          trst_pulse_running(leads[index / 2], index % 2 == 1);
        end else begin
          trst_pulse_stopped();
        end
      end

      // run in progress
      ahb_read(REG_MBIST_STATUS, status);
      if (status !== 32'h1) begin
        fail($sformatf("%s: MBIST_STATUS %08h after the pulses, expected the run in progress (00000001)", what, status));
      end
      tap_step(1'b0, 1'b0, unused);
      tap_ir(IR_MBIST_STATUS, captured_ir);
      last_cycles = '0;
      for (int scan = 0; scan < 2; scan++) begin
        tap_dr(32, 32'h0, seen);
        if (seen !== MBIST_CLEAN_TAP
            && (seen[15:0] !== 16'h0001 || seen[31:16] <= last_cycles || seen[31:16] > MBIST_CLEAN_TAP[31:16])) begin
          fail($sformatf("%s: TAP scan %0d reads %08h, neither a run in progress after %04h cycles nor its end",
                         what, scan, seen, last_cycles));
        end
        last_cycles = seen[31:16];
      end

      // end of the run, as both ports read it
      poll(REG_MBIST_STATUS, 32'h3, 32'h2, 40000, {what, ": done"});
      ahb_read(REG_MBIST_STATUS, status);
      ahb_read(REG_MBIST_CYCLES, cycles);
      start = cycle;
      do begin
        tap_dr(32, 32'h0, seen);
      end while (seen[0] !== 1'b0 && cycle - start < 4000);
      if (status !== 32'h2 || cycles !== 32'(MBIST_CLEAN_TAP[31:16])) begin
        fail($sformatf("%s: MBIST_STATUS %08h and MBIST_CYCLES %0d, expected a clean run of %0d cycles", what,
                       status, cycles, MBIST_CLEAN_TAP[31:16]));
      end
      if (seen !== {cycles[15:0], 2'b00, status[13:0]}) begin
        fail($sformatf("%s: TAP MBIST_STATUS %08h, AHB-Lite reads status %08h and %0d cycles", what, seen, status,
                       cycles));
      end
      $display("NOTE mbist: %s, TAP status %08h", what, seen);
    end
  endtask

  // fabric reset with an ID read in the first cycle after it; test_mode bypasses the synchronizer
  task automatic fabric_reset_pulse(input bit bypass);
    logic [31:0] value;
    logic resp;
    ahb_lock();
    @(negedge clk_fabric);
    test_mode = bypass;
    rst_fabric_n = 1'b0;
    repeat (10) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_fabric);
    if (ahb_hreadyout !== bypass) begin
      fail($sformatf("ahb_hreadyout %b one fabric cycle after rst_fabric_n rose with test_mode %b", ahb_hreadyout,
                     bypass));
    end
    if (!bypass) begin
      repeat (2) @(negedge clk_fabric);
      if (ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout still low three fabric cycles after rst_fabric_n rose");
      end
    end
    ahb_cycle(1'b0, REG_ID, 32'h0, 3'd2, value, resp);
    test_mode = 1'b0;
    ahb_unlock();
    if (value !== ID_VALUE || resp !== 1'b0) begin
      fail($sformatf("AHB read in the first cycle after rst_fabric_n: %08h resp %b", value, resp));
    end
  endtask

  // memory test status across a core reset

  task automatic tap_mbist_start();
    logic [3:0] captured_ir;
    logic [31:0] captured;
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_dr(1, 32'h1, captured);
  endtask

  task automatic tap_mbist_wait(input string what);
    logic [3:0] captured_ir;
    logic [31:0] status;
    longint start;
    tap_ir(IR_MBIST_STATUS, captured_ir);
    start = cycle;
    do begin
      tap_dr(32, 32'h0, status);
      if (cycle - start > 8000) begin
        fail($sformatf("%s: TAP MBIST_STATUS %08h, still busy before the core reset", what, status));
        break;
      end
    end while (status[0] !== 1'b0);
  endtask

  // the status is captured 23 tck cycles after the reset when the instruction is already loaded
  task automatic mbist_status_after(input string what, input bit load_ir);
    logic [3:0] captured_ir;
    logic [31:0] status;
    bit unused;
    repeat (20) tap_step(1'b0, 1'b0, unused);
    if (load_ir) begin
      tap_ir(IR_MBIST_STATUS, captured_ir);
    end
    tap_dr(32, 32'h0, status);
    if (status !== 32'h0) begin
      fail($sformatf("%s: TAP MBIST_STATUS %08h after 20 idle tck cycles, expected 00000000", what, status));
    end
    poll(REG_STATUS, 32'h0000_0010, 32'h0, 4000, {what, ": core out of reset"});
    repeat (20) @(negedge clk_fabric);
    ahb_read(REG_MBIST_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("%s: MBIST_STATUS %08h after the core reset, expected 00000000", what, status));
    end
    $display("NOTE resets: %s, memory test status read after it", what);
  endtask

  // each start is refused because the pipeline is enabled. No echo beat is in flight yet, so these
  // resets keep the epoch
  task automatic mbist_core_resets();
    tap_reset();

    // short pulse, tck running
    tap_mbist_start();
    tap_mbist_wait("10 ns core reset");
    @(posedge tck);
    #(2ns);
    rst_core_n = 1'b0;
    #(10ns);
    rst_core_n = 1'b1;
    mbist_status_after("10 ns core reset with tck running", 1'b0);

    // tck stopped across the reset
    tap_mbist_start();
    tap_mbist_wait("core reset with tck stopped");
    @(negedge tck);
    tck_stopped = 1'b1;
    #(50ns);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    #(200ns);
    tck_stopped = 1'b0;
    mbist_status_after("20 cycle core reset with tck stopped", 1'b0);

    // start caught in its crossing
    tap_mbist_start();
    @(posedge tck);
    #(0.1ns);
    rst_core_n = 1'b0;
    #(10ns);
    rst_core_n = 1'b1;
    mbist_status_after("TAP start in its crossing at a core reset", 1'b1);

    poll(REG_STATUS, 32'h0000_0019, 32'h0000_0009, 20000, "enabled and configured after the core resets");
  endtask

  // TAP starts with the pipeline disabled, each followed by a short core reset 2 to 14 clk_core cycles
  // after the rising tck edge that leaves Update-DR and ending before the next rising edge
  task automatic mbist_dropped_starts();
    int offsets [6] = '{2, 5, 8, 11, 14, 8};
    int lengths [6] = '{4, 4, 4, 4, 4, 10};
    logic [31:0] value;
    string what;
    ahb_write(REG_CTRL, 32'h0);
    poll(REG_STATUS, 32'h0000_0003, 32'h0000_0002, 20000, "disabled and idle before the dropped starts");
    tap_reset();
    foreach (offsets[index]) begin
      what = $sformatf("TAP start with a %0d cycle core reset %0d cycles after Update-DR (a start in its crossing at a core reset is dropped)",
                       lengths[index], offsets[index]);
      tap_mbist_start();
      repeat (offsets[index]) @(posedge clk_core);
      rst_core_n = 1'b0;
      repeat (lengths[index]) @(posedge clk_core);
      rst_core_n = 1'b1;
      mbist_status_after(what, 1'b1);
      ahb_read(REG_MBIST_CYCLES, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s: MBIST_CYCLES %0d after the core reset, expected 0", what, value));
      end
      // a run that started would hold the enable off for its 5,382 cycles
      ahb_write(REG_CTRL, 32'h1);
      poll(REG_STATUS, 32'h0000_0001, 32'h0000_0001, 1000, {what, ": pipeline enabled"});
      poll(REG_MBIST_STATUS, 32'h0000_0001, 32'h0, 8000, {what, ": no run in progress"});
      ahb_write(REG_CTRL, 32'h0);
      poll(REG_STATUS, 32'h0000_0003, 32'h0000_0002, 20000, {what, ": disabled and idle"});
    end
    ahb_write(REG_CTRL, 32'h1);
    poll(REG_STATUS, 32'h0000_0001, 32'h0000_0001, 20000, "enabled after the dropped starts");
  endtask

  // resets, each alone in the middle of traffic

  task automatic scenario_resets();
    bit unused;

    mbist_dropped_starts();
    mbist_core_resets();
    driver_go = 1'b1;

    // fabric
    while (echo_line < int'(info[16])) begin
      @(negedge clk_core);
    end
    fabric_reset_pulse(1'b0);
    $display("NOTE resets: rst_fabric_n pulsed at echo beat %0d, ID read after it", echo_line);
    commit_config(current_config, 1'b1);

    // test access port
    while (echo_line < int'(info[17])) begin
      @(negedge clk_core);
    end
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    begin
      logic [31:0] captured;
      tap_dr(32, 32'h0, captured);
      if (captured !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE after trst_n reads %08h", captured));
      end
    end
    $display("NOTE resets: trst_n pulsed at echo beat %0d, IDCODE read after it", echo_line);

    // core
    while (echo_line < int'(info[18])) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    rst_core_n = 1'b0;
    epoch++;
    $display("NOTE resets: rst_core_n pulsed at echo beat %0d, cycle %0d", echo_line, cycle);
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // disable during back-to-back frames, then enable while the memory test runs

  task automatic scenario_frames();
    logic [31:0] value;
    logic [31:0] status;
    longint start;
    driver_go = 1'b1;
    while (echo_line < int'(info[20]) + 300) begin
      @(negedge clk_core);
    end
    ahb_write(REG_CTRL, 32'h0);
    start = cycle;
    poll(REG_STATUS, 32'h3, 32'h2, 20000, "disable acknowledge");
    if (echo_line != int'(info[21])) begin
      fail($sformatf("enable cleared at cycle %0d, frame end taken at cycle %0d, then ingest took %0d beats of the next frame (from cycle %0d)",
                     start, accept_cycle[int'(info[21]) - 1], echo_line - int'(info[21]), accept_cycle[int'(info[21])]));
    end
    start = cycle;
    while (cycle - start < 300) begin
      @(negedge clk_core);
      if (echo_ready !== 1'b0) begin
        fail("echo_ready high while disabled");
        break;
      end
    end
    ahb_write(REG_MBIST_CTRL, 32'h1);
    poll(REG_MBIST_STATUS, 32'h1, 32'h1, 4000, "memory test start while disabled");
    ahb_write(REG_CTRL, 32'h1);
    repeat (200) @(negedge clk_fabric);
    ahb_read(REG_MBIST_STATUS, status);
    ahb_read(REG_STATUS, value);
    if (status[0] && value[0]) begin
      fail("enable acknowledged while the memory test runs");
    end
    poll(REG_MBIST_STATUS, 32'h7, 32'h2, 40000, "memory test end");
    poll(REG_STATUS, 32'h1, 32'h1, 20000, "enable after the memory test");
  endtask

  // watchdog

  initial begin
    longint limit;
    #(1ns);
    limit = 40000 + 6 * BEAMS * longint'(column_lines);
    if (test == "mbist") begin
      limit += 200000;
    end else if (test == "frames") begin
      limit += 150000;
    end
    limit *= longint'(pass_seeds.size());
    while (cycle < limit) begin
      #(100ns);
    end
    fail($sformatf("watchdog after %0d core cycles: echo beat %0d of %0d, centre column %0d, %0d beats and %0d merge pairs waiting, %0d close records expected, %0d unmatched",
                   limit, echo_line, echo_lines, checker_sequence, lab_queue.size(), pair_queue.size(), open_expected, open_got));
    $display("BENCH FAIL %s: last echo beat taken at cycle %0d, last labeled beat (%0d beats) at %0d, last record at %0d; echo_ready %b lab_tvalid %b rec_tvalid %b",
             test, last_echo_cycle, lab_beats, last_lab_cycle, last_rec_cycle, echo_ready, lab_tvalid, rec_tvalid);
    $finish;
  end

  // one pass of the run's stimulus, from a power-on reset
  task automatic run_pass();
    // power on: every domain sees its reset settle before any is released. The mbist run releases trst_n
    // after one tck period, its minimum low time. trst_n clears the TAP at once, so tdo_en is judged from
    // the release
    if (test == "mbist") begin
      fork
        begin
          #(20ns);
          trst_n = 1'b1;
          tap_reset_known = 1'b1;
        end
      join_none
    end
    while (core_reset_edges < 20 || fabric_reset_edges < 10 || (tap_reset_edges < RESET_SETTLE && test != "mbist")) begin
      @(negedge clk_core);
    end
    rst_fabric_n = 1'b1;
    trst_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(negedge clk_fabric);

    if (test == "mbist") begin
      commit_config(0, 1'b0);
    end else begin
      commit_config(0, 1'b1);
    end

    fork
      echo_driver();
      check_stream();
    join_none
    if (pass_index == 0) begin
      fork
        commit_worker();
      join_none
    end

    // test_mode high for a while in the backpressure run: with every reset released the bypass changes nothing
    if (test == "backpressure") begin
      fork
        begin
          while (echo_line < 1000) begin
            @(negedge clk_core);
          end
          test_mode = 1'b1;
          repeat (2000) @(negedge clk_core);
          test_mode = 1'b0;
        end
      join_none
    end

    case (test)
      "mbist": scenario_mbist();
      "resets": scenario_resets();
      "frames": scenario_frames();
      default: driver_go = 1'b1;
    endcase

    drain(test);
    if (info[11] != 0) begin
      check_counters();
    end

    if (test == "workload") begin
      int first;
      int last;
      int allowance;
      first = int'(info[9]);
      last = int'(info[10]);
      allowance = stall_allowance(first, last);
      $display("FIGURE column_cycles %0.2f", real'(tlast_cycle[8'(last)] - tlast_cycle[8'(first)]) / real'(last - first));
      $display("FIGURE column_stall_allowance %0.2f", real'(allowance) / real'(last - first));
      if (tlast_cycle[8'(last)] - tlast_cycle[8'(first)] - longint'(allowance) > longint'(BEAMS * (last - first))) begin
        fail($sformatf("throughput: %0d cycles over %0d columns with a stall allowance of %0d", tlast_cycle[8'(last)]
                       - tlast_cycle[8'(first)], last - first, allowance));
      end
    end
    // columns that meet no stated limit are held to the law one by one: 256 cycles and the allowance
    if (info[14] != 0) begin
      check_stall_law(int'(info[12]), int'(info[13]));
    end
    if (info[24] != 0) begin
      check_stall_law(int'(info[22]), int'(info[23]));
    end
    check_stall_rule();
    begin
      longint pass_latency;
      string where;
      bit missing [COLUMN_MAX];
      longint stalls_bar;
      longint excess_bar;
      longint latency_bar;
      regression_bars(test, pass_seeds[pass_index], missing, stalls_bar, excess_bar, latency_bar);
      pass_latency = test == "latency" ? latency_max : timed_latency_max;
      where = test == "latency" ? latency_where : timed_latency_where;
      if (pass_latency != 0) begin
        $display("NOTE %s: largest latency %0d cycles at %s", test, pass_latency, where);
        if (pass_latency > 272) begin
          $display("NOTE %s: latency %0d cycles at %s, above the limit of 272", test, pass_latency, where);
        end
        if (latency_bar < 0) begin
          fail($sformatf("regression bar: latency %0d cycles at %s in a run that timed none there",
                         pass_latency, where));
        end else if (pass_latency > latency_bar) begin
          fail($sformatf("regression bar: latency %0d cycles at %s, above its %0d", pass_latency,
                         where, latency_bar));
        end
        if (pass_latency > run_latency) begin
          run_latency = pass_latency;
        end
      end
    end
    if (test != "workload" && checker_sequence > 2) begin
      $display("NOTE %s: %0.1f cycles a column over the run", test,
               real'(tlast_cycle[checker_sequence - 1] - tlast_cycle[0]) / real'(checker_sequence - 1));
    end
    if (pass_seeds.size() > 1) begin
      $display("NOTE %s: pass %0d with the output-stall pattern of seed %0d: stall excess %0d cycles", test,
               pass_index + 1, pass_seeds[pass_index], pass_excess);
    end
    if (pass_excess > run_excess) begin
      run_excess = pass_excess;
    end
  endtask

  // the next pass starts from a reset of every domain, with the bench's state cleared
  task automatic next_pass();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    $display("NOTE %s: pass %0d from reset, with the output-stall pattern of seed %0d", test, pass_index + 1,
             pass_seeds[pass_index]);
    random_state = 32'h9E37_79B9 ^ pass_seeds[pass_index];
    lab_phase = 0;
    rec_phase = 0;
    lab_percent = 100;
    rec_percent = 100;
    hold_start = 0;
    lab_hold_start = 0;
    lab_hold_closes = 0;
    echo_line = 0;
    driver_go = 1'b0;
    driver_done = 1'b0;
    checker_done = 1'b0;
    checker_sequence = 0;
    accepted_beats = 0;
    for (int index = 0; index < COLUMN_MAX; index++) begin
      tlast_cycle[index] = 0;
      frame_start_cycle[index] = 0;
    end
    latency_max = 0;
    latency_where = "";
    timed_latency_max = 0;
    timed_latency_where = "";
    frame_commits.delete();
    lab_queue.delete();
    lab_time.delete();
    pair_queue.delete();
    pair_beat.delete();
    pair_count.delete();
    clear_labels();
    clear_record_order();
    hold_pointer = 0;
    hold_end = 0;
    lab_beats = 0;
    last_lab_cycle = 0;
    last_rec_cycle = 0;
    last_echo_cycle = 0;
    merge_pairs = 0;
    close_records = 0;
    current_config = -1;
    commits = 0;
    commit_in_flight = 1'b0;
    commit_queue.delete();
    commits_waiting = 0;
    checker_epoch = epoch;
    have_tag = 1'b0;
    frame_tag = 1'b0;
    frame_commit_count = 0;
    lab_pointer = 0;
    close_pointer = 0;
    lab_in_repeat = 1'b0;
    lab_repeat_start = 0;
    lab_repeat_count = 0;
    lab_repeat_index = 0;
    lab_block_offset = 0;
    frame_index = 0;
    pass_excess = 0;
  endtask

  // main sequence_number

  initial begin
    // memories start defined although only their filled lines are read
    for (int index = 0; index < ECHO_MAX; index++) begin
      echo_mem[index] = '0;
      accept_cycle[index] = 0;
    end
    for (int index = 0; index < LAB_MAX; index++) begin
      lab_mem[index] = '0;
    end
    for (int index = 0; index < CLOSE_MAX; index++) begin
      close_mem[index] = '0;
    end
    for (int index = 0; index < COLUMN_MAX; index++) begin
      column_mem[index] = '0;
      tlast_cycle[index] = 0;
      frame_start_cycle[index] = 0;
    end
    for (int index = 0; index < CONFIG_MAX; index++) begin
      config_mem[index] = '0;
    end
    for (int index = 0; index < HOLD_MAX; index++) begin
      hold_mem[index] = '0;
    end
    clear_record_order();
    for (int index = 0; index < 32; index++) begin
      info[index] = '0;
    end
    for (int label = 0; label < 512; label++) begin
      label_id[label] = -1;
      loser_sequence[label] = -100;
    end

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    folder = {"tests/cases/", test};
    $readmemh({folder, "/info.hex"}, info);
    if (info[0] == 0 || info[1] == 0 || info[4] == 0) begin
      fail({"no stimulus read from ", folder, "/info.hex"});
      $finish;
    end
    echo_lines = int'(info[0]);
    lab_lines = int'(info[1]);
    close_lines = int'(info[2]);
    column_lines = int'(info[3]);
    if (echo_lines > ECHO_MAX || lab_lines > LAB_MAX || close_lines > CLOSE_MAX || column_lines > COLUMN_MAX) begin
      fail("stimulus larger than the bench's memories");
      $finish;
    end
    $readmemh({folder, "/echo.hex"}, echo_mem, 0, echo_lines - 1);
    $readmemh({folder, "/lab.hex"}, lab_mem, 0, lab_lines - 1);
    if (close_lines > 0) begin
      $readmemh({folder, "/close.hex"}, close_mem, 0, close_lines - 1);
    end
    $readmemh({folder, "/column.hex"}, column_mem, 0, column_lines - 1);
    $readmemh({folder, "/config.hex"}, config_mem, 0, int'(info[4]) * 9 - 1);
    hold_lines = int'(info[26]);
    if (hold_lines > HOLD_MAX) begin
      fail("hold schedule larger than the bench's memory");
      $finish;
    end
    if (hold_lines > 0) begin
      $readmemh({folder, "/hold.hex"}, hold_mem, 0, hold_lines - 1);
    end
    backpressure = test == "backpressure" || test == "random";

    // the backpressure run repeats its stimulus from reset under the output-stall patterns of seeds 6 and 8,
    // which missed the stall rule in earlier runs
    if (test == "backpressure") begin
      pass_seeds = '{seed, 6, 8};
    end else begin
      pass_seeds = '{seed};
    end
    for (pass_index = 0; pass_index < pass_seeds.size(); pass_index++) begin
      if (pass_index > 0) begin
        next_pass();
      end
      run_pass();
    end
    $display("FIGURE stall_excess_cycles %0d", run_excess);
    if (run_latency != 0) begin
      $display("FIGURE latency_cycles %0d", run_latency);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
