// Self-checking top-level testbench for koel_dbf, replaying case files generated from the reference model
`timescale 1ns / 1ps

module koel_dbf_tb;

  localparam int COMMAND_DEPTH = 4096;
  localparam int EVENT_DEPTH = 16384;
  localparam int BEAT_DEPTH = 65536;
  localparam int PROBE_DEPTH = 64;

  // command codes, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CORE_RESET = 8'h01;
  localparam logic [7:0] OP_REG_RESET = 8'h02;
  localparam logic [7:0] OP_WAIT_CORE = 8'h03;
  localparam logic [7:0] OP_WAIT_REG = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_STREAM = 8'h07;
  localparam logic [7:0] OP_STREAM_START = 8'h08;
  localparam logic [7:0] OP_STREAM_JOIN = 8'h09;
  localparam logic [7:0] OP_READ_EITHER = 8'h0a;
  localparam logic [7:0] OP_ACCESS_UNDER_RESET = 8'h0b;
  localparam logic [7:0] OP_LAST_EITHER = 8'h0c;
  localparam logic [7:0] OP_LOOP_FIGURE = 8'h0d;
  localparam logic [7:0] OP_ACCESS_AFTER_RESET = 8'h0e;
  localparam logic [7:0] OP_TEST_MODE = 8'h0f;
  localparam logic [7:0] OP_HEADER = 8'hff;

  // command argument bits
  localparam int ARG_WRITE = 12;
  localparam int ARG_HOLD = 13;
  localparam int ARG_NO_BOUND = 14;
  localparam int ARG_CORE = 16;
  localparam int ARG_AFTER_RELEASE = 17;
  localparam int ARG_WAIT = 20;

  // event flags
  localparam int EF_VALID = 0;
  localparam int EF_PILOT = 1;
  localparam int EF_PROBE = 2;
  localparam int EF_CORE_RESET = 3;
  localparam int EF_REG_RESET = 4;

  // beat flags
  localparam int BF_LAST = 1;
  localparam int BF_SET_START = 2;
  localparam int BF_OLD = 3;
  localparam int BF_NEW = 4;
  localparam int BF_MEASURE = 5;
  localparam int BF_NO_DATA = 6;

  // acknowledge bounds in clk_reg cycles
  localparam int REG_SIDE_BOUND = 3;
  localparam int CORE_SIDE_BOUND = 16;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic [159:0] sa_data;
  logic sa_valid;
  logic sa_pilot;
  logic [63:0] bm_data;
  logic [2:0] bm_index;
  logic bm_valid;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;

  koel_dbf dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .sa_data   (sa_data),
    .sa_valid  (sa_valid),
    .sa_pilot  (sa_pilot),
    .bm_data   (bm_data),
    .bm_index  (bm_index),
    .bm_valid  (bm_valid),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack)
  );

  // case files
  logic [127:0] commands [0:COMMAND_DEPTH-1];
  logic [191:0] events [0:EVENT_DEPTH-1];
  logic [127:0] beats [0:BEAT_DEPTH-1];
  string test_name;
  string case_stem;

  real core_period_ns = 1.0;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 1.37;
  longint core_cycle = 0;
  bit checks_on = 0;
  bit failed = 0;
  bit finished = 0;
  int unsigned watchdog_ns = 100000;
  int command_index = 0;
  int n_engines = 0;
  bit trace = 0;

  // figures
  int latency_max = -1;
  int set_gap_max = -1;
  longint set_start_previous = -1;
  int probe_count = 0;
  int probe_distance [0:PROBE_DEPTH-1];
  bit probe_new [0:PROBE_DEPTH-1];
  bit probe_seen [0:PROBE_DEPTH-1];
  longint last_pilot_cycle = -1;

  // expected beats, in cycle order
  typedef struct {
    longint cycle;
    int event_index;
    logic [7:0] flags;
    logic [2:0] index;
    logic [63:0] data;
  } beat_t;
  beat_t expected [$];
  longint event_cycle [0:EVENT_DEPTH-1];
  int event_probe [0:EVENT_DEPTH-1];
  logic [2:0] hold_index = '0;
  logic [63:0] hold_data = '0;
  longint core_reset_a3 = -1;

  // register port
  int acks_expected = 0;
  int acks_seen = 0;
  bit request_held = 0;
  logic [31:0] last_rdata;
  bit stream_busy = 0;

  task automatic fail(input string message);
    if (failed) return;
    $display("BENCH FAIL test=%s command=%0d core_cycle=%0d time=%0.3f ns: %s",
             test_name, command_index, core_cycle, $realtime, message);
    failed = 1;
    finished = 1;
    $finish;
  endtask

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0) core_period_ns = 1.0;
    end
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // watchdog, from the case header or +watchdog_ns
  initial begin
    forever begin
      #1000;
      if ($realtime > 1.0 * watchdog_ns) fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
    end
  end

  // beat checker
  // Values seen at a falling clk_core edge belong to the cycle that the next rising edge ends, and cycles are
  // numbered by that edge, as in the model.
  function automatic bit beat_matches(input beat_t beat);
    if (bm_valid !== 1'b1 || bm_index !== beat.index) return 0;
    return beat.flags[BF_NO_DATA] || bm_data === beat.data;
  endfunction

  task automatic note_beat(input beat_t beat, input longint cycle);
    int latency;
    if (beat.flags[BF_LAST]) begin
      latency = int'(cycle - event_cycle[beat.event_index]);
      if (latency > latency_max) latency_max = latency;
    end
    if (beat.flags[BF_SET_START]) begin
      if (beat.flags[BF_MEASURE] && set_start_previous >= 0) begin
        if (int'(cycle - set_start_previous) > set_gap_max) set_gap_max = int'(cycle - set_start_previous);
      end
      set_start_previous = beat.flags[BF_MEASURE] ? cycle : -1;
    end
  endtask

  bit functional_before = 0;

  always @(negedge clk_core) begin
    longint cycle;
    beat_t beat;
    beat_t other;
    int probe;
    bit is_new;
    cycle = core_cycle + 1;
    if (checks_on && !failed) begin
      if (core_reset_a3 >= 0 && cycle == core_reset_a3 + 1) begin
        hold_index = '0;
        hold_data = '0;
      end
      if (expected.size() > 0 && expected[0].cycle < cycle)
        fail($sformatf("beat of event %0d due in cycle %0d was skipped", expected[0].event_index, expected[0].cycle));
      // test_mode changes on this same edge, so scan_out is judged only once the mode has held a cycle
      if (functional_before && test_mode === 1'b0 && scan_out !== '0)
        fail($sformatf("scan_out is %05h in the functional mode", scan_out));
      if (expected.size() > 0 && expected[0].cycle == cycle) begin
        beat = expected.pop_front();
        if (beat.flags[BF_OLD] || beat.flags[BF_NEW]) begin
          // probe beat: two alternatives in one cycle, before and after the loop update
          other = expected.pop_front();
          probe = event_probe[beat.event_index];
          if (beat_matches(beat)) is_new = beat.flags[BF_NEW];
          else if (beat_matches(other)) is_new = other.flags[BF_NEW];
          else fail($sformatf("probe beat of event %0d in cycle %0d: seen valid=%b index=%0d data=%016h, expected index=%0d with %016h or %016h",
                              beat.event_index, cycle, bm_valid, bm_index, bm_data, beat.index, beat.data, other.data));
          if (probe_seen[probe] && probe_new[probe] != is_new)
            fail($sformatf("probe event %0d mixes old and new coefficients across its beats", beat.event_index));
          probe_seen[probe] = 1;
          probe_new[probe] = is_new;
          note_beat(beat, cycle);
        end else begin
          if (!beat_matches(beat))
            fail($sformatf("beat of event %0d in cycle %0d: seen valid=%b index=%0d data=%016h, expected valid=1 index=%0d data=%016h%s",
                           beat.event_index, cycle, bm_valid, bm_index, bm_data, beat.index, beat.data,
                           beat.flags[BF_NO_DATA] ? " (data not checked)" : ""));
          note_beat(beat, cycle);
        end
        hold_index = bm_index;
        hold_data = bm_data;
      end else if (bm_valid !== 1'b0) begin
        fail($sformatf("unexpected beat in cycle %0d: valid=%b index=%0d data=%016h", cycle, bm_valid, bm_index, bm_data));
      end else if (bm_index !== hold_index || bm_data !== hold_data) begin
        fail($sformatf("cycle %0d without a beat: index=%0d data=%016h, expected to hold index=%0d data=%016h",
                       cycle, bm_index, bm_data, hold_index, hold_data));
      end
    end
    functional_before = test_mode === 1'b0;
  end

  // acknowledge monitor: one acknowledge per request, read data 0 outside acknowledges
  always @(negedge clk_reg) begin
    if (checks_on && !failed) begin
      if (reg_ack === 1'b1) begin
        acks_seen++;
        if (acks_seen > acks_expected)
          fail($sformatf("reg_ack without an outstanding request (%0d acknowledges for %0d requests)", acks_seen, acks_expected));
      end else if (reg_ack !== 1'b0) begin
        fail("reg_ack is unknown");
      end else if (reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is %08h outside an acknowledge", reg_rdata));
      end
    end
  end

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // sample driver
  task automatic drive_idle();
    sa_valid = 1'b0;
    sa_pilot = 1'($urandom);
    sa_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // A reset pin falls between two edges of its clock. The first core edge that sees it low is the fall cycle,
  // and the logic is reset at its A3, two edges later. In test_mode the pin resets the logic at the fall cycle.
  task automatic pulse_core_reset(input int width_ps);
    rst_core_n = 1'b0;
    core_reset_a3 = core_cycle + (test_mode ? 1 : 3);
    #(0.001 * width_ps);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int width_ps);
    rst_reg_n = 1'b0;
    #(0.001 * width_ps);
    rst_reg_n = 1'b1;
  endtask

  task automatic stream(input int first_event, input int event_total, input int first_beat, input int beat_total);
    longint start;
    longint offset;
    longint target;
    logic [191:0] entry;
    logic [127:0] line;
    beat_t beat;
    int index;
    stream_busy = 1;
    @(negedge clk_core);
    start = core_cycle + 1;
    for (int b = 0; b < beat_total; b++) begin
      line = beats[first_beat + b];
      beat.cycle = start + longint'(line[123:104]);
      beat.event_index = int'(line[103:84]);
      beat.flags = line[83:76];
      beat.index = line[66:64];
      beat.data = line[63:0];
      if (expected.size() > 0 && expected[$].cycle > beat.cycle)
        fail($sformatf("case file beat %0d is out of order", first_beat + b));
      expected.push_back(beat);
    end
    offset = 0;
    for (int e = 0; e < event_total; e++) begin
      index = first_event + e;
      entry = events[index];
      target = offset + longint'(entry[183:160]);
      while (offset < target) begin
        @(negedge clk_core);
        drive_idle();
        offset++;
      end
      event_cycle[index] = start + offset;
      if (entry[184 + EF_VALID]) begin
        sa_valid = 1'b1;
        sa_pilot = entry[184 + EF_PILOT];
        sa_data = entry[159:0];
      end
      if (entry[184 + EF_VALID] && entry[184 + EF_PILOT]) last_pilot_cycle = start + offset;
      if (entry[184 + EF_PROBE]) begin
        if (probe_count >= PROBE_DEPTH) fail("too many probe samples");
        event_probe[index] = probe_count;
        probe_distance[probe_count] = int'(start + offset - last_pilot_cycle);
        probe_seen[probe_count] = 0;
        probe_count++;
      end
      if (entry[184 + EF_CORE_RESET]) begin
        fork
          pulse_core_reset(int'(entry[31:0]));
        join_none
      end
      if (entry[184 + EF_REG_RESET]) begin
        fork
          pulse_reg_reset(int'(entry[31:0]));
        join_none
      end
    end
    @(negedge clk_core);
    drive_idle();
    stream_busy = 0;
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (expected.size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) fail($sformatf("%0d expected beats still outstanding", expected.size()));
    end
    repeat (8) @(negedge clk_core);
  endtask

  // register handshake
  // The request rises after a falling clk_reg edge. With hold set, all four request signals stay as they are
  // through the acknowledge cycle and are released, or replaced by the next request, one cycle later.
  task automatic release_request();
    if (request_held) begin
      @(negedge clk_reg);
      reg_req = 1'b0;
      reg_we = 1'($urandom);
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
      request_held = 0;
    end
  endtask

  function automatic int ack_bound(input logic [11:0] address);
    return (address >= 12'h100 && address <= 12'h1ff) ? CORE_SIDE_BOUND : REG_SIDE_BOUND;
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input bit hold, input int limit);
    int waited = 0;
    @(negedge clk_reg);
    request_held = 0;
    acks_expected++;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > limit)
        fail($sformatf("no reg_ack within %0d clk_reg cycles for the %s of 0x%03h", limit, write ? "write" : "read", address));
    end while (reg_ack !== 1'b1 && !failed);
    rdata = reg_rdata;
    last_rdata = reg_rdata;
    if (trace) $display("trace: %s 0x%03h %08h acknowledged after %0d clk_reg cycles", write ? "write" : "read", address, write ? data : reg_rdata, waited);
    if (write && reg_rdata !== 32'h0) fail($sformatf("reg_rdata is %08h in the acknowledge of a write to 0x%03h", reg_rdata, address));
    if (hold) begin
      request_held = 1;
    end else begin
      reg_req = 1'b0;
      reg_we = 1'($urandom);
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  // an access whose acknowledge must come within the bound of its address
  task automatic bounded_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] rdata, input bit hold, input bit no_bound);
    reg_access(write, address, data, rdata, hold, no_bound ? 400 : ack_bound(address));
  endtask

  // interpreter
  logic [127:0] command;
  logic [7:0] op;
  logic [23:0] arg_a;
  logic [31:0] arg_b;
  logic [31:0] arg_c;
  logic [31:0] arg_d;
  logic [31:0] rdata;
  int event_next;
  int beat_next;

  task automatic run_stream(input bit background);
    int event_total;
    int beat_total;
    event_total = int'(arg_b);
    beat_total = int'(arg_c);
    if (background) begin
      fork
        stream(event_next, event_total, beat_next, beat_total);
      join_none
      wait (stream_busy);
    end else begin
      stream(event_next, event_total, beat_next, beat_total);
      drain(int'(arg_d));
    end
    event_next += event_total;
    beat_next += beat_total;
  endtask

  // An access and a reset pulse started from one falling clk_reg edge: the request after a number of clk_reg
  // cycles, the reset pin after a time. Either side may come first.
  task automatic access_under_reset();
    logic [31:0] value;
    int access_delay;
    int reset_delay_ps;
    int limit;
    real acknowledged;
    real released;
    access_delay = int'(arg_c[31:24]);
    reset_delay_ps = int'(arg_c[23:0]);
    limit = (arg_a[ARG_CORE] && ack_bound(arg_a[11:0]) == REG_SIDE_BOUND) ? REG_SIDE_BOUND : 400;
    @(negedge clk_reg);
    fork
      begin
        repeat (access_delay) @(negedge clk_reg);
        reg_access(arg_a[ARG_WRITE], arg_a[11:0], arg_b, value, 1'b0, limit);
        acknowledged = $realtime;
      end
      begin
        #(0.001 * reset_delay_ps);
        if (arg_a[ARG_CORE]) pulse_core_reset(int'(arg_d));
        else pulse_reg_reset(int'(arg_d));
        released = $realtime;
      end
    join
    if (trace) $display("trace: reset pulse from %0.3f to %0.3f ns, access acknowledged at %0.3f ns", released - 0.001 * arg_d, released, acknowledged);
    if (arg_a[ARG_AFTER_RELEASE] && acknowledged < released)
      fail($sformatf("access to 0x%03h acknowledged at %0.3f ns, before the reset ended at %0.3f ns", arg_a[11:0], acknowledged, released));
    repeat (4) @(negedge clk_reg);
  endtask

  // A reset pulse, then a request raised at the first falling clk_reg edge after the pin rises, or a number
  // of clk_reg cycles later. The pulse width sets where the rise falls within the clk_reg cycle.
  task automatic access_after_reset();
    logic [31:0] value;
    real released;
    @(posedge clk_reg);
    #(0.3);
    if (arg_a[ARG_CORE]) pulse_core_reset(int'(arg_d));
    else pulse_reg_reset(int'(arg_d));
    released = $realtime;
    repeat (int'(arg_a[ARG_WAIT +: 4])) @(negedge clk_reg);
    reg_access(arg_a[ARG_WRITE], arg_a[11:0], arg_b, value, 1'b0, 400);
    if (trace) $display("trace: reset pin rose at %0.3f ns, access acknowledged at %0.3f ns", released, $realtime);
    if (!arg_a[ARG_WRITE] && value !== arg_c)
      fail($sformatf("read of 0x%03h after the reset: seen %08h, expected %08h", arg_a[11:0], value, arg_c));
  endtask

  task automatic loop_figure(input int specified);
    int measured = -1;
    int largest_old = -1;
    for (int p = 0; p < probe_count; p++) begin
      if (!probe_seen[p]) fail($sformatf("probe %0d was never classified", p));
      if (probe_new[p]) begin
        if (measured < 0 || probe_distance[p] < measured) measured = probe_distance[p];
      end else if (probe_distance[p] > largest_old) begin
        largest_old = probe_distance[p];
      end
    end
    if (measured < 0) fail("no probe sample used the updated coefficients");
    if (largest_old < 0) fail("no probe sample used the old coefficients");
    if (largest_old > measured)
      fail($sformatf("a probe at distance %0d used the old coefficients after one at %0d used the new ones", largest_old, measured));
    $display("FIGURE loop_latency_cycles %0d", measured);
    if (measured != specified) fail($sformatf("loop latency %0d cycles, specified %0d", measured, specified));
  endtask

  task automatic load_cases();
    string path;
    for (int i = 0; i < COMMAND_DEPTH; i++) commands[i] = '0;
    path = {case_stem, ".cmd"};
    $readmemh(path, commands);
    if (commands[0][127:120] !== OP_HEADER) fail($sformatf("%s is missing or has no header", path));
    if (commands[0][95:64] != 0) $readmemh({case_stem, ".evt"}, events);
    if (commands[0][63:32] != 0) $readmemh({case_stem, ".beat"}, beats);
    if (commands[0][31:0] != 0) watchdog_ns = commands[0][31:0];
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
  endtask

  initial begin
    string case_dir;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    drive_idle();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    trace = $test$plusargs("trace");

    // power-on reset of both domains, released apart
    #40.3;
    rst_core_n = 1'b1;
    #6.1;
    rst_reg_n = 1'b1;
    #30;
    checks_on = 1;

    // the case files follow the engine count
    bounded_access(1'b0, 12'h000, 32'h0, rdata, 1'b0, 1'b1);
    if (rdata[31:16] !== 16'h4B44 || !(rdata[15:0] inside {16'd1, 16'd2}))
      fail($sformatf("ID reads %08h", rdata));
    n_engines = int'(rdata[3:0]);
    case_stem = $sformatf("%s/%s.n%0d", case_dir, test_name, n_engines);
    load_cases();
    event_next = 0;
    beat_next = 0;

    for (command_index = 1; command_index < COMMAND_DEPTH && !finished; command_index++) begin
      command = commands[command_index];
      op = command[127:120];
      arg_a = command[119:96];
      arg_b = command[95:64];
      arg_c = command[63:32];
      arg_d = command[31:0];
      if (!(op inside {OP_WRITE, OP_READ, OP_READ_EITHER})) release_request();
      case (op)
        OP_END: begin
          if (stream_busy) fail("a stream is still running at the end");
          drain(200);
          repeat (20) @(negedge clk_reg);
          if (acks_seen != acks_expected) fail($sformatf("%0d acknowledges for %0d requests", acks_seen, acks_expected));
          if (latency_max >= 0) $display("FIGURE datapath_latency_cycles %0d", latency_max);
          if (set_gap_max >= 0) $display("FIGURE cycles_per_beam_set %0d", set_gap_max);
          if (!failed) $display("BENCH PASS");
          finished = 1;
          $finish;
        end
        OP_CORE_RESET: begin
          @(negedge clk_core);
          #(0.001 * arg_c);
          pulse_core_reset(int'(arg_b));
          repeat (8) @(negedge clk_core);
        end
        OP_REG_RESET: begin
          @(negedge clk_reg);
          #(0.001 * arg_c);
          pulse_reg_reset(int'(arg_b));
        end
        OP_WAIT_CORE: repeat (int'(arg_b)) @(negedge clk_core);
        OP_WAIT_REG: repeat (int'(arg_b)) @(negedge clk_reg);
        OP_WRITE: bounded_access(1'b1, arg_a[11:0], arg_b, rdata, arg_a[ARG_HOLD], arg_a[ARG_NO_BOUND]);
        OP_READ: begin
          bounded_access(1'b0, arg_a[11:0], 32'h0, rdata, arg_a[ARG_HOLD], arg_a[ARG_NO_BOUND]);
          if (((rdata ^ arg_b) & arg_c) != 0)
            fail($sformatf("read of 0x%03h: seen %08h, expected %08h under mask %08h", arg_a[11:0], rdata, arg_b, arg_c));
        end
        OP_STREAM: run_stream(1'b0);
        OP_STREAM_START: run_stream(1'b1);
        OP_STREAM_JOIN: begin
          while (stream_busy) @(negedge clk_core);
          drain(int'(arg_d));
        end
        OP_READ_EITHER: begin
          bounded_access(1'b0, arg_a[11:0], 32'h0, rdata, 1'b0, arg_a[ARG_NO_BOUND]);
          if (rdata !== arg_b && rdata !== arg_c)
            fail($sformatf("read of 0x%03h: seen %08h, expected %08h or %08h", arg_a[11:0], rdata, arg_b, arg_c));
        end
        OP_ACCESS_UNDER_RESET: access_under_reset();
        OP_LAST_EITHER: begin
          if (last_rdata !== arg_b && last_rdata !== arg_c)
            fail($sformatf("read under reset returned %08h, expected %08h or %08h", last_rdata, arg_b, arg_c));
        end
        OP_LOOP_FIGURE: loop_figure(int'(arg_b));
        OP_ACCESS_AFTER_RESET: access_after_reset();
        OP_TEST_MODE: begin
          @(negedge clk_core);
          test_mode = arg_b[0];
        end
        default: fail($sformatf("unknown command %02h", op));
      endcase
    end
    if (!finished) fail("the command list ended without an end command");
  end

endmodule
