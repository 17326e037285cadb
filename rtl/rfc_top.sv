module rfc_top (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out,
  input  logic         pix_valid,
  input  logic         pix_cfg,
  input  logic         pix_last,
  input  logic [159:0] pix_data,
  output logic         pix_ready,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser
);

  // resets
  logic             core_reset_sync_n;
  logic             fab_reset_sync_n;
  logic             core_reset_n;
  logic             fab_reset_n;
  logic             core_reset;
  logic             fab_reset;
  logic             core_reset_at_fab_sync_n;
  logic             fab_reset_at_core_sync_n;
  logic             core_reset_at_fab;
  logic             fab_reset_at_core;
  logic [3:0]       coder_reset_n;
  logic             frontend_reset_n;

  // frontend pins
  logic             frontend_blk_ready;
  logic [3:0]       frontend_res_valid;
  logic [3:0][9:0]  frontend_res_data;
  logic [3:0]       frontend_res_first;
  logic [3:0][1:0]  frontend_res_pred;
  logic [3:0]       frontend_res_raw;
  logic [3:0]       frontend_res_frame_last;
  logic             frontend_raw_req_ready;
  logic             frontend_raw_valid;
  logic [127:0]     frontend_raw_data;
  logic             frontend_raw_last;
  logic             frontend_st_idle;
  logic             frontend_st_error;

  // coder pins
  logic [3:0]       coder_res_ready;
  logic [3:0]       coder_cb_valid;
  logic [3:0]       coder_cb_head;
  logic [3:0][63:0] coder_cb_data;
  logic [3:0]       coder_st_idle;
  logic [3:0]       coder_st_error;

  // port registers
  logic             blk_valid_q;
  logic [159:0]     blk_data_q;
  logic             blk_last_q;
  logic             blk_ready_q;
  logic [3:0]       res_valid_q;
  logic [3:0][9:0]  res_data_q;
  logic [3:0]       res_first_q;
  logic [3:0][1:0]  res_pred_q;
  logic [3:0]       res_raw_q;
  logic [3:0]       res_frame_last_q;
  logic [3:0]       res_ready_q;
  logic [3:0]       cb_valid_q;
  logic [3:0]       cb_head_q;
  logic [3:0][63:0] cb_data_q;
  logic [3:0]       cb_ready_q;
  logic             raw_req_valid_q;
  logic             raw_req_send_q;
  logic             raw_req_ready_q;
  logic             raw_valid_q;
  logic [127:0]     raw_data_q;
  logic             raw_last_q;
  logic             raw_ready_q;
  logic [3:0]       coder_cfg_valid_q;
  logic [3:0][8:0]  coder_cfg_address_q;
  logic [3:0][63:0] coder_cfg_data_q;
  logic             frontend_cfg_valid_q;
  logic [3:0]       frontend_cfg_data_q;
  logic [3:0]       coder_st_idle_q;
  logic [3:0]       coder_st_error_q;
  logic             frontend_st_idle_q;
  logic             frontend_st_error_q;
  logic             blk_clock;
  logic             raw_clock;

  // decoder
  logic             blk_send;
  logic [159:0]     blk_data;
  logic             blk_last;
  logic             init_write;
  logic [8:0]       init_address;
  logic [63:0]      init_data;
  logic             frontend_write;
  logic [3:0]       frontend_data;
  logic             partitions_idle;
  logic             partition_error;
  logic             status_request;
  logic [5:0]       request_flags;
  logic [6:0]       frame_record;
  logic             frame_pop;
  logic             tile_merged;
  logic             request_busy;

  // merge and crossing
  logic [3:0]       cb_accept;
  logic             raw_accept;
  logic             raw_req_valid;
  logic             raw_req_send;
  logic [4:0]       fill;
  logic             write_run;
  logic             resume_pending;
  logic             resume_sent;
  logic             write_valid;
  logic [130:0]     write_data;
  logic             read_valid;
  logic [130:0]     read_data;
  logic             read_take;
  logic             abort_valid;
  logic             abort_take;

  // reset synchronizers
  rfc_reset_sync u_core_reset_sync (
    .clock       (clk_core),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_sync_n)
  );

  rfc_reset_sync u_fab_reset_sync (
    .clock       (clk_fab),
    .reset_pin_n (rst_fab_n),
    .test_mode   (test_mode),
    .reset_n     (fab_reset_sync_n)
  );

  // Each pin is also synchronized into the other clock, so that the crossing
  // learns of the other domain's reset from its pin within a cycle rather than
  // through the handshake.
  rfc_reset_sync u_core_reset_sync_fab (
    .clock       (clk_fab),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_at_fab_sync_n)
  );

  rfc_reset_sync u_fab_reset_sync_core (
    .clock       (clk_core),
    .reset_pin_n (rst_fab_n),
    .test_mode   (test_mode),
    .reset_n     (fab_reset_at_core_sync_n)
  );

  // The top logic takes its reset from one register stage, the partitions from
  // a second stage beside each partition's pins.
  always_ff @(posedge clk_core) begin
    core_reset_n     <= core_reset_sync_n;
    coder_reset_n    <= {4{core_reset_n}};
    frontend_reset_n <= core_reset_n;
    fab_reset_at_core <= !fab_reset_at_core_sync_n;
  end

  always_ff @(posedge clk_fab) begin
    fab_reset_n <= fab_reset_sync_n;
    core_reset_at_fab <= !core_reset_at_fab_sync_n;
  end

  assign core_reset = !core_reset_n;
  assign fab_reset = !fab_reset_n;

  // frontend port registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      blk_valid_q          <= 1'b0;
      blk_ready_q          <= 1'b0;
      raw_req_valid_q      <= 1'b0;
      raw_req_ready_q      <= 1'b0;
      raw_valid_q          <= 1'b0;
      raw_ready_q          <= 1'b0;
      frontend_cfg_valid_q <= 1'b0;
      frontend_st_idle_q   <= 1'b0;
      frontend_st_error_q  <= 1'b0;
    end else begin
      blk_valid_q          <= blk_send;
      blk_ready_q          <= frontend_blk_ready;
      raw_req_valid_q      <= raw_req_valid;
      raw_req_ready_q      <= frontend_raw_req_ready;
      raw_valid_q          <= frontend_raw_valid;
      raw_ready_q          <= raw_accept;
      frontend_cfg_valid_q <= frontend_write;
      frontend_st_idle_q   <= frontend_st_idle;
      frontend_st_error_q  <= frontend_st_error;
    end

    // reset values one cycle after release
    assert (!$fell(core_reset) || (!blk_valid_q && !blk_ready_q && !raw_req_valid_q && !raw_req_ready_q && !raw_valid_q && !raw_ready_q));
    assert (!$fell(core_reset) || (!frontend_cfg_valid_q && !frontend_st_idle_q && !frontend_st_error_q));
    assert (!$fell(core_reset) || (res_valid_q == '0 && res_ready_q == '0 && cb_valid_q == '0 && cb_ready_q == '0));
    assert (!$fell(core_reset) || (coder_cfg_valid_q == '0 && coder_st_idle_q == '0 && coder_st_error_q == '0));
  end

  always_ff @(posedge clk_core) begin
    raw_req_send_q <= raw_req_send;
    if (frontend_write) begin
      frontend_cfg_data_q <= frontend_data;
    end
  end

  rfc_clock_gate u_blk_gate (
    .clock       (clk_core),
    .enable      (blk_send),
    .scan_en     (scan_en),
    .gated_clock (blk_clock)
  );

  always_ff @(posedge blk_clock) begin
    blk_data_q <= blk_data;
    blk_last_q <= blk_last;
  end

  rfc_clock_gate u_raw_gate (
    .clock       (clk_core),
    .enable      (frontend_raw_valid),
    .scan_en     (scan_en),
    .gated_clock (raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw_data_q <= frontend_raw_data;
    raw_last_q <= frontend_raw_last;
  end

  // coder port registers
  for (genvar coder = 0; coder < 4; coder++) begin : gen_coder_port
    logic        cb_clock;
    logic        cb_head;
    logic [63:0] cb_data;
    logic        cfg_clock;
    logic [8:0]  cfg_address;
    logic [63:0] cfg_data;

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        res_valid_q[coder]       <= 1'b0;
        res_ready_q[coder]       <= 1'b0;
        cb_valid_q[coder]        <= 1'b0;
        cb_ready_q[coder]        <= 1'b0;
        coder_cfg_valid_q[coder] <= 1'b0;
        coder_st_idle_q[coder]   <= 1'b0;
        coder_st_error_q[coder]  <= 1'b0;
      end else begin
        res_valid_q[coder]       <= frontend_res_valid[coder];
        res_ready_q[coder]       <= coder_res_ready[coder];
        cb_valid_q[coder]        <= coder_cb_valid[coder];
        cb_ready_q[coder]        <= cb_accept[coder];
        coder_cfg_valid_q[coder] <= init_write;
        coder_st_idle_q[coder]   <= coder_st_idle[coder];
        coder_st_error_q[coder]  <= coder_st_error[coder];
      end
    end

    always_ff @(posedge clk_core) begin
      res_data_q[coder]       <= frontend_res_data[coder];
      res_first_q[coder]      <= frontend_res_first[coder];
      res_pred_q[coder]       <= frontend_res_pred[coder];
      res_raw_q[coder]        <= frontend_res_raw[coder];
    end

    // A frame ends on a lower tile, which goes to coder 1 or 3, so coders 0
    // and 2 never take a frame's last tile.
    if (coder % 2 == 1) begin : g_frame_last
      logic frame_last_q;

      always_ff @(posedge clk_core) begin
        frame_last_q <= frontend_res_frame_last[coder];
      end

      assign res_frame_last_q[coder] = frame_last_q;
    end else begin : g_no_frame_last
      assign res_frame_last_q[coder] = 1'b0;
    end

    rfc_clock_gate u_cb_gate (
      .clock       (clk_core),
      .enable      (coder_cb_valid[coder]),
      .scan_en     (scan_en),
      .gated_clock (cb_clock)
    );

    always_ff @(posedge cb_clock) begin
      cb_head <= coder_cb_head[coder];
      cb_data <= coder_cb_data[coder];
    end

    assign cb_head_q[coder] = cb_head;
    assign cb_data_q[coder] = cb_data;

    rfc_clock_gate u_cfg_gate (
      .clock       (clk_core),
      .enable      (init_write),
      .scan_en     (scan_en),
      .gated_clock (cfg_clock)
    );

    always_ff @(posedge cfg_clock) begin
      cfg_address <= init_address;
      cfg_data    <= init_data;
    end

    assign coder_cfg_address_q[coder] = cfg_address;
    assign coder_cfg_data_q[coder] = cfg_data;
  end

  assign partitions_idle = frontend_st_idle_q && (&coder_st_idle_q);
  assign partition_error = frontend_st_error_q || (|coder_st_error_q);

  // partitions
  rfc_frontend u_frontend (
    .clk_core        (clk_core),
    .rst_n           (frontend_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .blk_valid       (blk_valid_q),
    .blk_ready       (frontend_blk_ready),
    .blk_data        (blk_data_q),
    .blk_last        (blk_last_q),
    .res0_valid      (frontend_res_valid[0]),
    .res0_ready      (res_ready_q[0]),
    .res0_data       (frontend_res_data[0]),
    .res0_first      (frontend_res_first[0]),
    .res0_pred       (frontend_res_pred[0]),
    .res0_raw        (frontend_res_raw[0]),
    .res0_frame_last (frontend_res_frame_last[0]),
    .res1_valid      (frontend_res_valid[1]),
    .res1_ready      (res_ready_q[1]),
    .res1_data       (frontend_res_data[1]),
    .res1_first      (frontend_res_first[1]),
    .res1_pred       (frontend_res_pred[1]),
    .res1_raw        (frontend_res_raw[1]),
    .res1_frame_last (frontend_res_frame_last[1]),
    .res2_valid      (frontend_res_valid[2]),
    .res2_ready      (res_ready_q[2]),
    .res2_data       (frontend_res_data[2]),
    .res2_first      (frontend_res_first[2]),
    .res2_pred       (frontend_res_pred[2]),
    .res2_raw        (frontend_res_raw[2]),
    .res2_frame_last (frontend_res_frame_last[2]),
    .res3_valid      (frontend_res_valid[3]),
    .res3_ready      (res_ready_q[3]),
    .res3_data       (frontend_res_data[3]),
    .res3_first      (frontend_res_first[3]),
    .res3_pred       (frontend_res_pred[3]),
    .res3_raw        (frontend_res_raw[3]),
    .res3_frame_last (frontend_res_frame_last[3]),
    .raw_req_valid   (raw_req_valid_q),
    .raw_req_send    (raw_req_send_q),
    .raw_req_ready   (frontend_raw_req_ready),
    .raw_valid       (frontend_raw_valid),
    .raw_ready       (raw_ready_q),
    .raw_data        (frontend_raw_data),
    .raw_last        (frontend_raw_last),
    .cfg_valid       (frontend_cfg_valid_q),
    .cfg_addr        (9'h000),
    .cfg_data        ({60'd0, frontend_cfg_data_q}),
    .st_idle         (frontend_st_idle),
    .st_error        (frontend_st_error)
  );

  rfc_coder u_coder0 (
    .clk_core       (clk_core),
    .rst_n          (coder_reset_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .res_valid      (res_valid_q[0]),
    .res_ready      (coder_res_ready[0]),
    .res_data       (res_data_q[0]),
    .res_first      (res_first_q[0]),
    .res_pred       (res_pred_q[0]),
    .res_raw        (res_raw_q[0]),
    .res_frame_last (res_frame_last_q[0]),
    .cb_valid       (coder_cb_valid[0]),
    .cb_ready       (cb_ready_q[0]),
    .cb_head        (coder_cb_head[0]),
    .cb_data        (coder_cb_data[0]),
    .cfg_valid      (coder_cfg_valid_q[0]),
    .cfg_addr       (coder_cfg_address_q[0]),
    .cfg_data       (coder_cfg_data_q[0]),
    .st_idle        (coder_st_idle[0]),
    .st_error       (coder_st_error[0])
  );

  rfc_coder u_coder1 (
    .clk_core       (clk_core),
    .rst_n          (coder_reset_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .res_valid      (res_valid_q[1]),
    .res_ready      (coder_res_ready[1]),
    .res_data       (res_data_q[1]),
    .res_first      (res_first_q[1]),
    .res_pred       (res_pred_q[1]),
    .res_raw        (res_raw_q[1]),
    .res_frame_last (res_frame_last_q[1]),
    .cb_valid       (coder_cb_valid[1]),
    .cb_ready       (cb_ready_q[1]),
    .cb_head        (coder_cb_head[1]),
    .cb_data        (coder_cb_data[1]),
    .cfg_valid      (coder_cfg_valid_q[1]),
    .cfg_addr       (coder_cfg_address_q[1]),
    .cfg_data       (coder_cfg_data_q[1]),
    .st_idle        (coder_st_idle[1]),
    .st_error       (coder_st_error[1])
  );

  rfc_coder u_coder2 (
    .clk_core       (clk_core),
    .rst_n          (coder_reset_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .res_valid      (res_valid_q[2]),
    .res_ready      (coder_res_ready[2]),
    .res_data       (res_data_q[2]),
    .res_first      (res_first_q[2]),
    .res_pred       (res_pred_q[2]),
    .res_raw        (res_raw_q[2]),
    .res_frame_last (res_frame_last_q[2]),
    .cb_valid       (coder_cb_valid[2]),
    .cb_ready       (cb_ready_q[2]),
    .cb_head        (coder_cb_head[2]),
    .cb_data        (coder_cb_data[2]),
    .cfg_valid      (coder_cfg_valid_q[2]),
    .cfg_addr       (coder_cfg_address_q[2]),
    .cfg_data       (coder_cfg_data_q[2]),
    .st_idle        (coder_st_idle[2]),
    .st_error       (coder_st_error[2])
  );

  rfc_coder u_coder3 (
    .clk_core       (clk_core),
    .rst_n          (coder_reset_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .res_valid      (res_valid_q[3]),
    .res_ready      (coder_res_ready[3]),
    .res_data       (res_data_q[3]),
    .res_first      (res_first_q[3]),
    .res_pred       (res_pred_q[3]),
    .res_raw        (res_raw_q[3]),
    .res_frame_last (res_frame_last_q[3]),
    .cb_valid       (coder_cb_valid[3]),
    .cb_ready       (cb_ready_q[3]),
    .cb_head        (coder_cb_head[3]),
    .cb_data        (coder_cb_data[3]),
    .cfg_valid      (coder_cfg_valid_q[3]),
    .cfg_addr       (coder_cfg_address_q[3]),
    .cfg_data       (coder_cfg_data_q[3]),
    .st_idle        (coder_st_idle[3]),
    .st_error       (coder_st_error[3])
  );

  // the top's own chains are stitched in the flow
  assign scan_out[24:20] = 5'd0;

  // packet decoder
  rfc_top_decoder u_decoder (
    .clock           (clk_core),
    .reset           (core_reset),
    .port_reset      (!core_reset_sync_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_cfg         (pix_cfg),
    .pix_last        (pix_last),
    .pix_data        (pix_data),
    .pix_ready       (pix_ready),
    .blk_ready       (blk_ready_q),
    .blk_send        (blk_send),
    .blk_data        (blk_data),
    .blk_last        (blk_last),
    .init_write      (init_write),
    .init_address    (init_address),
    .init_data       (init_data),
    .frontend_write  (frontend_write),
    .frontend_data   (frontend_data),
    .partitions_idle (partitions_idle),
    .tile_merged     (tile_merged),
    .request_busy    (request_busy),
    .status_request  (status_request),
    .request_flags   (request_flags),
    .frame_record    (frame_record),
    .frame_pop       (frame_pop)
  );

  // merge
  rfc_top_merge u_merge (
    .clock           (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .cb_valid        (cb_valid_q),
    .cb_head         (cb_head_q),
    .cb_data         (cb_data_q),
    .cb_accept       (cb_accept),
    .raw_valid       (raw_valid_q),
    .raw_data        (raw_data_q),
    .raw_last        (raw_last_q),
    .raw_accept      (raw_accept),
    .raw_req_ready   (raw_req_ready_q),
    .raw_req_valid   (raw_req_valid),
    .raw_req_send    (raw_req_send),
    .fill            (fill),
    .write_run       (write_run),
    .resume_pending  (resume_pending),
    .resume_sent     (resume_sent),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .status_request  (status_request),
    .request_flags   (request_flags),
    .request_busy    (request_busy),
    .frame_record    (frame_record),
    .frame_pop       (frame_pop),
    .partition_error (partition_error),
    .tile_merged     (tile_merged)
  );

  // crossing and output
  rfc_top_crossing u_crossing (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .core_reset     (core_reset),
    .fab_reset      (fab_reset),
    .core_reset_at_fab (core_reset_at_fab),
    .fab_reset_at_core (fab_reset_at_core),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .fill           (fill),
    .write_run      (write_run),
    .resume_pending (resume_pending),
    .resume_sent    (resume_sent),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_take      (read_take),
    .abort_valid    (abort_valid),
    .abort_take     (abort_take),
    .abort_presented (m_axis_tvalid && (m_axis_tuser == 2'd3))
  );

  rfc_top_output u_output (
    .clk_fab       (clk_fab),
    .fab_reset     (fab_reset),
    .port_reset    (!fab_reset_sync_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_take     (read_take),
    .abort_valid   (abort_valid),
    .abort_take    (abort_take),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
