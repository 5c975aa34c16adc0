// ============================================================================
// lpd_ref_model.sv : transaction-level reference model of rusel_lpd
// ============================================================================

package lpd_ref_model;

  import lpd_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int TAG_COUNT      = 4096;
  localparam int BANK_COUNT     = 16;           // TAG_BANKS of the instance
  localparam int HEADER_CREDITS = HEADER_SLOTS;
  localparam int LINE_CREDITS   = PAYLOAD_LINES;
  localparam int PACKET_MAX     = 32768;        // packets sent in one run
  localparam int CLEAR_MAX      = 1024;
  localparam real NEVER         = 1.0e15;

  localparam logic [31:0] ID_VALUE = 32'h4C50_4401;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_OPCODE_EN   = 12'h004;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h008;
  localparam logic [11:0] REG_ERR_MASK    = 12'h00C;
  localparam logic [11:0] REG_ERR_LOG     = 12'h010;
  localparam logic [11:0] REG_PKT_PASS    = 12'h014;
  localparam logic [11:0] REG_PKT_DROP    = 12'h018;
  localparam logic [11:0] REG_ALLOC_COUNT = 12'h01C;
  localparam logic [11:0] REG_CHECK_CTRL  = 12'h020;

  // ==========================================================================
  // Framing
  // ==========================================================================
  function automatic int header_slots(logic [7:0] opcode);
    if (opcode == OP_WR_PART || opcode == OP_ATOMIC)
      return 2;
    return 1;
  endfunction

  function automatic int payload_slots(logic [7:0] opcode, int length);
    int by_length;
    by_length = (length >= 256) ? 16 : (length + 15) / 16;
    case (opcode)
      OP_RD_REQ,
      OP_RSP_ACK:    return 0;
      OP_WR_PART,
      OP_ATOMIC,
      OP_RSP_ATOMIC: return 1;
      default:       return by_length;
    endcase
  endfunction

  function automatic int payload_lines(int slots);
    return (slots + 1) / 2;
  endfunction

  function automatic int fabric_beats(int slots);
    return (slots == 0) ? 1 : (slots + 1) / 2;
  endfunction

  function automatic logic is_response(logic [7:0] opcode);
    return opcode == OP_RSP_DATA || opcode == OP_RSP_ACK || opcode == OP_RSP_ATOMIC;
  endfunction

  function automatic int enable_bit(logic [7:0] opcode);
    case (opcode)
      OP_RD_REQ:     return 0;
      OP_WR_REQ:     return 1;
      OP_WR_PART:    return 2;
      OP_ATOMIC:     return 3;
      OP_RSP_DATA:   return 4;
      OP_RSP_ACK:    return 5;
      OP_RSP_ATOMIC: return 6;
      default:       return -1;
    endcase
  endfunction

  // ==========================================================================
  // Fabric header and payload
  // ==========================================================================
  function automatic logic [127:0] fabric_header(logic [127:0] first, logic [127:0] second);
    logic [127:0] header;
    header         = '0;
    header[79:0]   = first[79:0];
    header[31:29]  = 3'b000;
    if (header_slots(first[7:0]) == 2) begin
      header[95:80]   = second[15:0];
      header[111:96]  = second[31:16];
      header[119:112] = second[39:32];
    end
    return header;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Payload slot k of packet id, the same for driver and scoreboard
  function automatic logic [127:0] data_slot(int id, int index);
    logic [31:0] base;
    base = 32'(id) * 32'd64 + 32'(index) * 32'd4;
    return {mix32(base + 32'd3), mix32(base + 32'd2), mix32(base + 32'd1), mix32(base)};
  endfunction

  // ==========================================================================
  // Field checks, classes 1 to 4
  // ==========================================================================
  function automatic logic [2:0] field_class(logic [127:0] first, logic [127:0] second,
                                             logic [6:0] enable, logic sparse);
    logic [7:0]  opcode;
    int          length;
    logic [3:0]  low_address;
    logic [15:0] enables;
    logic [15:0] run;
    int          lowest;
    int          count;
    logic        length_good;
    int          position;

    opcode      = first[7:0];
    length      = int'(first[28:20]);
    low_address = first[35:32];
    enables     = second[31:16];

    // opcode
    position = enable_bit(opcode);
    if (position < 0)
      return ERR_OPCODE;
    if (!enable[position])
      return ERR_OPCODE;

    // length
    case (opcode)
      OP_WR_PART:    length_good = length >= 1 && length <= 16;
      OP_ATOMIC,
      OP_RSP_ATOMIC: length_good = length == 4 || length == 8 || length == 16;
      default:       length_good = length >= 1 && length <= 256;
    endcase
    if (!length_good)
      return ERR_LENGTH;

    // alignment
    if (opcode == OP_RD_REQ || opcode == OP_WR_REQ || opcode == OP_WR_PART) begin
      if (low_address != 4'd0)
        return ERR_ALIGN;
    end
    if (opcode == OP_ATOMIC) begin
      if ((int'(low_address) % length) != 0)
        return ERR_ALIGN;
    end

    // byte enables
    if (opcode == OP_WR_PART || opcode == OP_ATOMIC) begin
      if (enables == 16'd0)
        return ERR_BYTE_ENABLE;
      lowest = 0;
      while (!enables[lowest])
        lowest++;
      run = enables >> lowest;
      if ((run & (run + 16'd1)) != 16'd0 && !(sparse && opcode == OP_WR_PART))
        return ERR_BYTE_ENABLE;
      count = $countones(enables);
      if (count != length)
        return ERR_BYTE_ENABLE;
      if (opcode == OP_ATOMIC && lowest != int'(low_address))
        return ERR_BYTE_ENABLE;
    end
    return ERR_NONE;
  endfunction

  // ==========================================================================
  // Tag table, classes 5 to 7
  // ==========================================================================
  logic entry_open     [TAG_COUNT];
  int   entry_expected [TAG_COUNT];
  int   entry_next     [TAG_COUNT];

  function automatic void tag_clear();
    for (int t = 0; t < TAG_COUNT; t++) begin
      entry_open[t]     = 1'b0;
      entry_expected[t] = 0;
      entry_next[t]     = 0;
    end
  endfunction

  function automatic void tag_allocate(logic [11:0] tag, int bytes);
    if (int'(tag[3:0]) >= BANK_COUNT)
      return;
    entry_open[tag]     = 1'b1;
    entry_expected[tag] = bytes;
    entry_next[tag]     = 0;
  endfunction

  function automatic logic [2:0] tag_check(logic [11:0] tag, int offset, int length);
    if (int'(tag[3:0]) >= BANK_COUNT || !entry_open[tag])
      return ERR_UNKNOWN_TAG;
    if (offset != entry_next[tag])
      return ERR_ORDER;
    if (offset + length > entry_expected[tag])
      return ERR_OVERRUN;
    return ERR_NONE;
  endfunction

  function automatic void tag_advance(logic [11:0] tag, int offset, int length);
    entry_next[tag] = offset + length;
    if (entry_next[tag] == entry_expected[tag])
      entry_open[tag] = 1'b0;
  endfunction

  // Full verdict of a header, with the tag entry updated when it passes
  function automatic logic [2:0] packet_verdict(logic [127:0] first, logic [127:0] second,
                                                logic [6:0] enable, logic sparse);
    logic [2:0] verdict;
    verdict = field_class(first, second, enable, sparse);
    if (verdict == ERR_NONE && is_response(first[7:0])) begin
      verdict = tag_check(first[19:8], int'(first[44:32]), int'(first[28:20]));
      if (verdict == ERR_NONE)
        tag_advance(first[19:8], int'(first[44:32]), int'(first[28:20]));
    end
    return verdict;
  endfunction

  // Same verdict without touching the table
  function automatic logic [2:0] packet_peek(logic [127:0] first, logic [127:0] second,
                                             logic [6:0] enable, logic sparse);
    logic [2:0] verdict;
    verdict = field_class(first, second, enable, sparse);
    if (verdict == ERR_NONE && is_response(first[7:0]))
      verdict = tag_check(first[19:8], int'(first[44:32]), int'(first[28:20]));
    return verdict;
  endfunction

  function automatic logic [31:0] log_word(logic [2:0] verdict, logic [127:0] first);
    return {1'b1, 4'd0, verdict, first[19:8], 4'd0, first[7:0]};
  endfunction

  // ==========================================================================
  // Verdicts, counters and error log
  // ==========================================================================
  // Packets are numbered in the order of their first header slot, which is
  // the order of their checks. A packet's verdict lies between its first slot
  // (verdict_early) and the earliest time by which it is known to have been
  // taken (verdict_late), so each link-domain register read is judged against
  // every count that the packets in that window allow.
  logic [2:0]  verdict_class [PACKET_MAX];
  real         verdict_early [PACKET_MAX];
  real         verdict_late  [PACKET_MAX];
  logic        verdict_lossy [PACKET_MAX];
  int unsigned pass_after    [PACKET_MAX];
  int unsigned drop_after    [PACKET_MAX];
  logic [31:0] log_after     [PACKET_MAX];
  int          packet_count;
  int          epoch_first;
  int          settled_count;
  int unsigned pass_total;
  int unsigned drop_total;
  logic [31:0] log_value;

  real         alloc_time [PACKET_MAX];
  int          alloc_count;
  int          alloc_epoch_first;

  function automatic void verdict_clear();
    packet_count      = 0;
    epoch_first       = 0;
    settled_count     = 0;
    pass_total        = 0;
    drop_total        = 0;
    log_value         = 32'd0;
    alloc_count       = 0;
    alloc_epoch_first = 0;
    drop_reset();
  endfunction

  function automatic int verdict_record(logic [2:0] verdict, logic [127:0] first, real now);
    int number;
    number = packet_count;
    packet_count++;
    verdict_class[number] = verdict;
    verdict_early[number] = now;
    verdict_late[number]  = NEVER;
    verdict_lossy[number] = 1'b0;
    if (verdict == ERR_NONE) begin
      pass_total++;
    end else begin
      drop_total++;
      log_value = log_word(verdict, first);
      drop_add(number);
    end
    pass_after[number] = pass_total;
    drop_after[number] = drop_total;
    log_after[number]  = log_value;
    return number;
  endfunction

  // Every packet up to number has had its verdict by time now
  function automatic void verdict_settle(int number, real now);
    for (int n = number; n >= epoch_first; n--) begin
      if (verdict_late[n] <= now)
        break;
      verdict_late[n] = now;
    end
    while (settled_count < packet_count && verdict_late[settled_count] < NEVER)
      settled_count++;
  endfunction

  function automatic logic verdict_known(int number, real now);
    return verdict_late[number] <= now;
  endfunction

  // Link reset: the epoch ends, and drops still in flight may be lost
  function automatic void verdict_link_reset(real now, real status_delay);
    for (int n = epoch_first; n < packet_count; n++) begin
      if (verdict_late[n] > now)
        verdict_late[n] = now;
      if (verdict_late[n] + status_delay > now)
        verdict_lossy[n] = 1'b1;
    end
    settled_count     = packet_count;
    epoch_first       = packet_count;
    pass_total        = 0;
    drop_total        = 0;
    log_value         = 32'd0;
    alloc_epoch_first = alloc_count;
  endfunction

  function automatic void alloc_record(real now);
    alloc_time[alloc_count] = now;
    alloc_count++;
  endfunction

  // Packets of the epoch whose verdict was certainly taken by time first,
  // and packets that could have been checked by time last
  function automatic int count_settled(real first);
    int n;
    n = epoch_first;
    while (n < packet_count && verdict_late[n] <= first)
      n++;
    return n;
  endfunction

  function automatic int count_arrived(real last);
    int n;
    n = packet_count;
    while (n > epoch_first && verdict_early[n-1] > last)
      n--;
    return n;
  endfunction

  function automatic int unsigned pass_at(int n);
    return (n <= epoch_first) ? 0 : pass_after[n-1];
  endfunction

  function automatic int unsigned drop_at(int n);
    return (n <= epoch_first) ? 0 : drop_after[n-1];
  endfunction

  function automatic logic [31:0] log_at(int n);
    return (n <= epoch_first) ? 32'd0 : log_after[n-1];
  endfunction

  function automatic logic counter_allowed(logic [11:0] address, logic [31:0] value,
                                           real first, real last, real lag);
    int low;
    int high;
    int unsigned count_low;
    int unsigned count_high;
    low  = count_settled(first);
    high = count_arrived(last);
    if (high < low)
      high = low;
    case (address)
      REG_PKT_PASS: begin
        count_low  = pass_at(low);
        count_high = pass_at(high);
        return value >= count_low && value <= count_high;
      end
      REG_PKT_DROP: begin
        count_low  = drop_at(low);
        count_high = drop_at(high);
        return value >= count_low && value <= count_high;
      end
      REG_ERR_LOG: begin
        for (int n = low; n <= high; n++)
          if (log_at(n) == value)
            return 1'b1;
        return 1'b0;
      end
      REG_ALLOC_COUNT: begin
        count_low  = 0;
        count_high = 0;
        for (int a = alloc_epoch_first; a < alloc_count; a++) begin
          if (alloc_time[a] + lag <= first)
            count_low++;
          if (alloc_time[a] <= last)
            count_high++;
        end
        return value >= count_low && value <= count_high;
      end
      default: return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Error status
  // ==========================================================================
  // A drop sets its bit at some time between its first slot and its settled
  // verdict plus the crossing time. Clears (RW1C writes and APB resets) act at
  // some time within their access. A bit is only judged where every order of
  // these events gives the same value.
  int   drop_list  [1:7][PACKET_MAX];
  int   drop_count [1:7];
  logic [6:0] clear_mask  [CLEAR_MAX];
  real        clear_start [CLEAR_MAX];
  real        clear_end   [CLEAR_MAX];
  logic       clear_reset [CLEAR_MAX];
  real        clear_quiet [CLEAR_MAX];
  int         clear_count;
  real        status_delay;

  function automatic void drop_reset();
    for (int c = 1; c <= 7; c++)
      drop_count[c] = 0;
    clear_count = 0;
  endfunction

  function automatic void drop_add(int number);
    int c;
    c = int'(verdict_class[number]);
    drop_list[c][drop_count[c]] = number;
    drop_count[c]++;
  endfunction

  // A request checked during a register write may take either verdict. Once
  // the fabric has shown which, the counts, logs and drop lists after it are
  // corrected.
  function automatic void verdict_revise(int number, logic [2:0] verdict, logic [127:0] first);
    logic [2:0] previous;
    int         c;
    int         k;
    previous = verdict_class[number];
    if (verdict == previous || number < epoch_first)
      return;
    verdict_class[number] = verdict;

    // counts
    for (int n = number; n < packet_count; n++) begin
      if (verdict == ERR_NONE) begin
        pass_after[n]++;
        drop_after[n]--;
      end else if (previous == ERR_NONE) begin
        pass_after[n]--;
        drop_after[n]++;
      end
    end
    pass_total = pass_after[packet_count-1];
    drop_total = drop_after[packet_count-1];

    // error log up to the next drop
    log_after[number] = (verdict == ERR_NONE) ? log_at(number) : log_word(verdict, first);
    for (int n = number + 1; n < packet_count && verdict_class[n] == ERR_NONE; n++)
      log_after[n] = log_after[number];
    log_value = log_after[packet_count-1];

    // drop lists, kept in packet order
    if (previous != ERR_NONE) begin
      c = int'(previous);
      k = 0;
      while (drop_list[c][k] != number)
        k++;
      for (int j = k; j < drop_count[c] - 1; j++)
        drop_list[c][j] = drop_list[c][j+1];
      drop_count[c]--;
    end
    if (verdict != ERR_NONE) begin
      c = int'(verdict);
      k = drop_count[c];
      while (k > 0 && drop_list[c][k-1] > number) begin
        drop_list[c][k] = drop_list[c][k-1];
        k--;
      end
      drop_list[c][k] = number;
      drop_count[c]++;
    end
  endfunction

  function automatic int clear_open(logic [6:0] mask, real start, logic reset);
    clear_mask[clear_count]  = mask;
    clear_start[clear_count] = start;
    clear_end[clear_count]   = NEVER;
    clear_quiet[clear_count] = NEVER;
    clear_reset[clear_count] = reset;
    clear_count++;
    return clear_count - 1;
  endfunction

  // An APB reset holds the bits until finish, and drops before quiet set nothing
  function automatic void clear_close(int index, real finish, real quiet);
    clear_end[index]   = finish;
    clear_quiet[index] = quiet;
  endfunction

  // A drop whose whole verdict window lies inside an APB reset sets nothing
  function automatic logic drop_void(int number);
    for (int i = 0; i < clear_count; i++)
      if (clear_reset[i] && verdict_early[number] >= clear_start[i] &&
          verdict_late[number] <= clear_quiet[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // 1: the bit is one throughout [first, last]; 0: zero throughout; -1: either
  function automatic int status_bit(int c, real first, real last);
    real clear_last_end;
    real clear_last_start;
    int  number;
    real set_late;

    clear_last_end   = -1.0;
    clear_last_start = -1.0;
    for (int i = 0; i < clear_count; i++) begin
      if (clear_mask[i][c-1]) begin
        if (clear_start[i] <= last && clear_end[i] > clear_last_end)
          clear_last_end = clear_end[i];
        if (clear_end[i] < first && clear_start[i] > clear_last_start)
          clear_last_start = clear_start[i];
      end
    end

    // set and not cleared since
    for (int k = drop_count[c] - 1; k >= 0; k--) begin
      number = drop_list[c][k];
      if (verdict_early[number] <= clear_last_end)
        break;
      set_late = verdict_late[number] + status_delay;
      if (!verdict_lossy[number] && set_late <= first && !drop_void(number))
        return 1;
    end

    // every possible set certainly cleared before the window
    for (int k = drop_count[c] - 1; k >= 0; k--) begin
      number = drop_list[c][k];
      if (verdict_early[number] > last)
        continue;
      if (drop_void(number))
        continue;
      set_late = verdict_late[number] + status_delay;
      if (set_late < clear_last_start)
        return 0;
      return -1;
    end
    return 0;
  endfunction

endpackage
