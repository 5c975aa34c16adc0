# ============================================================================
# release_1_1.patch : CHECK_CTRL and sparse WR_PART enables, RTL and bench
# ============================================================================
# Applied with patch -p1 to a copy of rtl/ and tb/ (make eco-source).

--- a/rtl/lpd_header_check.sv
+++ b/rtl/lpd_header_check.sv
@@ -16,6 +16,7 @@
 
   // lpd_regs
   input  logic [OPCODE_COUNT-1:0]  opcode_enable,
+  input  logic                     wr_part_sparse,
 
   // lpd_tag_xbar
   input  logic [1:0]               issue,
@@ -88,7 +89,8 @@
     return enables == (from_low & from_high);
   endfunction
 
-  function automatic entry_t checked(header_t header, logic [2:0] response, logic [OPCODE_COUNT-1:0] enable);
+  function automatic entry_t checked(header_t header, logic [2:0] response, logic [OPCODE_COUNT-1:0] enable,
+                                     logic sparse);
     entry_t       entry;
     logic [7:0]   opcode;
     logic [8:0]   length;
@@ -121,9 +123,10 @@
       default:        align_fail = 1'b0;
     endcase
 
-    // Class 4: an aligned ATOMIC must enable exactly its own bytes
+    // Class 4: an aligned ATOMIC must enable exactly its own bytes, and a
+    // sparse WR_PART only the right number of bytes
     case (opcode)
-      OP_WR_PART:     enable_fail = !enable_run(enables) || (enable_count(enables) != length[4:0]);
+      OP_WR_PART:     enable_fail = (!enable_run(enables) && !sparse) || (enable_count(enables) != length[4:0]);
       OP_ATOMIC:      enable_fail = enables != atomic_enables;
       default:        enable_fail = 1'b0;
     endcase
@@ -193,8 +196,8 @@
   // ==========================================================================
   // Queue input
   // ==========================================================================
-  assign incoming[0] = checked(dec_header[0], dec_response[0], opcode_enable);
-  assign incoming[1] = checked(dec_header[1], dec_response[1], opcode_enable);
+  assign incoming[0] = checked(dec_header[0], dec_response[0], opcode_enable, wr_part_sparse);
+  assign incoming[1] = checked(dec_header[1], dec_response[1], opcode_enable, wr_part_sparse);
 
   // ==========================================================================
   // Two oldest headers, passed through when the heads are empty
--- a/rtl/lpd_regs.sv
+++ b/rtl/lpd_regs.sv
@@ -23,6 +23,7 @@
   input  logic [31:0]             apb_pwdata,
   // link units
   output logic [OPCODE_COUNT-1:0] opcode_enable,
+  output logic                    wr_part_sparse,
   output logic                    enables_ready,
   // APB
   output logic [31:0]             apb_prdata,
@@ -38,6 +39,9 @@
   localparam logic [2:0] INDEX_ERR_STATUS  = 3'd2;
   localparam logic [2:0] INDEX_ERR_MASK    = 3'd3;
 
+  // CHECK_CTRL at 0x020, the one register above the first eight words
+  localparam logic [11:2] WORD_CHECK_CTRL  = 10'h008;
+
   localparam logic [1:0] SELECT_ERR_LOG     = 2'd0;
   localparam logic [1:0] SELECT_PKT_PASS    = 2'd1;
   localparam logic [1:0] SELECT_PKT_DROP    = 2'd2;
@@ -56,7 +60,7 @@
   logic                    enable_busy;
   logic                    enable_done;
   logic                    enable_valid;
-  logic [OPCODE_COUNT-1:0] enable_word;
+  logic [OPCODE_COUNT:0]   enable_word;
   logic                    request_start;
   logic                    request_busy;
   logic                    request_valid;
@@ -113,17 +117,21 @@
   logic [2:0]              access_index;
   logic [1:0]              apb_select;
   logic                    access_in_map;
+  logic                    access_control;
   logic                    access_link;
   logic                    access_writable;
   logic                    access_error;
   logic                    access_write;
   logic                    enable_write;
+  logic                    control_write;
+  logic                    copy_write;
   logic                    enables_settled;
   logic                    respond;
   logic                    respond_error;
   logic [31:0]             read_value;
   logic [31:0]             response_data;
   logic [OPCODE_COUNT-1:0] opcode_en;
+  logic                    check_ctrl;
   logic [CLASS_COUNT-1:0]  err_status;
   logic [CLASS_COUNT-1:0]  err_mask;
   logic [CLASS_COUNT-1:0]  status_clear;
@@ -293,15 +301,18 @@
   // ==========================================================================
   assign enable_start = enable_dirty;
 
+  // CHECK_CTRL rides in the top bit of the enable word, so it follows every
+  // rule of OPCODE_EN: the fetch, the refresh after an APB reset and the
+  // completion of a write.
   lpd_handshake #(
