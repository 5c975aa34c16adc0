// ============================================================================
// lpd_regs.sv : APB registers, counters and crossings
// ============================================================================

module lpd_regs
  import lpd_pkg::*;
(
  input  logic                    link_clk,
  input  logic                    link_reset_n,
  input  logic                    apb_pclk,
  input  logic                    apb_reset_n,
  input  logic                    scan_en,
  // lpd_tag_xbar
  input  logic [1:0]              verdict_valid,
  input  header_t [1:0]           verdict_header,
  input  logic [1:0][2:0]         verdict_error,
  input  logic                    alloc_event,
  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  // link units
  output logic [OPCODE_COUNT-1:0] opcode_enable,
  output logic                    wr_part_sparse,
  output logic                    enables_ready,
  // APB
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq
);

  localparam logic [31:0] BLOCK_ID = 32'h4C50_4401;

  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_OPCODE_EN   = 3'd1;
  localparam logic [2:0] INDEX_ERR_STATUS  = 3'd2;
  localparam logic [2:0] INDEX_ERR_MASK    = 3'd3;

  // CHECK_CTRL at 0x020, the one register above the first eight words
  localparam logic [11:2] WORD_CHECK_CTRL  = 10'h008;

  localparam logic [1:0] SELECT_ERR_LOG     = 2'd0;
  localparam logic [1:0] SELECT_PKT_PASS    = 2'd1;
  localparam logic [1:0] SELECT_PKT_DROP    = 2'd2;
  localparam logic [1:0] SELECT_ALLOC_COUNT = 2'd3;

  localparam int CLASS_COUNT = 7;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SETTLE,
    ACCESS_SNAPSHOT
  } access_state_t;

  // crossings
  logic                    enable_start;
  logic                    enable_busy;
  logic                    enable_done;
  logic                    enable_valid;
  logic [OPCODE_COUNT:0]   enable_word;
  logic                    request_start;
  logic                    request_busy;
  logic                    request_valid;
  logic [1:0]              request_word;
  logic                    snapshot_start;
  logic                    snapshot_busy;
  logic                    snapshot_valid;
  logic [31:0]             snapshot_word;
  logic                    event_start;
  logic                    event_accept;
  logic                    event_busy;
  logic                    event_done;
  logic                    event_valid;
  logic [CLASS_COUNT:0]    event_word;
  logic                    apb_running;
  logic                    apb_running_link;
  logic                    link_down_apb;

  // link side
  logic [1:0]              lane_pass;
  logic [1:0]              lane_drop;
  logic [CLASS_COUNT-1:0]  drop_classes;
  logic                    log_lane;
  logic [1:0]              pass_step;
  logic [1:0]              drop_step;
  logic                    alloc_step;
  logic                    pass_clk;
  logic                    drop_clk;
  logic                    alloc_clk;
  logic                    log_clk;
  logic [31:0]             pkt_pass;
  logic [31:0]             pkt_drop;
  logic [31:0]             alloc_count;
  logic                    log_valid;
  logic [2:0]              log_class;
  logic [11:0]             log_tag;
  logic [7:0]              log_opcode;
  logic [31:0]             log_word;
  logic [CLASS_COUNT-1:0]  error_pending;
  logic                    fetch_pending;
  logic                    snapshot_wanted;
  logic [1:0]              snapshot_select;
  logic [31:0]             snapshot_value;

  // APB side
  logic                    psel_q;
  logic                    penable_q;
  logic                    pwrite_q;
  logic [11:2]             paddr_q;
  logic [CLASS_COUNT-1:0]  pwdata_q;
  access_state_t           access_state;
  logic                    access_served;
  logic                    access_start;
  logic [2:0]              access_index;
  logic [1:0]              apb_select;
  logic                    access_in_map;
  logic                    access_control;
  logic                    access_link;
  logic                    access_writable;
  logic                    access_error;
  logic                    access_write;
  logic                    enable_write;
  logic                    control_write;
  logic                    copy_write;
  logic                    enables_settled;
  logic                    respond;
  logic                    respond_error;
  logic [31:0]             read_value;
  logic [31:0]             response_data;
  logic [OPCODE_COUNT-1:0] opcode_en;
  logic                    check_ctrl;
  logic [CLASS_COUNT-1:0]  err_status;
  logic [CLASS_COUNT-1:0]  err_mask;
  logic [CLASS_COUNT-1:0]  status_clear;
  logic                    enable_dirty;
  logic                    enable_stale;
  logic                    request_sent;

  // ==========================================================================
  // Domain state crossings
  // ==========================================================================
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      apb_running <= 1'b0;
    else
      apb_running <= 1'b1;

  lpd_sync u_apb_running_sync (
    .clk      (link_clk),
    .reset_n  (link_reset_n),
    .data_in  (apb_running),
    .data_out (apb_running_link)
  );

  // The link side counts as down from its reset until the APB side has taken
  // its enable fetch, so even a reset of two link cycles is seen here.
  lpd_sync u_link_down_sync (
    .clk      (apb_pclk),
    .reset_n  (apb_reset_n),
    .data_in  (fetch_pending),
    .data_out (link_down_apb)
  );

  // ==========================================================================
  // Verdict decode
  // ==========================================================================
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_pass[lane] = verdict_valid[lane] && (verdict_error[lane] == ERR_NONE);
    assign lane_drop[lane] = verdict_valid[lane] && (verdict_error[lane] != ERR_NONE);
  end

  for (genvar class_index = 0; class_index < CLASS_COUNT; class_index++) begin : g_class
    assign drop_classes[class_index] = (verdict_valid[0] && (verdict_error[0] == 3'(class_index + 1)))
                                    || (verdict_valid[1] && (verdict_error[1] == 3'(class_index + 1)));
  end

  // counter steps
  always_ff @(posedge link_clk)
    if (!link_reset_n) begin
      pass_step  <= 2'd0;
      drop_step  <= 2'd0;
      alloc_step <= 1'b0;
    end else begin
      pass_step  <= 2'(lane_pass[0]) + 2'(lane_pass[1]);
      drop_step  <= 2'(lane_drop[0]) + 2'(lane_drop[1]);
      alloc_step <= alloc_event;
    end

  // ==========================================================================
  // Counters
  // ==========================================================================
  lpd_clock_gate u_pass_gate (
    .clk         (link_clk),
    .enable      ((pass_step != 2'd0) || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  lpd_clock_gate u_drop_gate (
    .clk         (link_clk),
    .enable      ((drop_step != 2'd0) || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  lpd_clock_gate u_alloc_gate (
    .clk         (link_clk),
    .enable      (alloc_step || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge pass_clk)
    if (!link_reset_n)
      pkt_pass <= '0;
    else
      pkt_pass <= pkt_pass + 32'(pass_step);

  always_ff @(posedge drop_clk)
    if (!link_reset_n)
      pkt_drop <= '0;
    else
      pkt_drop <= pkt_drop + 32'(drop_step);

  always_ff @(posedge alloc_clk)
    if (!link_reset_n)
      alloc_count <= '0;
    else
      alloc_count <= alloc_count + 32'(alloc_step);

  // ==========================================================================
  // Error log
  // ==========================================================================
  // younger lane wins
  assign log_lane = lane_drop[1];

  lpd_clock_gate u_log_gate (
    .clk         (link_clk),
    .enable      ((lane_drop != 2'b00) || !link_reset_n),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk)
    if (!link_reset_n) begin
      log_valid  <= 1'b0;
      log_class  <= 3'd0;
      log_tag    <= 12'd0;
      log_opcode <= 8'd0;
    end else begin
      log_valid  <= 1'b1;
      log_class  <= verdict_error[log_lane];
      log_tag    <= header_tag(verdict_header[log_lane]);
      log_opcode <= header_opcode(verdict_header[log_lane]);
    end

  assign log_word = {log_valid, 4'd0, log_class, log_tag, 4'd0, log_opcode};

  // ==========================================================================
  // Error events and enable fetch, link to APB
  // ==========================================================================
  // pending drops, none in APB reset
  always_ff @(posedge link_clk)
    if (!link_reset_n || !apb_running_link)
      error_pending <= '0;
    else if (event_accept)
      error_pending <= drop_classes;
    else
      error_pending <= error_pending | drop_classes;

  always_ff @(posedge link_clk)
    if (!link_reset_n)
      fetch_pending <= 1'b1;
    else if (event_done)
      fetch_pending <= 1'b0;

  assign event_start  = (error_pending != '0) || fetch_pending;
  assign event_accept = event_start && !event_busy;

  lpd_handshake #(
    .WIDTH (CLASS_COUNT + 1)
  ) u_event (
    .source_clk           (link_clk),
    .source_reset_n       (link_reset_n),
    .destination_clk      (apb_pclk),
    .destination_reset_n  (apb_reset_n),
    .source_start         (event_start),
    .source_data          ({fetch_pending, error_pending}),
    .destination_in_reset (!apb_running_link),
    .source_busy          (event_busy),
    .source_done          (event_done),
    .destination_valid    (event_valid),
    .destination_data     (event_word)
  );

  // ==========================================================================
  // Enables, APB to link
  // ==========================================================================
  assign enable_start = enable_dirty;

  // CHECK_CTRL rides in the top bit of the enable word, so it follows every
  // rule of OPCODE_EN: the fetch, the refresh after an APB reset and the
  // completion of a write.
  lpd_handshake #(
    .WIDTH (OPCODE_COUNT + 1)
  ) u_enable (
    .source_clk           (apb_pclk),
    .source_reset_n       (apb_reset_n),
    .destination_clk      (link_clk),
    .destination_reset_n  (link_reset_n),
    .source_start         (enable_start),
    .source_data          ({check_ctrl, opcode_en}),
    .destination_in_reset (link_down_apb),
    .source_busy          (enable_busy),
    .source_done          (enable_done),
    .destination_valid    (enable_valid),
    .destination_data     (enable_word)
  );

  // link copy
  always_ff @(posedge link_clk)
    if (!link_reset_n)
      opcode_enable <= '0;
    else if (enable_valid)
      opcode_enable <= enable_word[OPCODE_COUNT-1:0];

  always_ff @(posedge link_clk)
    if (!link_reset_n)
      wr_part_sparse <= 1'b0;
    else if (enable_valid)
      wr_part_sparse <= enable_word[OPCODE_COUNT];

  // The APB side starts no word while it sees the link side down, so a word
  // that arrives after the fetch has been taken was sent after every write
  // that completed at once. A word caught just after a short link reset
  // arrives long before the fetch is taken.
  always_ff @(posedge link_clk)
    if (!link_reset_n)
      enables_ready <= 1'b0;
    else if (enable_valid && !fetch_pending)
      enables_ready <= 1'b1;

  // ==========================================================================
  // Snapshots of link registers
  // ==========================================================================
  lpd_handshake #(
    .WIDTH (2)
  ) u_request (
    .source_clk           (apb_pclk),
    .source_reset_n       (apb_reset_n),
    .destination_clk      (link_clk),
    .destination_reset_n  (link_reset_n),
    .source_start         (request_start),
    .source_data          (apb_select),
    .destination_in_reset (link_down_apb),
    .source_busy          (request_busy),
    .source_done          (),
    .destination_valid    (request_valid),
    .destination_data     (request_word)
  );

  // A request that lands while the fetch is pending was caught just after a
  // link reset, and its access has already ended with an error on the APB
  // side, so it gets no reply.
  always_ff @(posedge link_clk)
    if (!link_reset_n)
      snapshot_wanted <= 1'b0;
    else if (request_valid && !fetch_pending)
      snapshot_wanted <= 1'b1;
    else if (!snapshot_busy)
      snapshot_wanted <= 1'b0;

  // snapshot select
  always_ff @(posedge link_clk)
    if (request_valid)
      snapshot_select <= request_word;

  always_comb
    case (snapshot_select)
      SELECT_ERR_LOG:     snapshot_value = log_word;
      SELECT_PKT_PASS:    snapshot_value = pkt_pass;
      SELECT_PKT_DROP:    snapshot_value = pkt_drop;
      SELECT_ALLOC_COUNT: snapshot_value = alloc_count;
    endcase

  assign snapshot_start = snapshot_wanted;

  lpd_handshake #(
    .WIDTH (32)
  ) u_snapshot (
    .source_clk           (link_clk),
    .source_reset_n       (link_reset_n),
    .destination_clk      (apb_pclk),
    .destination_reset_n  (apb_reset_n),
    .source_start         (snapshot_start),
    .source_data          (snapshot_value),
    .destination_in_reset (!apb_running_link),
    .source_busy          (snapshot_busy),
    .source_done          (),
    .destination_valid    (snapshot_valid),
    .destination_data     (snapshot_word)
  );

  // ==========================================================================
  // APB edge registers
  // ==========================================================================
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end

  always_ff @(posedge apb_pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata[CLASS_COUNT-1:0];
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================
  // The edge registers show an access one cycle late, so the access phase of
  // a finished access is still seen for two cycles after apb_pready. A setup
  // phase always starts an access. An access phase starts one only while no
  // response has been given since the last setup, which catches an access
  // whose setup fell into the last cycles of an APB reset.
  assign access_start    = (access_state == ACCESS_IDLE) && psel_q && (!penable_q || !access_served);
  assign access_index    = paddr_q[4:2];
  assign apb_select      = paddr_q[3:2];
  assign access_control  = (paddr_q == WORD_CHECK_CTRL);
  assign access_in_map   = (paddr_q[11:5] == '0) || access_control;
  assign access_link     = access_index[2];
  assign access_writable = (access_index == INDEX_OPCODE_EN)
                        || (access_index == INDEX_ERR_STATUS)
                        || (access_index == INDEX_ERR_MASK)
                        || access_control;
  assign access_error    = !access_in_map
                        || (pwrite_q && !access_writable)
                        || (access_link && link_down_apb);
  assign access_write    = access_start && !access_error && pwrite_q;
  assign enable_write    = access_write && (access_index == INDEX_OPCODE_EN);
  assign control_write   = access_write && access_control;
  assign copy_write      = enable_write || control_write;

  // link copy settled or fetched later
  assign enables_settled = !enable_stale || link_down_apb;

  // APB register read
  always_comb
    if (access_control)
      read_value = 32'(check_ctrl);
    else
      case (apb_select)
        INDEX_ID[1:0]:         read_value = BLOCK_ID;
        INDEX_OPCODE_EN[1:0]:  read_value = 32'(opcode_en);
        INDEX_ERR_STATUS[1:0]: read_value = 32'(err_status);
        INDEX_ERR_MASK[1:0]:   read_value = 32'(err_mask);
      endcase

  // ==========================================================================
  // Access control
  // ==========================================================================
  // Every access, an access that fails among them, completes only once the
  // link copy is settled: an access that finds it stale waits in
  // ACCESS_SETTLE, and a snapshot read sends its request only once it is
  // settled. The link copy goes stale only after an APB reset or a write of
  // OPCODE_EN or CHECK_CTRL, and only such a write makes it stale again, so
  // it stays settled from the request to the response.
  assign request_start  = (access_state == ACCESS_SNAPSHOT) && !request_sent && !request_busy
                       && enables_settled;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    response_data = 32'd0;
    if (access_state == ACCESS_IDLE) begin
      if (access_start && access_error) begin
        respond       = enables_settled;
        respond_error = 1'b1;
      end else if (access_start && copy_write) begin
        respond       = link_down_apb;
      end else if (access_start && !access_link && enables_settled) begin
        respond       = 1'b1;
        response_data = pwrite_q ? 32'd0 : read_value;
      end
    end else if (access_state == ACCESS_SETTLE) begin
      if (enables_settled) begin
        respond       = 1'b1;
        respond_error = access_error;
        response_data = (pwrite_q || access_error) ? 32'd0 : read_value;
      end
    end else if (link_down_apb) begin
      respond       = 1'b1;
      respond_error = 1'b1;
    end else if (snapshot_valid) begin
      respond       = 1'b1;
      response_data = snapshot_word;
    end
  end

  // access state
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      access_state <= ACCESS_IDLE;
    else if (respond)
      access_state <= ACCESS_IDLE;
    else if (access_start && access_link && !access_error)
      access_state <= ACCESS_SNAPSHOT;
    else if (access_start)
      access_state <= ACCESS_SETTLE;

  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      access_served <= 1'b0;
    else if (respond)
      access_served <= 1'b1;
    else if (!psel_q || !penable_q)
      access_served <= 1'b0;

  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      request_sent <= 1'b0;
    else if (respond)
      request_sent <= 1'b0;
    else if (request_start)
      request_sent <= 1'b1;

  // ==========================================================================
  // APB registers
  // ==========================================================================
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      opcode_en <= '1;
    else if (enable_write)
      opcode_en <= pwdata_q[OPCODE_COUNT-1:0];

  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      check_ctrl <= 1'b0;
    else if (control_write)
      check_ctrl <= pwdata_q[0];

  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      err_mask <= '0;
    else if (access_write && access_index == INDEX_ERR_MASK)
      err_mask <= pwdata_q;

  // set wins over clear
  assign status_clear = (access_write && access_index == INDEX_ERR_STATUS) ? pwdata_q : '0;

  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      err_status <= '0;
    else if (event_valid)
      err_status <= (err_status & ~status_clear) | event_word[CLASS_COUNT-1:0];
    else
      err_status <= err_status & ~status_clear;

  // interrupt
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      apb_irq <= 1'b0;
    else
      apb_irq <= (err_status & err_mask) != '0;

  // ==========================================================================
  // Enable transfer state
  // ==========================================================================
  // word to send
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      enable_dirty <= 1'b1;
    else if (copy_write)
      enable_dirty <= 1'b1;
    else if (event_valid && event_word[CLASS_COUNT])
      enable_dirty <= 1'b1;
    else if (enable_start && !enable_busy)
      enable_dirty <= 1'b0;

  // link copy behind a write
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n)
      enable_stale <= 1'b1;
    else if (copy_write)
      enable_stale <= 1'b1;
    else if (enable_done && !enable_dirty)
      enable_stale <= 1'b0;

  // ==========================================================================
  // APB response
  // ==========================================================================
  always_ff @(posedge apb_pclk)
    if (!apb_reset_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && respond_error;
    end

  always_ff @(posedge apb_pclk)
    if (respond)
      apb_prdata <= response_data;

endmodule
