// ============================================================================
// lpd_header_check.sv : header queue ahead of CHK and field checks
// ============================================================================

module lpd_header_check
  import lpd_pkg::*;
(
  input  logic                     link_clk,
  input  logic                     link_reset_n,
  input  logic                     scan_en,

  // lpd_slot_decode
  input  logic [1:0]               dec_header_valid,
  input  header_t [1:0]            dec_header,
  input  logic [1:0][2:0]          dec_response,

  // lpd_regs
  input  logic [OPCODE_COUNT-1:0]  opcode_enable,
  input  logic                     wr_part_sparse,

  // lpd_tag_xbar
  input  logic [1:0]               issue,

  // lpd_tag_xbar
  output logic [1:0]               check_valid,
  output header_t [1:0]            check_header,
  output logic [1:0][2:0]          check_error,
  output logic [1:0]               check_tagged,

  // lpd_rx_ingress
  output logic [1:0]               header_credit_return
);

  // Two head registers hold the oldest entries, the ring holds the rest
  localparam int                      RING_ENTRIES = HEADER_SLOTS - 2;
  localparam logic [RING_ENTRIES-1:0] ODD_SLOTS    = {(RING_ENTRIES / 2){2'b10}};

  // Header bits 127:120 and 31:29 are zero and are not stored
  typedef struct packed {
    logic         tag_check;
    logic [2:0]   error;
    logic [87:0]  upper;
    logic [28:0]  lower;
  } entry_t;

  // ==========================================================================
  // Entry fields
  // ==========================================================================
  function automatic logic [12:0] entry_key(entry_t entry);
    return {entry.tag_check, entry.lower[H_TAG_LSB +: 12]};
  endfunction

  function automatic header_t entry_header(entry_t entry, logic [11:0] tag);
    return {8'd0, entry.upper, 3'd0, entry.lower[28:20], tag, entry.lower[7:0]};
  endfunction

  function automatic logic [2:0] entry_error(entry_t entry);
    return entry.error;
  endfunction

  // ==========================================================================
  // Field checks
  // ==========================================================================
  function automatic logic [4:0] enable_count(logic [15:0] enables);
    logic [1:0] pair  [8];
    logic [2:0] quad  [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, enables[2*i]} + {1'b0, enables[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  // A run is contiguous when every byte between the lowest and the highest
  // enabled byte is enabled
  function automatic logic enable_run(logic [15:0] enables);
    logic [15:0] from_low;
    logic [15:0] from_high;
    for (int i = 0; i < 16; i++) begin
      from_low[i]  = |(enables & (16'hFFFF >> (15 - i)));
      from_high[i] = |(enables & (16'hFFFF << i));
    end
    return enables == (from_low & from_high);
  endfunction

  function automatic entry_t checked(header_t header, logic [2:0] response, logic [OPCODE_COUNT-1:0] enable,
                                     logic sparse);
    entry_t       entry;
    logic [7:0]   opcode;
    logic [8:0]   length;
    logic [3:0]   address;
    logic [15:0]  enables;
    logic [15:0]  atomic_enables;
    logic         opcode_fail;
    logic         length_fail;
    logic         align_fail;
    logic         enable_fail;

    opcode         = header_opcode(header);
    length         = header_length(header);
    address        = header[H_ADDRESS_LSB +: 4];
    enables        = header_byte_enable(header);
    atomic_enables = 16'(((17'd1 << length[4:0]) - 17'd1) << address);

    // Class 1
    opcode_fail = !opcode_enabled(opcode, enable);

    // Class 2
    length_fail = !length_legal(opcode, length);

    // Class 3, with the length already one of 4, 8 or 16 for ATOMIC
    case (opcode)
      OP_RD_REQ,
      OP_WR_REQ,
      OP_WR_PART:     align_fail = address != 4'd0;
      OP_ATOMIC:      align_fail = (address & 4'(length[4:0] - 5'd1)) != 4'd0;
      default:        align_fail = 1'b0;
    endcase

    // Class 4: an aligned ATOMIC must enable exactly its own bytes, and a
    // sparse WR_PART only the right number of bytes
    case (opcode)
      OP_WR_PART:     enable_fail = (!enable_run(enables) && !sparse) || (enable_count(enables) != length[4:0]);
      OP_ATOMIC:      enable_fail = enables != atomic_enables;
      default:        enable_fail = 1'b0;
    endcase

    // First failing class
    if (opcode_fail) begin
      entry.error = ERR_OPCODE;
    end else if (length_fail) begin
      entry.error = ERR_LENGTH;
    end else if (align_fail) begin
      entry.error = ERR_ALIGN;
    end else if (enable_fail) begin
      entry.error = ERR_BYTE_ENABLE;
    end else begin
      entry.error = ERR_NONE;
    end

    // Responses have no alignment or byte-enable check, and the decoder has
    // already checked their length
    entry.tag_check = (response[0] && opcode_enabled(OP_RSP_DATA, enable))
                   || (response[1] && opcode_enabled(OP_RSP_ACK, enable))
                   || (response[2] && opcode_enabled(OP_RSP_ATOMIC, enable));
    entry.upper     = header[119:32];
    entry.lower     = header[28:0];
    return entry;
  endfunction

  // ==========================================================================
  // Signals
  // ==========================================================================
  // Queue state: occupied[i] is set while more than i headers wait
  logic [HEADER_SLOTS-1:0]  occupied;
  logic [HEADER_SLOTS-1:0]  occupied_next;
  logic [HEADER_SLOTS-1:0]  occupied_after [3];
  logic [HEADER_SLOTS-1:0]  grown;
  logic [RING_ENTRIES-1:0]  ring_read;
  logic [RING_ENTRIES-1:0]  ring_read_next;
  logic [RING_ENTRIES-1:0]  ring_read_after [3];
  logic [RING_ENTRIES-1:0]  ring_read_step [3];
  logic [RING_ENTRIES-1:0]  ring_read_pair;
  logic [RING_ENTRIES-1:0]  ring_write;
  logic [RING_ENTRIES-1:0]  ring_write_next;
  logic [RING_ENTRIES-1:0]  ring_load;

  // Entries
  entry_t                   incoming [2];
  entry_t                   head [2];
  entry_t                   ring [RING_ENTRIES];
  entry_t                   ring_first;
  entry_t                   ring_second;
  entry_t                   parity_read [2];
  entry_t                   parity_write [2];
  logic                     read_odd;
  logic                     write_odd;
  entry_t                   oldest [2];
  entry_t                   following [2];
  entry_t                   head_next [2];
  entry_t                   head_after [3][2];
  logic                     head_clk;
  logic [1:0]               arrivals;

  // Fields that the xbar uses first: tag check and tag
  logic                     queue_empty;
  logic                     queue_single;
  logic [12:0]              key [2];

  // ==========================================================================
  // Queue input
  // ==========================================================================
  assign incoming[0] = checked(dec_header[0], dec_response[0], opcode_enable, wr_part_sparse);
  assign incoming[1] = checked(dec_header[1], dec_response[1], opcode_enable, wr_part_sparse);

  // ==========================================================================
  // Two oldest headers, passed through when the heads are empty
  // ==========================================================================
  // The xbar's arbitration, issue and tag read address depend on the valid
  // bits, the tag check and the tag within this cycle. These are selected by
  // queue_empty and queue_single, which load only these bits, and the rest
  // of each entry by occupied, which loads the whole width.
  assign check_valid[0] = !queue_empty || dec_header_valid[0];
  assign check_valid[1] = queue_empty ? dec_header_valid[1] : !queue_single || dec_header_valid[0];

  assign key[0] = queue_empty ? entry_key(incoming[0]) : entry_key(head[0]);
  assign key[1] = queue_empty ? entry_key(incoming[1]) : queue_single ? entry_key(incoming[0]) : entry_key(head[1]);

  assign oldest[0] = occupied[0] ? head[0] : incoming[0];
  assign oldest[1] = occupied[1] ? head[1] : occupied[0] ? incoming[0] : incoming[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign check_header[lane] = entry_header(oldest[lane], key[lane][11:0]);
    assign check_error[lane]  = entry_error(oldest[lane]);
    assign check_tagged[lane] = key[lane][12];
  end

  // ==========================================================================
  // Entries behind the two oldest
  // ==========================================================================
  // Consecutive headers lie in ring slots of alternate parity, so the two
  // entries read here are one even and one odd slot, and each parity needs
  // one read select and one write source.
  assign write_odd      = |(ring_write & ODD_SLOTS);
  assign read_odd       = |(ring_read & ODD_SLOTS);
  assign ring_read_pair = ring_read | ring_read_step[1];

  always_comb begin
    parity_read[0] = '0;
    parity_read[1] = '0;
    for (int i = 0; i < RING_ENTRIES; i++) begin
      parity_read[i % 2] = parity_read[i % 2] | (ring_read_pair[i] ? ring[i] : '0);
    end
  end

  assign ring_first  = read_odd ? parity_read[1] : parity_read[0];
  assign ring_second = read_odd ? parity_read[0] : parity_read[1];

  assign following[0] = occupied[2] ? ring_first : occupied[1] ? incoming[0] : incoming[1];
  assign following[1] = occupied[3] ? ring_second : occupied[2] ? incoming[0] : incoming[1];

  // ==========================================================================
  // Next state for each number of issued headers
  // ==========================================================================
  // issue arrives late in the cycle, so every next state is prepared for 0, 1
  // and 2 issued headers and issue only selects among them.
  assign arrivals = {dec_header_valid[1], dec_header_valid[0] && !dec_header_valid[1]};

  always_comb begin
    case (arrivals)
      2'd0:    grown = occupied;
      2'd1:    grown = {occupied[HEADER_SLOTS-2:0], 1'b1};
      default: grown = {occupied[HEADER_SLOTS-3:0], 2'b11};
    endcase
  end

  // Incoming headers are written at ring_write whether or not they stay, so
  // the write enables do not wait for issue. Entries that move to the heads
  // or issue at once are skipped by ring_read.
  always_comb begin
    case (arrivals)
      2'd0:    ring_write_next = ring_write;
      2'd1:    ring_write_next = {ring_write[RING_ENTRIES-2:0], ring_write[RING_ENTRIES-1]};
      default: ring_write_next = {ring_write[RING_ENTRIES-3:0], ring_write[RING_ENTRIES-1:RING_ENTRIES-2]};
    endcase
  end

  assign ring_read_step[0] = ring_read;
  assign ring_read_step[1] = {ring_read[RING_ENTRIES-2:0], ring_read[RING_ENTRIES-1]};
  assign ring_read_step[2] = {ring_read[RING_ENTRIES-3:0], ring_read[RING_ENTRIES-1:RING_ENTRIES-2]};

  // None issued
  assign occupied_after[0]  = grown;
  assign ring_read_after[0] = !grown[2] ? ring_write_next : occupied[1] ? ring_read_step[0] : ring_read_step[1];
  assign head_after[0][0]   = oldest[0];
  assign head_after[0][1]   = oldest[1];

  // One issued
  assign occupied_after[1]  = {1'b0, grown[HEADER_SLOTS-1:1]};
  assign ring_read_after[1] = !grown[3] ? ring_write_next : ring_read_step[1];
  assign head_after[1][0]   = oldest[1];
  assign head_after[1][1]   = following[0];

  // Two issued
  assign occupied_after[2]  = {2'b00, grown[HEADER_SLOTS-1:2]};
  assign ring_read_after[2] = !grown[4] ? ring_write_next : ring_read_step[2];
  assign head_after[2][0]   = following[0];
  assign head_after[2][1]   = following[1];

  // ==========================================================================
  // Issue
  // ==========================================================================
  assign header_credit_return = {issue[1], issue[0] && !issue[1]};

  always_comb begin
    if (issue[1]) begin
      occupied_next  = occupied_after[2];
      ring_read_next = ring_read_after[2];
      head_next[0]   = head_after[2][0];
      head_next[1]   = head_after[2][1];
    end else if (issue[0]) begin
      occupied_next  = occupied_after[1];
      ring_read_next = ring_read_after[1];
      head_next[0]   = head_after[1][0];
      head_next[1]   = head_after[1][1];
    end else begin
      occupied_next  = occupied_after[0];
      ring_read_next = ring_read_after[0];
      head_next[0]   = head_after[0][0];
      head_next[1]   = head_after[0][1];
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_reset_n) begin
      occupied     <= '0;
      queue_empty  <= 1'b1;
      queue_single <= 1'b0;
      ring_read    <= RING_ENTRIES'(1);
      ring_write   <= RING_ENTRIES'(1);
    end else begin
      occupied     <= occupied_next;
      queue_empty  <= !occupied_next[0];
      queue_single <= occupied_next[0] && !occupied_next[1];
      ring_read    <= ring_read_next;
      ring_write   <= ring_write_next;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  assign parity_write[0] = write_odd ? incoming[1] : incoming[0];
  assign parity_write[1] = write_odd ? incoming[0] : incoming[1];

  // A header can only stay in the ring from queue position 2 on, so lane 0
  // is written from two waiting headers up and lane 1 from one.
  for (genvar i = 0; i < RING_ENTRIES; i++) begin : g_ring
    logic   entry_clk;
    entry_t entry;

    assign ring_load[i] = (ring_write[i] && dec_header_valid[0] && occupied[1])
                       || (ring_write[(i + RING_ENTRIES - 1) % RING_ENTRIES] && dec_header_valid[1] && occupied[0]);

    lpd_clock_gate u_gate (
      .clk         (link_clk),
      .enable      (ring_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= parity_write[i % 2];
    end

    assign ring[i] = entry;
  end

  lpd_clock_gate u_head_gate (
    .clk         (link_clk),
    .enable      (check_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head[0] <= head_next[0];
    head[1] <= head_next[1];
  end

endmodule
