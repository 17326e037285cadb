`timescale 1ns/1ps

// make reset-sweep points this at vectors that it generates into its build folder
`ifndef RFC_CASES
`define RFC_CASES "tests/cases/"
`endif

module rfc_top_tb;

  localparam int INPUT_DEPTH = 16384;

  // Inputs change this long after the edge that launches them, so that no
  // register, on a gated clock or not, races the bench at the edge.
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int OUTPUT_DEPTH = 8192;
  localparam int CONTROL_DEPTH = 1024;
  localparam longint STALL_CYCLES = 12000;
  localparam int END_QUIET_CYCLES = 300;

  // A reset of clk_fab alone may lose the crossing FIFO's 16 words and the output registers beside it,
  // besides the rest of the tile that was being written.
  localparam int RESUME_SLACK = 20;

  // After rst_core_n falls, a beat that the output side starts to present within this many clk_fab cycles
  // has not yet seen the reset through its synchronizer, and is completed ahead of the abort beat.
  localparam longint ABORT_WINDOW = 8;

  localparam logic [7:0] OP_SEGMENT = 8'h01;
  localparam logic [7:0] OP_TAIL = 8'h02;
  localparam logic [7:0] OP_FEED = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_ARM = 8'h06;
  localparam logic [7:0] OP_WAIT_RESET = 8'h07;
  localparam logic [7:0] OP_READY = 8'h08;
  localparam logic [7:0] OP_GAPS = 8'h09;
  localparam logic [7:0] OP_MEASURE = 8'h0A;
  localparam logic [7:0] OP_IDLE_WINDOW = 8'h0B;
  localparam logic [7:0] OP_SWEEP = 8'h0C;
  localparam logic [7:0] OP_TEST_MODE = 8'h0D;
  localparam logic [7:0] OP_LIMIT = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_CHAIN = 8'h10;
  localparam logic [7:0] OP_OVERLAP = 8'h11;
  localparam logic [7:0] OP_STALL = 8'h12;
  localparam logic [7:0] OP_STALL_FAB = 8'h13;
  localparam logic [7:0] OP_ORDER = 8'h14;

  localparam int WHOLE = 32'h00FF_FFFF;

  localparam int RESET_CORE = 1;
  localparam int RESET_FAB = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_CORE_FIRST = 4;
  localparam int RESET_FAB_FIRST = 5;
  localparam int RESET_OVERLAP = 6;
  localparam int RESET_ORDER = 7;

  // A reset of clk_fab alone must be resumed within this many clk_core cycles of its release.
  localparam int RESUME_WAIT = 2000;

  localparam int TRIGGER_NOW = 0;
  localparam int TRIGGER_INPUT = 1;
  localparam int TRIGGER_OUTPUT = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD_LOW = 2;

  localparam int STALL_IDLE = 0;
  localparam int STALL_WATCH = 1;
  localparam int STALL_COUNT = 2;
  localparam int STALL_RELEASE = 3;

  typedef enum int {
    CHECK_NORMAL,
    CHECK_ABORT,
    CHECK_BOTH,
    CHECK_SWITCH,
    CHECK_RESUME,
    CHECK_RESOLVE,
    CHECK_ORDER
  } check_state_t;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in = '0;
  wire  [24:0]  scan_out;
  logic         pix_valid = 1'b0;
  logic         pix_cfg = 1'b0;
  logic         pix_last = 1'b0;
  logic [159:0] pix_data = '0;
  wire          pix_ready;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [127:0] m_axis_tdata;
  wire  [1:0]   m_axis_tuser;
  logic         m_axis_tready = 1'b1;

  // Port values as they stand ahead of each rising edge. Read right at the
  // edge, they would race the design's own output registers.
  logic         pix_ready_seen = 1'b0;
  logic         core_reset_seen = 1'b0;
  logic         tvalid_seen = 1'b0;
  logic         tlast_seen = 1'b0;
  logic [127:0] tdata_seen = '0;
  logic [1:0]   tuser_seen = '0;
  logic         tready_seen = 1'b0;
  logic         fab_reset_seen = 1'b0;
  int           rule_violations;

  rfc_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_valid     (pix_valid),
    .pix_cfg       (pix_cfg),
    .pix_last      (pix_last),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  rfc_stream_rules rules (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .pix_ready     (pix_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .violations    (rule_violations)
  );

  // vectors
  string        test_name = "workload";
  logic [163:0] input_beats [INPUT_DEPTH];
  logic [131:0] expected_beats [OUTPUT_DEPTH];
  logic [55:0]  annotations [OUTPUT_DEPTH];
  logic [127:0] control [CONTROL_DEPTH];

  // clocks
  real    core_period = 1.25;
  real    fab_period = 1.667;
  real    fab_high = 0.833;
  real    reset_hold = 26.69;
  real    fab_offset = 0.41;
  logic   clocks_running = 1'b0;
  longint core_cycle = 0;
  longint fab_cycle = 0;

  // feeder and sequencer, clk_core side
  longint cycle_limit = longint'(WHOLE);
  int     feed_pointer = 0;
  int     feed_limit = 0;
  int     segment_accepted = 0;
  int     accepted_total = 0;
  int     gap_percent = 100;
  logic   withdraw = 1'b0;
  int     sequence_serial = 0;
  longint last_progress = 0;
  longint first_accept_cycle = 0;
  longint released_cycle = 0;
  bit     idling = 1'b0;
  int unsigned core_random = 32'h1234_5678;

  // segment handed to the checker
  int     pending_serial = 0;
  int     pending_output_start = 0;
  int     pending_output_count = 0;
  int     pending_tail_frame = 0;
  int     pending_tail_tile = 0;
  bit     pending_fresh = 1'b0;

  // armed reset
  bit     arm_active = 1'b0;
  bit     arm_started = 1'b0;
  int     arm_kind = 0;
  int     arm_trigger = 0;
  int     arm_index = 0;
  int     arm_delay = 0;
  int     arm_quiet = 0;
  int     arm_serial = 0;
  int     arm_count = 0;
  bit     fire_request = 1'b0;
  int     fire_kind = 0;
  bit     reset_busy = 1'b0;
  bit     abandon = 1'b0;
  int     reset_serial = 0;
  int     reset_kind_now = 0;
  longint reset_fab_mark = 0;
  int     reset_accepted_mark = 0;
  int     resets_done = 0;
  int     quiet_limit = 0;
  int     overlap_cycles = 0;
  bit     overlap_apart = 1'b0;
  real    overlap_gap_ns = 0.0;
  int     order_step = 0;
  real    order_gap_ns = 0.0;
  bit     order_core_fallen = 1'b0;
  longint order_core_mark = 0;
  int     order_aborts = 0;
  int     order_resumes = 0;
  int     order_old = 0;

  // checker, clk_fab side
  check_state_t check_state = CHECK_NORMAL;
  int     check_serial = 0;
  int     check_output_start = 0;
  int     check_output_count = 0;
  int     check_pointer = 0;
  int     check_tail_frame = 0;
  int     check_tail_tile = 0;
  bit     check_masked = 1'b0;
  int     seen_reset_serial = 0;
  longint abort_mark = 0;
  int     resume_first = 0;
  int     resume_last = 0;
  int     resume_frame = 0;
  int     resume_tile = 0;
  int     received_total = 0;
  int     aborts_seen = 0;
  int     resumes_seen = 0;
  bit     abort_optional = 1'b0;
  bit     overlap_watch = 1'b0;
  bit     presenting = 1'b0;
  longint present_since = 0;
  int     quiet_cycles = 0;
  int     quiet_accepted = 0;
  longint last_output_cycle = 0;
  bit     fab_was_reset = 1'b0;
  int     ready_mode = READY_HIGH;
  int     ready_value = 0;
  int     ready_serial = 0;
  int     ready_seen = 0;
  int     hold_remaining = 0;
  int unsigned fab_random = 32'h9E37_79B9;

  // stalled abort beat
  int     stall_phase = STALL_IDLE;
  int     stall_kind = RESET_CORE;
  bit     stall_hold = 1'b0;
  bit     stall_fired = 1'b0;
  int     stall_wait = 0;
  int     stall_offset = 0;
  int     stall_count = 0;
  bit     stall_step = 1'b0;
  int     stall_aborts_owed = 0;
  int     stall_aborts_left = 0;

  // figures
  int     measure_index [3] = '{-1, -1, -1};
  longint measure_cycle [3] = '{0, 0, 0};
  real    measure_time [3] = '{0.0, 0.0, 0.0};
  longint measure_tiles = 0;
  real    idle_start_ns = 0.0;
  real    idle_end_ns = 0.0;
  bit     idle_measured = 1'b0;
  int     sweeps_done = 0;
  bit     failed = 1'b0;

  // common helpers

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string beat_text(input logic [131:0] beat);
    return $sformatf("tuser %0d tlast %0d tdata %032h", beat[130:129], beat[128], beat[127:0]);
  endfunction

  function automatic string position_text(input int index);
    logic [55:0] note;
    if (index >= check_output_count) begin
      return $sformatf("segment %0d beat %0d (past its %0d beats)", check_serial, index, check_output_count);
    end
    note = annotations[check_output_start + index];
    return $sformatf("segment %0d beat %0d, next tile %0d of frame %0d", check_serial, index, note[15:0], note[31:16]);
  endfunction

  always @(negedge clk_core) begin
    pix_ready_seen <= pix_ready;
    core_reset_seen <= rst_core_n;
  end

  always @(negedge clk_fab) begin
    tvalid_seen <= m_axis_tvalid;
    tlast_seen <= m_axis_tlast;
    tdata_seen <= m_axis_tdata;
    tuser_seen <= m_axis_tuser;
    tready_seen <= m_axis_tready;
    fab_reset_seen <= rst_fab_n;
  end

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (clk_core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [131:0] expected_at(input int index);
    return expected_beats[check_output_start + index];
  endfunction

  function automatic bit beats_match(input logic [131:0] expected, input logic [131:0] beat, input bit masked);
    logic [131:0] mask;
    mask = '1;

    // a reset of clk_fab alone changes the dropped count and error flag 6 of later status records
    if (masked && expected[130:129] == 2'd2) begin
      mask[63:48] = '0;
      mask[70] = 1'b0;
    end
    return ((expected ^ beat) & mask) == '0;
  endfunction

  function automatic bit record_start(input int index);
    if (index == 0) begin
      return 1'b1;
    end
    return expected_at(index - 1)[128];
  endfunction

  function automatic bit follows_resume(input int index);
    int frame;
    int tile;
    if (index >= check_output_count) begin
      frame = check_tail_frame;
      tile = check_tail_tile;
    end else begin
      frame = int'(annotations[check_output_start + index][31:16]);
      tile = int'(annotations[check_output_start + index][15:0]);
    end
    return frame == resume_frame && tile == resume_tile;
  endfunction

  function automatic int cause_of(input int index);
    return int'(annotations[check_output_start + index][55:32]);
  endfunction

  // beats of the last tile payload between first and stop, which a reset of clk_fab may drop whole
  function automatic int dropped_tile_beats(input int first, input int stop);
    int index;
    int count;
    index = stop - 1;
    count = 0;
    while (index >= first && expected_at(index)[130:129] != 2'd0) begin
      index--;
    end
    while (index >= first && expected_at(index)[130:129] == 2'd0 && (count == 0 || !expected_at(index)[128])) begin
      count++;
      index--;
    end
    return count;
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        core_random ^= seed * 32'h0101_0101 + 1;
        fab_random ^= seed * 32'h0303_0303 + 7;
      end
    end
    if (!$value$plusargs("fab_offset_ns=%f", fab_offset)) begin
      fab_offset = 0.41;
    end
    fab_period = core_period * 1.3336;
    fab_high = $floor(fab_period * 500.0) / 1000.0;
    reset_hold = 16.0 * (fab_period > core_period ? fab_period : core_period) + 0.02;
    clocks_running = 1'b1;
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(fab_offset);
        forever begin
          clk_fab = 1'b1;
          #(fab_high);
          clk_fab = 1'b0;
          #(fab_period - fab_high);
        end
      end
    join_none
  end

  // resets

  task automatic note_reset(input int kind);
    reset_kind_now = kind;
    reset_fab_mark = fab_cycle;
    reset_accepted_mark = segment_accepted;
    reset_serial++;
  endtask

  task automatic assert_core();
    rst_core_n = 1'b0;
    abandon = 1'b1;
  endtask

  // the first reset falls after time zero, so its asynchronous assertion is an event in every simulator
  initial begin
    #0.05;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    wait (clocks_running);
    #(reset_hold + 1.3);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    released_cycle = core_cycle;
    forever begin
      wait (fire_request);
      #0.1;
      fire_request = 1'b0;
      case (fire_kind)
        RESET_CORE: begin
          note_reset(RESET_CORE);
          assert_core();
          #(reset_hold);
          rst_core_n = 1'b1;
        end
        RESET_FAB: begin
          note_reset(RESET_FAB);
          rst_fab_n = 1'b0;
          #(reset_hold);
          rst_fab_n = 1'b1;
        end
        RESET_BOTH: begin
          note_reset(RESET_BOTH);
          rst_fab_n = 1'b0;
          assert_core();
          #(reset_hold);
          rst_core_n = 1'b1;
          rst_fab_n = 1'b1;
        end
        RESET_CORE_FIRST: begin
          note_reset(RESET_CORE_FIRST);
          assert_core();
          #(core_period);
          rst_fab_n = 1'b0;
          #(reset_hold);
          rst_core_n = 1'b1;
          rst_fab_n = 1'b1;
        end
        // rst_fab_n falls overlap_cycles clk_core edges after rst_core_n, so
        // before or after rst_core_n rises, and each is held its minimum length.
        RESET_OVERLAP: begin
          note_reset(RESET_CORE);
          assert_core();
          overlap_gap_ns = $realtime + reset_hold;
          fork
            begin
              #(reset_hold);
              rst_core_n = 1'b1;
            end
            begin
              repeat (overlap_cycles) begin
                @(posedge clk_core);
              end
              #(DRIVE_DELAY);
              overlap_apart = rst_core_n;
              overlap_gap_ns = $realtime - overlap_gap_ns;
              note_reset(overlap_apart ? RESET_FAB : RESET_BOTH);
              rst_fab_n = 1'b0;
              #(reset_hold);
              rst_fab_n = 1'b1;
            end
          join
        end
        // rst_core_n falls order_gap_ns after rst_fab_n rises, or before it at
        // a negative gap, and each is held its minimum length. A fall within
        // 10 ps of a clk_core edge is moved 25 ps further from the rise, since
        // in this zero-delay model it would race the edge.
        RESET_ORDER: begin
          real fall_phase;
          fall_phase = $realtime + reset_hold + order_gap_ns;
          fall_phase -= core_period / 2.0 * $floor(fall_phase / (core_period / 2.0));
          if (fall_phase < 0.01 || fall_phase > core_period / 2.0 - 0.01) begin
            order_gap_ns += order_gap_ns > 0.0 ? 0.025 : -0.025;
          end
          note_reset(RESET_ORDER);
          order_core_fallen = 1'b0;
          rst_fab_n = 1'b0;
          fork
            begin
              #(reset_hold);
              rst_fab_n = 1'b1;
            end
            begin
              #(reset_hold + order_gap_ns);
              assert_core();
              order_core_mark = fab_cycle;
              order_core_fallen = 1'b1;
              #(reset_hold);
              rst_core_n = 1'b1;
            end
          join
        end
        default: begin
          note_reset(RESET_FAB_FIRST);
          rst_fab_n = 1'b0;
          #(3.0 * core_period);
          assert_core();
          #(reset_hold);
          rst_core_n = 1'b1;
          rst_fab_n = 1'b1;
        end
      endcase
      resets_done++;
      reset_busy = 1'b0;
    end
  end

  task automatic fire(input int kind);
    fire_kind = kind;
    fire_request = 1'b1;
    reset_busy = 1'b1;
    arm_active = 1'b0;
    quiet_limit = arm_quiet;
  endtask

  // clk_core side: one bench cycle

  task automatic present_next(input bit accepted_now);
    bit hold;
    hold = pix_valid && !accepted_now && !withdraw;
    withdraw = 1'b0;
    if (hold) begin
      return;
    end
    if (feed_pointer < feed_limit && (gap_percent >= 100 || next_random(core_random) % 100 < gap_percent)) begin
      pix_valid <= #(DRIVE_DELAY) 1'b1;
      pix_cfg <= #(DRIVE_DELAY) input_beats[feed_pointer][161];
      pix_last <= #(DRIVE_DELAY) input_beats[feed_pointer][160];
      pix_data <= #(DRIVE_DELAY) input_beats[feed_pointer][159:0];
    end else begin
      pix_valid <= #(DRIVE_DELAY) 1'b0;
      pix_cfg <= #(DRIVE_DELAY) 1'b0;
      pix_last <= #(DRIVE_DELAY) 1'b0;
      pix_data <= #(DRIVE_DELAY) '0;
    end
  endtask

  task automatic core_step();
    bit accepted_now;
    @(posedge clk_core);
    core_cycle++;
    accepted_now = 1'b0;

    // transfer
    if (core_reset_seen && pix_valid && pix_ready_seen) begin
      accepted_now = 1'b1;
      for (int slot = 0; slot < 3; slot++) begin
        if (measure_index[slot] == segment_accepted) begin
          measure_cycle[slot] = core_cycle;
          measure_time[slot] = $realtime;
        end
      end
      if (segment_accepted == 0) begin
        first_accept_cycle = core_cycle;
      end
      feed_pointer++;
      segment_accepted++;
      accepted_total++;
      last_progress = core_cycle;
    end

    // triggers counted in clk_core cycles
    if (arm_active && !reset_busy && arm_trigger != TRIGGER_OUTPUT) begin
      if (!arm_started && (arm_trigger == TRIGGER_NOW || (arm_serial == sequence_serial && segment_accepted > arm_index))) begin
        arm_started = 1'b1;
        arm_count = arm_delay;
      end
      if (arm_started) begin
        if (arm_count == 0) begin
          fire(arm_kind);
        end else begin
          arm_count--;
        end
      end
    end

    present_next(accepted_now);

    // watchdogs
    if (core_cycle > cycle_limit) begin
      fail($sformatf("run longer than its limit of %0d clk_core cycles", cycle_limit));
    end
    if (!idling && core_cycle - last_progress > STALL_CYCLES && core_cycle - last_output_cycle > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: input beat %0d presented (pix_valid %0b pix_ready %0b), checker at %s in state %s",
                     STALL_CYCLES, segment_accepted, pix_valid, pix_ready, position_text(check_pointer), check_state.name()));
    end
  endtask

  // sequencer operations

  task automatic begin_segment(input int line);
    logic [127:0] word;
    logic [127:0] tail;
    word = control[line];
    tail = control[line + 1];
    if (word[127:120] != OP_SEGMENT || tail[127:120] != OP_TAIL) begin
      fail($sformatf("control line %0d is not a segment", line));
    end
    sequence_serial++;
    feed_pointer = int'(word[119:96]);
    feed_limit = feed_pointer;
    segment_accepted = 0;
    withdraw = 1'b1;
    pending_output_start = int'(word[71:48]);
    pending_output_count = int'(word[47:24]);
    pending_fresh = word[0];
    pending_tail_frame = int'(tail[119:96]);
    pending_tail_tile = int'(tail[95:72]);
    pending_serial = sequence_serial;
  endtask

  function automatic int segment_input_count(input int line);
    return int'(control[line][95:72]);
  endfunction

  task automatic feed(input int count, input int line);
    int stop;
    stop = count == WHOLE ? int'(control[line][119:96]) + segment_input_count(line) : feed_limit + count;
    feed_limit = stop;
    while (feed_pointer < stop && !abandon) begin
      core_step();
    end
  endtask

  task automatic drain(input int target);
    while (!abandon) begin
      if (check_serial == sequence_serial && check_state == CHECK_NORMAL &&
          check_pointer >= (target == WHOLE ? check_output_count : target)) begin
        break;
      end
      core_step();
    end
  endtask

  task automatic idle(input int cycles);
    idling = 1'b1;
    repeat (cycles) begin
      core_step();
    end
    idling = 1'b0;
    last_progress = core_cycle;
  endtask

  task automatic arm(input int kind, input int trigger, input int index, input int delay, input int quiet);
    if (arm_active) begin
      fail("a reset was armed while another one waits");
    end
    arm_kind = kind;
    arm_trigger = trigger;
    arm_index = index;
    arm_delay = delay;
    arm_quiet = quiet;
    arm_serial = sequence_serial;
    arm_started = 1'b0;
    arm_active = 1'b1;
  endtask

  task automatic wait_reset();
    while (!abandon) begin
      if (!arm_active && !fire_request && !reset_busy && check_state == CHECK_NORMAL) begin
        break;
      end
      core_step();
    end
  endtask

  task automatic run_segment(input int line);
    begin_segment(line);
    feed(WHOLE, line);
    drain(WHOLE);
  endtask

  task automatic sweep(input int line);
    logic [127:0] word;
    int kind;
    longint stride;
    longint margin;
    int quiet;
    int check_line;
    int swept_line;
    longint span;
    word = control[line];
    kind = int'(word[119:96]);
    stride = longint'(word[95:72]);
    margin = longint'(word[71:48]);
    quiet = int'(word[47:24]);
    check_line = line + 1;
    swept_line = line + 3;

    // the undisturbed pass measures how long the swept segment keeps the block busy
    run_segment(check_line);
    run_segment(swept_line);
    span = core_cycle - first_accept_cycle;
    $display("sweep: reset kind %0d at every %0d clk_core cycles over %0d cycles of the swept segment", kind, stride, span + margin);

    for (longint delay = 0; delay <= span + margin; delay += stride) begin
      begin_segment(swept_line);
      arm(kind, TRIGGER_INPUT, 0, int'(delay), quiet);
      feed(WHOLE, swept_line);
      wait_reset();
      if (abandon) begin
        abandon = 1'b0;
      end else begin
        drain(WHOLE);
      end
      run_segment(check_line);
      if (abandon) begin
        fail("a reset came during the checking segment of a sweep");
      end
      sweeps_done++;
    end
  endtask

  // A second reset follows the lead reset by each delay in turn, counted in
  // clk_core cycles from the lead's release, and the block is then checked on
  // a segment fed only after both.
  task automatic chain(input int line);
    logic [127:0] word;
    int kind;
    int lead;
    longint stride;
    longint span;
    int quiet;
    int check_line;
    word = control[line];
    kind = int'(word[119:96]);
    lead = int'(word[95:72]);
    stride = longint'(word[71:48]);
    span = longint'(word[47:24]);
    quiet = int'(word[23:0]);
    check_line = line + 1;
    $display("chain: reset kind %0d at every %0d clk_core cycles up to %0d after the release of a reset of kind %0d", kind, stride, span, lead);

    for (longint delay = 0; delay <= span; delay += stride) begin
      arm(lead, TRIGGER_NOW, 0, 0, quiet);
      while (arm_active) begin
        core_step();
      end

      // the delay counts from the lead's release, since triggers wait while a reset is busy
      arm(kind, TRIGGER_NOW, 0, int'(delay), quiet);
      while (arm_active || fire_request || reset_busy) begin
        core_step();
      end
      abandon = 1'b0;
      if (lead == RESET_FAB) begin
        wait_reset();
      end

      run_segment(check_line);
      if (abandon) begin
        fail("a reset came during the checking segment of a chain");
      end
      sweeps_done++;
    end
  endtask

  // A reset of clk_core is joined by one of clk_fab that falls at each clk_core
  // edge from before to after the first edge that sees rst_core_n high, and the
  // block is then checked on a segment fed after both. +overlap=N runs the
  // edge N alone.
  task automatic overlap(input int line);
    logic [127:0] word;
    int first_offset;
    int last_offset;
    int quiet;
    int check_line;
    int release_edge;
    int only;
    int waited;
    word = control[line];
    first_offset = -int'(word[119:96]);
    last_offset = int'(word[95:72]);
    quiet = int'(word[71:48]);
    check_line = line + 1;
    release_edge = int'($floor((DRIVE_DELAY + reset_hold) / core_period)) + 1;
    if ($value$plusargs("overlap=%d", only)) begin
      if (only < first_offset || only > last_offset) begin
        fail($sformatf("overlap %0d is outside %0d to %0d", only, first_offset, last_offset));
      end
      first_offset = only;
      last_offset = only;
    end

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      overlap_cycles = release_edge + offset;
      arm(RESET_OVERLAP, TRIGGER_NOW, 0, 0, quiet);
      while (arm_active || fire_request || reset_busy) begin
        core_step();
      end
      abandon = 1'b0;
      if (overlap_apart) begin
        $display("overlap %0d: rst_fab_n fell %0.2f ns after rst_core_n rose", offset, overlap_gap_ns);
      end else begin
        $display("overlap %0d: rst_fab_n fell %0.2f ns before rst_core_n rose", offset, -overlap_gap_ns);
      end

      // apart, the reset of clk_fab is one alone and is resumed
      if (overlap_apart) begin
        waited = 0;
        while (check_state != CHECK_NORMAL) begin
          if (waited > RESUME_WAIT) begin
            fail($sformatf("overlap %0d: the checker is still in state %s %0d clk_core cycles after the release of a reset of clk_fab alone",
                           offset, check_state.name(), RESUME_WAIT));
          end
          waited++;
          core_step();
        end
      end

      run_segment(check_line);
      if (abandon) begin
        fail("a reset came during the checking segment of an overlap");
      end
      sweeps_done++;
    end
  endtask

  // A reset of clk_fab alone is followed by one of clk_core alone whose
  // rst_core_n falls at each step of the gap from before to after the rise of
  // rst_fab_n, while a coded frame leaves the block. The block is then checked
  // on a segment fed after both. +order=N runs the step N alone.
  task automatic order(input int line);
    logic [127:0] word;
    int first_step;
    int last_step;
    int step_milli;
    int trigger;
    int check_line;
    int swept_line;
    int only;
    string side;
    string seen;
    word = control[line];
    first_step = -int'(word[119:96]);
    last_step = int'(word[95:72]);
    step_milli = int'(word[71:48]);
    trigger = int'(word[47:24]);
    check_line = line + 1;
    swept_line = line + 3;
    $display("order: rst_core_n falls at every %0.3f ns from %0.2f ns before to %0.2f ns after the rise of rst_fab_n",
             step_milli * fab_period / 1000.0, -first_step * step_milli * fab_period / 1000.0,
             last_step * step_milli * fab_period / 1000.0);
    if ($value$plusargs("order=%d", only)) begin
      if (only < first_step || only > last_step) begin
        fail($sformatf("order %0d is outside %0d to %0d", only, first_step, last_step));
      end
      first_step = only;
      last_step = only;
    end

    run_segment(check_line);
    for (int step = first_step; step <= last_step; step++) begin
      order_step = step;
      order_gap_ns = step * step_milli * fab_period / 1000.0;
      begin_segment(swept_line);
      feed_limit = feed_pointer + segment_input_count(swept_line);
      arm(RESET_ORDER, TRIGGER_OUTPUT, trigger, 0, 0);
      while (arm_active || fire_request || reset_busy) begin
        core_step();
      end
      abandon = 1'b0;

      run_segment(check_line);
      if (abandon) begin
        fail("a reset came during the checking segment of an order step");
      end
      if (order_gap_ns < 0.0) begin
        side = "before";
      end else begin
        side = "after";
      end
      if (order_aborts == 0 && order_resumes == 0) begin
        seen = "taken as overlapping";
      end else begin
        seen = "taken apart";
      end
      $display("order %0d: rst_core_n fell %0.3f ns %s rst_fab_n rose, %s: %0d abort beats, %0d resume records, %0d beats of the old stream",
               step, order_gap_ns < 0.0 ? -order_gap_ns : order_gap_ns, side, seen, order_aborts, order_resumes, order_old);
      sweeps_done++;
    end
  endtask

  // The sink holds m_axis_tready low from before a reset of clk_core alone,
  // and a second one falls a set number of clk_fab cycles after the abort
  // beat appears. The sink raises m_axis_tready at each clk_fab edge from a
  // few before that fall to well after it, and the block is then checked on a
  // segment fed after both. +stall=N runs the offset N alone.
  task automatic stall(input int line);
    logic [127:0] word;
    int first_offset;
    int last_offset;
    int between_line;
    int check_line;
    int only;
    word = control[line];
    first_offset = -int'(word[119:96]);
    last_offset = int'(word[95:72]);
    stall_wait = int'(word[71:48]);
    between_line = line + 1;
    check_line = line + 3;
    if ($value$plusargs("stall=%d", only)) begin
      if (only < first_offset || only > last_offset) begin
        fail($sformatf("stall %0d is outside %0d to %0d", only, first_offset, last_offset));
      end
      first_offset = only;
      last_offset = only;
    end
    $display("stall: m_axis_tready raised at every clk_fab edge from %0d to %0d after the fall of a second reset of clk_core, %0d clk_fab cycles after the abort beat appears, with %0d input beats between",
             first_offset, last_offset, stall_wait, segment_input_count(between_line));

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      stall_kind = RESET_CORE;
      stall_offset = offset;
      stall_aborts_owed = offset < 0 ? 2 : 1;
      stall_aborts_left = stall_aborts_owed;
      stall_step = 1'b1;
      stall_fired = 1'b0;
      stall_hold = 1'b1;
      stall_phase = STALL_WATCH;
      arm(RESET_CORE, TRIGGER_NOW, 0, 0, 0);
      while (arm_active || fire_request || reset_busy) begin
        core_step();
      end
      abandon = 1'b0;

      // Inputs fed between the resets reach the output only if the abort
      // beat is taken ahead of the second reset, and are lost otherwise.
      if (offset < 0) begin
        begin_segment(between_line);
      end else begin
        feed_pointer = int'(control[between_line][119:96]);
        withdraw = 1'b1;
      end
      feed_limit = feed_pointer + segment_input_count(between_line);
      while (!stall_fired || fire_request || reset_busy) begin
        core_step();
      end
      abandon = 1'b0;
      if (feed_pointer < feed_limit) begin
        fail($sformatf("stall %0d: %0d of the input beats between the resets were not taken before the second one",
                       offset, feed_limit - feed_pointer));
      end

      run_segment(check_line);
      if (abandon) begin
        fail("a reset came during the checking segment of a stall");
      end
      stall_step = 1'b0;
      sweeps_done++;
    end
  endtask

  // The sink holds m_axis_tready low from before a reset of clk_core alone,
  // and a reset of clk_fab alone falls at each clk_fab edge in a range after
  // the abort beat appears, with the inputs of the segment between fed from
  // the release of the first reset. The sink's hold ends with the reset of
  // clk_fab, and the block is then checked on the rest of the stream.
  // +stall=N runs the offset N alone.
  task automatic stall_fab(input int line);
    logic [127:0] word;
    int last_offset;
    int first_offset;
    int quiet;
    int between_line;
    int check_line;
    int only;
    int waited;
    int aborts_before;
    word = control[line];
    last_offset = int'(word[119:96]);
    stall_wait = int'(word[95:72]);
    quiet = int'(word[71:48]);
    between_line = line + 1;
    check_line = line + 3;
    first_offset = 0;
    if ($value$plusargs("stall=%d", only)) begin
      if (only < first_offset || only > last_offset) begin
        fail($sformatf("stall %0d is outside %0d to %0d", only, first_offset, last_offset));
      end
      first_offset = only;
      last_offset = only;
    end
    $display("stall: rst_fab_n falls at every clk_fab edge from %0d to %0d after the abort beat appears and %0d cycles more, with %0d input beats between",
             first_offset, last_offset, stall_wait, segment_input_count(between_line));

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      stall_kind = RESET_FAB;
      stall_offset = offset;
      stall_aborts_owed = 1;
      stall_aborts_left = 1;
      stall_step = 1'b1;
      stall_fired = 1'b0;
      stall_hold = 1'b1;
      stall_phase = STALL_WATCH;
      aborts_before = aborts_seen;
      arm(RESET_CORE, TRIGGER_NOW, 0, 0, quiet);
      while (arm_active || fire_request || reset_busy) begin
        core_step();
      end
      abandon = 1'b0;

      // A reset of clk_fab may lose any output of these inputs up to its
      // resume record, but none of an input taken after its fall.
      begin_segment(between_line);
      feed_limit = feed_pointer + segment_input_count(between_line);
      while (!stall_fired || fire_request || reset_busy) begin
        core_step();
      end
      feed(WHOLE, between_line);
      waited = 0;
      while (check_state != CHECK_NORMAL) begin
        if (waited > RESUME_WAIT) begin
          fail($sformatf("stall %0d: the checker is still in state %s %0d clk_core cycles after the release of a reset of clk_fab alone",
                         offset, check_state.name(), RESUME_WAIT));
        end
        waited++;
        core_step();
      end
      $display("stall %0d: resume record for frame %0d tile %0d, %0d abort beats", offset, resume_frame, resume_tile, aborts_seen - aborts_before);
      drain(WHOLE);

      run_segment(check_line);
      if (abandon) begin
        fail("a reset came during the checking segment of a stall");
      end
      stall_step = 1'b0;
      sweeps_done++;
    end
  endtask

  task automatic print_figures();
    if (measure_tiles > 0) begin
      longint first_window;
      longint second_window;
      if (measure_cycle[0] == 0 || measure_cycle[1] == 0 || measure_cycle[2] == 0) begin
        fail("the throughput windows were not reached");
      end
      first_window = measure_cycle[1] - measure_cycle[0];
      second_window = measure_cycle[2] - measure_cycle[1];
      $display("tile cycles in the first steady window: %0d/%0d", first_window, measure_tiles);
      if (second_window % measure_tiles == 0) begin
        $display("FIGURE tile_cycles %0d", second_window / measure_tiles);
      end else begin
        $display("FIGURE tile_cycles %0.6f", real'(second_window) / real'(measure_tiles));
      end
      $display("FIGURE load_start_ns %0.3f", measure_time[1]);
      $display("FIGURE load_end_ns %0.3f", measure_time[2]);
    end
    if (idle_measured) begin
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    end
    $display("FIGURE cycles %0d", core_cycle - released_cycle);
  endtask

  task automatic finish_run();
    drain(WHOLE);
    idling = 1'b1;
    repeat (END_QUIET_CYCLES) begin
      core_step();
    end
    if (check_state != CHECK_NORMAL || check_pointer != check_output_count || check_serial != sequence_serial) begin
      fail($sformatf("run ended with the checker at %s in state %s", position_text(check_pointer), check_state.name()));
    end
    if (rule_violations != 0) begin
      fail($sformatf("%0d protocol rules broken", rule_violations));
    end
    $display("run %s: %0d input beats accepted, %0d output beats checked, %0d resets, %0d abort beats, %0d resume records, %0d sweep steps",
             test_name, accepted_total, received_total, resets_done, aborts_seen, resumes_seen, sweeps_done);
    print_figures();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : sequencer
    int line;
    logic [127:0] word;
    logic [7:0] operation;
    wait (clocks_running);
    $readmemh({`RFC_CASES, test_name, ".in.hex"}, input_beats);
    $readmemh({`RFC_CASES, test_name, ".out.hex"}, expected_beats);
    $readmemh({`RFC_CASES, test_name, ".ann.hex"}, annotations);
    $readmemh({`RFC_CASES, test_name, ".ctl.hex"}, control);
    if (control[0][127:120] != OP_LIMIT) begin
      fail($sformatf("no control file for test %s", test_name));
    end
    line = 0;
    forever begin
      word = control[line];
      operation = word[127:120];
      case (operation)
        OP_LIMIT: begin
          cycle_limit = longint'(word[119:96]);
          line++;
        end
        OP_SEGMENT: begin
          begin_segment(line);
          line += 2;
        end
        OP_FEED: begin
          feed(int'(word[119:96]), -1);
          line++;
        end
        OP_DRAIN: begin
          drain(int'(word[119:96]));
          line++;
        end
        OP_IDLE: begin
          idle(int'(word[119:96]));
          line++;
        end
        OP_ARM: begin
          arm(int'(word[119:96]), int'(word[95:72]), int'(word[71:48]), int'(word[47:24]), int'(word[23:0]));
          line++;
        end
        OP_WAIT_RESET: begin
          wait_reset();
          line++;
        end
        OP_READY: begin
          ready_mode = int'(word[119:96]);
          ready_value = int'(word[95:72]);
          ready_serial++;
          line++;
        end
        OP_GAPS: begin
          gap_percent = int'(word[119:96]);
          line++;
        end
        OP_MEASURE: begin
          measure_index[0] = int'(word[119:96]);
          measure_index[1] = int'(word[95:72]);
          measure_index[2] = int'(word[71:48]);
          measure_tiles = longint'(word[47:24]);
          line++;
        end
        OP_IDLE_WINDOW: begin
          idle(int'(word[119:96]));
          idling = 1'b1;
          idle_start_ns = $realtime;
          repeat (int'(word[95:72])) begin
            core_step();
          end
          idle_end_ns = $realtime;
          idle_measured = 1'b1;
          idling = 1'b0;
          last_progress = core_cycle;
          line++;
        end
        OP_SWEEP: begin
          sweep(line);
          line += 5;
        end
        OP_CHAIN: begin
          chain(line);
          line += 3;
        end
        OP_OVERLAP: begin
          overlap(line);
          line += 3;
        end
        OP_STALL: begin
          stall(line);
          line += 5;
        end
        OP_STALL_FAB: begin
          stall_fab(line);
          line += 5;
        end
        OP_ORDER: begin
          order(line);
          line += 5;
        end
        OP_TEST_MODE: begin
          test_mode <= #(DRIVE_DELAY) word[96];
          line++;
        end
        OP_END: begin
          finish_run();
        end
        default: begin
          fail($sformatf("unknown control operation %02h at line %0d", operation, line));
        end
      endcase

      // a clk_core reset abandons the rest of the segment
      if (abandon) begin
        abandon = 1'b0;
        while (control[line][127:120] != OP_SEGMENT && control[line][127:120] != OP_SWEEP &&
               control[line][127:120] != OP_CHAIN && control[line][127:120] != OP_OVERLAP &&
               control[line][127:120] != OP_STALL && control[line][127:120] != OP_STALL_FAB &&
               control[line][127:120] != OP_ORDER && control[line][127:120] != OP_END) begin
          line++;
        end
      end
    end
  end

  // clk_fab side: output checker

  task automatic switch_segment();
    if (pending_serial == check_serial) begin
      fail($sformatf("an output beat came before the bench started the segment after a reset: %s",
                     beat_text({1'b0, tuser_seen, tlast_seen, tdata_seen})));
    end
    check_serial = pending_serial;
    check_output_start = pending_output_start;
    check_output_count = pending_output_count;
    check_tail_frame = pending_tail_frame;
    check_tail_tile = pending_tail_tile;
    check_pointer = 0;
    if (pending_fresh) begin
      check_masked = 1'b0;
    end
    check_state = CHECK_NORMAL;
  endtask

  task automatic compare_beat(input logic [131:0] beat);
    logic [131:0] expected;
    if (check_pointer >= check_output_count) begin
      fail($sformatf("extra output beat after %s: got %s", position_text(check_pointer), beat_text(beat)));
    end
    expected = expected_at(check_pointer);
    if (!beats_match(expected, beat, check_masked)) begin
      fail($sformatf("output mismatch at %s: expected %s, got %s", position_text(check_pointer), beat_text(expected), beat_text(beat)));
    end
    check_pointer++;
  endtask

  task automatic check_resume_record(input logic [131:0] beat);
    int frames;
    if (beat[130:129] != 2'd2 || beat[81:80] != 2'd2) begin
      fail($sformatf("expected a resume status record after a reset of clk_fab, got %s", beat_text(beat)));
    end
    resume_frame = int'(beat[127:112]);
    resume_tile = int'(beat[111:96]);
    frames = int'(beat[15:0]);
    if (beat[79:64] != 16'h0040 || beat[95:82] != '0) begin
      fail($sformatf("resume record with error flags %04h (expected only flag 6) or nonzero spare bits: %s", beat[79:64], beat_text(beat)));
    end
    if (frames != resume_frame && !(resume_tile == 0 && frames + 1 == resume_frame)) begin
      fail($sformatf("resume record counts %0d frames ended but resumes at frame %0d tile %0d", frames, resume_frame, resume_tile));
    end
    resumes_seen++;
    abort_optional = 1'b0;
    check_state = CHECK_RESOLVE;
    quiet_cycles = 0;
  endtask

  task automatic resolve_resume(input int position);
    int lost;
    int dropped;
    lost = position - resume_first;
    dropped = dropped_tile_beats(resume_first, position);
    if (lost - dropped > RESUME_SLACK) begin
      fail($sformatf("reset of clk_fab lost %0d beats from %s besides a tile of %0d beats", lost - dropped, position_text(resume_first), dropped));
    end
    check_pointer = position;
    check_state = CHECK_NORMAL;
  endtask

  function automatic int resume_candidate(input logic [131:0] beat, input bit any_beat);
    for (int position = resume_first; position <= resume_last; position++) begin
      if (record_start(position) && follows_resume(position)) begin
        if (any_beat) begin
          if (position == resume_last) begin
            return position;
          end
        end else if (position < check_output_count && beats_match(expected_at(position), beat, 1'b1)) begin
          return position;
        end
      end
    end
    return -1;
  endfunction

  // Resets that overlap give neither an abort beat nor a resume record, a
  // reset of clk_core that falls after rst_fab_n has risen gives exactly one
  // abort beat, and a fall less than one clk_fab cycle before that rise may
  // be taken either way. A resume record ahead of the abort beat may be lost.
  task automatic judge_order();
    if (order_gap_ns > 0.0 && order_aborts != 1) begin
      fail($sformatf("order %0d: %0d abort beats ahead of the new stream where rst_core_n fell %0.3f ns after rst_fab_n rose, 1 owed",
                     order_step, order_aborts, order_gap_ns));
    end
    if (order_gap_ns < -fab_period && (order_aborts != 0 || order_resumes != 0)) begin
      fail($sformatf("order %0d: %0d abort beats and %0d resume records where rst_core_n fell %0.3f ns before rst_fab_n rose, none allowed",
                     order_step, order_aborts, order_resumes, -order_gap_ns));
    end
    if (order_aborts == 0 && order_resumes != 0) begin
      fail($sformatf("order %0d: a resume record and no abort beat ahead of the new stream", order_step));
    end
  endtask

  task automatic receive_order_beat(input logic [131:0] beat);
    if (beat[130:129] == 2'd3) begin
      aborts_seen++;
      order_aborts++;
      if (order_aborts > 1) begin
        fail($sformatf("order %0d: a second abort beat after a reset of clk_fab and one of clk_core", order_step));
      end
    end else if (order_aborts == 0 && beat[130:129] == 2'd2 && beat[81:80] == 2'd2) begin
      resumes_seen++;
      order_resumes++;
      if (order_resumes > 1) begin
        fail($sformatf("order %0d: a second resume record after a reset of clk_fab: %s", order_step, beat_text(beat)));
      end
      if (order_gap_ns < -fab_period) begin
        fail($sformatf("order %0d: resume record after resets of clk_core and clk_fab that overlap: %s", order_step, beat_text(beat)));
      end

    // A reset of clk_fab loses every word ahead of its resume record, and
    // words written after the record may still leave ahead of the abort beat.
    end else if (order_aborts == 0 && (!order_core_fallen || present_since - order_core_mark <= ABORT_WINDOW)) begin
      if (order_resumes == 0) begin
        fail($sformatf("order %0d: beat after a reset of clk_fab ahead of its resume record: %s", order_step, beat_text(beat)));
      end
      order_old++;
    end else begin
      judge_order();
      switch_segment();
      compare_beat(beat);
    end
  endtask

  task automatic receive_beat(input logic [131:0] beat);
    int position;
    received_total++;
    last_output_cycle = core_cycle;
    quiet_cycles = 0;
    if (stall_step && beat[130:129] == 2'd3) begin
      if (stall_aborts_left == 0) begin
        fail($sformatf("stall %0d: abort beat beyond the %0d owed for %s", stall_offset, stall_aborts_owed,
                       stall_kind == RESET_FAB ? "a reset of clk_core alone and one of clk_fab" : "two resets of clk_core alone"));
      end
      stall_aborts_left--;
    end
    if (overlap_watch && beat[130:129] == 2'd3) begin
      fail($sformatf("abort beat after resets of clk_core and clk_fab that overlap: %s", beat_text(beat)));
    end
    if (overlap_watch && beat[130:129] == 2'd2 && beat[81:80] == 2'd2) begin
      fail($sformatf("resume record after resets of clk_core and clk_fab that overlap: %s", beat_text(beat)));
    end
    case (check_state)
      CHECK_NORMAL: begin
        if (check_pointer >= check_output_count && pending_serial != check_serial) begin
          switch_segment();
        end
        compare_beat(beat);
      end
      CHECK_ABORT: begin
        if (beat[130:129] == 2'd3) begin
          aborts_seen++;
          if (pending_serial != check_serial) begin
            switch_segment();
          end else begin
            check_state = CHECK_SWITCH;
          end
        end else if (present_since - abort_mark <= ABORT_WINDOW) begin
          compare_beat(beat);
        end else begin
          fail($sformatf("beat presented %0d clk_fab cycles after a reset of clk_core without an abort beat: %s",
                         present_since - abort_mark, beat_text(beat)));
        end
      end
      CHECK_BOTH: begin
        compare_beat(beat);
      end
      CHECK_SWITCH: begin
        switch_segment();
        compare_beat(beat);
      end
      CHECK_ORDER: begin
        receive_order_beat(beat);
      end
      CHECK_RESUME: begin
        if (abort_optional && beat[130:129] == 2'd3) begin
          aborts_seen++;
          abort_optional = 1'b0;
        end else begin
          check_resume_record(beat);
        end
      end
      default: begin
        position = resume_candidate(beat, 1'b0);
        if (position < 0) begin
          fail($sformatf("after the resume record for frame %0d tile %0d, %s matches no expected beat from %s to %s",
                         resume_frame, resume_tile, beat_text(beat), position_text(resume_first), position_text(resume_last)));
        end
        resolve_resume(position);
        compare_beat(beat);
      end
    endcase
    if (check_state != CHECK_BOTH) begin
      overlap_watch = 1'b0;
    end
  endtask

  task automatic note_reset_in_checker();
    seen_reset_serial = reset_serial;
    case (reset_kind_now)
      RESET_CORE: begin
        check_state = CHECK_ABORT;
        abort_mark = reset_fab_mark;
      end
      RESET_FAB: begin
        int last;

        // After a reset of clk_core the old segment is lost whole, and an
        // abort beat not yet taken may be lost as well. A segment begun since
        // then is the one that the resume record continues.
        if (check_state == CHECK_ABORT || check_state == CHECK_SWITCH) begin
          abort_optional = check_state == CHECK_ABORT;
          check_pointer = check_output_count;
          check_state = CHECK_NORMAL;
          if (pending_serial != check_serial) begin
            switch_segment();
          end
        end
        if (check_state != CHECK_NORMAL && check_state != CHECK_RESUME && check_state != CHECK_RESOLVE) begin
          fail($sformatf("reset of clk_fab while the checker is in state %s", check_state.name()));
        end
        last = check_output_count;
        for (int position = check_pointer; position < check_output_count; position++) begin
          if (cause_of(position) > reset_accepted_mark) begin
            last = position;
            break;
          end
        end

        // A reset that comes before the previous one's resume record is
        // resolved widens the loss, and one more resume record must follow.
        if (check_state == CHECK_NORMAL) begin
          resume_first = check_pointer;
          resume_last = last;
        end else if (last > resume_last) begin
          resume_last = last;
        end
        check_state = CHECK_RESUME;
        check_masked = 1'b1;
      end
      RESET_ORDER: begin
        check_state = CHECK_ORDER;
        order_aborts = 0;
        order_resumes = 0;
        order_old = 0;
      end
      default: begin
        check_state = CHECK_BOTH;
        overlap_watch = 1'b1;
      end
    endcase
  endtask

  always @(posedge clk_fab) begin
    logic [131:0] beat;
    fab_cycle++;

    // A further reset of clk_core that begins before the abort beat is taken
    // is covered by that abort, so it is noted ahead of the beat.
    if (seen_reset_serial != reset_serial && reset_kind_now == RESET_CORE && check_state == CHECK_ABORT) begin
      note_reset_in_checker();
    end

    // A beat taken at the first edge of a reset was sent ahead of it.
    if (fab_reset_seen) begin
      if (tvalid_seen && !presenting) begin
        presenting = 1'b1;
        present_since = fab_cycle;
      end
      if (tvalid_seen && tready_seen) begin
        beat = {1'b0, tuser_seen, tlast_seen, tdata_seen};
        receive_beat(beat);
        presenting = 1'b0;
      end
    end else begin
      presenting = 1'b0;
    end


    if (seen_reset_serial != reset_serial) begin
      note_reset_in_checker();
    end
    if (check_state == CHECK_BOTH && !rst_fab_n) begin
      check_state = CHECK_SWITCH;
    end
    if (check_state == CHECK_SWITCH && rst_fab_n && pending_serial != check_serial) begin
      switch_segment();
    end
    if (check_state == CHECK_NORMAL && check_pointer >= check_output_count && pending_serial != check_serial) begin
      switch_segment();
    end

    // resume with nothing more to come
    if (quiet_accepted != accepted_total) begin
      quiet_accepted = accepted_total;
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (check_state == CHECK_RESOLVE && quiet_cycles * 4 > quiet_limit * 3) begin
      int position;
      position = resume_candidate('0, 1'b1);
      if (position < 0) begin
        fail($sformatf("no beat came after the resume record for frame %0d tile %0d, which matches no expected position from %s",
                       resume_frame, resume_tile, position_text(resume_first)));
      end
      resolve_resume(position);
    end

    // triggers counted in clk_fab cycles
    if (arm_active && !reset_busy && arm_trigger == TRIGGER_OUTPUT) begin
      if (!arm_started && arm_serial == check_serial && check_state == CHECK_NORMAL && check_pointer > arm_index) begin
        arm_started = 1'b1;
        arm_count = arm_delay;
      end
      if (arm_started) begin
        if (arm_count == 0) begin
          fire(arm_kind);
        end else begin
          arm_count--;
        end
      end
    end

    // The second reset falls 0.1 ns after the edge that fires it, and
    // m_axis_tready rises as long after the edge that releases it, so the
    // abort beat is taken before the fall only at a negative offset.
    if (stall_phase == STALL_WATCH && fab_reset_seen && tvalid_seen && tuser_seen == 2'd3) begin
      stall_phase = STALL_COUNT;
      stall_count = 0;
    end
    if (stall_phase == STALL_COUNT && stall_kind == RESET_CORE) begin
      if (stall_count == stall_wait) begin
        if (stall_offset >= 0 && !(tvalid_seen && tuser_seen == 2'd3 && !tready_seen)) begin
          fail($sformatf("stall %0d: the abort beat is not presented with m_axis_tready low at the second reset", stall_offset));
        end
        fire(RESET_CORE);
        stall_fired = 1'b1;
      end
      if (stall_count == stall_wait + stall_offset) begin
        stall_hold = 1'b0;
      end
      if (stall_count >= stall_wait && stall_count >= stall_wait + stall_offset) begin
        stall_phase = STALL_IDLE;
      end
      stall_count++;
    end

    // A reset of clk_fab falls instead, and the sink's hold ends at the first
    // edge after its release.
    if (stall_phase == STALL_COUNT && stall_kind == RESET_FAB) begin
      if (stall_count == stall_wait + stall_offset) begin
        if (!(tvalid_seen && tuser_seen == 2'd3 && !tready_seen)) begin
          fail($sformatf("stall %0d: the abort beat is not presented with m_axis_tready low at the reset of clk_fab", stall_offset));
        end
        fire(RESET_FAB);
        stall_fired = 1'b1;
        stall_phase = STALL_RELEASE;
      end
      stall_count++;
    end
    if (stall_phase == STALL_RELEASE && !fire_request && !reset_busy) begin
      stall_hold = 1'b0;
      stall_phase = STALL_IDLE;
    end

    // backpressure
    if (ready_seen != ready_serial) begin
      ready_seen = ready_serial;
      hold_remaining = ready_mode == READY_HOLD_LOW ? ready_value : 0;
    end
    if (!rst_fab_n) begin
      fab_was_reset = 1'b1;
    end else if (fab_was_reset) begin
      fab_was_reset = 1'b0;
      hold_remaining = 0;
    end
    if (stall_hold) begin
      m_axis_tready <= #(DRIVE_DELAY) 1'b0;
    end else if (hold_remaining > 0) begin
      hold_remaining--;
      m_axis_tready <= #(DRIVE_DELAY) 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      m_axis_tready <= #(DRIVE_DELAY) next_random(fab_random) % 100 < ready_value;
    end else begin
      m_axis_tready <= #(DRIVE_DELAY) 1'b1;
    end
  end

endmodule