-    .WIDTH (OPCODE_COUNT)
+    .WIDTH (OPCODE_COUNT + 1)
   ) u_enable (
     .source_clk           (apb_pclk),
     .source_reset_n       (apb_reset_n),
     .destination_clk      (link_clk),
     .destination_reset_n  (link_reset_n),
     .source_start         (enable_start),
-    .source_data          (opcode_en),
+    .source_data          ({check_ctrl, opcode_en}),
     .destination_in_reset (link_down_apb),
     .source_busy          (enable_busy),
     .source_done          (enable_done),
@@ -314,7 +325,13 @@
     if (!link_reset_n)
       opcode_enable <= '0;
     else if (enable_valid)
-      opcode_enable <= enable_word;
+      opcode_enable <= enable_word[OPCODE_COUNT-1:0];
+
+  always_ff @(posedge link_clk)
+    if (!link_reset_n)
+      wr_part_sparse <= 1'b0;
+    else if (enable_valid)
+      wr_part_sparse <= enable_word[OPCODE_COUNT];
 
   // The APB side starts no word while it sees the link side down, so a word
   // that arrives after the fetch has been taken was sent after every write
@@ -416,28 +433,35 @@
   assign access_start    = (access_state == ACCESS_IDLE) && psel_q && (!penable_q || !access_served);
   assign access_index    = paddr_q[4:2];
   assign apb_select      = paddr_q[3:2];
-  assign access_in_map   = (paddr_q[11:5] == '0);
+  assign access_control  = (paddr_q == WORD_CHECK_CTRL);
+  assign access_in_map   = (paddr_q[11:5] == '0) || access_control;
   assign access_link     = access_index[2];
   assign access_writable = (access_index == INDEX_OPCODE_EN)
                         || (access_index == INDEX_ERR_STATUS)
-                        || (access_index == INDEX_ERR_MASK);
+                        || (access_index == INDEX_ERR_MASK)
+                        || access_control;
   assign access_error    = !access_in_map
                         || (pwrite_q && !access_writable)
                         || (access_link && link_down_apb);
   assign access_write    = access_start && !access_error && pwrite_q;
   assign enable_write    = access_write && (access_index == INDEX_OPCODE_EN);
+  assign control_write   = access_write && access_control;
+  assign copy_write      = enable_write || control_write;
 
   // link copy settled or fetched later
   assign enables_settled = !enable_stale || link_down_apb;
 
   // APB register read
   always_comb
-    case (apb_select)
-      INDEX_ID[1:0]:         read_value = BLOCK_ID;
-      INDEX_OPCODE_EN[1:0]:  read_value = 32'(opcode_en);
-      INDEX_ERR_STATUS[1:0]: read_value = 32'(err_status);
-      INDEX_ERR_MASK[1:0]:   read_value = 32'(err_mask);
-    endcase
+    if (access_control)
+      read_value = 32'(check_ctrl);
+    else
+      case (apb_select)
+        INDEX_ID[1:0]:         read_value = BLOCK_ID;
+        INDEX_OPCODE_EN[1:0]:  read_value = 32'(opcode_en);
+        INDEX_ERR_STATUS[1:0]: read_value = 32'(err_status);
+        INDEX_ERR_MASK[1:0]:   read_value = 32'(err_mask);
+      endcase
 
   // ==========================================================================
   // Access control
@@ -452,7 +476,7 @@
       if (access_start && access_error) begin
         respond       = 1'b1;
         respond_error = 1'b1;
-      end else if (access_start && enable_write) begin
+      end else if (access_start && copy_write) begin
         respond       = link_down_apb;
       end else if (access_start && !access_link && enables_settled) begin
         respond       = 1'b1;
@@ -510,6 +534,12 @@
 
   always_ff @(posedge apb_pclk)
     if (!apb_reset_n)
+      check_ctrl <= 1'b0;
+    else if (control_write)
+      check_ctrl <= pwdata_q[0];
+
+  always_ff @(posedge apb_pclk)
+    if (!apb_reset_n)
       err_mask <= '0;
     else if (access_write && access_index == INDEX_ERR_MASK)
       err_mask <= pwdata_q;
@@ -539,7 +569,7 @@
   always_ff @(posedge apb_pclk)
     if (!apb_reset_n)
       enable_dirty <= 1'b1;
-    else if (enable_write)
+    else if (copy_write)
       enable_dirty <= 1'b1;
     else if (event_valid && event_word[CLASS_COUNT])
       enable_dirty <= 1'b1;
@@ -550,7 +580,7 @@
   always_ff @(posedge apb_pclk)
     if (!apb_reset_n)
       enable_stale <= 1'b1;
-    else if (enable_write)
+    else if (copy_write)
       enable_stale <= 1'b1;
     else if (enable_done && !enable_dirty)
       enable_stale <= 1'b0;
--- a/rtl/rusel_lpd.sv
+++ b/rtl/rusel_lpd.sv
@@ -100,6 +100,7 @@
 
   // lpd_regs to the link units
   logic [OPCODE_COUNT-1:0] opcode_enable;
+  logic                    wr_part_sparse;
   logic                    enables_ready;
 
   // ==========================================================================
@@ -159,6 +160,7 @@
     .dec_header           (dec_header),
     .dec_response         (dec_response),
     .opcode_enable        (opcode_enable),
+    .wr_part_sparse       (wr_part_sparse),
     .issue                (issue),
     .check_valid          (check_valid),
     .check_header         (check_header),
@@ -274,6 +276,7 @@
     .apb_paddr      (apb_paddr),
     .apb_pwdata     (apb_pwdata),
     .opcode_enable  (opcode_enable),
+    .wr_part_sparse (wr_part_sparse),
     .enables_ready  (enables_ready),
     .apb_prdata     (apb_prdata),
     .apb_pready     (apb_pready),
--- a/tb/lpd_ref_model.sv
+++ b/tb/lpd_ref_model.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] REG_PKT_PASS    = 12'h014;
   localparam logic [11:0] REG_PKT_DROP    = 12'h018;
   localparam logic [11:0] REG_ALLOC_COUNT = 12'h01C;
+  localparam logic [11:0] REG_CHECK_CTRL  = 12'h020;
 
   // ==========================================================================
   // Framing
@@ -113,7 +114,7 @@
   // Field checks, classes 1 to 4
   // ==========================================================================
   function automatic logic [2:0] field_class(logic [127:0] first, logic [127:0] second,
-                                             logic [6:0] enable);
+                                             logic [6:0] enable, logic sparse);
     logic [7:0]  opcode;
     int          length;
     logic [3:0]  low_address;
@@ -164,7 +165,7 @@
       while (!enables[lowest])
         lowest++;
       run = enables >> lowest;
-      if ((run & (run + 16'd1)) != 16'd0)
+      if ((run & (run + 16'd1)) != 16'd0 && !(sparse && opcode == OP_WR_PART))
         return ERR_BYTE_ENABLE;
       count = $countones(enables);
       if (count != length)
@@ -216,9 +217,9 @@
 
   // Full verdict of a header, with the tag entry updated when it passes
   function automatic logic [2:0] packet_verdict(logic [127:0] first, logic [127:0] second,
-                                                logic [6:0] enable);
+                                                logic [6:0] enable, logic sparse);
     logic [2:0] verdict;
-    verdict = field_class(first, second, enable);
+    verdict = field_class(first, second, enable, sparse);
     if (verdict == ERR_NONE && is_response(first[7:0])) begin
       verdict = tag_check(first[19:8], int'(first[44:32]), int'(first[28:20]));
       if (verdict == ERR_NONE)
@@ -229,9 +230,9 @@
 
   // Same verdict without touching the table
   function automatic logic [2:0] packet_peek(logic [127:0] first, logic [127:0] second,
-                                             logic [6:0] enable);
+                                             logic [6:0] enable, logic sparse);
     logic [2:0] verdict;
-    verdict = field_class(first, second, enable);
+    verdict = field_class(first, second, enable, sparse);
     if (verdict == ERR_NONE && is_response(first[7:0]))
       verdict = tag_check(first[19:8], int'(first[44:32]), int'(first[28:20]));
     return verdict;
@@ -438,6 +439,59 @@
     drop_count[c]++;
   endfunction
 
+  // A request checked during a register write may take either verdict. Once
+  // the fabric has shown which, the counts, logs and drop lists after it are
+  // corrected.
+  function automatic void verdict_revise(int number, logic [2:0] verdict, logic [127:0] first);
+    logic [2:0] previous;
+    int         c;
+    int         k;
+    previous = verdict_class[number];
+    if (verdict == previous || number < epoch_first)
+      return;
+    verdict_class[number] = verdict;
+
+    // counts
+    for (int n = number; n < packet_count; n++) begin
+      if (verdict == ERR_NONE) begin
+        pass_after[n]++;
+        drop_after[n]--;
+      end else if (previous == ERR_NONE) begin
+        pass_after[n]--;
+        drop_after[n]++;
+      end
+    end
+    pass_total = pass_after[packet_count-1];
+    drop_total = drop_after[packet_count-1];
+
+    // error log up to the next drop
+    log_after[number] = (verdict == ERR_NONE) ? log_at(number) : log_word(verdict, first);
+    for (int n = number + 1; n < packet_count && verdict_class[n] == ERR_NONE; n++)
+      log_after[n] = log_after[number];
+    log_value = log_after[packet_count-1];
+
+    // drop lists, kept in packet order
+    if (previous != ERR_NONE) begin
+      c = int'(previous);
+      k = 0;
+      while (drop_list[c][k] != number)
+        k++;
+      for (int j = k; j < drop_count[c] - 1; j++)
+        drop_list[c][j] = drop_list[c][j+1];
+      drop_count[c]--;
+    end
+    if (verdict != ERR_NONE) begin
+      c = int'(verdict);
+      k = drop_count[c];
+      while (k > 0 && drop_list[c][k-1] > number) begin
+        drop_list[c][k] = drop_list[c][k-1];
+        k--;
+      end
+      drop_list[c][k] = number;
+      drop_count[c]++;
+    end
+  endfunction
+
   function automatic int clear_open(logic [6:0] mask, real start, logic reset);
     clear_mask[clear_count]  = mask;
     clear_start[clear_count] = start;
--- a/tb/rusel_lpd_tb.sv
+++ b/tb/rusel_lpd_tb.sv
@@ -206,6 +206,7 @@
   int           pk_cycle        [GEN_MAX];
   int           pk_nominal      [GEN_MAX];
   logic [2:0]   pk_verdict      [GEN_MAX];
+  logic [2:0]   pk_other        [GEN_MAX];   // verdict under the value being written
   logic         pk_missed       [GEN_MAX];
   int           pk_case         [GEN_MAX];   // model case, -1 for none
   int           pk_ready_phase  [GEN_MAX];   // alloc_ready needed in the start cycle, -1 any
@@ -259,6 +260,7 @@
     pk_cycle[g]        = -1;
     pk_nominal[g]      = 0;
     pk_verdict[g]      = 3'd0;
+    pk_other[g]        = 3'd0;
     pk_missed[g]       = 1'b0;
     pk_case[g]         = -1;
     pk_ready_phase[g]  = -1;
@@ -300,6 +302,31 @@
                       byte_run(start, length), 8'(random32()));
   endfunction
 
+  // Enables of count bytes that are not one run
+  function automatic logic [15:0] sparse_enables(int count);
+    logic [15:0] enables;
+    logic [15:0] run;
+    int          lowest;
+    do begin
+      enables = 16'd0;
+      while ($countones(enables) < count)
+        enables[random_range(0, 15)] = 1'b1;
+      lowest = 0;
+      while (!enables[lowest])
+        lowest++;
+      run = enables >> lowest;
+    end while ((run & (run + 16'd1)) == 16'd0);
+    return enables;
+  endfunction
+
+  function automatic int sparse_write(int length);
+    logic [47:0] address;
+    address      = random_address();
+    address[3:0] = 4'd0;
+    return packet_new(OP_WR_PART, random_tag(), length, address, 16'(random32()),
+                      sparse_enables(length), 8'(random32()));
+  endfunction
+
   function automatic int atomic_request(int length);
     logic [47:0] address;
     int          low;
@@ -524,6 +551,7 @@
   int          open_target;
   int          bytes_max;
   int          early_permille;
+  int          sparse_permille;
   int          generated_slots;
   int          generated_beats;
 
@@ -566,6 +594,14 @@
   logic [6:0] link_enable;
   logic [6:0] enable_next;
   logic [6:0] enable_alt;
+  logic       link_sparse;
+  logic       sparse_next;
+  logic       sparse_alt;
+  logic       write_pending;
+  logic [6:0] pending_enable;
+  logic       pending_sparse;
+  int         either_total;
+  int         either_passed;
   real  enable_switch_time;
   real  enable_uncertain_from;
   logic latency_mode;
@@ -615,6 +651,7 @@
   real         rq_end     [REQUEST_MAX];
   int          rq_kind    [REQUEST_MAX];
   int          rq_clear   [REQUEST_MAX];
+  int          rq_waits   [REQUEST_MAX];
   int          rq_total;
   int          apb_queue [$];
 
@@ -628,6 +665,7 @@
   logic       apb_poke;
   logic       apb_refresh_pending;
   logic [6:0] apb_enable;
+  logic       apb_sparse;
   logic [6:0] apb_mask;
   real        mask_known_from;
   real        irq_check_from;
@@ -776,6 +814,7 @@
       epoch_credits    = 0;
       active_rise_time = link_now;
       link_enable      = apb_enable;
+      link_sparse      = apb_sparse;
       $display("cycle %0d: rx_active rose %0d cycles after the link reset", cycle, cycle - release_cycle);
     end
     if (!rx_active && previous_active)
@@ -817,6 +856,21 @@
   // ==========================================================================
   // Fabric monitor and scoreboard
   // ==========================================================================
+  // A request checked during a register write, once the fabric has shown
+  // which verdict it took
+  function automatic void either_settle(int g, logic passed);
+    logic [2:0] verdict;
+    if (pk_other[g] == pk_verdict[g])
+      return;
+    verdict = passed ? ERR_NONE : ((pk_verdict[g] != ERR_NONE) ? pk_verdict[g] : pk_other[g]);
+    verdict_revise(pk_number[g], verdict, pk_first[g]);
+    class_total[pk_verdict[g]]--;
+    class_total[verdict]++;
+    pk_verdict[g] = verdict;
+    pk_other[g]   = verdict;
+    either_passed += int'(passed);
+  endfunction
+
   task automatic check_beat(logic taken);
     int          g;
     int          found;
@@ -828,9 +882,12 @@
     logic [127:0] high_expected;
 
     // case packets whose outcome the specification leaves open
-    while (fab_beat == 0 && fabric_queue.size() > 0 && pk_case[fabric_queue[0]] >= 0 &&
-           fab_header != pk_header[fabric_queue[0]])
-      void'(fabric_queue.pop_front());
+    while (fab_beat == 0 && fabric_queue.size() > 0 &&
+           (pk_case[fabric_queue[0]] >= 0 || pk_other[fabric_queue[0]] != pk_verdict[fabric_queue[0]]) &&
+           fab_header != pk_header[fabric_queue[0]]) begin
+      g = fabric_queue.pop_front();
+      either_settle(g, 1'b0);
+    end
     if (fabric_queue.size() == 0) begin
       mismatch($sformatf("beat with no good packet outstanding, header %h", fab_header));
       return;
@@ -838,6 +895,7 @@
     g = fabric_queue[0];
     if (pk_case[g] >= 0)
       pk_seen[g] = 1'b1;
+    either_settle(g, 1'b1);
 
     // order and lost packets
     if (fab_header != pk_header[g]) begin
@@ -1023,6 +1081,21 @@
     return (slot == 1 && flit_completions > 0) ? 8 : 7;
   endfunction
 
+  // During a write of OPCODE_EN or CHECK_CTRL a header may be checked against
+  // either value. The fabric tells the two apart only for a request that
+  // passes under one of them, so any other difference waits for the write.
+  function automatic logic either_hidden(int g);
+    logic [2:0] now_class;
+    logic [2:0] new_class;
+    if (!write_pending)
+      return 1'b0;
+    now_class = packet_peek(pk_first[g], pk_second[g], link_enable, link_sparse);
+    new_class = packet_peek(pk_first[g], pk_second[g], pending_enable, pending_sparse);
+    if (now_class == new_class)
+      return 1'b0;
+    return is_response(pk_first[g][7:0]) || (now_class != ERR_NONE && new_class != ERR_NONE);
+  endfunction
+
   function automatic logic can_start(int g, int slot);
     int a;
     int target;
@@ -1060,10 +1133,13 @@
       return 1'b0;
     end
     if (enable_uncertain() &&
-        packet_peek(pk_first[g], pk_second[g], link_enable) != packet_peek(pk_first[g], pk_second[g], enable_alt))
+        packet_peek(pk_first[g], pk_second[g], link_enable, link_sparse) !=
+        packet_peek(pk_first[g], pk_second[g], enable_alt, sparse_alt))
+      return 1'b0;
+    if (either_hidden(g))
       return 1'b0;
     if (latency_mode) begin
-      verdict = int'(packet_peek(pk_first[g], pk_second[g], link_enable));
+      verdict = int'(packet_peek(pk_first[g], pk_second[g], link_enable, link_sparse));
       if (verdict == 0 && cycle + nominal_latency(g, slot) < egress_free)
         return 1'b0;
     end
@@ -1072,12 +1148,16 @@
 
   task automatic start_packet(int g, int slot);
     logic [2:0] verdict;
+    logic [2:0] other;
     header_credits--;
     line_credits -= payload_lines(pk_data_slots[g]);
     if (packet_count >= PACKET_MAX - 1)
       finish_fail("bench verdict table full");
-    verdict       = packet_verdict(pk_first[g], pk_second[g], link_enable);
+    other         = write_pending ? packet_peek(pk_first[g], pk_second[g], pending_enable, pending_sparse) : 3'd0;
+    verdict       = packet_verdict(pk_first[g], pk_second[g], link_enable, link_sparse);
     pk_verdict[g] = verdict;
+    pk_other[g]   = write_pending ? other : verdict;
+    either_total += int'(pk_other[g] != verdict);
     pk_number[g]  = verdict_record(verdict, pk_first[g], link_now);
     class_total[verdict]++;
     pk_cycle[g]   = cycle;
@@ -1092,7 +1172,7 @@
       pk_nominal[g] = egress_free - cycle;
       egress_free   = egress_free + ((verdict == ERR_NONE) ? fabric_beats(pk_data_slots[g]) : 1);
     end
-    if (pk_case[g] >= 0) begin
+    if (pk_case[g] >= 0 || pk_other[g] != verdict) begin
       fabric_queue.push_back(g);
     end else if (verdict == ERR_NONE) begin
       fabric_queue.push_back(g);
@@ -1120,6 +1200,8 @@
 
     if (link_now >= enable_switch_time) begin
       link_enable        = enable_next;
+      link_sparse        = sparse_next;
+      write_pending      = 1'b0;
       enable_switch_time = NEVER;
       if (uncertain_end_pending) begin
         uncertain_end_pending = 1'b0;
@@ -1238,7 +1320,7 @@
 
   task automatic read_all_registers();
     logic [31:0] data;
-    for (int r = 0; r < 8; r++)
+    for (int r = 0; r < 9; r++)
       apb_read(12'(4 * r), data);
   endtask
 
@@ -1251,6 +1333,13 @@
     wait_request(id);
   endtask
 
+  task automatic write_check(logic sparse);
+    int id;
+    hold_link();
+    id = apb_push(1'b1, REG_CHECK_CTRL, (random32() & 32'hFFFF_FFFE) | 32'(sparse), KIND_ENABLE);
+    wait_request(id);
+  endtask
+
   // 1: pslverr must be high; 0: must be low; -1: either
   function automatic int link_error_expected(real first, real last);
     if (reset_assert_time < NEVER && first >= reset_assert_time + 2.0 * APB_PERIOD &&
@@ -1297,7 +1386,8 @@
       case (address)
         REG_OPCODE_EN,
         REG_ERR_STATUS,
-        REG_ERR_MASK: begin
+        REG_ERR_MASK,
+        REG_CHECK_CTRL: begin
           if (rq_error[id])
             mismatch($sformatf("write of %h to %h: pslverr", rq_wdata[id], rq_address[id]));
         end
@@ -1317,6 +1407,10 @@
         if (rq_error[id] || data != {25'd0, apb_enable})
           mismatch($sformatf("OPCODE_EN read %h pslverr %0b, expected %h", data, rq_error[id], apb_enable));
       end
+      REG_CHECK_CTRL: begin
+        if (rq_error[id] || data != {31'd0, apb_sparse})
+          mismatch($sformatf("CHECK_CTRL read %h pslverr %0b, expected %h", data, rq_error[id], apb_sparse));
+      end
       REG_ERR_MASK: begin
         if (rq_error[id] || data != {25'd0, apb_mask})
           mismatch($sformatf("ERR_MASK read %h pslverr %0b, expected %h", data, rq_error[id], apb_mask));
@@ -1362,6 +1456,11 @@
       rq_clear[id] = clear_open(rq_wdata[id][6:0], rq_start[id], 1'b0);
     if (rq_write[id] && address == REG_ERR_MASK)
       mask_known_from = NEVER;
+    if (rq_write[id] && (address == REG_OPCODE_EN || address == REG_CHECK_CTRL)) begin
+      write_pending  = 1'b1;
+      pending_enable = (address == REG_OPCODE_EN) ? rq_wdata[id][6:0] : apb_enable;
+      pending_sparse = (address == REG_CHECK_CTRL) ? rq_wdata[id][0] : apb_sparse;
+    end
   endtask
 
   task automatic apb_complete();
@@ -1372,19 +1471,25 @@
     rq_rdata[id] = apb_prdata;
     rq_error[id] = apb_pslverr;
     rq_end[id]   = apb_now + APB_PERIOD / 2.0;
+    rq_waits[id] = apb_waits;
     if (rq_kind[id] != KIND_CASE)
       check_access(id);
     if (rq_write[id]) begin
-      if (address == REG_OPCODE_EN) begin
-        apb_enable         = rq_wdata[id][6:0];
-        enable_next        = rq_wdata[id][6:0];
+      if (address == REG_OPCODE_EN || address == REG_CHECK_CTRL) begin
+        if (address == REG_OPCODE_EN)
+          apb_enable = rq_wdata[id][6:0];
+        else
+          apb_sparse = rq_wdata[id][0];
+        enable_next        = apb_enable;
+        sparse_next        = apb_sparse;
         enable_switch_time = rq_end[id];
         if (rq_kind[id] == KIND_ENABLE)
           hold_release_time = rq_end[id];
         if (reset_assert_time < NEVER && reset_release_time < NEVER &&
             rq_start[id] >= reset_assert_time + 2.0 * APB_PERIOD && rq_start[id] < reset_release_time &&
             rq_end[id] > reset_release_time)
-          mismatch("OPCODE_EN write during the link reset did not complete at once");
+          mismatch($sformatf("%s write during the link reset did not complete at once",
+                             (address == REG_OPCODE_EN) ? "OPCODE_EN" : "CHECK_CTRL"));
       end
       if (address == REG_ERR_MASK) begin
         apb_mask        = rq_wdata[id][6:0];
@@ -1396,6 +1501,7 @@
     if (apb_refresh_pending) begin
       apb_refresh_pending   = 1'b0;
       enable_next           = apb_enable;
+      sparse_next           = apb_sparse;
       enable_switch_time    = rq_end[id];
       uncertain_end_pending = 1'b1;
     end
@@ -1437,11 +1543,13 @@
     apb_reset_time        = apb_now;
     apb_reset_left        = length;
     apb_enable            = 7'h7F;
+    apb_sparse            = 1'b0;
     apb_mask              = 7'h00;
     mask_known_from       = NEVER;
     irq_check_from        = NEVER;
     apb_reset_clear       = clear_open(7'h7F, apb_now, 1'b1);
     enable_alt            = 7'h7F;
+    sparse_alt            = 1'b0;
     enable_uncertain_from = apb_now + length * APB_PERIOD - 40.0 * link_period;
     if (apb_phase != PHASE_IDLE)
       mismatch("bench reset the APB domain during an access");
@@ -1750,7 +1858,8 @@
       case (kind)
         MIX_RD:     g = read_request(random_range(1, 256));
         MIX_WR:     g = write_request(chance(300) ? 256 : random_range(1, 256));
-        MIX_PART:   g = partial_write(random_range(1, 16));
+        MIX_PART:   g = (sparse_permille > 0 && chance(sparse_permille)) ? sparse_write(random_range(2, 15))
+                                                                        : partial_write(random_range(1, 16));
         MIX_ATOMIC: g = atomic_request(4 << random_range(0, 2));
         default:    g = transfer_response(random_range(0, open_list.size() - 1), kind);
       endcase
@@ -2013,6 +2122,17 @@
     apb_read(REG_ERR_LOG, data);
   endtask
 
+  // A one-slot header in slot 0 and the drop as the second header of the
+  // flit, then ERR_LOG
+  task automatic second_drop(int g);
+    logic [31:0] data;
+    place(header_only(0), 0, -1);
+    place(g, 1, 0);
+    while (pk_number[g] < 0 || !verdict_known(pk_number[g], link_now))
+      link_wait(1);
+    apb_read(REG_ERR_LOG, data);
+  endtask
+
   int boundary_tags [0:31];
   int boundary_next [0:31];
 
@@ -2220,6 +2340,45 @@
     bytes_max           = 512;
     background_start(200);
     traffic(3000);
+    background_end();
+    settle();
+
+    // classes 5 to 7 as the second header of a flit in every bank, and
+    // RSP_ATOMIC there at lengths 8, 4 and 16 closing a transfer of 28 bytes
+    for (int b = 0; b < 16; b++) begin
+      tag = 12'(16 * (120 + b % 4) + b);
+      a = allocate(tag, 28);
+      while (alloc_queue.size() > 0)
+        link_wait(1);
+      second_drop(response(OP_RSP_ACK, tag ^ 12'h800, 0, 16));
+      second_drop(response(OP_RSP_ACK, tag, 0, 29));
+      second_drop(response(OP_RSP_ACK, tag, 4, 4));
+      place(header_only(0), 0, -1);
+      place(response(OP_RSP_ATOMIC, tag, 0, 8), 1, 0);
+      place(header_only(0), 0, -1);
+      place(response(OP_RSP_ATOMIC, tag, 8, 4), 1, 0);
+      place(header_only(0), 0, -1);
+      place(response(OP_RSP_ATOMIC, tag, 12, 16), 1, 0);
+      second_drop(response(OP_RSP_ATOMIC, tag, 28, 4));
+    end
+    settle();
+    read_all_registers();
+
+    // RSP_ATOMIC of illegal lengths in both lanes, each dropped with its one
+    // data slot and followed by data packets
+    for (int k = 0; k < 10; k++) begin
+      bytes = (k == 0) ? 0 : ((k == 1) ? 5 : ((k == 2) ? 10 : ((k == 3) ? 12 :
+              ((k == 4) ? 17 : ((k == 5) ? 32 : ((k == 6) ? 100 : ((k == 7) ? 255 :
+              ((k == 8) ? 256 : 511))))))));
+      tag = 12'(16 * 124 + k);
+      lone_drop(response(OP_RSP_ATOMIC, tag, 0, bytes));
+      send(write_request(48));
+      second_drop(response(OP_RSP_ATOMIC, tag, 0, bytes));
+      send(write_request(80));
+      send(partial_write(16));
+      settle();
+    end
+    read_all_registers();
   endtask
 
   // ==========================================================================
@@ -3356,6 +3515,30 @@
       wait_request(id);
       wait_active();
     end
+
+    // link resets while the second slot of a split header is still owed,
+    // its first slot in slot 0 or in slot 1: the link layer starts again
+    // at a header
+    for (int k = 0; k < 4; k++) begin
+      settle();
+      g = (k % 2 == 0) ? partial_write(8) : atomic_request(8);
+      pk_gap_at[g]     = 1;
+      pk_gap_length[g] = 40;
+      place(g, k / 2, -1);
+      while (pk_number[g] < 0)
+        link_wait(1);
+      link_wait(3 + k);
+      link_reset_request = 2 + 30 * k;
+      link_wait(2);
+      send_queue.delete();
+      wait_active();
+      send(read_request(16));
+      send(write_request(64));
+      send(partial_write(4));
+      send(atomic_request(16));
+      settle();
+      read_all_registers();
+    end
     junk_inactive = 1'b0;
   endtask
 
@@ -3430,7 +3613,7 @@
     read_all_registers();
 
     // read-only and unmapped addresses
-    unmapped[0] = 12'h020;
+    unmapped[0] = 12'h028;
     unmapped[1] = 12'h024;
     unmapped[2] = 12'h03C;
     unmapped[3] = 12'h100;
@@ -3501,6 +3684,246 @@
   endtask
 
   // ==========================================================================
+  // Run: sparse
+  // ==========================================================================
+  // A WR_PART or ATOMIC with the given enables, aligned for its length
+  function automatic int enabled_request(logic [7:0] opcode, int length, int low, logic [15:0] enables);
+    logic [47:0] address;
+    address      = random_address();
+    address[3:0] = 4'(low);
+    return packet_new(opcode, random_tag(), length, address, 16'(random32()), enables, 8'(random32()));
+  endfunction
+
+  // Packet g must be the first to start at or after the given time
+  task automatic expect_first(int g, real from);
+    int previous;
+    while (pk_number[g] < 0)
+      link_wait(1);
+    previous = pk_number[g] - 1;
+    if (verdict_early[pk_number[g]] < from || (previous >= epoch_first && verdict_early[previous] >= from))
+      mismatch($sformatf("bench did not start packet %0d first after %0.3f ns", g, from));
+  endtask
+
+  // Sparse writes in slot 0 and slot 1, one flit or split, with an empty
+  // slot between the two header slots or before the data slot
+  task automatic sparse_round();
+    int g;
+    for (int k = 0; k < 8; k++) begin
+      g = sparse_write(random_range(2, 15));
+      if (k >= 4) begin
+        pk_gap_at[g]     = 1 + k % 2;
+        pk_gap_length[g] = 1;
+      end
+      place(g, k % 2, -1);
+      if (k % 4 == 3)
+        send(read_request(16));
+      link_wait(6);
+    end
+    send(sparse_write(15));
+    send(sparse_write(2));
+    send(partial_write(16));
+    send(partial_write(1));
+    settle();
+    read_all_registers();
+  endtask
+
+  task automatic run_sparse();
+    logic [31:0] data;
+    int          g;
+    int          id;
+    int          length;
+    int          low;
+
+    wait_active();
+
+    // bit 0 alone, address bits 1:0 ignored, 0x024 unmapped
+    apb_read(REG_CHECK_CTRL, data);
+    apb_write(REG_CHECK_CTRL, 32'hFFFF_FFFF);
+    apb_read(REG_CHECK_CTRL, data);
+    apb_write(12'h022, 32'hFFFF_FFFE);
+    apb_read(12'h023, data);
+    apb_write(12'h021, 32'h0000_0001);
+    apb_read(REG_CHECK_CTRL, data);
+    apb_write(REG_CHECK_CTRL, 32'h0000_0000);
+    apb_write(12'h024, 32'hFFFF_FFFF);
+    apb_read(12'h024, data);
+    read_all_registers();
+
+    // enables not in one run fail with the bit at 0 and pass with it at 1
+    sparse_round();
+    write_check(1'b1);
+    sparse_round();
+
+    // with the bit at 1, a WR_PART still fails with no byte enabled or a
+    // count that differs from the length, and the earlier classes come first
+    for (int k = 0; k < 4; k++) begin
+      length = random_range(3, 14);
+      send(enabled_request(OP_WR_PART, random_range(1, 16), 0, 16'd0));
+      send(enabled_request(OP_WR_PART, length, 0, sparse_enables(length + 1)));
+      send(enabled_request(OP_WR_PART, length, 0, sparse_enables(length - 1)));
+      send(enabled_request(OP_WR_PART, length, 0, byte_run(0, length + 1)));
+      send(enabled_request(OP_WR_PART, length, 0, byte_run(1, length - 1)));
+      send(enabled_request(OP_WR_PART, 17 + k, 0, sparse_enables(length)));
+      send(enabled_request(OP_WR_PART, length, 1 + k, sparse_enables(length)));
+      send(partial_write(length));
+    end
+    settle();
+    read_all_registers();
+
+    // ATOMIC keeps every rule: one run, count, lowest byte, none enabled
+    for (int k = 0; k < 6; k++) begin
+      length = (k < 3) ? 4 : 8;
+      low    = (k < 3) ? 4 * k : 0;
+      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, length - 1) | byte_run(low + length, 1)));
+      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, length) | byte_run(low + length + 1, 1)));
+      send(enabled_request(OP_ATOMIC, length, low, byte_run(low + 1, length)));
+      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, 1) | byte_run(low + 2, length - 1)));
+      send(enabled_request(OP_ATOMIC, length, low, 16'd0));
+      send(enabled_request(OP_ATOMIC, length, low, byte_run(low, length)));
+      send(request_error(4));
+    end
+    send(enabled_request(OP_ATOMIC, 16, 0, 16'hFFFF));
+    send(enabled_request(OP_ATOMIC, 16, 0, 16'hFF7F));
+    settle();
+    read_all_registers();
+
+    // CHECK_CTRL written in mid-traffic. Headers that start before the
+    // write completes may take either value, and the first one after it must
+    // take the new one. That header is pushed to the head of the queue so
+    // that it starts as soon as the write has completed.
+    set_mix(4, 10, 50, 10, 16, 4, 6);
+    sparse_permille     = 600;
+    error_permille      = 40;
+    beat_limit_permille = 900;
+    fab_drop_permille   = 20;
+    open_target         = 12;
+    bytes_max           = 512;
+    traffic_start(40000);
+    for (int k = 0; k < 16; k++) begin
+      link_wait(random_range(20, 80));
+      id = apb_push(1'b1, REG_CHECK_CTRL, (random32() & 32'hFFFF_FFFE) | 32'(!apb_sparse), KIND_PLAIN);
+      wait_request(id);
+      while ($realtime + link_high - 0.2 < rq_end[id])
+        link_wait(1);
+      g = sparse_write(random_range(2, 15));
+      send_queue.push_front(g);
+      expect_first(g, rq_end[id]);
+    end
+    traffic_start(0);
+    send(read_request(16));
+    settle();
+    $display("CHECK_CTRL writes in traffic: %0d headers could take either value, %0d of them passed",
+             either_total, either_passed);
+    read_all_registers();
+
+    // random traffic with the bit at 1, register traffic beside it
+    if (!apb_sparse)
+      write_check(1'b1);
+    apb_write(REG_ERR_MASK, 32'h7F);
+    set_mix(4, 20, 24, 12, 24, 6, 10);
+    sparse_permille = 500;
+    error_permille  = 80;
+    background_start(100);
+    traffic(2000);
+  endtask
+
+  // ==========================================================================
+  // Run: check_reset
+  // ==========================================================================
+  task automatic run_check_reset();
+    logic [31:0] data;
+    int          id;
+    int          g;
+    int          plain;
+
+    set_mix(4, 16, 30, 10, 24, 6, 10);
+    sparse_permille     = 500;
+    error_permille      = 60;
+    beat_limit_permille = 900;
+    fab_drop_permille   = 50;
+    open_target         = 16;
+    bytes_max           = 1024;
+    junk_inactive       = 1'b1;
+    wait_active();
+
+    // Link resets in mid-traffic. The link copy is fetched before rx_active
+    // rises, with the value of before the reset (rounds 0 and 2), one
+    // written during it (1 and 2) or one written in the first APB cycle
+    // after it (3). A write or read of CHECK_CTRL during the reset takes no
+    // more wait states than a plain write.
+    for (int round = 0; round < 4; round++) begin
+      write_check(round < 2);
+      traffic_start(600);
+      link_wait(400);
+      link_reset_request = 200;
+      link_wait(2);
+      traffic_start(0);
+      send_queue.delete();
+      repeat (3) @(posedge apb_pclk);
+      id = apb_push(1'b1, REG_ERR_MASK, 32'h00, KIND_PLAIN);
+      wait_request(id);
+      plain = rq_waits[id];
+      if (round == 1 || round == 2) begin
+        id = apb_push(1'b1, REG_CHECK_CTRL, (random32() & 32'hFFFF_FFFE) | 32'(round == 2), KIND_PLAIN);
+        wait_request(id);
+        if (rq_waits[id] > plain)
+          mismatch($sformatf("CHECK_CTRL write in the link reset took %0d wait states, a plain write %0d",
+                             rq_waits[id], plain));
+      end
+      id = apb_push(1'b0, REG_CHECK_CTRL, 32'd0, KIND_PLAIN);
+      wait_request(id);
+      if (rq_waits[id] > plain)
+        mismatch($sformatf("CHECK_CTRL read in the link reset took %0d wait states, a plain write %0d",
+                           rq_waits[id], plain));
+
+      // an access in the first APB cycle after the reset ends, and a sparse
+      // write as the first header after rx_active rises
+      while (!link_rst_n)
+        link_wait(1);
+      if (round == 3)
+        id = apb_push(1'b1, REG_CHECK_CTRL, 32'hFFFF_FFFF, KIND_PLAIN);
+      else
+        id = apb_push(1'b0, REG_CHECK_CTRL, 32'd0, KIND_PLAIN);
+      g = sparse_write(random_range(2, 15));
+      send(g);
+      send(read_request(32));
+      wait_request(id);
+      wait_active();
+      expect_first(g, active_rise_time);
+      link_wait(40);
+      settle();
+      read_all_registers();
+    end
+
+    // APB resets in mid-traffic with the bit at 1. The link copy keeps it
+    // until the refresh, which the first access after the reset waits for,
+    // and that access is queued for the first APB cycle after the reset.
+    for (int round = 0; round < 3; round++) begin
+      write_check(1'b1);
+      traffic_start(1200);
+      link_wait(300);
+      apb_reset_request = 5 + 4 * round;
+      while (apb_presetn)
+        link_wait(1);
+      if (round == 1)
+        id = apb_push(1'b1, REG_CHECK_CTRL, 32'hFFFF_FFFF, KIND_PLAIN);
+      else
+        id = apb_push(1'b0, REG_CHECK_CTRL, 32'd0, KIND_PLAIN);
+      while (!apb_presetn)
+        link_wait(1);
+      g = sparse_write(random_range(2, 15));
+      send_queue.push_front(g);
+      wait_request(id);
+      expect_first(g, rq_end[id]);
+      apb_read(REG_CHECK_CTRL, data);
+      apb_read(REG_OPCODE_EN, data);
+      link_wait(600);
+      read_all_registers();
+    end
+    junk_inactive = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
   task automatic finish_run();
@@ -3596,6 +4019,14 @@
     link_enable           = 7'h7F;
     enable_next           = 7'h7F;
     enable_alt            = 7'h7F;
+    link_sparse           = 1'b0;
+    sparse_next           = 1'b0;
+    sparse_alt            = 1'b0;
+    write_pending         = 1'b0;
+    pending_enable        = 7'h7F;
+    pending_sparse        = 1'b0;
+    either_total          = 0;
+    either_passed         = 0;
     enable_switch_time    = NEVER;
     enable_uncertain_from = NEVER;
     latency_mode          = 1'b0;
@@ -3629,6 +4060,7 @@
     apb_poke              = 1'b0;
     apb_refresh_pending   = 1'b0;
     apb_enable            = 7'h7F;
+    apb_sparse            = 1'b0;
     apb_mask              = 7'h00;
     mask_known_from       = NEVER;
     irq_check_from        = NEVER;
@@ -3644,6 +4076,7 @@
     open_target           = 16;
     bytes_max             = 1024;
     early_permille        = 0;
+    sparse_permille       = 0;
     generated_slots       = 0;
     generated_beats       = 0;
     pending_allocations   = 0;
@@ -3691,6 +4124,10 @@
       run_apb_reset();
     else if (test_name == "apb")
       run_apb();
+    else if (test_name == "sparse")
+      run_sparse();
+    else if (test_name == "check_reset")
+      run_check_reset();
     else
       finish_fail({"unknown test ", test_name});
     finish_run();
