module rfc_top_crossing (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         core_reset,
  input  logic         fab_reset,
  input  logic         core_reset_at_fab,
  input  logic         fab_reset_at_core,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [130:0] write_data,
  output logic [4:0]   fill,
  output logic         write_run,
  output logic         resume_pending,
  input  logic         resume_sent,
  output logic         read_valid,
  output logic [130:0] read_data,
  input  logic         read_take,
  output logic         abort_valid,
  input  logic         abort_take,
  input  logic         abort_presented
);

  localparam int DEPTH = 16;

  logic [130:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_write;

  logic       core_down;
  logic       core_held;
  logic       core_clear;
  logic       core_run;
  logic       core_run_next;
  logic       core_peer_start;
  logic       write;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_binary_seen;
  logic       fab_down_seen;
  logic       fab_held_seen;
  logic       core_reset_last;
  logic       core_release;
  logic [1:0] fab_reset_edges;
  logic       overlap_now;
  logic       overlap_hold;

  logic       fab_down;
  logic       fab_held;
  logic       fab_clear;
  logic       fab_run;
  logic       fab_run_next;
  logic       fab_active;
  logic       core_reset_at_fab_last;
  logic       core_reset_start;
  logic [1:0] core_reset_start_delay;
  logic       abort_open;
  logic       abort_open_last;
  logic [2:0] abort_open_delay;
  logic       abort_owed;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_seen;
  logic       core_down_seen;
  logic       core_held_seen;

  // entries
  assign write = write_valid && core_run && !core_reset;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic         entry_clock;
    logic [130:0] word;

    assign entry_write[entry] = write && (write_binary[3:0] == 4'(entry));

    // Entries have no reset and are clocked by writes alone, because the read
    // side may still be reading one during the first cycles of a core reset.
    rfc_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (entry_write[entry]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    assign entry_data[entry] = word;
  end

  // write side

  // The answer takes at most 5 cycles of the other clock and 3 of this one,
  // which is 9.7 clk_core or 6.8 clk_fab cycles at the specified periods.
  rfc_top_handshake #(
    .ANSWER_CYCLES (11)
  ) u_core_handshake (
    .clock            (clk_core),
    .reset            (core_reset),
    .peer_down        (fab_down_seen),
    .peer_held        (fab_held_seen),
    .down             (core_down),
    .held             (core_held),
    .clear            (core_clear),
    .run_next         (core_run_next),
    .peer_reset_start (core_peer_start)
  );

  rfc_sync #(
    .WIDTH (7)
  ) u_sync_core (
    .clock    (clk_core),
    .data_in  ({read_gray, fab_down, fab_held}),
    .data_out ({read_gray_seen, fab_down_seen, fab_held_seen})
  );

  // The merge stops taking words at the pin's own synchronizer, because the
  // down flag comes back up to five cycles later and a word written in between
  // is lost when the pointer clears.
  assign write_run = core_run_next && !fab_reset_at_core;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_binary
    assign read_binary_seen[bit_index] = ^read_gray_seen[4:bit_index];
  end

  always_comb begin
    if (core_clear) begin
      write_binary_next = '0;
    end else if (write) begin
      write_binary_next = write_binary + 5'd1;
    end else begin
      write_binary_next = write_binary;
    end
  end

  always_ff @(posedge clk_core) begin
    core_run     <= write_run;
    write_binary <= write_binary_next;
    write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    fill         <= write_binary_next - read_binary_seen;
  end

  // A reset of clk_fab whose pin is seen low at the first clk_core edge that
  // sees rst_core_n high overlaps the core reset, so the note of it that the
  // handshake brings after the release gives no resume record.
  assign core_release = core_reset_last && !core_reset;
  assign overlap_now = core_release ? (fab_reset_edges[1] && !core_held) : overlap_hold;

  always_ff @(posedge clk_core) begin
    core_reset_last <= core_reset;
    fab_reset_edges <= {fab_reset_edges[0], fab_reset_at_core};
    overlap_hold    <= !core_reset && overlap_now && !core_peer_start;
    resume_pending  <= !core_reset && ((resume_pending && !resume_sent) || (core_peer_start && !overlap_now));

    // reset values one cycle after release
    assert (!$fell(core_reset) || (!resume_pending && !overlap_hold));
  end

  // read side
  rfc_top_handshake #(
    .ANSWER_CYCLES (8)
  ) u_fab_handshake (
    .clock            (clk_fab),
    .reset            (fab_reset),
    .peer_down        (core_down_seen),
    .peer_held        (core_held_seen),
    .down             (fab_down),
    .held             (fab_held),
    .clear            (fab_clear),
    .run_next         (fab_run_next),
    .peer_reset_start ()
  );

  rfc_sync #(
    .WIDTH (7)
  ) u_sync_fab (
    .clock    (clk_fab),
    .data_in  ({write_gray, core_down, core_held}),
    .data_out ({write_gray_seen, core_down_seen, core_held_seen})
  );

  // A reset that the abort beat covers stops reads only two edges after its
  // synchronizer sees it, so reads stay off up to the edge after the one that
  // takes the beat.
  assign fab_active = fab_run && !fab_reset;
  assign read_valid = fab_active && !abort_open_last && (write_gray_seen != read_gray);
  assign read_data = entry_data[read_binary[3:0]];
  assign abort_valid = fab_active && abort_owed;

  always_comb begin
    if (fab_clear) begin
      read_binary_next = '0;
    end else if (read_take) begin
      read_binary_next = read_binary + 5'd1;
    end else begin
      read_binary_next = read_binary;
    end
  end

  always_ff @(posedge clk_fab) begin
    fab_run     <= fab_run_next && !core_reset_at_fab;
    read_binary <= read_binary_next;
    read_gray   <= read_binary_next ^ (read_binary_next >> 1);
  end

  // One abort beat for each reset of clk_core alone. A reset whose pin falls
  // before the clk_fab edge that takes the abort beat is covered by it, which
  // only the pin's own synchronizer tells in time.
  //
  // The start of a reset of clk_core waits two edges, and the open flag three,
  // so that both meet fab_reset as it stands for the rst_fab_n sample taken at
  // the edge that first saw rst_core_n low. A reset of clk_fab whose pin had
  // risen by then no longer clears the start, and one still low at it
  // overlaps.
  assign core_reset_start = core_reset_at_fab && !core_reset_at_fab_last;
  assign abort_open = abort_owed || abort_presented;

  always_ff @(posedge clk_fab) begin
    core_reset_at_fab_last <= core_reset_at_fab;
    core_reset_start_delay <= {core_reset_start_delay[0], core_reset_start};
    abort_open_last        <= abort_open;
    abort_open_delay       <= {abort_open_delay[1:0], abort_open};
    if (fab_reset) begin
      abort_owed <= 1'b0;
    end else begin
      abort_owed <= (abort_owed && !abort_take) || (core_reset_start_delay[1] && !abort_open_delay[2]);
    end

    // reset values one cycle after release
    assert (!$fell(fab_reset) || !abort_owed);
  end

endmodule
