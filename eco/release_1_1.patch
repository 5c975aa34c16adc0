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
