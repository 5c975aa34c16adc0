// ============================================================================
// rusel_lpd.sv : receive packet decoder and ordering checker
// ============================================================================

module rusel_lpd #(
  parameter int TAG_BANKS = 16          // 12 to 16
) (
  input  logic         link_clk,        // 941 ps, west edge
  input  logic         link_rst_n,      // asynchronous assert, west edge
  input  logic         apb_pclk,        // 10 ns, south edge (west half)
  input  logic         apb_presetn,     // south edge
  // link layer, west edge, link_clk, 380 ps in / 380 ps out
  input  logic [1:0]   rx_valid,        // one per 128-bit slot
  input  logic [255:0] rx_data,         // slot 0 in bits 127:0
  output logic [1:0]   rx_header_credit,// header credits returned this cycle (0..2)
  output logic         rx_line_credit,  // one line credit returned this cycle
  output logic         rx_active,       // low from reset until the tag sweep and enable fetch finish
  // allocation port, north edge west of the keep-out, link_clk, 470 ps in / 470 ps out
  input  logic         alloc_valid,
  input  logic [11:0]  alloc_tag,
  input  logic [12:0]  alloc_bytes,
  output logic         alloc_ready,
  // fabric, east edge below the keep-out, link_clk, 420 ps in / 420 ps out
  output logic         fab_valid,
  input  logic         fab_ready,       // the only input that drives logic before a flop (egress skid)
  output logic [127:0] fab_header,
  output logic [255:0] fab_data,
  output logic         fab_last,
  output logic [1:0]   fab_keep,
  // APB, south edge west half, apb_pclk, 4.5 ns in / out
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  // scan, south edge west half; chains are stitched by the flow
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out         // tied low in RTL; the flow connects the chains
);

  import lpd_pkg::*;

  // resets
  logic                    link_reset_n;
  logic                    apb_reset_n;

  // lpd_rx_ingress to lpd_slot_decode
  logic [1:0]              flit_valid;
  logic [LINE_BITS-1:0]    flit_data;

  // lpd_slot_decode to lpd_header_check and lpd_payload_buffer
  logic [1:0]              dec_header_valid;
  header_t [1:0]           dec_header;
  logic [1:0][2:0]         dec_response;
  logic [1:0]              dec_slot_valid;
  logic [LINE_BITS-1:0]    dec_slot_data;
  logic [1:0]              dec_slot_last;

  // lpd_header_check and lpd_tag_xbar
  logic [1:0]              check_valid;
  header_t [1:0]           check_header;
  logic [1:0][2:0]         check_error;
  logic [1:0]              check_tagged;
  logic [1:0]              issue;

  // VER register
  logic [1:0]              verdict_valid;
  header_t [1:0]           verdict_header;
  logic [1:0][2:0]         verdict_error;
  logic                    alloc_event;
  logic                    sweep_done;

  // lpd_header_queue
  logic                    room_one;
  logic                    room_two;
  logic                    head_valid;
  header_t                 head_header;
  logic                    head_failed;
  logic [3:0]              head_lines;
  logic                    head_odd;

  // lpd_payload_buffer and lpd_egress
  logic                    head_pop;
  logic                    beat_room;
  logic                    beat_issue;
  logic                    beat_first;
  logic                    beat_last;
  logic [1:0]              beat_keep;
  logic [LINE_BITS-1:0]    beat_data;

  // credit returns
  logic [1:0]              header_credit_return;
  logic                    line_credit_return;

  // lpd_regs to the link units
  logic [OPCODE_COUNT-1:0] opcode_enable;
  logic                    wr_part_sparse;
  logic                    enables_ready;

  // ==========================================================================
  // Resets
  // ==========================================================================
  lpd_reset_sync u_link_reset_sync (
    .clk           (link_clk),
    .async_reset_n (link_rst_n),
    .scan_mode     (scan_mode),
    .sync_reset_n  (link_reset_n)
  );

  lpd_reset_sync u_apb_reset_sync (
    .clk           (apb_pclk),
    .async_reset_n (apb_presetn),
    .scan_mode     (scan_mode),
    .sync_reset_n  (apb_reset_n)
  );

  // ==========================================================================
  // Ingress and decode
  // ==========================================================================
  lpd_rx_ingress u_rx_ingress (
    .link_clk             (link_clk),
    .link_reset_n         (link_reset_n),
    .rx_valid             (rx_valid),
    .rx_data              (rx_data),
    .sweep_done           (sweep_done),
    .enables_ready        (enables_ready),
    .header_credit_return (header_credit_return),
    .line_credit_return   (line_credit_return),
    .rx_header_credit     (rx_header_credit),
    .rx_line_credit       (rx_line_credit),
    .rx_active            (rx_active),
    .flit_valid           (flit_valid),
    .flit_data            (flit_data)
  );

  lpd_slot_decode u_slot_decode (
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .dec_header_valid (dec_header_valid),
    .dec_header       (dec_header),
    .dec_response     (dec_response),
    .dec_slot_valid   (dec_slot_valid),
    .dec_slot_data    (dec_slot_data),
    .dec_slot_last    (dec_slot_last)
  );

  lpd_header_check u_header_check (
    .link_clk             (link_clk),
    .link_reset_n         (link_reset_n),
    .scan_en              (scan_en),
    .dec_header_valid     (dec_header_valid),
    .dec_header           (dec_header),
    .dec_response         (dec_response),
    .opcode_enable        (opcode_enable),
    .wr_part_sparse       (wr_part_sparse),
    .issue                (issue),
    .check_valid          (check_valid),
    .check_header         (check_header),
    .check_error          (check_error),
    .check_tagged         (check_tagged),
    .header_credit_return (header_credit_return)
  );

  // ==========================================================================
  // Tag tracker
  // ==========================================================================
  lpd_tag_xbar #(
    .TAG_BANKS (TAG_BANKS)
  ) u_tag_xbar (
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_bytes    (alloc_bytes),
    .check_valid    (check_valid),
    .check_header   (check_header),
    .check_error    (check_error),
    .check_tagged   (check_tagged),
    .room_one       (room_one),
    .room_two       (room_two),
    .enables_ready  (enables_ready),
    .alloc_ready    (alloc_ready),
    .issue          (issue),
    .verdict_valid  (verdict_valid),
    .verdict_header (verdict_header),
    .verdict_error  (verdict_error),
    .alloc_event    (alloc_event),
    .sweep_done     (sweep_done)
  );

  // ==========================================================================
  // Checked headers, payload and egress
  // ==========================================================================
  lpd_header_queue u_header_queue (
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .verdict_valid  (verdict_valid),
    .verdict_header (verdict_header),
    .verdict_error  (verdict_error),
    .head_pop       (head_pop),
    .room_one       (room_one),
    .room_two       (room_two),
    .head_valid     (head_valid),
    .head_header    (head_header),
    .head_failed    (head_failed),
    .head_lines     (head_lines),
    .head_odd       (head_odd)
  );

  lpd_payload_buffer u_payload_buffer (
    .link_clk           (link_clk),
    .link_reset_n       (link_reset_n),
    .scan_en            (scan_en),
    .dec_slot_valid     (dec_slot_valid),
    .dec_slot_data      (dec_slot_data),
    .dec_slot_last      (dec_slot_last),
    .head_valid         (head_valid),
    .head_failed        (head_failed),
    .head_lines         (head_lines),
    .head_odd           (head_odd),
    .beat_room          (beat_room),
    .head_pop           (head_pop),
    .beat_issue         (beat_issue),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_keep          (beat_keep),
    .beat_data          (beat_data),
    .line_credit_return (line_credit_return)
  );

  lpd_egress u_egress (
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .head_header  (head_header),
    .beat_issue   (beat_issue),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_keep    (beat_keep),
    .beat_data    (beat_data),
    .fab_ready    (fab_ready),
    .beat_room    (beat_room),
    .fab_valid    (fab_valid),
    .fab_header   (fab_header),
    .fab_data     (fab_data),
    .fab_last     (fab_last),
    .fab_keep     (fab_keep)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  lpd_regs u_regs (
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .apb_pclk       (apb_pclk),
    .apb_reset_n    (apb_reset_n),
    .scan_en        (scan_en),
    .verdict_valid  (verdict_valid),
    .verdict_header (verdict_header),
    .verdict_error  (verdict_error),
    .alloc_event    (alloc_event),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .opcode_enable  (opcode_enable),
    .wr_part_sparse (wr_part_sparse),
    .enables_ready  (enables_ready),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq)
  );

  // The flow stitches the chains and drives these from their last flops
  assign scan_out = '0;

endmodule
