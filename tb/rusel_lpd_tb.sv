// ============================================================================
// rusel_lpd_tb.sv : self-checking top-level testbench of rusel_lpd
// ============================================================================

module rusel_lpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lpd_pkg::*;
  import lpd_ref_model::*;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int  SWEEP_CYCLES   = 128;
  localparam int  ACTIVE_LIMIT   = 1000;     // link reset release to rx_active, hang bound
  localparam int  SETTLE_CYCLES  = 6;        // header credit to verdict and counters
  localparam int  STATUS_CYCLES  = 8;        // APB cycles from a drop to ERR_STATUS
  localparam int  EVENT_CYCLES   = 9;        // first slot of a lone drop to its event request, 2 cycles of margin
  localparam int  APB_WAIT_LIMIT = 400;
  localparam int  ERROR_LIMIT    = 30;
  localparam int  CYCLE_MAX      = 400000;   // watchdog, in link cycles
  localparam int  GEN_MAX        = 32768;
  localparam int  ALLOC_MAX      = 8192;
  localparam int  TRANSFER_MAX   = 8192;
  localparam int  REQUEST_MAX    = 8192;
  localparam real APB_PERIOD     = 10.0;
  localparam real APB_OFFSET     = 3.37;     // not a multiple of the link period

  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_SETUP  = 1;
  localparam int PHASE_ACCESS = 2;
  localparam int PHASE_DONE   = 3;

  localparam int KIND_PLAIN  = 0;
  localparam int KIND_ENABLE = 1;
  localparam int KIND_CASE   = 2;      // judged by the case, not the register model

  localparam int MIX_RD         = 0;
  localparam int MIX_WR         = 1;
  localparam int MIX_PART       = 2;
  localparam int MIX_ATOMIC     = 3;
  localparam int MIX_RSP_DATA   = 4;
  localparam int MIX_RSP_ACK    = 5;
  localparam int MIX_RSP_ATOMIC = 6;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         link_clk;
  logic         link_rst_n;
  logic         apb_pclk;
  logic         apb_presetn;
  logic [1:0]   rx_valid;
  logic [255:0] rx_data;
  logic [1:0]   rx_header_credit;
  logic         rx_line_credit;
  logic         rx_active;
  logic         alloc_valid;
  logic [11:0]  alloc_tag;
  logic [12:0]  alloc_bytes;
  logic         alloc_ready;
  logic         fab_valid;
  logic         fab_ready;
  logic [127:0] fab_header;
  logic [255:0] fab_data;
  logic         fab_last;
  logic [1:0]   fab_keep;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rusel_lpd dut (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_header_credit (rx_header_credit),
    .rx_line_credit   (rx_line_credit),
    .rx_active        (rx_active),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_bytes      (alloc_bytes),
    .alloc_ready      (alloc_ready),
    .fab_valid        (fab_valid),
    .fab_ready        (fab_ready),
    .fab_header       (fab_header),
    .fab_data         (fab_data),
    .fab_last         (fab_last),
    .fab_keep         (fab_keep),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name;
  int          seed;
  real         link_period;
  real         link_high;
  real         link_low;
  int          cycle;
  int          error_count;
  int unsigned random_state;
  real         link_now;
  real         apb_now;

  // ==========================================================================
  // Reports
  // ==========================================================================
  function automatic void mismatch(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("MISMATCH cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  task automatic finish_fail(string text);
    $display("%s", text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that Verilator and Icarus draw the same stimulus
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic logic chance(int permille);
    return (random32() % 1000) < permille;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    link_clk = 1'b0;
    #0.001;
    forever begin
      #(link_low) link_clk = 1'b1;
      #(link_high) link_clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  always @(posedge link_clk)
    cycle = cycle + 1;

  // ==========================================================================
  // Packets
  // ==========================================================================
  logic [127:0] pk_first        [GEN_MAX];
  logic [127:0] pk_second       [GEN_MAX];
  logic [127:0] pk_header       [GEN_MAX];
  int           pk_header_slots [GEN_MAX];
  int           pk_data_slots   [GEN_MAX];
  int           pk_slot         [GEN_MAX];   // start slot, -1 any
  int           pk_spacing      [GEN_MAX];   // cycles after the previous first slot, -1 any
  int           pk_after        [GEN_MAX];   // allocation to wait for, -1 none
  int           pk_delay        [GEN_MAX];   // cycles after that transfer
  logic         pk_exact        [GEN_MAX];   // delay must be met exactly
  int           pk_gap_at       [GEN_MAX];   // empty slots inserted before this slot
  int           pk_gap_length   [GEN_MAX];
  int           pk_number       [GEN_MAX];   // verdict number, -1 until sent
  int           pk_cycle        [GEN_MAX];
  int           pk_nominal      [GEN_MAX];
  logic [2:0]   pk_verdict      [GEN_MAX];
  logic [2:0]   pk_other        [GEN_MAX];   // verdict under the value being written
  logic         pk_missed       [GEN_MAX];
  int           pk_case         [GEN_MAX];   // model case, -1 for none
  int           pk_ready_phase  [GEN_MAX];   // alloc_ready needed in the start cycle, -1 any
  logic         pk_seen         [GEN_MAX];   // case packet reached the fabric
  logic         pk_passed       [GEN_MAX];   // every beat taken by the fabric
  int           pk_total;

  int send_queue   [$];
  int fabric_queue [$];

  function automatic logic [47:0] random_address();
    logic [47:0] address;
    address[31:0]  = random32();
    address[47:32] = random32();
    return address;
  endfunction

  function automatic int packet_new(logic [7:0] opcode, logic [11:0] tag, int length,
                                    logic [47:0] address, logic [15:0] extension,
                                    logic [15:0] enables, logic [7:0] operation);
    int           g;
    logic [127:0] first;
    logic [127:0] second;
    g = pk_total;
    pk_total++;
    if (pk_total >= GEN_MAX) begin
      $display("bench packet table full");
      $display("BENCH FAIL");
      $finish;
    end
    first  = '0;
    second = '0;
    first[7:0]      = opcode;
    first[19:8]     = tag;
    first[28:20]    = length[8:0];
    first[79:32]    = address;
    second[15:0]    = extension;
    second[31:16]   = enables;
    second[39:32]   = operation;
    pk_first[g]        = first;
    pk_second[g]       = second;
    pk_header_slots[g] = header_slots(opcode);
    pk_data_slots[g]   = payload_slots(opcode, length);
    pk_slot[g]         = -1;
    pk_spacing[g]      = -1;
    pk_after[g]        = -1;
    pk_delay[g]        = 0;
    pk_exact[g]        = 1'b0;
    pk_gap_at[g]       = -1;
    pk_gap_length[g]   = 0;
    pk_number[g]       = -1;
    pk_cycle[g]        = -1;
    pk_nominal[g]      = 0;
    pk_verdict[g]      = 3'd0;
    pk_other[g]        = 3'd0;
    pk_missed[g]       = 1'b0;
    pk_case[g]         = -1;
    pk_ready_phase[g]  = -1;
    pk_seen[g]         = 1'b0;
    pk_passed[g]       = 1'b0;
    return g;
  endfunction

  function automatic logic [11:0] random_tag();
    return 12'(random32());
  endfunction

  function automatic int read_request(int length);
    logic [47:0] address;
    address       = random_address();
    address[3:0]  = 4'd0;
    return packet_new(OP_RD_REQ, random_tag(), length, address, 16'(random32()), 16'(random32()), 8'(random32()));
  endfunction

  function automatic int write_request(int length);
    logic [47:0] address;
    address       = random_address();
    address[3:0]  = 4'd0;
    return packet_new(OP_WR_REQ, random_tag(), length, address, 16'(random32()), 16'(random32()), 8'(random32()));
  endfunction

  function automatic logic [15:0] byte_run(int start, int count);
    logic [31:0] run;
    run = ((32'd1 << count) - 32'd1) << start;
    return run[15:0];
  endfunction

  function automatic int partial_write(int length);
    logic [47:0] address;
    int          start;
    address      = random_address();
    address[3:0] = 4'd0;
    start        = random_range(0, 16 - length);
    return packet_new(OP_WR_PART, random_tag(), length, address, 16'(random32()),
                      byte_run(start, length), 8'(random32()));
  endfunction

  // Enables of count bytes that are not one run
  function automatic logic [15:0] sparse_enables(int count);
    logic [15:0] enables;
    logic [15:0] run;
    int          lowest;
    do begin
      enables = 16'd0;
      while ($countones(enables) < count)
        enables[random_range(0, 15)] = 1'b1;
      lowest = 0;
      while (!enables[lowest])
        lowest++;
      run = enables >> lowest;
    end while ((run & (run + 16'd1)) == 16'd0);
    return enables;
  endfunction

  function automatic int sparse_write(int length);
    logic [47:0] address;
    address      = random_address();
    address[3:0] = 4'd0;
    return packet_new(OP_WR_PART, random_tag(), length, address, 16'(random32()),
                      sparse_enables(length), 8'(random32()));
  endfunction

  function automatic int atomic_request(int length);
    logic [47:0] address;
    int          low;
    address      = random_address();
    low          = random_range(0, 16 / length - 1) * length;
    address[3:0] = 4'(low);
    return packet_new(OP_ATOMIC, random_tag(), length, address, 16'(random32()),
                      byte_run(low, length), 8'(random32()));
  endfunction

  function automatic int response(logic [7:0] opcode, logic [11:0] tag, int offset, int length);
    logic [47:0] address;
    address       = random_address();
    address[12:0] = 13'(offset);
    return packet_new(opcode, tag, length, address, 16'(random32()), 16'(random32()), 8'(random32()));
  endfunction

  function automatic logic [7:0] unknown_opcode();
    logic [7:0] opcode;
    opcode = 8'(random32());
    while (enable_bit(opcode) >= 0)
      opcode = 8'(random32());
    return opcode;
  endfunction

  function automatic int unknown_packet(logic [7:0] opcode, int length);
    return packet_new(opcode, random_tag(), length, random_address(), 16'(random32()),
                      16'(random32()), 8'(random32()));
  endfunction

  function automatic int bad_length(int low_good, int high_good);
    int length;
    length = random_range(0, 511);
    while (length >= low_good && length <= high_good)
      length = random_range(0, 511);
    return length;
  endfunction

  function automatic int bad_atomic_length();
    int length;
    length = random_range(0, 511);
    while (length == 4 || length == 8 || length == 16)
      length = random_range(0, 511);
    if (chance(500))
      length = random_range(0, 20);
    if (length == 4 || length == 8 || length == 16)
      length = 5;
    return length;
  endfunction

  // A request that fails with class 1 to 4
  function automatic int request_error(int verdict);
    logic [47:0] address;
    int          g;
    int          length;
    int          low;
    int          variant;
    address = random_address();
    variant = random_range(0, 3);
    g       = -1;
    case (verdict)
      1: g = unknown_packet(unknown_opcode(), random_range(0, 511));
      2: begin
        case (variant)
          0: begin
            address[3:0] = 4'd0;
            g = packet_new(OP_RD_REQ, random_tag(), bad_length(1, 256), address, 16'd0, 16'd0, 8'd0);
          end
          1: begin
            address[3:0] = 4'd0;
            g = packet_new(OP_WR_REQ, random_tag(), bad_length(1, 256), address, 16'd0, 16'd0, 8'd0);
          end
          2: begin
            address[3:0] = 4'd0;
            g = packet_new(OP_WR_PART, random_tag(), bad_length(1, 16), address, 16'(random32()), 16'hFFFF, 8'd0);
          end
          default: begin
            address[3:0] = 4'd0;
            g = packet_new(OP_ATOMIC, random_tag(), bad_atomic_length(), address, 16'(random32()), 16'h00FF, 8'd0);
          end
        endcase
      end
      3: begin
        case (variant)
          0: begin
            address[3:0] = 4'(random_range(1, 15));
            g = packet_new(OP_RD_REQ, random_tag(), random_range(1, 256), address, 16'd0, 16'd0, 8'd0);
          end
          1: begin
            address[3:0] = 4'(random_range(1, 15));
            g = packet_new(OP_WR_REQ, random_tag(), random_range(1, 256), address, 16'd0, 16'd0, 8'd0);
          end
          2: begin
            length       = random_range(1, 16);
            address[3:0] = 4'(random_range(1, 15));
            g = packet_new(OP_WR_PART, random_tag(), length, address, 16'(random32()), byte_run(0, length), 8'd0);
          end
          default: begin
            length = (random_range(0, 2) == 0) ? 4 : (chance(500) ? 8 : 16);
            low    = random_range(1, 15);
            while (low % length == 0)
              low = random_range(1, 15);
            address[3:0] = 4'(low);
            g = packet_new(OP_ATOMIC, random_tag(), length, address, 16'(random32()), byte_run(0, length), 8'd0);
          end
        endcase
      end
      default: begin
        address[3:0] = 4'd0;
        case (variant)
          0: begin
            length = random_range(2, 16);
            g = packet_new(OP_WR_PART, random_tag(), length, address, 16'(random32()),
                           chance(500) ? 16'd0 : (byte_run(0, length - 1) | 16'h8000), 8'd0);
          end
          1: begin
            length = random_range(1, 15);
            g = packet_new(OP_WR_PART, random_tag(), length, address, 16'(random32()),
                           byte_run(0, length + 1), 8'd0);
          end
          2: begin
            length       = chance(500) ? 4 : 8;
            low          = length * random_range(0, 16 / length - 2);
            address[3:0] = 4'(low);
            g = packet_new(OP_ATOMIC, random_tag(), length, address, 16'(random32()),
                           byte_run(low + length, length), 8'd0);
          end
          default: begin
            length       = chance(500) ? 8 : 16;
            low          = (length == 8) ? 8 * random_range(0, 1) : 0;
            address[3:0] = 4'(low);
            g = packet_new(OP_ATOMIC, random_tag(), length, address, 16'(random32()),
                           chance(500) ? byte_run(low, length - 1) : (byte_run(low, length - 2) | byte_run(low + length - 1, 1)),
                           8'd0);
          end
        endcase
      end
    endcase
    return g;
  endfunction

  // Random values in the bits that the checks ignore, added once a packet
  // reaches the head of the send queue
  function automatic void packet_seal(int g);
    pk_first[g][31:29]   = 3'(random32());
    pk_first[g][127:80]  = {random32(), random32()};
    pk_second[g][127:40] = {random32(), random32(), random32()};
    pk_header[g]         = fabric_header(pk_first[g], pk_second[g]);
  endfunction

  function automatic logic [127:0] slot_value(int g, int index);
    if (index == 0)
      return pk_first[g];
    if (index == 1 && pk_header_slots[g] == 2)
      return pk_second[g];
    return data_slot(g, index - pk_header_slots[g]);
  endfunction

  function automatic int packet_slots(int g);
    return pk_header_slots[g] + pk_data_slots[g];
  endfunction

  task automatic send(int g);
    send_queue.push_back(g);
  endtask

  task automatic place(int g, int slot, int spacing);
    pk_slot[g]    = slot;
    pk_spacing[g] = spacing;
    send_queue.push_back(g);
  endtask

  // ==========================================================================
  // Allocations
  // ==========================================================================
  logic [11:0] al_tag          [ALLOC_MAX];
  int          al_bytes        [ALLOC_MAX];
  int          al_after_packet [ALLOC_MAX];
  int          al_not_before   [ALLOC_MAX];
  logic        al_done         [ALLOC_MAX];
  int          al_cycle        [ALLOC_MAX];
  int          al_transfer     [ALLOC_MAX];
  int          al_after_alloc  [ALLOC_MAX];
  int          al_after_delay  [ALLOC_MAX];
  logic        al_force        [ALLOC_MAX];   // no wait for earlier responses
  int          al_total;
  int          alloc_queue [$];

  function automatic int alloc_new(logic [11:0] tag, int bytes);
    int a;
    a = al_total;
    al_total++;
    al_tag[a]          = tag;
    al_bytes[a]        = bytes;
    al_after_packet[a] = -1;
    al_not_before[a]   = 0;
    al_done[a]         = 1'b0;
    al_cycle[a]        = -1;
    al_transfer[a]     = -1;
    al_after_alloc[a]  = -1;
    al_after_delay[a]  = 0;
    al_force[a]        = 1'b0;
    return a;
  endfunction

  function automatic int allocate(logic [11:0] tag, int bytes);
    int a;
    a = alloc_new(tag, bytes);
    alloc_queue.push_back(a);
    return a;
  endfunction

  // ==========================================================================
  // Traffic generator state
  // ==========================================================================
  int          mix [0:6];
  int          error_permille;
  int          beat_limit_permille;
  int          gap_permille;
  logic [15:0] bank_mask;
  int          tag_rows;
  int          open_target;
  int          bytes_max;
  int          early_permille;
  int          sparse_permille;
  int          generated_slots;
  int          generated_beats;

  int          xf_tag   [TRANSFER_MAX];
  int          xf_bytes [TRANSFER_MAX];
  int          xf_next  [TRANSFER_MAX];
  int          xf_total;
  int          open_list [$];
  int          closed_tags [$];
  int          pending_allocations;
  int          tag_state         [TAG_COUNT];   // 0 free, 1 allocation queued, 2 open
  int          tag_last_response [TAG_COUNT];   // latest response sent, -1 none
  int          tag_last_built    [TAG_COUNT];   // latest response the generator built

  // ==========================================================================
  // Link layer, fabric and allocation state
  // ==========================================================================
  int   link_reset_left;
  int   link_reset_request;
  int   reset_assert_cycle;
  int   release_cycle;
  real  reset_assert_time;
  real  reset_release_time;
  real  active_rise_time;
  logic previous_active;
  logic link_started;
  int   header_credits;
  int   line_credits;
  int   epoch_credits;
  int   drv_current;
  int   drv_index;
  int   drv_gap;
  int   head_seen;
  int   head_gap;
  int   flit_completions;
  int   last_first_cycle;
  logic link_hold;
  real  hold_release_time;
  logic junk_inactive;
  logic [6:0] link_enable;
  logic [6:0] enable_next;
  logic [6:0] enable_alt;
  logic       link_sparse;
  logic       sparse_next;
  logic       sparse_alt;
  logic       write_pending;
  logic [6:0] pending_enable;
  logic       pending_sparse;
  int         either_total;
  int         either_passed;
  real  enable_switch_time;
  real  enable_uncertain_from;
  logic latency_mode;
  logic burst_mode;
  int   egress_free;
  logic [1:0] credit_log [CYCLE_MAX];
  int   measure_from;
  int   measure_to;
  longint measure_slots;
  longint measure_cycles;
  longint busy_cycles;

  int   fab_drop_permille;
  logic fab_stop;
  logic fab_hold;
  logic [127:0] held_header;
  logic [255:0] held_data;
  logic         held_last;
  logic [1:0]   held_keep;
  int   fab_beat;
  logic fab_head_seen;
  int   latency_max;
  int   latency_count;
  int   passed_total;

  logic alloc_hold;
  int   last_transfer_cycle;
  logic traffic_stop;
  int   traffic_until;
  logic uncertain_end_pending;
  int   latency_offset [0:15];
  int   class_total [0:7];
  int   irq_checks;
  int   credit_wait_cycle;
  int   irq_decided;
  int   status_bits;
  int   status_judged;

  // APB requests and register model
  logic        rq_write   [REQUEST_MAX];
  logic [11:0] rq_address [REQUEST_MAX];
  logic [31:0] rq_wdata   [REQUEST_MAX];
  logic [31:0] rq_rdata   [REQUEST_MAX];
  logic        rq_error   [REQUEST_MAX];
  logic        rq_done    [REQUEST_MAX];
  real         rq_start   [REQUEST_MAX];
  real         rq_end     [REQUEST_MAX];
  int          rq_kind    [REQUEST_MAX];
  int          rq_clear   [REQUEST_MAX];
  int          rq_waits   [REQUEST_MAX];
  int          rq_total;
  int          apb_queue [$];

  int         apb_phase;
  int         apb_current;
  int         apb_waits;
  int         apb_reset_left;
  int         apb_reset_request;
  int         apb_reset_clear;
  real        apb_reset_time;
  logic       apb_poke;
  int         apb_idle_left;
  logic       apb_refresh_pending;
  logic [6:0] apb_enable;
  logic       apb_sparse;
  logic [6:0] apb_mask;
  real        mask_known_from;
  real        irq_check_from;
  logic       background_stop;
  logic       background_busy;
  int         background_reads;
  logic       cut_armed;       // request cut_id is cut cut_offset APB cycles after its setup
  int         cut_id;
  int         cut_offset;
  int         cut_length;
  int         cut_cycle;
  logic       cut_taken;
  int         cut_place;

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================
  // Sequences act 0.2 ns after the rising edge, clear of both the design's
  // edge and the drivers on the falling edge. The delay is a constant because
  // the Verilator release in use lost a clock edge when it was computed from
  // the period.
  task automatic link_wait(int count);
    repeat (count) @(posedge link_clk);
    #0.2;
  endtask

  task automatic wait_active();
    while (!link_started)
      link_wait(1);
  endtask

  function automatic logic link_idle();
    return send_queue.size() == 0 && drv_current < 0 && alloc_queue.size() == 0 &&
           fabric_queue.size() == 0 && link_started &&
           header_credits == HEADER_CREDITS && line_credits == LINE_CREDITS;
  endfunction

  task automatic drain(int limit);
    int start;
    start = cycle;
    while (!link_idle()) begin
      if (cycle - start > limit) begin
        $display("drain: send %0d current %0d alloc %0d fabric %0d header credits %0d line credits %0d active %0d",
                 send_queue.size(), drv_current, alloc_queue.size(), fabric_queue.size(),
                 header_credits, line_credits, link_started);
        if (fabric_queue.size() > 0)
          $display("drain: oldest expected packet %0d header %h", fabric_queue[0], pk_header[fabric_queue[0]]);
        finish_fail("drain timeout");
      end
      link_wait(1);
    end
  endtask

  // Every verdict taken and every status bit crossed
  task automatic settle();
    drain(40000);
    link_wait(SETTLE_CYCLES + 4);
    repeat (STATUS_CYCLES + 4) @(posedge apb_pclk);
    link_wait(1);
  endtask

  // Link quiet for an OPCODE_EN write: nothing in flight, every verdict taken
  task automatic hold_link();
    link_hold = 1'b1;
    while (!(drv_current < 0 && fabric_queue.size() == 0 && link_started &&
             header_credits == HEADER_CREDITS && line_credits == LINE_CREDITS))
      link_wait(1);
    link_wait(SETTLE_CYCLES + 4);
  endtask

  function automatic logic response_resolved(int tag);
    int g;
    g = tag_last_response[tag];
    if (g < 0)
      return 1'b1;
    if (pk_number[g] < 0)
      return 1'b0;
    return verdict_known(pk_number[g], link_now);
  endfunction

  // ==========================================================================
  // Link reset
  // ==========================================================================
  task automatic link_reset_begin(int length);
    link_rst_n          = 1'b0;
    link_reset_left     = length;
    reset_assert_cycle  = cycle;
    reset_assert_time   = link_now;
    reset_release_time  = NEVER;
    active_rise_time    = NEVER;
    release_cycle       = -1;
    previous_active     = 1'b0;
    link_started        = 1'b0;
    header_credits      = 0;
    line_credits        = 0;
    epoch_credits       = 0;
    drv_current         = -1;
    drv_gap             = 0;
    head_seen           = -1;
    fab_hold            = 1'b0;
    fab_beat            = 0;
    fab_head_seen       = 1'b0;
    last_transfer_cycle = -100;
    fabric_queue.delete();
    tag_clear();
    verdict_link_reset(link_now, status_delay);
    for (int i = 0; i < open_list.size(); i++)
      tag_state[xf_tag[open_list[i]]] = 0;
    open_list.delete();
  endtask

  task automatic link_reset_control();
    if (link_reset_left > 0) begin
      link_reset_left--;
      if (link_reset_left == 0) begin
        link_rst_n         = 1'b1;
        release_cycle      = cycle;
        reset_release_time = link_now;
      end
    end else if (link_reset_request > 0) begin
      link_reset_begin(link_reset_request);
      link_reset_request = 0;
    end
  endtask

  // ==========================================================================
  // Link monitor: reset, rx_active, credits
  // ==========================================================================
  task automatic monitor_link();
    int n;
    if (!link_rst_n) begin
      if (cycle > reset_assert_cycle &&
          {rx_active, alloc_ready, fab_valid, rx_header_credit, rx_line_credit} !== 6'd0)
        mismatch($sformatf("outputs not low in link reset: rx_active %0b alloc_ready %0b fab_valid %0b credits %0d/%0b",
                           rx_active, alloc_ready, fab_valid, rx_header_credit, rx_line_credit));
      return;
    end

    if ((^{rx_active, alloc_ready, fab_valid, rx_header_credit, rx_line_credit}) === 1'bx)
      mismatch("unknown value on a link control output");
    if (cycle < CYCLE_MAX)
      credit_log[cycle] = rx_header_credit;

    // rx_active
    if (rx_active && !previous_active) begin
      if (cycle - release_cycle <= SWEEP_CYCLES)
        mismatch($sformatf("rx_active rose %0d cycles after the link reset, before the sweep", cycle - release_cycle));
      if (!alloc_ready)
        mismatch("alloc_ready did not rise with rx_active");
      link_started     = 1'b1;
      header_credits   = HEADER_CREDITS;
      line_credits     = LINE_CREDITS;
      epoch_credits    = 0;
      active_rise_time = link_now;
      link_enable      = apb_enable;
      link_sparse      = apb_sparse;
      $display("cycle %0d: rx_active rose %0d cycles after the link reset", cycle, cycle - release_cycle);
    end
    if (!rx_active && previous_active)
      mismatch("rx_active fell without a link reset");
    if (!rx_active) begin
      if (alloc_ready)
        mismatch("alloc_ready high while rx_active is low");
      if (fab_valid)
        mismatch("fab_valid high while rx_active is low");
      if (release_cycle >= 0 && cycle - release_cycle > ACTIVE_LIMIT)
        finish_fail($sformatf("rx_active still low %0d cycles after the link reset", ACTIVE_LIMIT));
    end
    previous_active = rx_active;

    // credit returns
    if (rx_header_credit == 2'd3)
      mismatch("rx_header_credit is 3");
    if (rx_header_credit != 2'd0 || rx_line_credit) begin
      if (!link_started)
        mismatch($sformatf("credit returned while the link layer holds none (%0d header, %0b line)",
                           rx_header_credit, rx_line_credit));
      for (int k = 0; k < int'(rx_header_credit); k++) begin
        n = epoch_first + epoch_credits;
        if (n >= packet_count)
          mismatch("header credit returned for a packet never sent");
        else
          verdict_settle(n, link_now + SETTLE_CYCLES * link_period);
        epoch_credits++;
      end
      header_credits += int'(rx_header_credit);
      line_credits   += int'(rx_line_credit);
      if (header_credits > HEADER_CREDITS)
        mismatch($sformatf("header credits returned beyond those issued (%0d held)", header_credits));
      if (line_credits > LINE_CREDITS)
        mismatch($sformatf("line credits returned beyond those issued (%0d held)", line_credits));
    end
  endtask

  // ==========================================================================
  // Fabric monitor and scoreboard
  // ==========================================================================
  // A request checked during a register write, once the fabric has shown
  // which verdict it took
  function automatic void either_settle(int g, logic passed);
    logic [2:0] verdict;
    if (pk_other[g] == pk_verdict[g])
      return;
    verdict = passed ? ERR_NONE : ((pk_verdict[g] != ERR_NONE) ? pk_verdict[g] : pk_other[g]);
    verdict_revise(pk_number[g], verdict, pk_first[g]);
    class_total[pk_verdict[g]]--;
    class_total[verdict]++;
    pk_verdict[g] = verdict;
    pk_other[g]   = verdict;
    either_passed += int'(passed);
  endfunction

  task automatic check_beat(logic taken);
    int          g;
    int          found;
    int          beats;
    int          latency;
    logic        last_expected;
    logic [1:0]  keep_expected;
    logic [127:0] low_expected;
    logic [127:0] high_expected;

    // case packets whose outcome the specification leaves open
    while (fab_beat == 0 && fabric_queue.size() > 0 &&
           (pk_case[fabric_queue[0]] >= 0 || pk_other[fabric_queue[0]] != pk_verdict[fabric_queue[0]]) &&
           fab_header != pk_header[fabric_queue[0]]) begin
      g = fabric_queue.pop_front();
      either_settle(g, 1'b0);
    end
    if (fabric_queue.size() == 0) begin
      mismatch($sformatf("beat with no good packet outstanding, header %h", fab_header));
      return;
    end
    g = fabric_queue[0];
    if (pk_case[g] >= 0)
      pk_seen[g] = 1'b1;
    either_settle(g, 1'b1);

    // order and lost packets
    if (fab_header != pk_header[g]) begin
      found = -1;
      if (fab_beat == 0)
        for (int k = 1; k < fabric_queue.size() && found < 0; k++)
          if (pk_header[fabric_queue[k]] == fab_header)
            found = k;
      if (found < 0) begin
        mismatch($sformatf("fab_header %h, expected packet %0d header %h (beat %0d)",
                           fab_header, g, pk_header[g], fab_beat));
        return;
      end
      for (int k = 0; k < found; k++)
        mismatch($sformatf("good packet %0d (first slot cycle %0d, header %h) never reached the fabric",
                           fabric_queue[k], pk_cycle[fabric_queue[k]], pk_header[fabric_queue[k]]));
      for (int k = 0; k < found; k++)
        void'(fabric_queue.pop_front());
      fab_beat = 0;
      fab_head_seen = 1'b0;
      g = fabric_queue[0];
    end

    // latency
    if (!fab_head_seen) begin
      fab_head_seen = 1'b1;
      latency = cycle - pk_cycle[g];
      verdict_settle(pk_number[g], link_now);
      if (burst_mode && latency != pk_nominal[g])
        mismatch($sformatf("packet %0d opcode %h in a burst: header left after %0d cycles, expected %0d",
                           g, pk_first[g][7:0], latency, pk_nominal[g]));
      if (latency_mode) begin
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != pk_nominal[g])
          mismatch($sformatf("packet %0d opcode %h: header left after %0d cycles, expected %0d",
                             g, pk_first[g][7:0], latency, pk_nominal[g]));
      end
    end

    // beat contents
    beats         = fabric_beats(pk_data_slots[g]);
    last_expected = fab_beat == beats - 1;
    if (pk_data_slots[g] == 0)
      keep_expected = 2'b00;
    else if (2 * fab_beat + 1 < pk_data_slots[g])
      keep_expected = 2'b11;
    else
      keep_expected = 2'b01;
    if (fab_last != last_expected || fab_keep != keep_expected)
      mismatch($sformatf("packet %0d beat %0d: last %0b keep %b, expected %0b %b",
                         g, fab_beat, fab_last, fab_keep, last_expected, keep_expected));
    if (keep_expected[0]) begin
      low_expected = data_slot(g, 2 * fab_beat);
      if (fab_data[127:0] != low_expected)
        mismatch($sformatf("packet %0d beat %0d: data slot %0d is %h, expected %h",
                           g, fab_beat, 2 * fab_beat, fab_data[127:0], low_expected));
    end
    if (keep_expected[1]) begin
      high_expected = data_slot(g, 2 * fab_beat + 1);
      if (fab_data[255:128] != high_expected)
        mismatch($sformatf("packet %0d beat %0d: data slot %0d is %h, expected %h",
                           g, fab_beat, 2 * fab_beat + 1, fab_data[255:128], high_expected));
    end

    if (taken) begin
      fab_beat++;
      if (fab_beat >= beats) begin
        void'(fabric_queue.pop_front());
        fab_beat      = 0;
        fab_head_seen = 1'b0;
        passed_total++;
        pk_passed[g]  = 1'b1;
      end
    end
  endtask

  task automatic drive_fabric();
    logic ready;
    if (!link_rst_n) begin
      fab_ready = 1'b1;
      fab_hold  = 1'b0;
      return;
    end

    // outputs hold while stalled
    if (fab_hold) begin
      if (!fab_valid)
        mismatch("fab_valid fell before its beat was taken");
      else if (fab_header != held_header || fab_last != held_last || fab_keep != held_keep ||
               (held_keep[0] && fab_data[127:0] != held_data[127:0]) ||
               (held_keep[1] && fab_data[255:128] != held_data[255:128]))
        mismatch("fab outputs changed while the beat was stalled");
    end

    ready = 1'b1;
    if (fab_stop)
      ready = 1'b0;
    else if (fab_drop_permille > 0 && chance(fab_drop_permille))
      ready = 1'b0;
    fab_ready = ready;
    fab_hold  = fab_valid && !ready;
    if (fab_valid) begin
      held_header = fab_header;
      held_data   = fab_data;
      held_last   = fab_last;
      held_keep   = fab_keep;
      busy_cycles++;
      check_beat(ready);
    end
  endtask

  // ==========================================================================
  // Allocation driver
  // ==========================================================================
  function automatic logic allocation_due(int a);
    if (alloc_hold)
      return 1'b0;
    if (cycle < al_not_before[a])
      return 1'b0;
    if (al_after_packet[a] >= 0 &&
        (pk_number[al_after_packet[a]] < 0 || cycle < pk_cycle[al_after_packet[a]] + al_after_delay[a]))
      return 1'b0;
    if (al_after_alloc[a] >= 0 &&
        (!al_done[al_after_alloc[a]] || cycle < al_cycle[al_after_alloc[a]] + al_after_delay[a]))
      return 1'b0;
    return al_force[a] || response_resolved(int'(al_tag[a]));
  endfunction

  task automatic allocation_taken(int a);
    int x;
    al_done[a]          = 1'b1;
    al_cycle[a]         = cycle;
    last_transfer_cycle = cycle;
    tag_allocate(al_tag[a], al_bytes[a]);
    alloc_record(link_now);
    x = al_transfer[a];
    if (x >= 0) begin
      open_list.push_back(x);
      tag_state[xf_tag[x]] = 2;
      pending_allocations--;
    end
  endtask

  task automatic drive_allocation();
    int   a;
    logic present;
    present = 1'b0;
    a       = -1;
    if (link_rst_n && rx_active && link_started) begin
      if (cycle == last_transfer_cycle + 1 && alloc_ready)
        mismatch("alloc_ready high in the cycle after a transfer");
    end
    if (link_rst_n && alloc_queue.size() > 0) begin
      a       = alloc_queue[0];
      present = allocation_due(a);
    end
    if (present) begin
      alloc_valid = 1'b1;
      alloc_tag   = al_tag[a];
      alloc_bytes = 13'(al_bytes[a]);
      if (alloc_ready) begin
        void'(alloc_queue.pop_front());
        allocation_taken(a);
      end
    end else begin
      alloc_valid = 1'b0;
      alloc_tag   = 12'(random32());
      alloc_bytes = 13'(random32());
    end
  endtask

  // ==========================================================================
  // Link layer driver
  // ==========================================================================
  function automatic logic enable_uncertain();
    return link_now >= enable_uncertain_from;
  endfunction

  function automatic int nominal_latency(int g, int slot);
    if (pk_header_slots[g] == 2)
      return (slot == 0) ? 7 : 8;
    return (slot == 1 && flit_completions > 0) ? 8 : 7;
  endfunction

  // During a write of OPCODE_EN or CHECK_CTRL a header may be checked against
  // either value. The fabric tells the two apart only for a request that
  // passes under one of them, so any other difference waits for the write.
  function automatic logic either_hidden(int g);
    logic [2:0] now_class;
    logic [2:0] new_class;
    if (!write_pending)
      return 1'b0;
    now_class = packet_peek(pk_first[g], pk_second[g], link_enable, link_sparse);
    new_class = packet_peek(pk_first[g], pk_second[g], pending_enable, pending_sparse);
    if (now_class == new_class)
      return 1'b0;
    return is_response(pk_first[g][7:0]) || (now_class != ERR_NONE && new_class != ERR_NONE);
  endfunction

  function automatic logic can_start(int g, int slot);
    int a;
    int target;
    int lines;
    int verdict;
    if (pk_slot[g] >= 0 && pk_slot[g] != slot)
      return 1'b0;
    if (pk_ready_phase[g] >= 0 && alloc_ready != pk_ready_phase[g][0])
      return 1'b0;
    if (pk_after[g] >= 0) begin
      a = pk_after[g];
      if (!al_done[a])
        return 1'b0;
      if (cycle < al_cycle[a] + pk_delay[g])
        return 1'b0;
      if (pk_exact[g] && cycle > al_cycle[a] + pk_delay[g] && !pk_missed[g]) begin
        pk_missed[g] = 1'b1;
        mismatch($sformatf("bench placed packet %0d %0d cycles after its allocation, not %0d",
                           g, cycle - al_cycle[a], pk_delay[g]));
      end
    end
    if (pk_spacing[g] >= 0) begin
      target = last_first_cycle + pk_spacing[g];
      if (cycle < target)
        return 1'b0;
      if (cycle > target && !pk_missed[g]) begin
        pk_missed[g] = 1'b1;
        mismatch($sformatf("bench placed packet %0d %0d cycles after the previous one, not %0d",
                           g, cycle - last_first_cycle, pk_spacing[g]));
      end
    end
    lines = payload_lines(pk_data_slots[g]);
    if (header_credits < 1 || line_credits < lines) begin
      credit_wait_cycle = cycle;
      return 1'b0;
    end
    if (enable_uncertain() &&
        packet_peek(pk_first[g], pk_second[g], link_enable, link_sparse) !=
        packet_peek(pk_first[g], pk_second[g], enable_alt, sparse_alt))
      return 1'b0;
    if (either_hidden(g))
      return 1'b0;
    if (latency_mode) begin
      verdict = int'(packet_peek(pk_first[g], pk_second[g], link_enable, link_sparse));
      if (verdict == 0 && cycle + nominal_latency(g, slot) < egress_free)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic start_packet(int g, int slot);
    logic [2:0] verdict;
    logic [2:0] other;
    header_credits--;
    line_credits -= payload_lines(pk_data_slots[g]);
    if (packet_count >= PACKET_MAX - 1)
      finish_fail("bench verdict table full");
    other         = write_pending ? packet_peek(pk_first[g], pk_second[g], pending_enable, pending_sparse) : 3'd0;
    verdict       = packet_verdict(pk_first[g], pk_second[g], link_enable, link_sparse);
    pk_verdict[g] = verdict;
    pk_other[g]   = write_pending ? other : verdict;
    either_total += int'(pk_other[g] != verdict);
    pk_number[g]  = verdict_record(verdict, pk_first[g], link_now);
    class_total[verdict]++;
    pk_cycle[g]   = cycle;
    pk_nominal[g] = nominal_latency(g, slot);
    if (is_response(pk_first[g][7:0]))
      tag_last_response[pk_first[g][19:8]] = g;
    // Every header takes one cycle of the reader, passed or dropped, and a
    // passed one leaves no earlier than its nominal latency
    if (burst_mode) begin
      if (cycle + pk_nominal[g] > egress_free)
        egress_free = cycle + pk_nominal[g];
      pk_nominal[g] = egress_free - cycle;
      egress_free   = egress_free + ((verdict == ERR_NONE) ? fabric_beats(pk_data_slots[g]) : 1);
    end
    if (pk_case[g] >= 0 || pk_other[g] != verdict) begin
      fabric_queue.push_back(g);
    end else if (verdict == ERR_NONE) begin
      fabric_queue.push_back(g);
      if (latency_mode) begin
        if (cycle + pk_nominal[g] > egress_free)
          egress_free = cycle + pk_nominal[g];
        egress_free = egress_free + fabric_beats(pk_data_slots[g]);
      end
    end
    last_first_cycle = cycle;
    drv_current      = g;
    drv_index        = 0;
    drv_gap          = 0;
  endtask

  task automatic drive_link();
    logic [1:0]   valid;
    logic [255:0] data;
    int           g;
    logic         empty;

    valid            = 2'b00;
    data             = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
    flit_completions = 0;

    if (link_now >= enable_switch_time) begin
      link_enable        = enable_next;
      link_sparse        = sparse_next;
      write_pending      = 1'b0;
      enable_switch_time = NEVER;
      if (uncertain_end_pending) begin
        uncertain_end_pending = 1'b0;
        enable_uncertain_from = NEVER;
      end
    end
    if (link_hold && link_now >= hold_release_time) begin
      link_hold         = 1'b0;
      hold_release_time = NEVER;
    end

    if (!link_rst_n || !link_started) begin
      if (junk_inactive)
        valid = 2'(random32());
      rx_valid = valid;
      rx_data  = data;
      return;
    end

    for (int slot = 0; slot < 2; slot++) begin
      empty = 1'b0;
      if (drv_current < 0 && send_queue.size() > 0 && !link_hold) begin
        g = send_queue[0];
        if (head_seen != g) begin
          head_seen = g;
          packet_seal(g);
          head_gap  = (pk_gap_at[g] == 0) ? pk_gap_length[g] : 0;
        end
        if (head_gap > 0) begin
          head_gap--;
          empty = 1'b1;
        end else if (can_start(g, slot)) begin
          void'(send_queue.pop_front());
          start_packet(g, slot);
        end
      end
      if (!empty && drv_current >= 0) begin
        if (drv_gap > 0) begin
          drv_gap--;
        end else begin
          g = drv_current;
          valid[slot]            = 1'b1;
          data[128*slot +: 128]  = slot_value(g, drv_index);
          if (drv_index == pk_header_slots[g] - 1)
            flit_completions++;
          drv_index++;
          if (drv_index == packet_slots(g))
            drv_current = -1;
          else if (drv_index == pk_gap_at[g])
            drv_gap = pk_gap_length[g];
        end
      end
    end
    rx_valid = valid;
    rx_data  = data;

    if (cycle >= measure_from && cycle < measure_to) begin
      measure_slots  += valid[0] + valid[1];
      measure_cycles += 1;
    end
  endtask

  always @(negedge link_clk) begin
    link_now = $realtime;
    link_reset_control();
    monitor_link();
    drive_fabric();
    drive_allocation();
    drive_link();
    if (error_count > ERROR_LIMIT)
      finish_fail("too many mismatches");
  end

  // ==========================================================================
  // APB master and register model
  // ==========================================================================

  function automatic int apb_push(logic write, logic [11:0] address, logic [31:0] wdata, int kind);
    int id;
    id = rq_total;
    rq_total++;
    if (rq_total >= REQUEST_MAX) begin
      $display("bench APB request table full");
      $display("BENCH FAIL");
      $finish;
    end
    rq_write[id]   = write;
    rq_address[id] = address;
    rq_wdata[id]   = wdata;
    rq_rdata[id]   = 32'd0;
    rq_error[id]   = 1'b0;
    rq_done[id]    = 1'b0;
    rq_kind[id]    = kind;
    rq_clear[id]   = -1;
    apb_queue.push_back(id);
    return id;
  endfunction

  task automatic wait_request(int id);
    while (!rq_done[id])
      link_wait(1);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = apb_push(1'b0, address, 32'd0, KIND_PLAIN);
    wait_request(id);
    data = rq_rdata[id];
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    int id;
    id = apb_push(1'b1, address, data, KIND_PLAIN);
    wait_request(id);
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    for (int r = 0; r < 9; r++)
      apb_read(12'(4 * r), data);
  endtask

  // OPCODE_EN written with the link quiet, and released in the first link
  // cycle after the write completes
  task automatic write_enable(logic [6:0] value);
    int id;
    hold_link();
    id = apb_push(1'b1, REG_OPCODE_EN, {25'd0, value}, KIND_ENABLE);
    wait_request(id);
  endtask

  task automatic write_check(logic sparse);
    int id;
    hold_link();
    id = apb_push(1'b1, REG_CHECK_CTRL, (random32() & 32'hFFFF_FFFE) | 32'(sparse), KIND_ENABLE);
    wait_request(id);
  endtask

  // 1: pslverr must be high; 0: must be low; -1: either
  function automatic int link_error_expected(real first, real last);
    if (reset_assert_time < NEVER && first >= reset_assert_time + 2.0 * APB_PERIOD &&
        last <= reset_release_time)
      return 1;
    if (reset_assert_time < NEVER && last >= reset_assert_time &&
        first <= active_rise_time + 4.0 * APB_PERIOD)
      return -1;
    return 0;
  endfunction

  task automatic check_link_read(int id, logic [11:0] address);
    int   expected_error;
    real  first;
    real  last;
    logic [31:0] data;
    first = rq_start[id];
    last  = rq_end[id];
    data  = rq_rdata[id];
    expected_error = link_error_expected(first, last);
    if (expected_error >= 0 && rq_error[id] != expected_error[0])
      mismatch($sformatf("read of %h: pslverr %0b, expected %0d", address, rq_error[id], expected_error));
    if (rq_error[id]) begin
      if (data != 32'd0)
        mismatch($sformatf("failed read of %h returned %h", address, data));
      return;
    end
    if (reset_assert_time < NEVER && first < reset_assert_time && last >= reset_assert_time)
      return;
    if (!counter_allowed(address, data, first, last, SETTLE_CYCLES * link_period))
      mismatch($sformatf("read of %h returned %h: pass %0d..%0d drop %0d..%0d log %h..%h",
                         address, data, pass_at(count_settled(first)), pass_at(count_arrived(last)),
                         drop_at(count_settled(first)), drop_at(count_arrived(last)),
                         log_at(count_settled(first)), log_at(count_arrived(last))));
  endtask

  task automatic check_access(int id);
    logic [11:0] address;
    logic [31:0] data;
    int          state;
    address = rq_address[id] & 12'hFFC;
    data    = rq_rdata[id];
    if (rq_write[id]) begin
      case (address)
        REG_OPCODE_EN,
        REG_ERR_STATUS,
        REG_ERR_MASK,
        REG_CHECK_CTRL: begin
          if (rq_error[id])
            mismatch($sformatf("write of %h to %h: pslverr", rq_wdata[id], rq_address[id]));
        end
        default: begin
          if (!rq_error[id])
            mismatch($sformatf("write to read-only or unmapped %h: no pslverr", rq_address[id]));
        end
      endcase
      return;
    end
    case (address)
      REG_ID: begin
        if (rq_error[id] || data != ID_VALUE)
          mismatch($sformatf("ID read %h pslverr %0b", data, rq_error[id]));
      end
      REG_OPCODE_EN: begin
        if (rq_error[id] || data != {25'd0, apb_enable})
          mismatch($sformatf("OPCODE_EN read %h pslverr %0b, expected %h", data, rq_error[id], apb_enable));
      end
      REG_CHECK_CTRL: begin
        if (rq_error[id] || data != {31'd0, apb_sparse})
          mismatch($sformatf("CHECK_CTRL read %h pslverr %0b, expected %h", data, rq_error[id], apb_sparse));
      end
      REG_ERR_MASK: begin
        if (rq_error[id] || data != {25'd0, apb_mask})
          mismatch($sformatf("ERR_MASK read %h pslverr %0b, expected %h", data, rq_error[id], apb_mask));
      end
      REG_ERR_STATUS: begin
        if (rq_error[id] || data[31:7] != 25'd0)
          mismatch($sformatf("ERR_STATUS read %h pslverr %0b", data, rq_error[id]));
        for (int c = 1; c <= 7; c++) begin
          state = status_bit(c, rq_start[id], rq_end[id]);
          status_judged += (state >= 0);
          status_bits   += 1;
          if (state >= 0 && data[c-1] != state[0])
            mismatch($sformatf("ERR_STATUS bit %0d is %0b, expected %0d (read %h)", c - 1, data[c-1], state, data));
        end
      end
      REG_ERR_LOG,
      REG_PKT_PASS,
      REG_PKT_DROP,
      REG_ALLOC_COUNT: check_link_read(id, address);
      default: begin
        if (!rq_error[id] || data != 32'd0)
          mismatch($sformatf("read of unmapped %h: %h pslverr %0b", rq_address[id], data, rq_error[id]));
      end
    endcase
  endtask

  task automatic apb_start_next();
    int          id;
    logic [11:0] address;
    if (apb_queue.size() == 0)
      return;
    id          = apb_queue.pop_front();
    apb_current = id;
    address     = rq_address[id] & 12'hFFC;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = rq_write[id];
    apb_paddr   = rq_address[id];
    apb_pwdata  = rq_write[id] ? rq_wdata[id] : random32();
    rq_start[id] = apb_now - APB_PERIOD / 2.0;
    apb_phase   = PHASE_SETUP;
    if (rq_write[id] && address == REG_ERR_STATUS && rq_wdata[id][6:0] != 7'd0)
      rq_clear[id] = clear_open(rq_wdata[id][6:0], rq_start[id], 1'b0);
    if (rq_write[id] && address == REG_ERR_MASK)
      mask_known_from = NEVER;
    if (rq_write[id] && (address == REG_OPCODE_EN || address == REG_CHECK_CTRL)) begin
      write_pending  = 1'b1;
      pending_enable = (address == REG_OPCODE_EN) ? rq_wdata[id][6:0] : apb_enable;
      pending_sparse = (address == REG_CHECK_CTRL) ? rq_wdata[id][0] : apb_sparse;
    end
    if (cut_armed && id == cut_id) begin
      cut_cycle = 0;
      if (cut_offset == 0)
        apb_cut();
    end
  endtask

  task automatic apb_complete();
    int          id;
    logic [11:0] address;
    id          = apb_current;
    address     = rq_address[id] & 12'hFFC;
    rq_rdata[id] = apb_prdata;
    rq_error[id] = apb_pslverr;
    rq_end[id]   = apb_now + APB_PERIOD / 2.0;
    rq_waits[id] = apb_waits;
    if (cut_armed && id == cut_id)
      cut_armed = 1'b0;
    if (rq_kind[id] != KIND_CASE)
      check_access(id);
    if (rq_write[id]) begin
      if (address == REG_OPCODE_EN || address == REG_CHECK_CTRL) begin
        if (address == REG_OPCODE_EN)
          apb_enable = rq_wdata[id][6:0];
        else
          apb_sparse = rq_wdata[id][0];
        enable_next        = apb_enable;
        sparse_next        = apb_sparse;
        enable_switch_time = rq_end[id];
        if (rq_kind[id] == KIND_ENABLE)
          hold_release_time = rq_end[id];
        if (reset_assert_time < NEVER && reset_release_time < NEVER &&
            rq_start[id] >= reset_assert_time + 2.0 * APB_PERIOD && rq_start[id] < reset_release_time &&
            rq_end[id] > reset_release_time)
          mismatch($sformatf("%s write during the link reset did not complete at once",
                             (address == REG_OPCODE_EN) ? "OPCODE_EN" : "CHECK_CTRL"));
      end
      if (address == REG_ERR_MASK) begin
        apb_mask        = rq_wdata[id][6:0];
        mask_known_from = rq_end[id];
      end
      if (rq_clear[id] >= 0)
        clear_close(rq_clear[id], rq_end[id], -1.0);
    end
    if (apb_refresh_pending) begin
      apb_refresh_pending   = 1'b0;
      enable_next           = apb_enable;
      sparse_next           = apb_sparse;
      enable_switch_time    = rq_end[id];
      uncertain_end_pending = 1'b1;
    end
    rq_done[id] = 1'b1;
  endtask

  task automatic check_interrupt();
    real  first;
    int   state;
    logic mask_known;
    logic any_one;
    logic all_zero;
    first = apb_now - 2.5 * APB_PERIOD;
    if (first < irq_check_from)
      return;
    mask_known = mask_known_from <= first;
    any_one    = 1'b0;
    all_zero   = 1'b1;
    for (int c = 1; c <= 7; c++) begin
      if (!(mask_known && !apb_mask[c-1])) begin
        state = status_bit(c, first, apb_now);
        if (mask_known && state == 1)
          any_one = 1'b1;
        if (state != 0)
          all_zero = 1'b0;
      end
    end
    if (any_one || all_zero)
      irq_decided++;
    irq_checks++;
    if (any_one && !apb_irq)
      mismatch($sformatf("apb_irq low with a masked status bit set (mask %h)", apb_mask));
    if (all_zero && apb_irq)
      mismatch($sformatf("apb_irq high with no masked status bit set (mask %h)", apb_mask));
  endtask

  task automatic apb_reset_begin(int length);
    apb_presetn           = 1'b0;
    apb_reset_time        = apb_now;
    apb_reset_left        = length;
    apb_enable            = 7'h7F;
    apb_sparse            = 1'b0;
    apb_mask              = 7'h00;
    mask_known_from       = NEVER;
    irq_check_from        = NEVER;
    apb_reset_clear       = clear_open(7'h7F, apb_now, 1'b1);
    enable_alt            = 7'h7F;
    sparse_alt            = 1'b0;
    // a reset before the refresh of an earlier one keeps its start
    if (apb_now + length * APB_PERIOD - 40.0 * link_period < enable_uncertain_from)
      enable_uncertain_from = apb_now + length * APB_PERIOD - 40.0 * link_period;
    if (apb_phase != PHASE_IDLE)
      mismatch("bench reset the APB domain during an access");
    apb_phase = PHASE_IDLE;
  endtask

  // The reset is asserted at this falling edge and the access is dropped
  // unfinished, as by a master that is reset with the slave
  task automatic apb_cut();
    int id;
    id        = apb_current;
    cut_armed = 1'b0;
    cut_taken = 1'b1;
    if (apb_phase == PHASE_ACCESS)
      cut_place = apb_pready ? 3 : 2;
    else
      cut_place = (cut_cycle == 0) ? 0 : 1;
    rq_end[id] = apb_now;
    if (rq_clear[id] >= 0)
      clear_close(rq_clear[id], apb_now + APB_PERIOD, -1.0);
    apb_phase   = PHASE_IDLE;
    apb_current = -1;
    apb_reset_begin(cut_length);
    rq_done[id] = 1'b1;
  endtask

  task automatic apb_reset_end();
    apb_presetn         = 1'b1;
    clear_close(apb_reset_clear, apb_now + 3.0 * APB_PERIOD, apb_now + 2.0 * APB_PERIOD + 3.0 * link_period);
    mask_known_from     = apb_now;
    irq_check_from      = apb_now;
    apb_refresh_pending = 1'b1;
  endtask

  task automatic apb_reset_control();
    if (apb_reset_left > 0) begin
      apb_reset_left--;
      if (apb_reset_left == 0)
        apb_reset_end();
    end else if (apb_reset_request > 0 && apb_phase == PHASE_IDLE) begin
      apb_reset_begin(apb_reset_request);
      apb_reset_request = 0;
    end
  endtask

  always @(negedge apb_pclk) begin
    apb_now = $realtime;
    apb_reset_control();
    if (apb_presetn && cut_armed && cut_cycle >= 0) begin
      cut_cycle++;
      if (cut_cycle == cut_offset)
        apb_cut();
    end
    if (!apb_presetn) begin
      if (apb_now > apb_reset_time + APB_PERIOD / 2.0 && apb_pready !== 1'b0)
        mismatch("apb_pready not low in the APB reset");
      if (apb_now > apb_reset_time + APB_PERIOD / 2.0 && apb_irq !== 1'b0)
        mismatch("apb_irq not low in the APB reset");
      apb_psel    = apb_poke;
      apb_penable = apb_poke;
      apb_pwrite  = 1'b0;
      apb_paddr   = REG_PKT_PASS;
    end else begin
      if ((^{apb_pready, apb_irq}) === 1'bx)
        mismatch("unknown value on apb_pready or apb_irq");
      check_interrupt();
      case (apb_phase)
        PHASE_IDLE: begin
          if (apb_pready)
            mismatch("apb_pready high outside an access");
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          apb_paddr   = 12'(random32());
          apb_pwdata  = random32();
          apb_pwrite  = 1'(random32());
          if (apb_idle_left > 0)
            apb_idle_left--;
          else
            apb_start_next();
        end
        PHASE_SETUP: begin
          if (apb_pready)
            mismatch("apb_pready high in the first access cycle");
          apb_penable = 1'b1;
          apb_phase   = PHASE_ACCESS;
          apb_waits   = 0;
        end
        PHASE_ACCESS: begin
          if (apb_pready) begin
            apb_complete();
            apb_phase = PHASE_DONE;
          end else begin
            apb_waits++;
            if (apb_waits > APB_WAIT_LIMIT)
              finish_fail($sformatf("APB access to %h did not complete", apb_paddr));
          end
        end
        default: begin
          if (apb_pready)
            mismatch("apb_pready high for a second cycle");
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          apb_phase   = PHASE_IDLE;
          apb_start_next();
        end
      endcase
    end
  end

  // Register traffic beside the link: reads of every register, mask writes
  // and status clears, never OPCODE_EN writes
  task automatic apb_background(int write_permille);
    logic [31:0] data;
    int          choice;
    background_busy = 1'b1;
    while (!background_stop) begin
      choice = random_range(0, 99);
      if (chance(write_permille)) begin
        if (choice < 50)
          apb_write(REG_ERR_STATUS, random32());
        else
          apb_write(REG_ERR_MASK, random32());
      end else if (choice < 4) begin
        apb_read(12'(random_range(8, 1023) * 4), data);
      end else begin
        apb_read(12'(random_range(0, 7) * 4 + random_range(0, 3)), data);
      end
      background_reads++;
      link_wait(random_range(0, 40));
    end
    background_busy = 1'b0;
  endtask

  task automatic background_start(int write_permille);
    background_stop = 1'b0;
    fork
      apb_background(write_permille);
    join_none
  endtask

  task automatic background_end();
    background_stop = 1'b1;
    while (background_busy)
      link_wait(1);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic set_mix(int read, int write, int part, int atomic, int data, int ack, int atomic_response);
    mix[MIX_RD]         = read;
    mix[MIX_WR]         = write;
    mix[MIX_PART]       = part;
    mix[MIX_ATOMIC]     = atomic;
    mix[MIX_RSP_DATA]   = data;
    mix[MIX_RSP_ACK]    = ack;
    mix[MIX_RSP_ATOMIC] = atomic_response;
  endtask

  // Every response built for the tag's last transfer has been checked
  function automatic logic built_resolved(int tag);
    int g;
    g = tag_last_built[tag];
    if (g < 0)
      return 1'b1;
    if (pk_number[g] < 0)
      return 1'b0;
    return verdict_known(pk_number[g], link_now);
  endfunction

  function automatic int pick_free_tag();
    int bank;
    int row;
    int tag;
    for (int attempt = 0; attempt < 40; attempt++) begin
      bank = random_range(0, 15);
      if (bank_mask[bank]) begin
        row = random_range(0, tag_rows - 1);
        tag = random_range(0, 1) * 2048 + row * 16 + bank;
        if (tag_state[tag] == 0 && response_resolved(tag) && built_resolved(tag))
          return tag;
      end
    end
    return -1;
  endfunction

  // Half of the unknown-tag responses go to a tag whose transfer has just
  // closed, which only a freed entry can tell from an open one
  function automatic int pick_idle_tag();
    int bank;
    int tag;
    if (closed_tags.size() > 0 && chance(500)) begin
      tag = closed_tags[random_range(0, closed_tags.size() - 1)];
      if (tag_state[tag] == 0)
        return tag;
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      bank = random_range(0, 15);
      if (bank_mask[bank]) begin
        tag = random_range(0, 1) * 2048 + random_range(0, tag_rows - 1) * 16 + bank;
        if (tag_state[tag] == 0)
          return tag;
      end
    end
    return -1;
  endfunction

  // Next good response of an open transfer
  function automatic int transfer_response(int index, int kind);
    int         x;
    int         remaining;
    int         length;
    logic [7:0] opcode;
    int         g;
    x         = open_list[index];
    remaining = xf_bytes[x] - xf_next[x];
    if (kind == MIX_RSP_ATOMIC && remaining >= 4) begin
      opcode = OP_RSP_ATOMIC;
      length = 4;
      if (remaining >= 8 && chance(600))
        length = 8;
      if (remaining >= 16 && chance(500))
        length = 16;
    end else begin
      opcode = (kind == MIX_RSP_ACK) ? OP_RSP_ACK : OP_RSP_DATA;
      length = random_range(1, (remaining < 256) ? remaining : 256);
      if (chance(300))
        length = (remaining < 256) ? remaining : 256;
    end
    g = response(opcode, 12'(xf_tag[x]), xf_next[x], length);
    tag_last_built[xf_tag[x]] = g;
    xf_next[x] += length;
    if (xf_next[x] == xf_bytes[x]) begin
      tag_state[xf_tag[x]] = 0;
      open_list.delete(index);
      closed_tags.push_back(xf_tag[x]);
      if (closed_tags.size() > 16)
        void'(closed_tags.pop_front());
    end
    return g;
  endfunction

  function automatic int response_kind();
    int pick;
    pick = random_range(0, 2);
    return (pick == 0) ? MIX_RSP_DATA : ((pick == 1) ? MIX_RSP_ACK : MIX_RSP_ATOMIC);
  endfunction

  function automatic logic [7:0] response_opcode();
    int pick;
    pick = random_range(0, 2);
    return (pick == 0) ? OP_RSP_DATA : ((pick == 1) ? OP_RSP_ACK : OP_RSP_ATOMIC);
  endfunction

  function automatic int response_length(logic [7:0] opcode);
    if (opcode == OP_RSP_ATOMIC)
      return 4 << random_range(0, 2);
    return random_range(1, 256);
  endfunction

  // A packet that fails with the given class, or -1 when the tags allow none
  function automatic int error_packet(int verdict);
    int         index;
    int         x;
    int         tag;
    int         remaining;
    int         offset;
    int         length;
    logic [7:0] opcode;
    if (verdict <= 4 && !(verdict == 2 && open_list.size() > 0 && chance(300)))
      return request_error(verdict);
    if (verdict == 2) begin
      x      = open_list[random_range(0, open_list.size() - 1)];
      opcode = response_opcode();
      length = (opcode == OP_RSP_ATOMIC) ? bad_atomic_length() : bad_length(1, 256);
      return response(opcode, 12'(xf_tag[x]), xf_next[x], length);
    end
    if (verdict == 5 || open_list.size() == 0) begin
      tag = pick_idle_tag();
      if (tag < 0)
        return -1;
      opcode = response_opcode();
      return response(opcode, 12'(tag), random_range(0, 4095), response_length(opcode));
    end
    index     = random_range(0, open_list.size() - 1);
    x         = open_list[index];
    remaining = xf_bytes[x] - xf_next[x];
    opcode    = response_opcode();
    length    = response_length(opcode);
    if (verdict == 7 && remaining < 256) begin
      if (opcode == OP_RSP_ATOMIC && remaining >= 16)
        opcode = OP_RSP_DATA;
      length = (opcode == OP_RSP_ATOMIC) ? 16 : random_range(remaining + 1, 256);
      if (opcode != OP_RSP_ATOMIC && chance(500))
        length = remaining + 1;
      return response(opcode, 12'(xf_tag[x]), xf_next[x], length);
    end
    offset = chance(500) ? xf_next[x] + random_range(-2, 2) : random_range(0, 8191);
    if (offset == xf_next[x] || offset < 0)
      offset = xf_next[x] + 1;
    return response(opcode, 12'(xf_tag[x]), offset, length);
  endfunction

  function automatic int pick_kind();
    int total;
    int pick;
    total = 0;
    for (int k = 0; k < 7; k++)
      total += mix[k];
    pick = random_range(0, total - 1);
    for (int k = 0; k < 7; k++) begin
      if (pick < mix[k])
        return k;
      pick -= mix[k];
    end
    return MIX_WR;
  endfunction

  task automatic generate_packet();
    int g;
    int kind;
    int slots;
    g = -1;
    if (error_permille > 0 && chance(error_permille))
      g = error_packet(random_range(1, 7));
    if (g >= 0) begin
      generated_slots += packet_slots(g);
    end else begin
      kind = pick_kind();
      if (generated_beats * 2000 > beat_limit_permille * generated_slots)
        kind = chance(500) ? MIX_PART : MIX_ATOMIC;
      if (kind >= MIX_RSP_DATA && open_list.size() == 0)
        kind = MIX_WR;
      case (kind)
        MIX_RD:     g = read_request(random_range(1, 256));
        MIX_WR:     g = write_request(chance(300) ? 256 : random_range(1, 256));
        MIX_PART:   g = (sparse_permille > 0 && chance(sparse_permille)) ? sparse_write(random_range(2, 15))
                                                                        : partial_write(random_range(1, 16));
        MIX_ATOMIC: g = atomic_request(4 << random_range(0, 2));
        default:    g = transfer_response(random_range(0, open_list.size() - 1), kind);
      endcase
      generated_slots += packet_slots(g);
      generated_beats += fabric_beats(pk_data_slots[g]);
    end
    slots = packet_slots(g);
    if (gap_permille > 0 && chance(gap_permille)) begin
      pk_gap_at[g]     = random_range(0, slots - 1);
      pk_gap_length[g] = random_range(1, 3);
    end
    send(g);
  endtask

  task automatic supply_allocations();
    int tag;
    int x;
    int a;
    int g;
    if (open_list.size() + pending_allocations >= open_target || alloc_queue.size() >= 2)
      return;
    tag = pick_free_tag();
    if (tag < 0)
      return;
    x = xf_total;
    xf_total++;
    if (xf_total >= TRANSFER_MAX)
      finish_fail("bench transfer table full");
    xf_tag[x]   = tag;
    xf_bytes[x] = random_range(1, bytes_max);
    xf_next[x]  = 0;
    a = allocate(12'(tag), xf_bytes[x]);
    al_transfer[a] = x;
    pending_allocations++;
    tag_state[tag] = 1;

    // a first response right behind the allocation
    if (early_permille > 0 && chance(early_permille)) begin
      g = response(OP_RSP_ACK, 12'(tag), 0, (xf_bytes[x] < 256) ? xf_bytes[x] : random_range(1, 256));
      xf_next[x]  = int'(pk_first[g][28:20]);
      tag_last_built[tag] = g;
      pk_after[g] = a;
      pk_delay[g] = random_range(0, 3);
      send(g);
      if (xf_next[x] == xf_bytes[x]) begin
        x = -1;
        al_transfer[a] = -1;
        pending_allocations--;
        tag_state[tag] = 0;
      end
    end
  endtask

  // One generator process serves every run, so that its code is built once
  initial begin
    forever begin
      link_wait(1);
      if (cycle < traffic_until && !traffic_stop) begin
        supply_allocations();
        while (send_queue.size() < 8)
          generate_packet();
      end
    end
  end

  task automatic traffic_start(int cycles);
    traffic_until = cycle + cycles;
  endtask

  task automatic traffic(int cycles);
    traffic_start(cycles);
    while (cycle < traffic_until && !traffic_stop)
      link_wait(1);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    set_mix(3, 24, 14, 14, 30, 3, 12);
    error_permille      = 50;
    beat_limit_permille = 800;
    fab_drop_permille   = 30;
    open_target         = 32;
    bytes_max           = 2048;
    wait_active();
    background_start(100);
    measure_from = cycle + 400;
    measure_to   = cycle + 14000;
    traffic(14000);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  // Every header is paced so that the egress is free when it is due, tags of
  // neighbouring responses lie in different banks, and the fabric is always
  // ready, so each header must leave exactly 7 or 8 cycles after its first slot.
  int latency_tags [0:15];

  function automatic int latency_response(int bank, logic [7:0] opcode, int length);
    int g;
    g = response(opcode, 12'(latency_tags[bank]), latency_offset[bank], length);
    latency_offset[bank] += length;
    return g;
  endfunction

  task automatic run_latency();
    int         g;
    int         a;
    int         bank;
    int         kind;
    logic [7:0] opcode;
    int         length;

    latency_mode = 1'b1;
    wait_active();
    apb_write(REG_ERR_MASK, 32'h7F);

    // one transfer per bank, opened ahead
    for (int b = 0; b < 16; b++) begin
      latency_tags[b]   = 1024 + 16 * b + b + 2048 * (b % 2);
      latency_offset[b] = 0;
      a = allocate(12'(latency_tags[b]), 4096);
    end
    while (alloc_queue.size() > 0)
      link_wait(1);
    link_wait(20);

    // one-flit headers in either slot
    g = read_request(64);
    place(g, 0, -1);
    link_wait(20);
    g = read_request(64);
    place(g, 1, -1);
    link_wait(20);

    // two header-only packets in one flit, then a two-slot header in one flit
    for (int k = 0; k < 4; k++) begin
      g = read_request(16);
      pk_first[g][11:8] = 4'(k);
      place(g, 0, -1);
      g = latency_response(k + 4, OP_RSP_ACK, 16);
      place(g, 1, 0);
      link_wait(12);
      g = partial_write(8);
      place(g, 0, -1);
      link_wait(12);
    end

    // a header-only packet and a split two-slot header P in flit 0, P's
    // second slot and data in flit 1, then Q and R with one data slot each
    for (int k = 0; k < 4; k++) begin
      g = read_request(32);
      place(g, 0, -1);
      g = (k % 2 == 0) ? partial_write(4) : atomic_request(8);
      place(g, 1, 0);
      g = write_request(16);
      place(g, 0, 2);
      g = latency_response(k + 8, OP_RSP_ATOMIC, 16);
      place(g, 0, 1);
      link_wait(16);
    end

    // fab_ready low while the egress is idle: a packet's first beat is still
    // offered after 7 or 8 cycles, and held until the fabric takes it
    for (int k = 0; k < 4; k++) begin
      fab_stop = 1'b1;
      case (k)
        0:       place(read_request(16), 0, -1);
        1:       place(read_request(16), 1, -1);
        2:       place(write_request(48), 0, -1);
        default: place(partial_write(8), 1, -1);
      endcase
      for (int k2 = 0; k2 < 12 && !fab_valid; k2++)
        link_wait(1);
      if (!fab_valid)
        mismatch("no beat offered 12 cycles after a lone packet while fab_ready was low");
      link_wait(3);
      fab_stop = 1'b0;
      link_wait(12);
    end

    // back-to-back data packets
    for (int k = 0; k < 24; k++)
      send(write_request(16));
    link_wait(40);
    for (int k = 0; k < 16; k++)
      send(write_request(32));
    link_wait(40);
    for (int k = 0; k < 12; k++)
      send(write_request(48));
    link_wait(40);
    for (int k = 0; k < 6; k++)
      send(write_request(256));
    link_wait(60);
    for (int k = 0; k < 16; k++)
      send((k % 2 == 0) ? partial_write(16) : atomic_request(16));
    link_wait(40);
    for (int k = 0; k < 16; k++)
      send(latency_response(k, OP_RSP_DATA, 64));
    link_wait(40);

    // random packets, response banks in turn
    bank = 0;
    for (int k = 0; k < 400; k++) begin
      while (send_queue.size() > 8)
        link_wait(1);
      kind = random_range(0, 9);
      if (kind < 4) begin
        opcode = (kind == 0) ? OP_RSP_ACK : ((kind == 1) ? OP_RSP_ATOMIC : OP_RSP_DATA);
        length = (opcode == OP_RSP_ATOMIC) ? 16 : random_range(1, 96);
        if (latency_offset[bank] + length <= 4096)
          send(latency_response(bank, opcode, length));
        bank = (bank + 1) % 16;
      end else if (kind < 6) begin
        send(write_request(random_range(1, 256)));
      end else if (kind < 7) begin
        send(partial_write(random_range(1, 16)));
      end else if (kind < 8) begin
        send(atomic_request(4 << random_range(0, 2)));
      end else begin
        send(read_request(random_range(1, 256)));
      end
    end
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================
  // A header-only packet that fails with class 1 to 3, or passes with 0
  function automatic int header_only(int verdict);
    logic [47:0] address;
    address      = random_address();
    address[3:0] = 4'd0;
    case (verdict)
      1:       return unknown_packet(unknown_opcode(), 0);
      2:       return packet_new(OP_RD_REQ, random_tag(), chance(500) ? 0 : random_range(257, 511),
                                 address, 16'd0, 16'd0, 8'd0);
      3: begin
        address[3:0] = 4'(random_range(1, 15));
        return packet_new(OP_RD_REQ, random_tag(), random_range(1, 256), address, 16'd0, 16'd0, 8'd0);
      end
      default: return read_request(random_range(1, 256));
    endcase
  endfunction

  // Two header-only packets in one flit
  task automatic header_pair(int first_class, int second_class);
    place(header_only(first_class), 0, -1);
    place(header_only(second_class), 1, 0);
  endtask

  // One dropped packet alone in the block, then ERR_LOG
  task automatic lone_drop(int g);
    logic [31:0] data;
    send(g);
    while (pk_number[g] < 0 || !verdict_known(pk_number[g], link_now))
      link_wait(1);
    apb_read(REG_ERR_LOG, data);
  endtask

  // A one-slot header in slot 0 and the drop as the second header of the
  // flit, then ERR_LOG
  task automatic second_drop(int g);
    logic [31:0] data;
    place(header_only(0), 0, -1);
    place(g, 1, 0);
    while (pk_number[g] < 0 || !verdict_known(pk_number[g], link_now))
      link_wait(1);
    apb_read(REG_ERR_LOG, data);
  endtask

  int boundary_tags [0:31];
  int boundary_next [0:31];

  // Next response of an entry's transfer: the low bits of the expected bytes
  // first, then 256 bytes at a time, and a last step below 256 bytes, which
  // is sent one byte too long (class 7), exactly, and once more after the
  // close (class 5)
  task automatic boundary_step(int index, int bytes);
    int          remaining;
    int          length;
    logic [11:0] tag;
    tag       = 12'(boundary_tags[index]);
    remaining = bytes - boundary_next[index];
    if (remaining == 0)
      return;
    if (remaining < 256) begin
      send(response(OP_RSP_ACK, tag, boundary_next[index], remaining + 1));
      send(response(OP_RSP_ACK, tag, boundary_next[index], remaining));
      send(response(OP_RSP_ACK, tag, 0, 1));
      boundary_next[index] = bytes;
      return;
    end
    length = 256;
    if (boundary_next[index] == 0 && bytes % 256 != 0)
      length = bytes % 256;
    else if (boundary_next[index] == 0 || remaining == 256)
      length = 255;
    send(response(OP_RSP_ACK, tag, boundary_next[index], length));
    boundary_next[index] += length;
  endtask

  task automatic run_errors();
    logic [31:0] data;
    int          g;
    int          a;
    int          bytes;
    logic [11:0] tag;
    int          id;

    wait_active();

    // classes 1 to 4 in slot 0 and slot 1, classes 1 to 3 in lane 0 and lane 1
    for (int c = 1; c <= 4; c++) begin
      for (int k = 0; k < 3; k++) begin
        place(request_error(c), 0, -1);
        link_wait(6);
        g = request_error(c);
        pk_gap_at[g]     = 0;
        pk_gap_length[g] = 1;
        place(g, 1, -1);
        link_wait(6);
        if (c < 4) begin
          header_pair(c, 0);
          link_wait(4);
          header_pair(0, c);
          link_wait(4);
          header_pair(c, c);
          link_wait(4);
        end else begin
          place(header_only(0), 0, -1);
          place(request_error(4), 1, 0);
          link_wait(6);
        end
      end
      settle();
      read_all_registers();
    end

    // whole-packet drops with payload
    for (int k = 0; k < 6; k++) begin
      g = write_request(256);
      pk_first[g][35:32] = 4'(random_range(1, 15));
      send(g);
      send(write_request(random_range(1, 256)));
    end
    settle();
    read_all_registers();

    // classes 5 to 7 on responses, in both slots and lanes
    for (int k = 0; k < 8; k++) begin
      tag = 12'(1024 + 16 * k + (k % 16) + 2048 * (k % 2));
      a = allocate(tag, 96);
      while (alloc_queue.size() > 0)
        link_wait(1);
      place(response(OP_RSP_ACK, tag, 0, 16), 0, -1);
      place(response(OP_RSP_ACK, tag, 0, 16), 1, 0);
      place(response(OP_RSP_ACK, tag, 16, 16), 0, 1);
      place(response(OP_RSP_ACK, tag, 32, 80), 1, 0);
      place(response(OP_RSP_ACK, tag ^ 12'h800, 0, 16), 0, 1);
      place(response(OP_RSP_ACK, tag ^ 12'h800, 0, 16), 1, 0);
      place(response(OP_RSP_DATA, tag, 64, 32), 0, 1);
      place(response(OP_RSP_ACK, tag, 32, 80), 1, 1);
      place(response(OP_RSP_ATOMIC, tag, 32, 16), 0, 1);
      place(response(OP_RSP_DATA, tag, 48, 48), -1, 1);
      place(response(OP_RSP_ACK, tag, 0, 16), -1, 2);
      place(response(OP_RSP_ACK, tag, 16, 16), (k + 1) % 2, -1);
      link_wait(30);
    end
    settle();
    read_all_registers();

    // class 1 through OPCODE_EN
    write_enable(7'h5F);
    for (int k = 0; k < 4; k++) begin
      place(response(OP_RSP_ACK, 12'(1024 + k), 0, 16), k % 2, -1);
      send(read_request(16));
    end
    settle();
    read_all_registers();
    write_enable(7'h7F);

    // interrupt mask, one bit at a time, and clears
    for (int c = 0; c < 7; c++) begin
      apb_write(REG_ERR_MASK, 32'd1 << c);
      repeat (4) @(posedge apb_pclk);
      apb_read(REG_ERR_STATUS, data);
      apb_write(REG_ERR_STATUS, 32'd1 << c);
      repeat (4) @(posedge apb_pclk);
      apb_read(REG_ERR_STATUS, data);
    end
    apb_write(REG_ERR_MASK, 32'h7F);

    // drops of every class within one APB cycle
    for (int k = 0; k < 3; k++) begin
      tag = 12'(1024 + 16 * (20 + k) + k);
      a = allocate(tag, 64);
      while (alloc_queue.size() > 0)
        link_wait(1);
      header_pair(1, 2);
      place(header_only(3), 0, 1);
      place(response(OP_RSP_ACK, tag ^ 12'h800, 0, 16), 1, 0);
      place(response(OP_RSP_ACK, tag, 16, 16), 0, 1);
      place(response(OP_RSP_ACK, tag, 0, 80), 1, 0);
      place(request_error(4), 0, 1);
      settle();
      apb_read(REG_ERR_STATUS, data);
      apb_read(REG_ERR_LOG, data);
      apb_write(REG_ERR_STATUS, 32'h7F);
      repeat (4) @(posedge apb_pclk);
      apb_read(REG_ERR_STATUS, data);
    end

    // drops meeting a clear of their bit
    for (int k = 0; k < 14; k++) begin
      for (int j = 0; j < 60; j++)
        send(header_only(3));
      link_wait(10 + k);
      id = apb_push(1'b1, REG_ERR_STATUS, 32'h04, KIND_PLAIN);
      link_wait(random_range(0, 30));
      send_queue.delete();
      wait_request(id);
      settle();
      apb_read(REG_ERR_STATUS, data);
    end

    // classes 5 to 7 in every bank and both entries, each drop read back;
    // expected bytes of 0x55 and then 0xAA put each low entry bit at 0 and 1
    for (int b = 0; b < 16; b++) begin
      for (int entry = 0; entry < 2; entry++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          tag   = 12'(2048 * entry + 16 * (100 + b % 8) + b);
          bytes = (pattern == 0) ? 8'h55 : 8'hAA;
          a = allocate(tag, bytes);
          while (alloc_queue.size() > 0)
            link_wait(1);
          lone_drop(response(OP_RSP_ACK, tag, 1, 1));
          lone_drop(response(OP_RSP_ACK, tag, 0, bytes + 1));
          send(response(OP_RSP_ACK, tag, 0, bytes));
          lone_drop(response(OP_RSP_ACK, tag, 0, 1));
        end
        apb_read(REG_ERR_STATUS, data);
        apb_write(REG_ERR_STATUS, 32'h70);
      end
    end

    // exact overrun and close boundaries on both entries of every bank;
    // expected bytes of 0x555, 0xAAA and 0x1000 put every bit of the expected
    // bytes and of the next offset at 0 and at 1, and the two entries of each
    // row advance in turn, so that every row write carries the other entry
    for (int pattern = 0; pattern < 3; pattern++) begin
      bytes = (pattern == 0) ? 'h555 : ((pattern == 1) ? 'hAAA : 'h1000);
      for (int index = 0; index < 32; index++) begin
        boundary_tags[index] = 2048 * (index / 16) + 16 * (110 + pattern) + index % 16;
        boundary_next[index] = 0;
        a = allocate(12'(boundary_tags[index]), bytes);
      end
      while (alloc_queue.size() > 0)
        link_wait(1);
      for (int round = 0; round < 20; round++) begin
        for (int index = 0; index < 32; index++)
          boundary_step(index, bytes);
        while (send_queue.size() > 16)
          link_wait(1);
      end
    end
    settle();
    read_all_registers();

    // random traffic with many drops and register traffic beside it
    set_mix(6, 24, 14, 14, 28, 6, 8);
    error_permille      = 300;
    beat_limit_permille = 900;
    fab_drop_permille   = 100;
    open_target         = 16;
    bytes_max           = 512;
    background_start(200);
    traffic(3000);
    background_end();
    settle();

    // classes 5 to 7 as the second header of a flit in every bank, and
    // RSP_ATOMIC there at lengths 8, 4 and 16 closing a transfer of 28 bytes
    for (int b = 0; b < 16; b++) begin
      tag = 12'(16 * (120 + b % 4) + b);
      a = allocate(tag, 28);
      while (alloc_queue.size() > 0)
        link_wait(1);
      second_drop(response(OP_RSP_ACK, tag ^ 12'h800, 0, 16));
      second_drop(response(OP_RSP_ACK, tag, 0, 29));
      second_drop(response(OP_RSP_ACK, tag, 4, 4));
      place(header_only(0), 0, -1);
      place(response(OP_RSP_ATOMIC, tag, 0, 8), 1, 0);
      place(header_only(0), 0, -1);
      place(response(OP_RSP_ATOMIC, tag, 8, 4), 1, 0);
      place(header_only(0), 0, -1);
      place(response(OP_RSP_ATOMIC, tag, 12, 16), 1, 0);
      second_drop(response(OP_RSP_ATOMIC, tag, 28, 4));
    end
    settle();
    read_all_registers();

    // RSP_ATOMIC of illegal lengths in both lanes, each dropped with its one
    // data slot and followed by data packets
    for (int k = 0; k < 10; k++) begin
      bytes = (k == 0) ? 0 : ((k == 1) ? 5 : ((k == 2) ? 10 : ((k == 3) ? 12 :
              ((k == 4) ? 17 : ((k == 5) ? 32 : ((k == 6) ? 100 : ((k == 7) ? 255 :
              ((k == 8) ? 256 : 511))))))));
      tag = 12'(16 * 124 + k);
      lone_drop(response(OP_RSP_ATOMIC, tag, 0, bytes));
      send(write_request(48));
      second_drop(response(OP_RSP_ATOMIC, tag, 0, bytes));
      send(write_request(80));
      send(partial_write(16));
      settle();
    end
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: conflict
  // ==========================================================================
  int stream_tags   [0:15];
  int stream_offset [0:15];

  // A response to the bank's open transfer that passes, or fails with class 6
  function automatic int stream_response(int bank, logic pass);
    int g;
    if (!pass)
      return response(OP_RSP_ACK, 12'(stream_tags[bank]), 4000, 16);
    g = response(OP_RSP_ACK, 12'(stream_tags[bank]), stream_offset[bank], 16);
    stream_offset[bank] += 16;
    return g;
  endfunction

  // Header credits in the k-th cycle after a run of two-header flits reaches
  // CHK after an idle queue. A pair issues while at most two places of the
  // four-entry register head are reserved, which holds for the first two
  // pairs, and the queue then drains one header a cycle.
  function automatic int pair_return(int flits, int k);
    int pairs;
    pairs = (flits < 2) ? flits : 2;
    if (k < 0)
      return 0;
    if (k < pairs)
      return 2;
    if (k < pairs + 2 * (flits - pairs))
      return 1;
    return 0;
  endfunction

  task automatic check_returns(string name, int start, int flits);
    int expected;
    for (int c = start; c < start + 2 * flits + 12; c++) begin
      expected = pair_return(flits, c - start - 4);
      if (int'(credit_log[c]) != expected)
        mismatch($sformatf("%s from cycle %0d: %0d header credits in cycle %0d, expected %0d",
                           name, start, credit_log[c], c, expected));
    end
  endtask

  // Two-response flits back to back, in different banks, after an idle queue
  task automatic pair_burst(int flits, int pass_permille);
    int g;
    int first;
    drain(2000);
    link_wait(10);
    burst_mode  = 1'b1;
    egress_free = 0;
    for (int k = 0; k < flits; k++) begin
      g = stream_response((2 * k) % 16, chance(pass_permille));
      if (k == 0)
        first = g;
      place(g, 0, (k == 0) ? -1 : 1);
      g = stream_response((2 * k + 1) % 16, chance(pass_permille));
      place(g, 1, 0);
    end
    drain(2000);
    link_wait(10);
    burst_mode = 1'b0;
    check_returns($sformatf("burst of %0d two-header flits", flits), pk_cycle[first], flits);
  endtask

  // One header a cycle, as one two-header flit every other cycle or one
  // header a flit in alternate slots. The link layer never waits for header
  // credits. A lone header issues as it reaches CHK, so its credit returns 4
  // cycles after its flit. The second header of a pair may return one cycle
  // later, because the pair rule of the register head counts the places
  // reserved at the start of the cycle before.
  task automatic paced_stream(int count, int per_flit, int pass_permille);
    int g;
    int first;
    int start;
    int arrived;
    int settled;
    int returned;
    int late;
    int due [0:1023];
    drain(2000);
    link_wait(10);
    burst_mode  = 1'b1;
    egress_free = 0;
    late        = (per_flit == 2) ? 1 : 0;
    for (int c = 0; c < 1024; c++)
      due[c] = 0;
    for (int k = 0; k < count; k++) begin
      if (per_flit == 2) begin
        g = stream_response((2 * k) % 16, chance(pass_permille));
        place(g, 0, (k == 0) ? -1 : 2);
        if (k == 0)
          first = g;
        g = stream_response((2 * k + 1) % 16, chance(pass_permille));
        place(g, 1, 0);
      end else begin
        g = stream_response(k % 16, chance(pass_permille));
        place(g, k % 2, (k == 0) ? -1 : 1);
        if (k == 0)
          first = g;
      end
      if (send_queue.size() > 8)
        link_wait(1);
    end
    drain(4000);
    link_wait(10);
    burst_mode = 1'b0;
    start      = pk_cycle[first];
    if (credit_wait_cycle >= start)
      mismatch($sformatf("stream of one header a cycle (%0d a flit) waited for header credits in cycle %0d",
                         per_flit, credit_wait_cycle));

    // credits returned by each cycle against the headers that reached CHK
    for (int g2 = first; g2 < pk_total; g2++)
      if (pk_cycle[g2] - start < 1024)
        due[pk_cycle[g2] - start]++;
    arrived  = 0;
    settled  = 0;
    returned = 0;
    for (int c = 0; c < 1024 && start + c < cycle; c++) begin
      returned += int'(credit_log[start + c]);
      if (c >= 4)
        arrived += due[c - 4];
      if (c >= 4 + late)
        settled += due[c - 4 - late];
      if (returned > arrived || returned < settled)
        mismatch($sformatf("stream of one header a cycle (%0d a flit): %0d header credits by cycle %0d, expected %0d to %0d",
                           per_flit, returned, start + c, settled, arrived));
    end
  endtask

  task automatic run_conflict();
    int          g;
    int          a;
    int          bank;
    int          pair_start;
    int          pair_first;
    int          pair_passed;
    logic [11:0] tag;

    wait_active();
    apb_write(REG_ERR_MASK, 32'h7F);

    // 16 headers in one bank, two a flit
    for (int k = 0; k < 16; k++)
      a = allocate(12'(1024 + 5 + 16 * k), 64);
    while (alloc_queue.size() > 0)
      link_wait(1);
    for (int k = 0; k < 16; k++) begin
      g = response(OP_RSP_ACK, 12'(1024 + 5 + 16 * k), 0, 64);
      if (k == 0)
        place(g, 0, -1);
      else if (k % 2 == 1)
        place(g, 1, 0);
      else
        place(g, 0, 1);
    end
    link_wait(60);

    // 16 data responses in one bank, back to back
    for (int k = 0; k < 16; k++)
      a = allocate(12'(1024 + 9 + 16 * k + 2048), 32);
    while (alloc_queue.size() > 0)
      link_wait(1);
    for (int k = 0; k < 16; k++)
      send(response(OP_RSP_DATA, 12'(1024 + 9 + 16 * k + 2048), 0, 32));
    link_wait(60);

    // responses to one tag spaced one, two and three cycles, and two in one flit
    for (int spacing = 0; spacing <= 3; spacing++) begin
      tag = 12'(1024 + 16 * spacing + 3);
      a = allocate(tag, 128);
      while (alloc_queue.size() > 0)
        link_wait(1);
      for (int k = 0; k < 8; k++) begin
        g = response(OP_RSP_ACK, tag, 16 * k, 16);
        if (k == 0)
          place(g, 0, -1);
        else if (spacing > 0)
          place(g, -1, spacing);
        else if (k % 2 == 1)
          place(g, 1, 0);
        else
          place(g, 0, 1);
      end
      link_wait(30);
    end

    // one tag, one flit: first fails, second passes, and the reverse
    for (int k = 0; k < 4; k++) begin
      tag = 12'(1024 + 16 * (8 + k) + 7);
      a = allocate(tag, 64);
      while (alloc_queue.size() > 0)
        link_wait(1);
      g = response(OP_RSP_ACK, tag, 16, 16);
      place(g, 0, -1);
      g = response(OP_RSP_ACK, tag, 0, 32);
      place(g, 1, 0);
      g = response(OP_RSP_ACK, tag, 32, 16);
      place(g, 0, 1);
      g = response(OP_RSP_ACK, tag, 0, 16);
      place(g, 1, 0);
      g = response(OP_RSP_DATA, tag, 48, 16);
      place(g, 0, k % 3 + 1);
      g = response(OP_RSP_ACK, tag, 48, 16);
      place(g, -1, 1);
      link_wait(30);
    end

    // two-response flits in different banks: short bursts after an idle
    // queue, one header a cycle in two shapes, then a long run two a flit
    for (int b = 0; b < 16; b++) begin
      a = allocate(12'(2048 + 16 * (60 + b) + b), 4096);
      stream_tags[b]   = 16 * (80 + b) + b;
      stream_offset[b] = 0;
      a = allocate(12'(stream_tags[b]), 4096);
    end
    while (alloc_queue.size() > 0)
      link_wait(1);
    link_wait(10);
    for (int flits = 1; flits <= 8; flits++)
      pair_burst(flits, (flits % 2 == 1) ? 1000 : 500);
    pair_burst(3, 0);
    paced_stream(200, 2, 250);
    paced_stream(200, 1, 250);

    // Every flit is offered two headers against a drain of one a cycle, so
    // the link layer waits for header credits once the first two pairs have
    // issued. The first measurement expected 640 cycles from a text of the
    // pair rule that claimed two headers a cycle sustained.
    drain(2000);
    link_wait(10);
    burst_mode  = 1'b1;
    egress_free = 0;
    pair_start  = cycle;
    pair_first  = -1;
    pair_passed = passed_total;
    for (int k = 0; k < 320; k++) begin
      bank = k % 16;
      g = response(OP_RSP_ACK, 12'(2048 + 16 * (60 + bank) + bank), 128 * (k / 16), 128);
      if (k == 0)
        pair_first = g;
      send(g);
      for (int j = 1; j < 4; j++) begin
        bank = (k + 5 * j) % 16;
        g = response(OP_RSP_ACK, 12'(2048 + 16 * (60 + bank) + bank), 4000, 16);
        send(g);
      end
      if (send_queue.size() > 16)
        link_wait(1);
    end
    drain(4000);
    link_wait(10);
    burst_mode = 1'b0;
    if (pk_cycle[pair_first] != pair_start)
      mismatch($sformatf("two-lane stream started in cycle %0d, not %0d", pk_cycle[pair_first], pair_start));
    check_returns("two-lane stream of 1,280 headers", pk_cycle[pair_first], 640);
    if (passed_total - pair_passed != 320)
      mismatch($sformatf("two-lane stream passed %0d packets, not 320", passed_total - pair_passed));
    $display("two-lane stream: 1,280 headers in %0d cycles", last_first_cycle - pair_start + 1);
    link_wait(60);

    // random responses crowded into two banks
    set_mix(4, 10, 6, 6, 40, 20, 14);
    bank_mask           = 16'h0011;
    tag_rows            = 4;
    error_permille      = 80;
    beat_limit_permille = 900;
    fab_drop_permille   = 50;
    open_target         = 12;
    bytes_max           = 256;
    early_permille      = 200;
    background_start(0);
    traffic(3000);
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================
  // The cases of the tag ordering models, typed in from the project's list.
  // An allocation's cycle C is its transfer at the end of cycle C-1, and a
  // response's C puts its first slot on rx_data in cycle C-3; equal C puts two
  // responses in one flit. Each case runs alone on fresh rows of banks 5 and
  // 6. Where a response arrives before an allocation of its tag, Interface
  // Section 6 lets it see either entry, so the case is judged against every
  // outcome that the choices allow: which responses reach the fabric, the
  // PKT_PASS and PKT_DROP steps, ERR_LOG and ERR_STATUS.
  localparam int CASE_MAX  = 24;
  localparam int EVENT_MAX = 128;

  string       cs_name  [CASE_MAX];
  int          cs_first [CASE_MAX];
  int          cs_count [CASE_MAX];
  int          cs_total;
  logic        ev_alloc  [EVENT_MAX];
  int          ev_cycle  [EVENT_MAX];
  logic [11:0] ev_tag    [EVENT_MAX];
  int          ev_value  [EVENT_MAX];   // bytes, or offset of a response
  int          ev_length [EVENT_MAX];
  int          ev_class  [EVENT_MAX];
  int          ev_id     [EVENT_MAX];   // allocation or packet once scheduled
  int          ev_total;

  task automatic case_begin(string name);
    cs_name[cs_total]  = name;
    cs_first[cs_total] = ev_total;
  endtask

  task automatic case_end();
    cs_count[cs_total] = ev_total - cs_first[cs_total];
    cs_total++;
  endtask

  task automatic case_alloc(int when, logic [11:0] tag, int bytes);
    ev_alloc[ev_total]  = 1'b1;
    ev_cycle[ev_total]  = when - 1;
    ev_tag[ev_total]    = tag;
    ev_value[ev_total]  = bytes;
    ev_length[ev_total] = 0;
    ev_class[ev_total]  = 0;
    ev_total++;
  endtask

  task automatic case_response(int when, logic [11:0] tag, int offset, int length, int verdict);
    ev_alloc[ev_total]  = 1'b0;
    ev_cycle[ev_total]  = when - 3;
    ev_tag[ev_total]    = tag;
    ev_value[ev_total]  = offset;
    ev_length[ev_total] = length;
    ev_class[ev_total]  = verdict;
    ev_total++;
  endtask

  // protocol_zero_bytes is left out: an allocation of 0 bytes is outside the
  // port's range of 1 to 4,096.
  task automatic load_cases();
    cs_total = 0;
    ev_total = 0;
    case_begin("protocol_unmasked_allocation");
    case_alloc(0, 12'h005, 256);
    case_alloc(2, 12'h805, 256);
    case_response(5, 12'h005, 0, 128, 0);
    case_response(6, 12'h805, 0, 256, 0);
    case_response(7, 12'h005, 128, 128, 0);
    case_end();
    case_begin("protocol_request_before_transfer");
    case_response(0, 12'h805, 0, 128, 5);
    case_alloc(1, 12'h805, 384);
    case_response(4, 12'h805, 128, 256, 6);
    case_end();
    case_begin("protocol_restart_in_flight");
    case_alloc(0, 12'h006, 256);
    case_alloc(2, 12'h006, 256);
    case_response(5, 12'h006, 0, 128, 0);
    case_response(8, 12'h006, 0, 128, 6);
    case_response(11, 12'h006, 128, 128, 0);
    case_end();
    case_begin("pipeline_no_forwarding_same_tag");
    case_alloc(0, 12'h005, 256);
    case_response(2, 12'h005, 0, 256, 0);
    case_response(3, 12'h005, 0, 128, 5);
    case_end();
    case_begin("pipeline_no_forwarding_repeat");
    case_alloc(0, 12'h005, 256);
    case_response(2, 12'h005, 0, 128, 0);
    case_response(3, 12'h005, 0, 128, 6);
    case_end();
    case_begin("pipeline_no_forwarding_other_entry");
    case_alloc(0, 12'h805, 256);
    case_response(2, 12'h805, 0, 128, 0);
    case_response(3, 12'h005, 0, 128, 5);
    case_end();
    case_begin("pipeline_no_forwarding_second_bank");
    case_alloc(0, 12'h005, 128);
    case_alloc(2, 12'h006, 128);
    case_response(4, 12'h006, 0, 128, 0);
    case_response(5, 12'h006, 0, 128, 5);
    case_end();
    case_begin("pipeline_forward_entry_same_tag");
    case_alloc(0, 12'h005, 256);
    case_response(2, 12'h005, 0, 128, 0);
    case_response(3, 12'h005, 128, 128, 0);
    case_end();
    case_begin("pipeline_forward_entry_then_entry_1");
    case_alloc(0, 12'h005, 256);
    case_response(2, 12'h005, 0, 256, 0);
    case_response(3, 12'h805, 0, 128, 5);
    case_end();
    case_begin("pipeline_forward_entry_then_entry_0");
    case_alloc(0, 12'h805, 256);
    case_response(2, 12'h805, 0, 256, 0);
    case_response(3, 12'h005, 0, 128, 5);
    case_end();
    case_begin("pipeline_no_hold_read_before_write");
    case_alloc(0, 12'h005, 128);
    case_response(1, 12'h005, 0, 256, 7);
    case_end();
    case_begin("pipeline_no_hold_two_lanes");
    case_response(0, 12'h005, 0, 256, 5);
    case_alloc(0, 12'h006, 128);
    case_response(1, 12'h005, 0, 128, 5);
    case_response(1, 12'h006, 0, 128, 0);
    case_end();
    case_begin("pipeline_no_hold_starved");
    case_alloc(0, 12'h005, 128);
    case_response(1, 12'h005, 0, 256, 7);
    case_response(2, 12'h005, 0, 128, 0);
    case_end();
    case_begin("pipeline_tag_hold_alloc_at_read");
    case_alloc(0, 12'h805, 128);
    case_response(1, 12'h005, 0, 256, 5);
    case_end();
    case_begin("pipeline_tag_hold_starved_reads");
    case_alloc(0, 12'h805, 128);
    case_response(1, 12'h005, 0, 256, 5);
    case_response(2, 12'h005, 128, 128, 5);
    case_end();
    case_begin("pipeline_tag_hold_starved_write");
    case_alloc(0, 12'h005, 256);
    case_alloc(2, 12'h805, 128);
    case_response(3, 12'h005, 0, 256, 0);
    case_end();
  endtask

  // Outcome of a case under one choice of entry for each response that
  // arrived before an allocation of its tag: bit j of choice gives the j-th
  // such response the entry of that later allocation. Entries are kept per
  // event index of the tag's first event in the case.
  int alt_verdict [EVENT_MAX];
  int order [$];

  function automatic int event_time(int e);
    return ev_alloc[e] ? al_cycle[ev_id[e]] : pk_cycle[ev_id[e]];
  endfunction

  function automatic int later_allocation(int k, int e);
    int f;
    for (int j = 0; j < cs_count[k]; j++) begin
      f = cs_first[k] + j;
      if (ev_alloc[f] && ev_tag[f] == ev_tag[e] && event_time(f) > event_time(e))
        return f;
    end
    return -1;
  endfunction

  task automatic case_outcome(int k, int choice, output logic defined);
    int   first;
    int   count;
    int   e;
    int   f;
    int   owner;
    int   later;
    int   choices;
    logic open_entry     [EVENT_MAX];
    int   expected       [EVENT_MAX];
    int   next           [EVENT_MAX];
    int   pending_alloc  [EVENT_MAX];
    int   pending_next   [EVENT_MAX];

    first = cs_first[k];
    count = cs_count[k];

    // events by cycle, an allocation ahead of a response in its cycle
    order.delete();
    for (int i = 0; i < count; i++) begin
      e = first + i;
      f = 0;
      while (f < order.size() &&
             (event_time(order[f]) < event_time(e) ||
              (event_time(order[f]) == event_time(e) && !(ev_alloc[e] && !ev_alloc[order[f]]))))
        f++;
      order.insert(f, e);
      open_entry[e]    = 1'b0;
      expected[e]      = 0;
      next[e]          = 0;
      pending_alloc[e] = -1;
      pending_next[e]  = 0;
    end

    choices = 0;
    for (int i = 0; i < order.size(); i++) begin
      e     = order[i];
      owner = first;
      while (ev_tag[owner] != ev_tag[e])
        owner++;
      if (ev_alloc[e]) begin
        open_entry[owner] = 1'b1;
        expected[owner]   = ev_value[e];
        next[owner]       = 0;
        if (pending_alloc[owner] == e) begin
          next[owner] = pending_next[owner];
          if (next[owner] == expected[owner])
            open_entry[owner] = 1'b0;
        end
      end else begin
        later = later_allocation(k, e);
        if (later >= 0 && choice[choices]) begin
          if (ev_value[e] != 0) begin
            alt_verdict[e] = 6;
          end else if (ev_length[e] > ev_value[later]) begin
            alt_verdict[e] = 7;
          end else begin
            alt_verdict[e]       = 0;
            pending_alloc[owner] = later;
            pending_next[owner]  = ev_length[e];
          end
        end else if (!open_entry[owner]) begin
          alt_verdict[e] = 5;
        end else if (ev_value[e] != next[owner]) begin
          alt_verdict[e] = 6;
        end else if (ev_value[e] + ev_length[e] > expected[owner]) begin
          alt_verdict[e] = 7;
        end else begin
          alt_verdict[e] = 0;
          next[owner]    = ev_value[e] + ev_length[e];
          if (next[owner] == expected[owner])
            open_entry[owner] = 1'b0;
        end
        if (later >= 0)
          choices++;
      end
    end
    defined = choice < (1 << choices);
  endtask

  task automatic run_case(int k, int row);
    int          first;
    int          count;
    int          e;
    int          previous;
    int          gap;
    int          g;
    int          a;
    int          f;
    logic [11:0] tag;
    logic [31:0] pass_before;
    logic [31:0] drop_before;
    logic [31:0] log_before;
    logic [31:0] pass_after_case;
    logic [31:0] drop_after_case;
    logic [31:0] log_after_case;
    logic [31:0] status_after;
    int          id;
    logic        defined;
    logic        match;
    logic        file_match;
    logic        fits;
    logic        listed;
    int          latest;
    int          passes;
    int          drops;
    logic [31:0] last_log;
    logic [6:0]  classes;

    first = cs_first[k];
    count = cs_count[k];

    // quiet block and clean status
    drain(20000);
    apb_write(REG_ERR_STATUS, 32'h7F);
    id = apb_push(1'b0, REG_PKT_PASS, 32'd0, KIND_CASE);
    wait_request(id);
    pass_before = rq_rdata[id];
    id = apb_push(1'b0, REG_PKT_DROP, 32'd0, KIND_CASE);
    wait_request(id);
    drop_before = rq_rdata[id];
    id = apb_push(1'b0, REG_ERR_LOG, 32'd0, KIND_CASE);
    wait_request(id);
    log_before = rq_rdata[id];

    // schedule each event against the one before it, in port cycles
    order.delete();
    for (int i = 0; i < count; i++) begin
      e = first + i;
      f = 0;
      while (f < order.size() && ev_cycle[order[f]] <= ev_cycle[e])
        f++;
      order.insert(f, e);
    end
    previous = -1;
    for (int i = 0; i < order.size(); i++) begin
      e   = order[i];
      tag = ev_tag[e] | 12'(row << 4);
      gap = (previous >= 0) ? ev_cycle[e] - ev_cycle[previous] : 0;
      if (ev_alloc[e]) begin
        a = alloc_new(tag, ev_value[e]);
        al_force[a] = 1'b1;
        if (previous >= 0 && ev_alloc[previous])
          al_after_alloc[a] = ev_id[previous];
        else if (previous >= 0)
          al_after_packet[a] = ev_id[previous];
        al_after_delay[a] = gap;
        alloc_queue.push_back(a);
        ev_id[e] = a;
      end else begin
        g = response(OP_RSP_ACK, tag, ev_value[e], ev_length[e]);
        pk_case[g] = k;
        if (previous < 0) begin
          // alloc_ready alternates while the port is idle, so start on the
          // phase that finds it high in the cycle of the first allocation
          for (int j = order.size() - 1; j > i; j--)
            if (ev_alloc[order[j]])
              pk_ready_phase[g] = ((ev_cycle[order[j]] - ev_cycle[e]) % 2 == 0) ? 1 : 0;
          place(g, 0, -1);
        end else if (ev_alloc[previous]) begin
          pk_after[g] = ev_id[previous];
          pk_delay[g] = gap;
          pk_exact[g] = 1'b1;
          place(g, -1, -1);
        end else if (gap == 0) begin
          place(g, 1, 0);
        end else begin
          place(g, -1, gap);
        end
        ev_id[e] = g;
      end
      previous = e;
    end

    // wait until every header is checked and whatever passed has left
    while (send_queue.size() > 0 || drv_current >= 0 || alloc_queue.size() > 0 ||
           header_credits != HEADER_CREDITS)
      link_wait(1);
    link_wait(40);
    while (fabric_queue.size() > 0 && pk_case[fabric_queue[0]] >= 0)
      void'(fabric_queue.pop_front());
    repeat (STATUS_CYCLES + 4) @(posedge apb_pclk);

    id = apb_push(1'b0, REG_PKT_PASS, 32'd0, KIND_CASE);
    wait_request(id);
    pass_after_case = rq_rdata[id];
    id = apb_push(1'b0, REG_PKT_DROP, 32'd0, KIND_CASE);
    wait_request(id);
    drop_after_case = rq_rdata[id];
    id = apb_push(1'b0, REG_ERR_LOG, 32'd0, KIND_CASE);
    wait_request(id);
    log_after_case = rq_rdata[id];
    id = apb_push(1'b0, REG_ERR_STATUS, 32'd0, KIND_CASE);
    wait_request(id);
    status_after = rq_rdata[id];

    // every outcome the choices allow
    match      = 1'b0;
    file_match = 1'b0;
    for (int choice = 0; choice < 8; choice++) begin
      case_outcome(k, choice, defined);
      if (defined) begin
        fits     = 1'b1;
        listed   = 1'b1;
        passes   = 0;
        drops    = 0;
        last_log = log_before;
        latest   = -1;
        classes  = 7'd0;
        for (int i = 0; i < count; i++) begin
          e = first + i;
          if (!ev_alloc[e]) begin
            if (alt_verdict[e] != ev_class[e])
              listed = 1'b0;
            if ((alt_verdict[e] == 0) != pk_seen[ev_id[e]])
              fits = 1'b0;
            if (alt_verdict[e] == 0) begin
              passes++;
            end else begin
              drops++;
              classes[alt_verdict[e] - 1] = 1'b1;
              if (pk_number[ev_id[e]] > latest) begin
                latest   = pk_number[ev_id[e]];
                last_log = log_word(3'(alt_verdict[e]), pk_first[ev_id[e]]);
              end
            end
          end
        end
        if (fits && pass_after_case - pass_before == 32'(passes) &&
            drop_after_case - drop_before == 32'(drops) && log_after_case == last_log &&
            status_after == {25'd0, classes})
          match = 1'b1;
        if (listed)
          file_match = 1'b1;
      end
    end
    if (!file_match)
      $display("case %s: the classes listed for it are not an outcome that the interface allows", cs_name[k]);
    if (!match) begin
      mismatch($sformatf("case %s: passed %0d dropped %0d, ERR_LOG %h, ERR_STATUS %h fit no allowed outcome",
                         cs_name[k], pass_after_case - pass_before, drop_after_case - drop_before,
                         log_after_case, status_after));
      for (int i = 0; i < count; i++) begin
        e = first + i;
        if (ev_alloc[e])
          $display("  allocation of %h transferred in cycle %0d", ev_tag[e] | 12'(row << 4), al_cycle[ev_id[e]]);
        else
          $display("  response to %h offset %0d length %0d in cycle %0d: %s", ev_tag[e] | 12'(row << 4),
                   ev_value[e], ev_length[e], pk_cycle[ev_id[e]], pk_seen[ev_id[e]] ? "passed" : "dropped");
      end
    end else begin
      $display("case %s: outcome allowed", cs_name[k]);
    end
  endtask

  // ==========================================================================
  // Run: alloc
  // ==========================================================================
  task automatic run_alloc();
    int          g;
    int          a;
    int          b;
    logic [11:0] tag;
    logic [11:0] other;

    wait_active();
    apb_write(REG_ERR_MASK, 32'h7F);

    // response in the cycle of the transfer and 1 to 3 cycles after, either slot
    for (int delay = 0; delay <= 3; delay++) begin
      for (int slot = 0; slot < 2; slot++) begin
        tag = 12'(1024 + 16 * (2 * delay + slot) + delay + 1);
        a = allocate(tag, 64);
        g = response(OP_RSP_ATOMIC, tag, 0, 16);
        pk_after[g] = a;
        pk_delay[g] = delay;
        pk_exact[g] = 1'b1;
        place(g, slot, -1);
        g = response(OP_RSP_ACK, tag, 16, 48);
        place(g, -1, 1);
        link_wait(20);
      end
    end

    // the two entries of one row in the same cycle
    for (int k = 0; k < 4; k++) begin
      tag   = 12'(1024 + 16 * (20 + k) + 6);
      other = tag ^ 12'h800;
      a = allocate(tag, 128);
      while (alloc_queue.size() > 0)
        link_wait(1);
      link_wait(4);
      b = allocate(other, 64);
      g = response(OP_RSP_ACK, tag, 0, 32);
      pk_after[g] = b;
      pk_exact[g] = 1'b1;
      place(g, k % 2, -1);
      g = response(OP_RSP_ACK, other, 0, 32);
      place(g, 0, 1);
      g = response(OP_RSP_ACK, tag, 32, 32);
      place(g, 1, 0);
      link_wait(10);
      b = allocate(other, 64);
      g = response(OP_RSP_ACK, tag, 64, 64);
      pk_after[g] = b;
      pk_delay[g] = k % 2;
      pk_exact[g] = 1'b1;
      place(g, -1, -1);
      g = response(OP_RSP_ACK, other, 0, 64);
      place(g, -1, 1);
      link_wait(20);
    end

    // re-allocation of an open tag
    for (int k = 0; k < 4; k++) begin
      tag = 12'(1024 + 16 * (30 + k) + 8 + 2048 * (k % 2));
      a = allocate(tag, 256);
      g = response(OP_RSP_DATA, tag, 0, 64);
      pk_after[g] = a;
      pk_delay[g] = 1;
      send(g);
      link_wait(20);
      b = allocate(tag, 128);
      g = response(OP_RSP_ACK, tag, 64, 32);
      pk_after[g] = b;
      pk_exact[g] = 1'b1;
      place(g, -1, -1);
      g = response(OP_RSP_DATA, tag, 0, 64);
      place(g, -1, 1);
      g = response(OP_RSP_DATA, tag, 64, 64);
      send(g);
      link_wait(20);
    end

    // back-to-back allocations
    for (int k = 0; k < 16; k++)
      a = allocate(12'(1024 + 16 * (40 + k) + (k % 16)), 16);
    while (alloc_queue.size() > 0)
      link_wait(1);
    for (int k = 0; k < 16; k++)
      send(response(OP_RSP_ATOMIC, 12'(1024 + 16 * (40 + k) + (k % 16)), 0, 16));
    link_wait(30);

    // an allocation behind a long run of responses to its bank
    a = allocate(12'h000, 4096);
    while (alloc_queue.size() > 0)
      link_wait(1);
    for (int k = 0; k < 256; k++) begin
      g = response(OP_RSP_DATA, 12'h000, 16 * k, 16);
      send(g);
      if (k == 40 || k == 120) begin
        b = allocate((k == 40) ? 12'h010 : 12'h810, 32);
        al_after_packet[b] = g;
        g = response(OP_RSP_DATA, (k == 40) ? 12'h010 : 12'h810, 0, 16);
        pk_after[g] = b;
        pk_exact[g] = 1'b1;
        send(g);
        g = response(OP_RSP_ACK, (k == 40) ? 12'h010 : 12'h810, 16, 16);
        send(g);
      end
    end
    link_wait(300);

    // cases of the tag models, then a link reset so that the rest starts clean
    apb_write(REG_ERR_MASK, 32'h00);
    load_cases();
    for (int k = 0; k < cs_total; k++)
      run_case(k, 8 + k);
    apb_write(REG_ERR_STATUS, 32'h7F);
    link_reset_request = 20;
    link_wait(4);
    wait_active();
    apb_write(REG_ERR_MASK, 32'h7F);

    // random allocation races on a few rows
    set_mix(2, 6, 4, 4, 40, 30, 14);
    bank_mask           = 16'h0006;
    tag_rows            = 2;
    error_permille      = 60;
    beat_limit_permille = 900;
    fab_drop_permille   = 20;
    open_target         = 6;
    bytes_max           = 160;
    early_permille      = 600;
    background_start(0);
    traffic(3000);

    // an allocation beside a free entry and beside an open transfer on the
    // other entry of its row, in every bank and for either entry
    for (int bank = 0; bank < 16; bank++) begin
      for (int entry = 0; entry < 2; entry++) begin
        tag   = 12'(2048 * entry + 16 * 60 + bank);
        other = tag ^ 12'h800;
        a = allocate(other, 96);
        while (alloc_queue.size() > 0)
          link_wait(1);
        send(response(OP_RSP_ACK, tag, 0, 16));
        send(response(OP_RSP_ACK, other, 0, 32));
        a = allocate(tag, 48);
        while (alloc_queue.size() > 0)
          link_wait(1);
        send(response(OP_RSP_ACK, other, 32, 64));
        send(response(OP_RSP_ACK, tag, 0, 48));
        link_wait(12);
      end
    end
  endtask

  // ==========================================================================
  // Run: gaps
  // ==========================================================================
  task automatic run_gaps();
    int g;
    int sizes [0:4];
    sizes[0] = 16;
    sizes[1] = 32;
    sizes[2] = 48;
    sizes[3] = 80;
    sizes[4] = 256;
    wait_active();
    apb_write(REG_ERR_MASK, 32'h7F);
    fab_drop_permille = 50;

    // header and first data slot in one flit, an idle flit, then the rest
    for (int k = 0; k < 4; k++) begin
      g = write_request(16 * (k + 2));
      pk_gap_at[g]     = 2;
      pk_gap_length[g] = 2;
      place(g, 0, -1);
      link_wait(12);
    end

    // a gap before every slot of packets of several sizes
    for (int s = 0; s < 5; s++) begin
      for (int position = 0; position <= sizes[s] / 16; position++) begin
        for (int length = 1; length <= 3; length += 2) begin
          g = write_request(sizes[s]);
          pk_gap_at[g]     = position;
          pk_gap_length[g] = length;
          send(g);
        end
      end
    end
    for (int position = 0; position < 3; position++) begin
      for (int length = 1; length <= 2; length++) begin
        g = partial_write(8);
        pk_gap_at[g]     = position;
        pk_gap_length[g] = length;
        send(g);
        g = atomic_request(16);
        pk_gap_at[g]     = position;
        pk_gap_length[g] = length;
        send(g);
      end
    end

    // slot 0 empty, slot 1 valid
    for (int k = 0; k < 6; k++) begin
      g = (k % 2 == 0) ? read_request(32) : write_request(48);
      pk_gap_at[g]     = 0;
      pk_gap_length[g] = 1;
      place(g, 1, -1);
      link_wait(5);
    end

    // random traffic with gaps
    set_mix(4, 24, 12, 12, 30, 6, 12);
    error_permille      = 60;
    beat_limit_permille = 900;
    gap_permille        = 400;
    open_target         = 16;
    bytes_max           = 1024;
    background_start(0);
    traffic(3000);
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    int g;
    int quiet;
    int returned;
    wait_active();
    apb_write(REG_ERR_MASK, 32'h7F);

    // one-slot headers with one or three data slots, single-cycle stalls
    fab_drop_permille = 150;
    for (int k = 0; k < 300; k++)
      send(write_request((k % 3 == 2) ? 48 : 16));
    drain(20000);

    // header-only packets against a stopped fabric until credits stop
    fab_drop_permille = 0;
    fab_stop          = 1'b1;
    for (int k = 0; k < 200; k++)
      send(read_request(random_range(1, 256)));
    quiet    = 0;
    returned = epoch_credits;
    while (quiet < 300) begin
      link_wait(1);
      if (epoch_credits != returned)
        quiet = 0;
      else
        quiet++;
      returned = epoch_credits;
    end
    $display("cycle %0d: header credits stopped with %0d headers held, %0d waiting",
             cycle, fabric_queue.size(), send_queue.size());
    if (send_queue.size() == 0)
      mismatch("header credits never stopped against a stopped fabric");
    fab_stop = 1'b0;
    drain(20000);

    // payload against a stopped fabric until line credits stop
    fab_stop = 1'b1;
    for (int k = 0; k < 80; k++)
      send(write_request(256));
    link_wait(1200);
    if (send_queue.size() == 0)
      mismatch("line credits never stopped against a stopped fabric");
    fab_stop = 1'b0;
    drain(20000);

    // random traffic with long and short stalls
    set_mix(6, 24, 12, 12, 30, 6, 10);
    error_permille      = 60;
    beat_limit_permille = 950;
    fab_drop_permille   = 300;
    open_target         = 16;
    bytes_max           = 1024;
    fork
      begin
        for (int k = 0; k < 5; k++) begin
          link_wait(300);
          fab_stop = 1'b1;
          link_wait(random_range(50, 400));
          fab_stop = 1'b0;
        end
      end
    join_none
    traffic(3000);
  endtask

  // ==========================================================================
  // Run: link_reset
  // ==========================================================================
  int stale [$];

  // A lone drop, then a link reset of a few cycles from the first APB edge
  // at which the drop's event request is up. The APB side has sampled the
  // request by then, so the word is delivered whole and sets the status bit,
  // although the link side restarts before the APB side reads it.
  task automatic caught_drop(int verdict, int length);
    logic [31:0] data;
    int          g;
    settle();
    apb_write(REG_ERR_STATUS, 32'h7F);
    g = header_only(verdict);
    send(g);
    while (pk_number[g] < 0 || cycle < pk_cycle[g] + EVENT_CYCLES)
      link_wait(1);
    @(posedge apb_pclk);
    link_reset_request = length;
    link_wait(2);
    wait_active();
    settle();
    apb_read(REG_ERR_STATUS, data);
    if (!data[verdict-1])
      mismatch($sformatf("class %0d drop lost at a %0d-cycle link reset from the first APB edge after its cycle %0d (ERR_STATUS %h)",
                         verdict, length, EVENT_CYCLES, data));
  endtask

  task automatic run_link_reset();
    logic [31:0] data;
    int          g;
    int          a;
    int          id;

    set_mix(6, 24, 12, 12, 30, 6, 10);
    error_permille      = 60;
    beat_limit_permille = 900;
    fab_drop_permille   = 300;
    open_target         = 16;
    bytes_max           = 1024;
    junk_inactive       = 1'b1;
    wait_active();

    for (int round = 0; round < 3; round++) begin
      traffic_start(700);
      link_wait(500);
      if (round == 2)
        fab_stop = 1'b1;
      link_wait(150);

      // responses still owed to open tags fail after the reset
      stale.delete();
      for (int i = 0; i < open_list.size() && i < 4; i++)
        stale.push_back(open_list[i]);

      link_reset_request = 500;
      link_wait(2);
      fab_stop = 1'b0;
      send_queue.delete();

      // register accesses during the reset, an OPCODE_EN write among them
      repeat (5) @(posedge apb_pclk);
      apb_read(REG_PKT_PASS, data);
      apb_read(REG_ERR_LOG, data);
      apb_write(REG_OPCODE_EN, (round == 1) ? 32'h7E : 32'h7F);
      apb_read(REG_ALLOC_COUNT, data);
      apb_write(REG_PKT_DROP, 32'hFFFF_FFFF);
      apb_read(REG_PKT_DROP, data);
      apb_write(REG_ERR_MASK, 32'h55);
      apb_read(REG_ERR_STATUS, data);
      apb_read(REG_OPCODE_EN, data);
      apb_read(12'h044, data);

      // an access in the first APB cycle after the reset ends
      while (!link_rst_n)
        link_wait(1);
      id = apb_push(1'b0, REG_PKT_DROP, 32'd0, KIND_PLAIN);

      // a flit and an allocation in the first cycle after rx_active rises
      for (int i = 0; i < stale.size(); i++) begin
        g = response(OP_RSP_DATA, 12'(xf_tag[stale[i]]), xf_next[stale[i]], 16);
        send(g);
      end
      send(read_request(32));
      send(write_request(64));
      a = allocate(12'h7F3, 48);
      g = response(OP_RSP_DATA, 12'h7F3, 0, 48);
      pk_after[g] = a;
      send(g);
      wait_request(id);
      wait_active();
      link_wait(40);
      settle();
      read_all_registers();
      if (round == 1)
        write_enable(7'h7F);
    end

    // a reset with the link idle
    link_reset_request = 20;
    link_wait(4);
    wait_active();
    send(read_request(16));
    a = allocate(12'h7E1, 16);
    g = response(OP_RSP_ATOMIC, 12'h7E1, 0, 16);
    pk_after[g] = a;
    send(g);
    traffic_start(1500);
    link_wait(1500);

    // link resets that start and end inside an APB reset, of growing
    // length: the link side's crossings flush against a destination in
    // reset, and the enables are fetched once it ends
    for (int k = 0; k < 4; k++) begin
      apb_reset_request = 20 + 4 * k;
      while (apb_presetn)
        link_wait(1);
      link_wait(10 + 5 * k);
      link_reset_request = 2 + 30 * k;
      link_wait(2);
      send_queue.delete();
      wait_active();
      traffic_start(300);
      link_wait(300);
      settle();
      read_all_registers();
    end

    // event words caught by the APB side just before a short link reset
    for (int k = 0; k < 6; k++)
      caught_drop(1 + k % 3, 2 + k / 3);

    // counter reads that meet the start of a link reset, from its setup
    // cycle to three APB cycles into the access: each must end, with the
    // counter or with pslverr
    for (int k = 0; k < 4; k++) begin
      settle();
      id = apb_push(1'b0, REG_PKT_PASS, 32'd0, KIND_PLAIN);
      while (apb_current != id || apb_phase != PHASE_SETUP)
        link_wait(1);
      repeat (k) @(posedge apb_pclk);
      link_reset_request = 4;
      wait_request(id);
      wait_active();
    end

    // link resets while the second slot of a split header is still owed,
    // its first slot in slot 0 or in slot 1: the link layer starts again
    // at a header
    for (int k = 0; k < 4; k++) begin
      settle();
      g = (k % 2 == 0) ? partial_write(8) : atomic_request(8);
      pk_gap_at[g]     = 1;
      pk_gap_length[g] = 40;
      place(g, k / 2, -1);
      while (pk_number[g] < 0)
        link_wait(1);
      link_wait(3 + k);
      link_reset_request = 2 + 30 * k;
      link_wait(2);
      send_queue.delete();
      wait_active();
      send(read_request(16));
      send(write_request(64));
      send(partial_write(4));
      send(atomic_request(16));
      settle();
      read_all_registers();
    end
    junk_inactive = 1'b0;
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================
  task automatic run_apb_reset();
    logic [31:0] data;
    int          id;
    set_mix(6, 24, 12, 12, 30, 6, 10);
    error_permille      = 80;
    beat_limit_permille = 900;
    fab_drop_permille   = 50;
    open_target         = 16;
    bytes_max           = 1024;
    wait_active();

    for (int round = 0; round < 3; round++) begin
      write_enable((round == 1) ? 7'h7D : 7'h6F);
      apb_write(REG_ERR_MASK, 32'h7F);
      traffic_start(1200);
      link_wait(400);
      apb_read(REG_ERR_STATUS, data);

      // reset in mid-traffic, with the bus driven during it
      // the first access is queued during the reset, so that it starts in
      // the first APB cycle after the reset ends
      apb_poke          = (round != 0);
      apb_reset_request = 5 + 3 * round;
      while (apb_presetn)
        link_wait(1);
      id = apb_push(1'b0, (round == 2) ? REG_PKT_PASS : REG_OPCODE_EN, 32'd0, KIND_PLAIN);
      while (!apb_presetn)
        link_wait(1);
      apb_poke = 1'b0;
      wait_request(id);
      apb_read(REG_ERR_STATUS, data);
      apb_read(REG_ERR_MASK, data);
      link_wait(900);
      read_all_registers();
    end

    // a lone drop at a growing distance after an APB reset ends, so that
    // the flush of the error event crossing meets the drop's word
    drain(20000);
    for (int k = 0; k < 24; k++) begin
      apb_reset_request = 2 + k % 3;
      while (apb_presetn)
        link_wait(1);
      while (!apb_presetn)
        link_wait(1);
      link_wait(4 * k);
      send(header_only(1 + k % 3));
      repeat (STATUS_CYCLES + 4) @(posedge apb_pclk);
      apb_read(REG_ERR_STATUS, data);
    end
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================
  task automatic run_apb();
    logic [31:0] data;
    int          g;
    int          a;
    logic [11:0] tag;
    logic [11:0] unmapped [0:7];

    wait_active();

    // reset values
    read_all_registers();

    // read-only and unmapped addresses
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h024;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'h804;
    unmapped[6] = 12'hFFC;
    unmapped[7] = 12'h41C;
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_write(REG_ERR_LOG, 32'hFFFF_FFFF);
    apb_write(REG_PKT_PASS, 32'h1234_5678);
    apb_write(REG_PKT_DROP, 32'h8765_4321);
    apb_write(REG_ALLOC_COUNT, 32'h0000_0001);
    for (int k = 0; k < 8; k++) begin
      apb_read(unmapped[k], data);
      apb_write(unmapped[k] | 12'(k % 4), 32'hFFFF_FFFF);
    end
    read_all_registers();

    // address bits 1:0 and unused data bits
    apb_read(12'h003, data);
    apb_write(12'h00F, 32'hFFFF_FF80);
    apb_read(12'h00E, data);
    apb_write(12'h00D, 32'hFFFF_FFFF);
    apb_read(REG_ERR_MASK, data);
    apb_write(REG_ERR_MASK, 32'h0000_0055);
    apb_read(12'h00D, data);
    apb_write(REG_ERR_STATUS, 32'hFFFF_FF80);
    apb_read(REG_ERR_STATUS, data);
    write_enable(7'h7F);
    hold_link();
    apb_write(12'h006, 32'hFFFF_FFFF);
    link_hold = 1'b0;
    apb_read(12'h005, data);

    // each opcode disabled in turn, packets right after the write
    for (int k = 0; k < 10; k++) begin
      tag = 12'(1024 + 16 * k + k);
      a = allocate(tag, 48);
    end
    while (alloc_queue.size() > 0)
      link_wait(1);
    for (int k = 0; k < 9; k++) begin
      tag = 12'(1024 + 16 * k + k);
      if (k < 7)
        write_enable(7'h7F & ~(7'd1 << k));
      else
        write_enable((k == 7) ? 7'h00 : 7'h7F);
      send(read_request(32));
      send(write_request(32));
      send(partial_write(4));
      send(atomic_request(8));
      send(response(OP_RSP_DATA, tag, 0, 16));
      send(response(OP_RSP_ACK, tag, 16, 16));
      send(response(OP_RSP_ATOMIC, tag, 32, 16));
      settle();
      read_all_registers();
    end

    // counters by snapshot during traffic
    set_mix(6, 24, 12, 12, 30, 6, 10);
    error_permille      = 100;
    beat_limit_permille = 900;
    fab_drop_permille   = 30;
    open_target         = 16;
    bytes_max           = 1024;
    background_start(50);
    traffic(3000);
  endtask

  // ==========================================================================
  // Run: sparse
  // ==========================================================================
  // A WR_PART or ATOMIC with the given enables, aligned for its length
  function automatic int enabled_request(logic [7:0] opcode, int length, int low, logic [15:0] enables);
    logic [47:0] address;
    address      = random_address();
    address[3:0] = 4'(low);
    return packet_new(opcode, random_tag(), length, address, 16'(random32()), enables, 8'(random32()));
  endfunction

  // Packet g must be the first to start at or after the given time
  task automatic expect_first(int g, real from);
    int previous;
    while (pk_number[g] < 0)
      link_wait(1);
    previous = pk_number[g] - 1;
    if (verdict_early[pk_number[g]] < from || (previous >= epoch_first && verdict_early[previous] >= from))
      mismatch($sformatf("bench did not start packet %0d first after %0.3f ns", g, from));
  endtask

  // Sparse writes in slot 0 and slot 1, one flit or split, with an empty
  // slot between the two header slots or before the data slot
  task automatic sparse_round();
    int g;
    for (int k = 0; k < 8; k++) begin
      g = sparse_write(random_range(2, 15));
      if (k >= 4) begin
        pk_gap_at[g]     = 1 + k % 2;
        pk_gap_length[g] = 1;
      end
      place(g, k % 2, -1);
      if (k % 4 == 3)
        send(read_request(16));
      link_wait(6);
    end
    send(sparse_write(15));
    send(sparse_write(2));
    send(partial_write(16));
    send(partial_write(1));
    settle();
    read_all_registers();
  endtask

  task automatic run_sparse();
    logic [31:0] data;
    int          g;
    int          id;
    int          length;
    int          low;

    wait_active();

    // bit 0 alone, address bits 1:0 ignored, 0x024 unmapped
    apb_read(REG_CHECK_CTRL, data);
    apb_write(REG_CHECK_CTRL, 32'hFFFF_FFFF);
    apb_read(REG_CHECK_CTRL, data);
    apb_write(12'h022, 32'hFFFF_FFFE);
    apb_read(12'h023, data);
    apb_write(12'h021, 32'h0000_0001);
    apb_read(REG_CHECK_CTRL, data);
    apb_write(REG_CHECK_CTRL, 32'h0000_0000);
    apb_write(12'h024, 32'hFFFF_FFFF);
    apb_read(12'h024, data);
    read_all_registers();

    // enables not in one run fail with the bit at 0 and pass with it at 1
    sparse_round();
    write_check(1'b1);
    sparse_round();

    // with the bit at 1, a WR_PART still fails with no byte enabled or a
    // count that differs from the length, and the earlier classes come first
    for (int k = 0; k < 4; k++) begin
      length = random_range(3, 14);
      send(enabled_request(OP_WR_PART, random_range(1, 16), 0, 16'd0));
      send(enabled_request(OP_WR_PART, length, 0, sparse_enables(length + 1)));
      send(enabled_request(OP_WR_PART, length, 0, sparse_enables(length - 1)));
      send(enabled_request(OP_WR_PART, length, 0, byte_run(0, length + 1)));
      send(enabled_request(OP_WR_PART, length, 0, byte_run(1, length - 1)));
      send(enabled_request(OP_WR_PART, 17 + k, 0, sparse_enables(length)));
      send(enabled_request(OP_WR_PART, length, 1 + k, sparse_enables(length)));
      send(partial_write(length));
    end
    settle();
    read_all_registers();

    // ATOMIC keeps every rule: one run, count, lowest byte, none enabled
    for (int k = 0; k < 6; k++) begin
      length = (k < 3) ? 4 : 8;
      low    = (k < 3) ? 4 * k : 0;
      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, length - 1) | byte_run(low + length, 1)));
      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, length) | byte_run(low + length + 1, 1)));
      send(enabled_request(OP_ATOMIC, length, low, byte_run(low + 1, length)));
      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, 1) | byte_run(low + 2, length - 1)));
      send(enabled_request(OP_ATOMIC, length, low, 16'd0));
      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, length)));
      send(request_error(4));
    end
    send(enabled_request(OP_ATOMIC, 16, 0, 16'hFFFF));
    send(enabled_request(OP_ATOMIC, 16, 0, 16'hFF7F));
    settle();
    read_all_registers();

    // CHECK_CTRL written in mid-traffic. Headers that start before the
    // write completes may take either value, and the first one after it must
    // take the new one. That header is pushed to the head of the queue so
    // that it starts as soon as the write has completed.
    set_mix(4, 10, 50, 10, 16, 4, 6);
    sparse_permille     = 600;
    error_permille      = 40;
    beat_limit_permille = 900;
    fab_drop_permille   = 20;
    open_target         = 12;
    bytes_max           = 512;
    traffic_start(40000);
    for (int k = 0; k < 16; k++) begin
      link_wait(random_range(20, 80));
      id = apb_push(1'b1, REG_CHECK_CTRL, (random32() & 32'hFFFF_FFFE) | 32'(!apb_sparse), KIND_PLAIN);
      wait_request(id);
      while ($realtime + link_high - 0.2 < rq_end[id])
        link_wait(1);
      g = sparse_write(random_range(2, 15));
      send_queue.push_front(g);
      expect_first(g, rq_end[id]);
    end
    traffic_start(0);
    send(read_request(16));
    settle();
    $display("CHECK_CTRL writes in traffic: %0d headers could take either value, %0d of them passed",
             either_total, either_passed);
    read_all_registers();

    // random traffic with the bit at 1, register traffic beside it
    if (!apb_sparse)
      write_check(1'b1);
    apb_write(REG_ERR_MASK, 32'h7F);
    set_mix(4, 20, 24, 12, 24, 6, 10);
    sparse_permille = 500;
    error_permille  = 80;
    background_start(100);
    traffic(2000);
  endtask

  // ==========================================================================
  // Run: check_reset
  // ==========================================================================
  task automatic run_check_reset();
    logic [31:0] data;
    int          id;
    int          g;
    int          plain;

    set_mix(4, 16, 30, 10, 24, 6, 10);
    sparse_permille     = 500;
    error_permille      = 60;
    beat_limit_permille = 900;
    fab_drop_permille   = 50;
    open_target         = 16;
    bytes_max           = 1024;
    junk_inactive       = 1'b1;
    wait_active();

    // Link resets in mid-traffic. The link copy is fetched before rx_active
    // rises, with the value of before the reset (rounds 0 and 2), one
    // written during it (1 and 2) or one written in the first APB cycle
    // after it (3). A write or read of CHECK_CTRL during the reset takes no
    // more wait states than a plain write.
    for (int round = 0; round < 4; round++) begin
      write_check(round < 2);
      traffic_start(600);
      link_wait(400);
      link_reset_request = 200;
      link_wait(2);
      traffic_start(0);
      send_queue.delete();
      repeat (3) @(posedge apb_pclk);
      id = apb_push(1'b1, REG_ERR_MASK, 32'h00, KIND_PLAIN);
      wait_request(id);
      plain = rq_waits[id];
      if (round == 1 || round == 2) begin
        id = apb_push(1'b1, REG_CHECK_CTRL, (random32() & 32'hFFFF_FFFE) | 32'(round == 2), KIND_PLAIN);
        wait_request(id);
        if (rq_waits[id] > plain)
          mismatch($sformatf("CHECK_CTRL write in the link reset took %0d wait states, a plain write %0d",
                             rq_waits[id], plain));
      end
      id = apb_push(1'b0, REG_CHECK_CTRL, 32'd0, KIND_PLAIN);
      wait_request(id);
      if (rq_waits[id] > plain)
        mismatch($sformatf("CHECK_CTRL read in the link reset took %0d wait states, a plain write %0d",
                           rq_waits[id], plain));

      // an access in the first APB cycle after the reset ends, and a sparse
      // write as the first header after rx_active rises
      while (!link_rst_n)
        link_wait(1);
      if (round == 3)
        id = apb_push(1'b1, REG_CHECK_CTRL, 32'hFFFF_FFFF, KIND_PLAIN);
      else
        id = apb_push(1'b0, REG_CHECK_CTRL, 32'd0, KIND_PLAIN);
      g = sparse_write(random_range(2, 15));
      send(g);
      send(read_request(32));
      wait_request(id);
      wait_active();
      expect_first(g, active_rise_time);
      link_wait(40);
      settle();
      read_all_registers();
    end

    // APB resets in mid-traffic with the bit at 1. The link copy keeps it
    // until the refresh, which the first access after the reset waits for,
    // and that access is queued for the first APB cycle after the reset.
    for (int round = 0; round < 3; round++) begin
      write_check(1'b1);
      traffic_start(1200);
      link_wait(300);
      apb_reset_request = 5 + 4 * round;
      while (apb_presetn)
        link_wait(1);
      if (round == 1)
        id = apb_push(1'b1, REG_CHECK_CTRL, 32'hFFFF_FFFF, KIND_PLAIN);
      else
        id = apb_push(1'b0, REG_CHECK_CTRL, 32'd0, KIND_PLAIN);
      while (!apb_presetn)
        link_wait(1);
      g = sparse_write(random_range(2, 15));
      send_queue.push_front(g);
      wait_request(id);
      expect_first(g, rq_end[id]);
      apb_read(REG_CHECK_CTRL, data);
      apb_read(REG_OPCODE_EN, data);
      link_wait(600);
      read_all_registers();
    end
    junk_inactive = 1'b0;
  endtask

  // ==========================================================================
  // Run: first_access
  // ==========================================================================
  // After an APB reset alone the first access, failing or not, completes only
  // once the link copy holds the reset enables. WR_REQ is disabled before each
  // reset and enabled by the reset value, so every WR_REQ of a stream that
  // starts at the access's completion must pass.
  localparam int FIRST_KINDS  = 7;
  localparam int FIRST_STREAM = 32;

  logic        fa_write   [FIRST_KINDS];
  logic [11:0] fa_address [FIRST_KINDS];
  string       fa_name    [FIRST_KINDS];
  int          fa_cases;
  int          fa_headers;
  real         fa_gap_min;
  real         fa_gap_max;

  task automatic first_kind(int kind, logic write, logic [11:0] address, string name);
    fa_write[kind]   = write;
    fa_address[kind] = address;
    fa_name[kind]    = name;
  endtask

  task automatic first_access_case(int kind, int offset, int length, int phase);
    string name;
    int    id;
    int    g;
    int    first;
    int    last;
    int    passed;
    real   gap;

    name = $sformatf("%s started %0d APB cycles after a %0d-cycle APB reset", fa_name[kind], offset, length);

    // WR_REQ disabled in the link copy, shown by one drop
    write_enable(7'h7D);
    g = write_request(16);
    send(g);
    while (pk_number[g] < 0)
      link_wait(1);

    // reset alone, with the access queued in it
    link_wait(phase);
    apb_reset_request = length;
    while (apb_presetn)
      link_wait(1);
    apb_idle_left = offset;
    id = apb_push(fa_write[kind], fa_address[kind], random32(), KIND_PLAIN);

    // one WR_REQ in slot 0 of every other cycle, held until the completion
    while (!enable_uncertain())
      link_wait(1);
    passed = passed_total;
    first  = -1;
    for (int k = 0; k < FIRST_STREAM; k++) begin
      g = write_request(16);
      if (k == 0)
        first = g;
      place(g, 0, (k == 0) ? -1 : 2);
    end
    last = g;
    wait_request(id);
    expect_first(first, rq_end[id]);
    gap = verdict_early[pk_number[first]] - rq_end[id];
    if (gap >= link_period)
      mismatch($sformatf("bench started the first WR_REQ %0.3f ns after the completion of the %s", gap, name));
    if (gap < fa_gap_min)
      fa_gap_min = gap;
    if (gap > fa_gap_max)
      fa_gap_max = gap;

    // every header of the stream out, or lost
    while (pk_number[last] < 0)
      link_wait(1);
    link_wait(SETTLE_CYCLES + 16);
    passed = passed_total - passed;
    if (passed != FIRST_STREAM)
      mismatch($sformatf("first access %s: %0d of %0d WR_REQ headers from its completion at %0.3f ns dropped",
                         name, FIRST_STREAM - passed, FIRST_STREAM, rq_end[id]));
    if (fabric_queue.size() > 0) begin
      fabric_queue.delete();
      fab_beat      = 0;
      fab_head_seen = 1'b0;
    end
    fa_cases++;
    fa_headers += FIRST_STREAM;
  endtask

  task automatic run_first_access();
    traffic_start(0);
    background_end();
    fab_drop_permille = 0;
    fab_stop          = 1'b0;
    wait_active();
    settle();

    first_kind(0, 1'b0, 12'h7EC,         "read of 0x7EC (unmapped)");
    first_kind(1, 1'b0, 12'h024,         "read of 0x024 (unmapped)");
    first_kind(2, 1'b1, 12'h7EC,         "write of 0x7EC (unmapped)");
    first_kind(3, 1'b1, REG_ID,          "write of ID (read-only)");
    first_kind(4, 1'b1, REG_PKT_DROP,    "write of PKT_DROP (read-only, link)");
    first_kind(5, 1'b0, REG_ERR_LOG,     "read of ERR_LOG (snapshot)");
    first_kind(6, 1'b0, REG_OPCODE_EN,   "read of OPCODE_EN");
    fa_cases   = 0;
    fa_headers = 0;
    fa_gap_min = NEVER;
    fa_gap_max = 0.0;

    // the reset length and the wait before it move the APB edges against
    // the link clock from case to case
    for (int offset = 0; offset < 5; offset++)
      for (int kind = 0; kind < FIRST_KINDS; kind++)
        first_access_case(kind, offset, 2 + (kind + 3 * offset) % 7, random_range(0, 40));

    $display("first_access: %0d cases, %0d WR_REQ headers from the completion, the first %0.3f to %0.3f ns after it",
             fa_cases, fa_headers, fa_gap_min, fa_gap_max);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: cut_access
  // ==========================================================================
  // An APB reset in traffic cuts one access short at a chosen APB cycle of
  // it. WR_REQ is disabled in the link copy before each case, so every header
  // that starts at the completion of the next access must be judged by the
  // reset values (OPCODE_EN 0x7F, CHECK_CTRL 0).
  localparam int CUT_KINDS  = 16;
  localparam int CUT_STREAM = 24;

  logic        ca_write   [CUT_KINDS];
  logic [11:0] ca_address [CUT_KINDS];
  logic [31:0] ca_data    [CUT_KINDS];
  string       ca_name    [CUT_KINDS];
  int          ca_cases;
  int          ca_places  [4];
  int          ca_headers;
  int          ca_waits_min;
  int          ca_waits_max;
  real         ca_gap_min;
  real         ca_gap_max;

  task automatic cut_kind(int kind, logic write, logic [11:0] address, logic [31:0] data, string name);
    ca_write[kind]   = write;
    ca_address[kind] = address;
    ca_data[kind]    = data;
    ca_name[kind]    = name;
  endtask

  task automatic cut_access_case(int kind, int offset, logic twice, output logic cut);
    int          next_kinds [9] = '{5, 8, 9, 12, 2, 10, 11, 14, 4};
    int          length;
    int          delay;
    logic        poke;
    int          next_kind;
    string       name;
    int          id;
    int          next;
    int          g;
    int          stream [CUT_STREAM];
    int          missing;
    real         gap;
    logic        held;
    logic [31:0] data;

    length = 1 + (3 * offset + kind) % 8;
    delay  = offset % 3;
    poke   = offset[0] ^ kind[0];

    // A snapshot read cut short can leave request state behind that only a
    // later snapshot read runs into, so one follows each
    if (kind >= 8 && kind <= 11)
      next_kind = 8 + (offset + kind) % 4;
    else
      next_kind = next_kinds[(offset + kind) % 9];

    name = $sformatf("%s cut at APB cycle %0d by a %0d-cycle APB reset", ca_name[kind], offset, length);
    if (twice)
      name = {name, " after an earlier reset"};
    name = $sformatf("%s, then %s %0d cycles after it", name, ca_name[next_kind], delay);
    if (poke)
      name = {name, ", bus driven in the reset"};

    // WR_REQ disabled in the link copy, shown by one drop
    write_enable(7'h7D);
    apb_write(REG_ERR_MASK, 32'h7F);
    g = write_request(16);
    send(g);
    while (pk_number[g] < 0)
      link_wait(1);

    // traffic through the reset
    traffic_start(1000000);
    link_wait(random_range(0, 40));
    if (twice) begin
      apb_reset_request = random_range(1, 5);
      while (apb_presetn)
        link_wait(1);
    end

    // access cut short, or a reset right after it
    cut_offset = offset;
    cut_length = length;
    cut_cycle  = -1;
    cut_taken  = 1'b0;
    id         = apb_push(ca_write[kind], ca_address[kind], ca_data[kind], KIND_PLAIN);
    cut_id     = id;
    cut_armed  = 1'b1;
    wait_request(id);
    cut = cut_taken;
    if (cut) begin
      ca_places[cut_place]++;
    end else begin
      apb_reset_request = length;
      while (apb_presetn)
        link_wait(1);
    end

    // next access, queued in the reset
    apb_poke      = poke;
    apb_idle_left = delay;
    next = apb_push(ca_write[next_kind], ca_address[next_kind], ca_data[next_kind], KIND_PLAIN);

    // stream ahead of the traffic, held while the link copy is uncertain
    traffic_until = cycle;
    while (!enable_uncertain() && !rq_done[next])
      link_wait(1);
    held = link_enable != 7'h7F;
    if (rq_done[next])
      mismatch($sformatf("%s: access completed before the link copy became uncertain", name));
    for (int k = 0; k < CUT_STREAM; k++) begin
      case (k % 3)
        0:       stream[k] = write_request(16);
        1:       stream[k] = read_request(random_range(1, 256));
        default: stream[k] = sparse_write(random_range(2, 15));
      endcase
      pk_slot[stream[k]] = (k == 0) ? 0 : -1;
    end
    for (int k = CUT_STREAM - 1; k >= 0; k--)
      send_queue.push_front(stream[k]);

    wait_request(next);
    apb_poke = 1'b0;
    if (rq_error[next] !== 1'b0 && rq_error[next] !== 1'b1)
      mismatch($sformatf("%s: unknown apb_pslverr", name));
    if (rq_waits[next] < ca_waits_min)
      ca_waits_min = rq_waits[next];
    if (rq_waits[next] > ca_waits_max)
      ca_waits_max = rq_waits[next];
    if (held) begin
      expect_first(stream[0], rq_end[next]);
      gap = verdict_early[pk_number[stream[0]]] - rq_end[next];
      if (gap < ca_gap_min)
        ca_gap_min = gap;
      if (gap > ca_gap_max)
        ca_gap_max = gap;
    end

    // requests pass and sparse writes fail under the reset values
    while (pk_number[stream[CUT_STREAM-1]] < 0)
      link_wait(1);
    link_wait(SETTLE_CYCLES + 24);
    missing = 0;
    for (int k = 0; k < CUT_STREAM; k++) begin
      if ((k % 3) != 2 && !pk_passed[stream[k]])
        missing++;
      if ((k % 3) == 2 && pk_passed[stream[k]])
        mismatch($sformatf("%s: sparse WR_PART %0d of the stream passed", name, k));
    end
    if (missing > 0)
      mismatch($sformatf("%s: %0d of %0d WR_REQ and RD_REQ headers from the completion at %0.3f ns not passed",
                         name, missing, 2 * CUT_STREAM / 3, rq_end[next]));
    ca_cases++;
    ca_headers += CUT_STREAM;

    // registers that the reset sets, read beside traffic that would show a
    // late landing of the old link copy
    traffic_start(300);
    apb_read(REG_OPCODE_EN, data);
    apb_read(REG_CHECK_CTRL, data);
    apb_read(REG_ERR_MASK, data);
    apb_read(REG_ERR_STATUS, data);
    while (cycle < traffic_until)
      link_wait(1);
  endtask

  task automatic run_cut_access();
    logic cut;
    int   first;
    traffic_start(0);
    background_end();
    fab_drop_permille = 20;
    fab_stop          = 1'b0;
    set_mix(6, 24, 12, 12, 30, 6, 10);
    error_permille    = 120;
    sparse_permille   = 100;
    open_target       = 16;
    bytes_max         = 1024;
    wait_active();
    settle();

    cut_kind(0,  1'b1, REG_OPCODE_EN,   32'h0000_007C, "write of OPCODE_EN");
    cut_kind(1,  1'b1, REG_CHECK_CTRL,  32'h0000_0001, "write of CHECK_CTRL");
    cut_kind(2,  1'b1, REG_ERR_MASK,    32'h0000_0055, "write of ERR_MASK");
    cut_kind(3,  1'b1, REG_ERR_STATUS,  32'h0000_007F, "write of ERR_STATUS");
    cut_kind(4,  1'b0, REG_ID,          32'h0,         "read of ID");
    cut_kind(5,  1'b0, REG_OPCODE_EN,   32'h0,         "read of OPCODE_EN");
    cut_kind(6,  1'b0, REG_ERR_STATUS,  32'h0,         "read of ERR_STATUS");
    cut_kind(7,  1'b0, REG_CHECK_CTRL,  32'h0,         "read of CHECK_CTRL");
    cut_kind(8,  1'b0, REG_ERR_LOG,     32'h0,         "read of ERR_LOG (snapshot)");
    cut_kind(9,  1'b0, REG_PKT_PASS,    32'h0,         "read of PKT_PASS (snapshot)");
    cut_kind(10, 1'b0, REG_PKT_DROP,    32'h0,         "read of PKT_DROP (snapshot)");
    cut_kind(11, 1'b0, REG_ALLOC_COUNT, 32'h0,         "read of ALLOC_COUNT (snapshot)");
    cut_kind(12, 1'b0, 12'h7EC,         32'h0,         "read of 0x7EC (unmapped)");
    cut_kind(13, 1'b0, 12'h024,         32'h0,         "read of 0x024 (unmapped)");
    cut_kind(14, 1'b1, REG_ID,          32'h1234_5678, "write of ID (read-only)");
    cut_kind(15, 1'b1, REG_PKT_DROP,    32'h0000_0003, "write of PKT_DROP (read-only, link)");
    ca_cases     = 0;
    ca_headers   = 0;
    ca_waits_min = APB_WAIT_LIMIT;
    ca_waits_max = 0;
    ca_gap_min   = NEVER;
    ca_gap_max   = 0.0;
    for (int p = 0; p < 4; p++)
      ca_places[p] = 0;

    // one pass over the APB cycles of each access, ending with the first
    // case in which it completes before the cut; odd kinds are the first
    // access after an earlier reset
    for (int kind = 0; kind < CUT_KINDS; kind++) begin
      first = ca_cases;
      cut   = 1'b1;
      for (int offset = 0; cut; offset++)
        cut_access_case(kind, offset, kind[0], cut);
      if (kind[0])
        $display("cut_access: %s after an earlier reset, cut at APB cycles 0 to %0d", ca_name[kind], ca_cases - first - 2);
      else
        $display("cut_access: %s, cut at APB cycles 0 to %0d", ca_name[kind], ca_cases - first - 2);
    end

    $display("cut_access: %0d cases, cut with the setup %0d, in the setup cycle %0d, in a wait state %0d, with apb_pready %0d; next access %0d to %0d wait states; first stream header %0.3f to %0.3f ns after its completion; %0d stream headers",
             ca_cases, ca_places[0], ca_places[1], ca_places[2], ca_places[3], ca_waits_min, ca_waits_max,
             ca_gap_min, ca_gap_max, ca_headers);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic finish_run();
    traffic_stop = 1'b1;
    background_end();
    fab_stop          = 1'b0;
    fab_drop_permille = 0;
    link_hold         = 1'b0;
    settle();
    read_all_registers();
    link_wait(4);
    if (measure_cycles > 0) begin
      $display("FIGURE rx_bits_per_cycle %0.1f", 128.0 * measure_slots / measure_cycles);
      $display("egress busy %0.1f%% of cycles", 100.0 * busy_cycles / cycle);
    end
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("run %s: %0d packets sent, %0d passed, %0d dropped, %0d allocations, %0d APB accesses, %0d cycles",
             test_name, packet_count, passed_total, packet_count - passed_total, alloc_count, rq_total, cycle);
    $display("verdicts by class 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", class_total[0], class_total[1],
             class_total[2], class_total[3], class_total[4], class_total[5], class_total[6], class_total[7]);
    $display("apb_irq judged in %0d of %0d APB cycles, ERR_STATUS bits judged %0d of %0d",
             irq_decided, irq_checks, status_judged, status_bits);
    if (error_count > 0) begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", link_period))
      link_period = 0.941;
    link_high    = $itor($rtoi(link_period * 500.0)) / 1000.0;
    link_low     = link_period - link_high;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    status_delay = (STATUS_CYCLES + 0.5) * APB_PERIOD;

    // ports
    link_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    rx_valid    = 2'b00;
    rx_data     = '0;
    alloc_valid = 1'b0;
    alloc_tag   = '0;
    alloc_bytes = '0;
    fab_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;

    // bench state
    cycle                 = 0;
    error_count           = 0;
    pk_total              = 0;
    al_total              = 0;
    xf_total              = 0;
    rq_total              = 0;
    link_reset_left       = 24;
    link_reset_request    = 0;
    reset_assert_cycle    = -1;
    release_cycle         = -1;
    reset_assert_time     = 0.0;
    reset_release_time    = NEVER;
    active_rise_time      = NEVER;
    previous_active       = 1'b0;
    link_started          = 1'b0;
    header_credits        = 0;
    line_credits          = 0;
    epoch_credits         = 0;
    drv_current           = -1;
    drv_index             = 0;
    drv_gap               = 0;
    head_seen             = -1;
    head_gap              = 0;
    last_first_cycle      = -100;
    link_hold             = 1'b0;
    hold_release_time     = NEVER;
    junk_inactive         = 1'b0;
    link_enable           = 7'h7F;
    enable_next           = 7'h7F;
    enable_alt            = 7'h7F;
    link_sparse           = 1'b0;
    sparse_next           = 1'b0;
    sparse_alt            = 1'b0;
    write_pending         = 1'b0;
    pending_enable        = 7'h7F;
    pending_sparse        = 1'b0;
    either_total          = 0;
    either_passed         = 0;
    enable_switch_time    = NEVER;
    enable_uncertain_from = NEVER;
    latency_mode          = 1'b0;
    burst_mode            = 1'b0;
    egress_free           = 0;
    measure_from          = -1;
    measure_to            = -1;
    measure_slots         = 0;
    measure_cycles        = 0;
    busy_cycles           = 0;
    fab_drop_permille     = 0;
    fab_stop              = 1'b0;
    fab_hold              = 1'b0;
    fab_beat              = 0;
    fab_head_seen         = 1'b0;
    latency_max           = 0;
    latency_count         = 0;
    passed_total          = 0;
    alloc_hold            = 1'b0;
    traffic_stop          = 1'b0;
    traffic_until         = 0;
    uncertain_end_pending = 1'b0;
    last_transfer_cycle   = -100;
    apb_phase             = PHASE_IDLE;
    apb_current           = -1;
    apb_waits             = 0;
    apb_reset_left        = 3;
    apb_reset_request     = 0;
    apb_reset_clear       = -1;
    apb_reset_time        = 0.0;
    apb_poke              = 1'b0;
    apb_idle_left         = 0;
    apb_refresh_pending   = 1'b0;
    apb_enable            = 7'h7F;
    apb_sparse            = 1'b0;
    apb_mask              = 7'h00;
    mask_known_from       = NEVER;
    irq_check_from        = NEVER;
    background_stop       = 1'b0;
    background_busy       = 1'b0;
    background_reads      = 0;
    cut_armed             = 1'b0;
    cut_id                = -1;
    cut_cycle             = -1;
    set_mix(4, 24, 12, 12, 30, 6, 12);
    error_permille        = 0;
    beat_limit_permille   = 900;
    gap_permille          = 0;
    bank_mask             = 16'hFFFF;
    tag_rows              = 64;
    open_target           = 16;
    bytes_max             = 1024;
    early_permille        = 0;
    sparse_permille       = 0;
    generated_slots       = 0;
    generated_beats       = 0;
    pending_allocations   = 0;
    for (int t = 0; t < TAG_COUNT; t++) begin
      tag_state[t]         = 0;
      tag_last_response[t] = -1;
      tag_last_built[t]    = -1;
    end
    for (int b = 0; b < 16; b++)
      latency_offset[b] = 0;
    for (int c = 0; c < 8; c++)
      class_total[c] = 0;
    irq_checks    = 0;
    credit_wait_cycle = -1;
    irq_decided   = 0;
    status_bits   = 0;
    status_judged = 0;
    tag_clear();
    verdict_clear();
    apb_reset_clear = clear_open(7'h7F, 0.0, 1'b1);
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_test(string name);
    if (name == "workload")
      run_workload();
    else if (name == "latency")
      run_latency();
    else if (name == "errors")
      run_errors();
    else if (name == "conflict")
      run_conflict();
    else if (name == "alloc")
      run_alloc();
    else if (name == "gaps")
      run_gaps();
    else if (name == "backpressure")
      run_backpressure();
    else if (name == "link_reset")
      run_link_reset();
    else if (name == "apb_reset")
      run_apb_reset();
    else if (name == "apb")
      run_apb();
    else if (name == "sparse")
      run_sparse();
    else if (name == "check_reset")
      run_check_reset();
    else if (name == "first_access")
      run_first_access();
    else if (name == "cut_access")
      run_cut_access();
    else
      finish_fail({"unknown test ", name});
  endtask

  // Tests named in one run, separated by commas, run one after the other
  initial begin
    int start;
    #1;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(CYCLE_MAX * link_period);
    finish_fail("watchdog: run did not finish");
  end

endmodule
