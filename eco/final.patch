diff --git a/designs/qle_lane.json b/designs/qle_lane.json
index 0623c96..dc6c99a 100644
--- a/designs/qle_lane.json
+++ b/designs/qle_lane.json
@@ -22,6 +22,7 @@
     "rtl/lane/qle_lane_hash.sv",
     "rtl/lane/qle_lane_hash_fix.sv",
     "rtl/lane/qle_lane_ingress.sv",
+    "rtl/lane/qle_lane_literal.sv",
     "rtl/lane/qle_lane_pop.sv",
     "rtl/lane/qle_lane_regs.sv",
     "rtl/lane/qle_lane_ring.sv",
diff --git a/designs/qle_stats.json b/designs/qle_stats.json
index 4f717fc..0d5ed13 100644
--- a/designs/qle_stats.json
+++ b/designs/qle_stats.json
@@ -45,6 +45,7 @@
       "rtl/lane/qle_lane_hash.sv",
       "rtl/lane/qle_lane_hash_fix.sv",
       "rtl/lane/qle_lane_ingress.sv",
+      "rtl/lane/qle_lane_literal.sv",
       "rtl/lane/qle_lane_pop.sv",
       "rtl/lane/qle_lane_regs.sv",
       "rtl/lane/qle_lane_ring.sv",
diff --git a/designs/qle_top.json b/designs/qle_top.json
index efe0c28..afe91d3 100644
--- a/designs/qle_top.json
+++ b/designs/qle_top.json
@@ -23,6 +23,7 @@
     "rtl/lane/qle_lane_hash.sv",
     "rtl/lane/qle_lane_hash_fix.sv",
     "rtl/lane/qle_lane_ingress.sv",
+    "rtl/lane/qle_lane_literal.sv",
     "rtl/lane/qle_lane_pop.sv",
     "rtl/lane/qle_lane_regs.sv",
     "rtl/lane/qle_lane_ring.sv",
diff --git a/rtl/lane/qle_lane_back.sv b/rtl/lane/qle_lane_back.sv
index edbcb5e..031e1cf 100644
--- a/rtl/lane/qle_lane_back.sv
+++ b/rtl/lane/qle_lane_back.sv
@@ -272,14 +272,18 @@ module qle_lane_back
       t3_hash_in = w4_final_raw;
       t3_pad_in = w4_final_pad;
     end
+    // C3 has already applied the beats ahead to the literal state.
+    t3_spare_in.free = beat.context_word.spare[LITERAL_SPARE_LSB +: 6];
   end
 
   qle_lane_track u_track (
     .valid         (beat.valid),
     .dir           (beat.dir),
     .first         (beat.first),
-    .bytes         (beat.bytes),
     .data          (beat.data),
+    .kept          (beat.kept),
+    .shift         (beat.shift),
+    .kept_count    (beat.kept_count),
     .pass_end      (beat.pass_end),
     .body_in       (beat.body_in),
     .body_in_data  (beat.body_in_data),
diff --git a/rtl/lane/qle_lane_frame_bundle.sv b/rtl/lane/qle_lane_frame_bundle.sv
index 57f5967..722f98d 100644
--- a/rtl/lane/qle_lane_frame_bundle.sv
+++ b/rtl/lane/qle_lane_frame_bundle.sv
@@ -20,6 +20,11 @@ module qle_lane_frame_bundle
   logic [4:0]         pass_end;
   logic               body_out;
   context_t           word_out;
+  logic [127:0]       literal_data;
+  logic [15:0]        literal_kept;
+  logic [15:0][3:0]   literal_shift;
+  logic [4:0]         literal_count;
+  logic [LITERAL_BITS-1:0] literal_state;
 
   assign carry = framed.beat.dir ? framed.context_word.backend : framed.context_word.frontend;
 
@@ -86,7 +91,36 @@ module qle_lane_frame_bundle
     end
   end
 
-  // context word for T3
+  qle_lane_literal u_literal (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .valid         (framed.valid),
+    .conn          (framed.beat.conn),
+    .first         (framed.beat.first),
+    .dir           (framed.beat.dir),
+    .bytes         (framed.beat.bytes),
+    .data          (framed.beat.data),
+    .has_source    (framed.has_source),
+    .shift_first   (framed.shift),
+    .untyped_first (framed.lead | framed.request_start | framed.untyped_start),
+    .start_valid   (framed.start_valid),
+    .start_offset  (framed.start_offset),
+    .start_header_done (framed.start_header_done),
+    .body_in       (framed.body_in),
+    .body_in_data  (framed.body_in_data),
+    .pass_end      (pass_end),
+    .context_state (framed.context_word.spare[LITERAL_SPARE_LSB +: LITERAL_BITS]),
+    .history_valid (history_valid),
+    .history_conn  (history_conn),
+    .history_state (history_word.spare[LITERAL_SPARE_LSB +: LITERAL_BITS]),
+    .data_out      (literal_data),
+    .kept          (literal_kept),
+    .shift         (literal_shift),
+    .kept_count    (literal_count),
+    .state_out     (literal_state)
+  );
+
+  // context word for T3, with the literal state after this beat
   always_comb begin
     word_out = framed.context_word;
     if (history_valid & (history_conn == framed.beat.conn) & ~framed.beat.first) begin
@@ -94,6 +128,7 @@ module qle_lane_frame_bundle
       word_out.frontend = framed.context_word.frontend;
       word_out.backend = framed.context_word.backend;
     end
+    word_out.spare[LITERAL_SPARE_LSB +: LITERAL_BITS] = literal_state;
   end
 
   // bundle register
@@ -109,8 +144,10 @@ module qle_lane_frame_bundle
     bundle.conn <= framed.beat.conn;
     bundle.dir <= framed.beat.dir;
     bundle.first <= framed.beat.first;
-    bundle.bytes <= framed.beat.bytes;
-    bundle.data <= framed.beat.data;
+    bundle.data <= literal_data;
+    bundle.kept <= literal_kept;
+    bundle.shift <= literal_shift;
+    bundle.kept_count <= literal_count;
     bundle.stamp <= framed.beat.stamp;
     bundle.pass_end <= pass_end;
     bundle.body_in <= framed.body_in;
diff --git a/rtl/lane/qle_lane_hash.sv b/rtl/lane/qle_lane_hash.sv
index 1150efb..c0b075f 100644
--- a/rtl/lane/qle_lane_hash.sv
+++ b/rtl/lane/qle_lane_hash.sv
@@ -1,20 +1,23 @@
 // CRC-32C of the statement texts of one beat, in a 16-byte frame whose last byte is
-// the last byte of the beat. Each byte's contribution to the state at the frame end
-// is formed once, and each text is the XOR of its bytes' contributions and of its
-// start value: the frame start of a text that begins in this beat, or the incoming
-// state moved on by the beat's byte count. That move is one AND-XOR plane whose
-// matrix is decoded from the byte count ahead of the incoming state, so the loop
-// sees a fixed depth. A text that ends e bytes before the end of the beat comes out
-// multiplied by e zero bytes, which the correction in W4 takes off again. The masks
-// come late from the tracker, so the frame shift is applied to the contributions and
-// start values, which depend on the data and byte count alone.
+// the last kept byte of the beat. The kept bytes are closed up towards the frame end,
+// each moving by the bytes dropped after it. Each byte's contribution to the state at
+// the frame end is formed once, and each text is the XOR of its bytes' contributions
+// and of its start value: the frame start of a text that begins in this beat, or the
+// incoming state moved on by the count of kept bytes. That move is one AND-XOR plane
+// whose matrix is decoded from the count ahead of the incoming state, so the loop
+// sees a fixed depth. A text that ends e kept bytes before the end of the beat comes
+// out multiplied by e zero bytes, which the correction in W4 takes off again. The
+// masks come late from the tracker, so the contributions are moved back to the beat
+// bytes they came from, and the masks are applied in beat order.
 module qle_lane_hash
   import qle_lane_crc_pkg::*;
 #(
   parameter int TEXTS = 6
 ) (
   input  logic [127:0]            data,
-  input  logic [4:0]              beat_end,
+  input  logic [15:0]             kept,
+  input  logic [15:0][3:0]        shift,
+  input  logic [4:0]              kept_count,
   input  logic [31:0]             state_in,
   input  logic [TEXTS-1:0][15:0]  mask,
   input  logic [TEXTS-1:0][4:0]   begin_at,
@@ -25,18 +28,43 @@ module qle_lane_hash
   localparam crc_data_matrix_t FRAME = crc_frame_matrix();
   localparam crc_matrix_table_t ADVANCE = crc_advance_table();
 
-  logic [4:0]        frame_shift;
   crc_matrix_t       advance;
   logic [127:0]      framed;
+  logic [3:0][15:0]  leaving;
   logic [15:0][31:0] contribution;
   logic [15:0][31:0] placed;
   logic [16:0][31:0] placed_start;
   logic [31:0]       resumed;
   logic [16:0][31:0] frame_start;
 
-  // A short beat moves up so that its last byte is frame byte 15.
-  assign frame_shift = 5'd16 - beat_end;
-  assign framed = data << {frame_shift, 3'b000};
+  // Close-up in four steps of 1, 2, 4 and 8 bytes, the smallest first, so that no two
+  // kept bytes ever meet in one place. A dropped byte enters as zeros that never move,
+  // so each place is an OR of what stays and what arrives. The bytes that leave each
+  // place at each step are kept for the way back.
+  always_comb begin
+    logic [15:0][7:0] value_at;
+    logic [15:0][3:0] move_at;
+    logic [15:0][7:0] value_next;
+    logic [15:0][3:0] move_next;
+    for (int j = 0; j < 16; j++) begin
+      value_at[j] = kept[j] ? data[8*j +: 8] : 8'h00;
+      move_at[j] = kept[j] ? shift[j] : 4'd0;
+    end
+    for (int step = 0; step < 4; step++) begin
+      for (int j = 0; j < 16; j++) begin
+        leaving[step][j] = move_at[j][step];
+        value_next[j] = move_at[j][step] ? 8'h00 : value_at[j];
+        move_next[j] = move_at[j][step] ? 4'd0 : move_at[j];
+        if (j >= (1 << step) && move_at[j - (1 << step)][step]) begin
+          value_next[j] = value_next[j] | value_at[j - (1 << step)];
+          move_next[j] = move_next[j] | move_at[j - (1 << step)];
+        end
+      end
+      value_at = value_next;
+      move_at = move_next;
+    end
+    framed = value_at;
+  end
 
   // per-byte contributions
   always_comb begin
@@ -53,22 +81,43 @@ module qle_lane_hash
     end
   end
 
-  // contribution of beat byte i, which sits at frame byte i + frame_shift
-  assign placed = contribution >> {frame_shift, 5'b00000};
+  // Contributions go back to their beat bytes by the close-up steps in reverse. A place
+  // that no kept byte came from ends up with another byte's value, so it is cleared.
+  always_comb begin
+    logic [15:0][31:0] word_at;
+    logic [15:0][31:0] word_back;
+    word_at = contribution;
+    for (int step = 3; step >= 0; step--) begin
+      for (int j = 0; j < 16; j++) begin
+        word_back[j] = word_at[j];
+        if (j + (1 << step) < 16 && leaving[step][j]) begin
+          word_back[j] = word_at[j + (1 << step)];
+        end
+      end
+      word_at = word_back;
+    end
+    for (int i = 0; i < 16; i++) begin
+      placed[i] = kept[i] ? word_at[i] : 32'd0;
+    end
+  end
 
-  // start value of a text that begins at beat byte b
+  // Start value of a text that begins at beat byte b: the frame place of the first kept
+  // byte from b on
   always_comb begin
-    for (int b = 0; b <= 16; b++) begin
+    for (int b = 0; b < 16; b++) begin
+      logic [4:0] place;
+      place = 5'(b) + 5'(shift[b]) + 5'(!kept[b]);
       placed_start[b] = frame_start[16];
-      for (int shift = 0; shift <= 16; shift++) begin
-        if (5'(shift) == frame_shift && b + shift < 16) begin
-          placed_start[b] = frame_start[b + shift];
+      for (int p = 0; p < 16; p++) begin
+        if (place == 5'(p)) begin
+          placed_start[b] = frame_start[p];
         end
       end
     end
+    placed_start[16] = frame_start[16];
   end
 
-  assign advance = ADVANCE[beat_end];
+  assign advance = ADVANCE[kept_count];
   assign resumed = crc_apply(advance, state_in);
 
   // masked sums
diff --git a/rtl/lane/qle_lane_literal.sv b/rtl/lane/qle_lane_literal.sv
new file mode 100644
index 0000000..c6ce45c
--- /dev/null
+++ b/rtl/lane/qle_lane_literal.sv
@@ -0,0 +1,360 @@
+// Literal normalization of the final revision (stage C3). A quoted string or a numeric literal in a
+// Query or Parse body keeps its first byte, as '?', and loses the rest, so the hasher in T3 only has to
+// close up the removed bytes. A double-quoted identifier passes as written. The scan state before every byte is a prefix of per-byte steps over the
+// state as it was at the last beat, which is applied last, so the loop through the T3 beat is one select.
+// Header bytes leave the state alone and a type byte sets it, plain for Query and Parse, raw otherwise.
+// The byte roles come from the chain that the carry loop registered, not from the unpacked slots, which
+// settle too late in C3.
+module qle_lane_literal
+  import qle_pkg::*;
+  import qle_lane_pkg::*;
+(
+  input  logic                      clk,
+  input  logic                      rst_n,
+
+  // beat in C3
+  input  logic                      valid,
+  input  logic [CONN_BITS-1:0]      conn,
+  input  logic                      first,
+  input  logic                      dir,
+  input  logic [4:0]                bytes,
+  input  logic [127:0]              data,
+  input  logic                      has_source,
+  input  logic                      shift_first,
+  input  logic                      untyped_first,
+  input  logic [CHAIN_STARTS-1:0]   start_valid,
+  input  logic [CHAIN_STARTS-1:0][3:0] start_offset,
+  input  logic [CHAIN_STARTS-1:0]   start_header_done,
+  input  logic                      body_in,
+  input  logic [4:0]                body_in_data,
+  input  logic [4:0]                pass_end,
+
+  // state as the context word and the last write-back hold it
+  input  logic [LITERAL_BITS-1:0]   context_state,
+  input  logic                      history_valid,
+  input  logic [CONN_BITS-1:0]      history_conn,
+  input  logic [LITERAL_BITS-1:0]   history_state,
+
+  // for T3
+  output logic [127:0]              data_out,
+  output logic [15:0]               kept,
+  output logic [15:0][3:0]          shift,
+  output logic [4:0]                kept_count,
+  output logic [LITERAL_BITS-1:0]   state_out
+);
+
+  // String position. A quote inside a string may close it or be the first of a doubled quote, and
+  // both go on alike, so the scan takes it as closing and looks back one byte where the two differ.
+  localparam logic [1:0] OUTSIDE = 2'd0;
+  localparam logic [1:0] INSIDE = 2'd1;
+  localparam logic [1:0] IDENT = 2'd2;
+
+  // what the last byte outside a string was
+  localparam logic [1:0] PLAIN = 2'd0;
+  localparam logic [1:0] WORD = 2'd1;
+  localparam logic [1:0] NUMBER = 2'd2;
+
+  // One step maps each string position and each last-byte kind to the next; the raw flag is either
+  // kept or set.
+  typedef struct packed {
+    logic [2:0][1:0] string_map;
+    logic [2:0][1:0] word_map;
+    logic            raw_set;
+    logic            raw_value;
+  } step_t;
+
+  localparam step_t IDENTITY = '{string_map: {IDENT, INSIDE, OUTSIDE}, word_map: {NUMBER, WORD, PLAIN},
+                                 raw_set: 1'b0, raw_value: 1'b0};
+
+  function automatic logic [1:0] look_up(input logic [2:0][1:0] map, input logic [1:0] index);
+    case (index)
+      2'd1: return map[1];
+      2'd2: return map[2];
+      default: return map[0];
+    endcase
+  endfunction
+
+  function automatic step_t compose(input step_t earlier, input step_t later);
+    step_t result;
+    for (int i = 0; i < 3; i++) begin
+      result.string_map[i] = look_up(later.string_map, earlier.string_map[i]);
+      result.word_map[i] = look_up(later.word_map, earlier.word_map[i]);
+    end
+    result.raw_set = earlier.raw_set | later.raw_set;
+    result.raw_value = later.raw_set ? later.raw_value : earlier.raw_value;
+    return result;
+  endfunction
+
+  // T3, W4 and R5 beats, whose states have not reached the history yet
+  logic [2:0]                       ahead_valid;
+  logic [2:0][CONN_BITS-1:0]        ahead_conn;
+  logic [2:0][LITERAL_BITS-1:0]     ahead_state;
+  logic [LITERAL_BITS-1:0]          state_in;
+  logic                             raw_in;
+  logic [1:0]                       string_in;
+  logic                             closing_in;
+  logic [1:0]                       word_in;
+
+  logic [4:0]                       beat_end;
+  logic [15:0]                      type_byte;
+  logic [15:0]                      type_raw;
+  logic [15:0]                      header;
+  logic [15:0]                      body;
+  step_t [15:0]                     step;
+  step_t [4:0][15:0]                prefix;
+  logic [16:0]                      raw_before;
+  logic [16:0][1:0]                 string_before;
+  logic [16:0][1:0]                 word_before;
+  logic [15:0]                      closing;
+  logic [15:0]                      step_taken;
+  logic                             any_step;
+  logic [3:0]                       last_step;
+  logic                             last_quote;
+  logic [2:0]                       inside_before_last;
+  logic                             closing_end;
+  logic [15:0]                      removed;
+  logic [15:0]                      placeholder;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ahead_valid <= '0;
+    end else begin
+      ahead_valid <= {ahead_valid[1:0], valid};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ahead_conn <= {ahead_conn[1:0], conn};
+    ahead_state <= {ahead_state[1:0], state_out};
+  end
+
+  // state before the beat, the nearest beat ahead first
+  always_comb begin
+    if (first) begin
+      state_in = LITERAL_PLAIN;
+    end else if (ahead_valid[0] && ahead_conn[0] == conn) begin
+      state_in = ahead_state[0];
+    end else if (ahead_valid[1] && ahead_conn[1] == conn) begin
+      state_in = ahead_state[1];
+    end else if (ahead_valid[2] && ahead_conn[2] == conn) begin
+      state_in = ahead_state[2];
+    end else if (history_valid && history_conn == conn) begin
+      state_in = history_state;
+    end else begin
+      state_in = context_state;
+    end
+  end
+
+  always_comb begin
+    raw_in = 1'b0;
+    string_in = OUTSIDE;
+    closing_in = 1'b0;
+    word_in = PLAIN;
+    case (state_in)
+      LITERAL_WORD: word_in = WORD;
+      LITERAL_NUMBER: word_in = NUMBER;
+      LITERAL_STRING: string_in = INSIDE;
+      LITERAL_QUOTE: closing_in = 1'b1;
+      LITERAL_IDENT: string_in = IDENT;
+      LITERAL_RAW: raw_in = 1'b1;
+      default: begin
+      end
+    endcase
+  end
+
+  assign beat_end = (bytes > 5'd16) ? 5'd16 : bytes;
+
+  // Byte roles. The first chain start stands for the carried message when its type byte came in the beat
+  // before (shift_first), and an untyped message at byte 0 (untyped_first) is raw whatever its first byte.
+  // Untyped bodies hold no text, so their header is taken as five bytes like any other.
+  always_comb begin
+    type_byte = '0;
+    type_raw = '0;
+    header = '0;
+    for (int j = 0; j < 16; j++) begin
+      if (body_in && 5'(j) < body_in_data) begin
+        header[j] = 1'b1;
+      end
+    end
+    if (untyped_first) begin
+      type_byte[0] = 1'b1;
+      type_raw[0] = 1'b1;
+    end
+    for (int k = 0; k < CHAIN_STARTS; k++) begin
+      if (has_source && start_valid[k] && !(shift_first && k == 0)) begin
+        type_byte[start_offset[k]] = 1'b1;
+        for (int j = 0; j < 16; j++) begin
+          if (5'(j) > {1'b0, start_offset[k]}
+              && (!start_header_done[k] || 5'(j) < {1'b0, start_offset[k]} + 5'd5)) begin
+            header[j] = 1'b1;
+          end
+        end
+      end
+    end
+    for (int j = 0; j < 16; j++) begin
+      if (!(untyped_first && j == 0)) begin
+        type_raw[j] = data[8*j +: 8] != "Q" && data[8*j +: 8] != "P";
+      end
+      body[j] = !dir && 5'(j) < pass_end && !type_byte[j] && !header[j];
+    end
+  end
+
+  // steps
+  always_comb begin
+    for (int j = 0; j < 16; j++) begin
+      logic [7:0] character;
+      logic       digit;
+      logic       letter;
+      character = data[8*j +: 8];
+      digit = character >= "0" && character <= "9";
+      letter = character >= "A" && character <= "Z" || character >= "a" && character <= "z"
+               || character == "_" || character == "$";
+      step[j] = IDENTITY;
+      if (!dir && 5'(j) < pass_end && type_byte[j]) begin
+        step[j] = '{string_map: {3{OUTSIDE}}, word_map: {3{PLAIN}}, raw_set: 1'b1, raw_value: type_raw[j]};
+      end else if (body[j]) begin
+        if (character == 8'h27) begin
+          step[j].string_map = {IDENT, OUTSIDE, INSIDE};
+          step[j].word_map = {3{PLAIN}};
+        end else if (character == 8'h22) begin
+          step[j].string_map = {OUTSIDE, INSIDE, IDENT};
+          step[j].word_map = {3{PLAIN}};
+        end else if (character == 8'h00) begin
+          step[j].string_map = {3{OUTSIDE}};
+          step[j].word_map = {3{PLAIN}};
+        end else if (digit) begin
+          step[j].word_map = {NUMBER, WORD, NUMBER};
+        end else if (character == ".") begin
+          step[j].word_map = {NUMBER, PLAIN, PLAIN};
+        end else if (letter) begin
+          step[j].word_map = {3{WORD}};
+        end else begin
+          step[j].word_map = {3{PLAIN}};
+        end
+      end
+    end
+  end
+
+  // inclusive prefix of the steps, four levels
+  always_comb begin
+    prefix[0] = step;
+    for (int level = 0; level < 4; level++) begin
+      for (int j = 0; j < 16; j++) begin
+        if (((j >> level) & 1) == 1) begin
+          prefix[level + 1][j] = compose(prefix[level][((j >> level) << level) - 1], prefix[level][j]);
+        end else begin
+          prefix[level + 1][j] = prefix[level][j];
+        end
+      end
+    end
+  end
+
+  // state before each byte, and after the beat
+  always_comb begin
+    raw_before[0] = raw_in;
+    string_before[0] = string_in;
+    word_before[0] = word_in;
+    for (int j = 0; j < 16; j++) begin
+      raw_before[j + 1] = prefix[4][j].raw_set ? prefix[4][j].raw_value : raw_in;
+      string_before[j + 1] = look_up(prefix[4][j].string_map, string_in);
+      word_before[j + 1] = look_up(prefix[4][j].word_map, word_in);
+    end
+  end
+
+  // A byte follows a closing quote when the body byte before it was a quote inside a string.
+  always_comb begin
+    closing[0] = closing_in;
+    for (int j = 1; j < 16; j++) begin
+      closing[j] = body[j - 1] && data[8*(j - 1) +: 8] == 8'h27 && string_before[j - 1] == INSIDE;
+    end
+  end
+
+  // Whether the beat ends just after a closing quote depends on the last byte that stepped the scan.
+  // Which byte that was, and the string position before it for each position at the beat's start, come
+  // from the data alone, so the state reaches the end through one select.
+  always_comb begin
+    for (int j = 0; j < 16; j++) begin
+      step_taken[j] = body[j] || !dir && 5'(j) < pass_end && type_byte[j];
+    end
+    any_step = 1'b0;
+    last_step = '0;
+    for (int j = 0; j < 16; j++) begin
+      if (step_taken[j]) begin
+        any_step = 1'b1;
+        last_step = 4'(j);
+      end
+    end
+    last_quote = body[last_step] && data[8*last_step +: 8] == 8'h27;
+    for (int position = 0; position < 3; position++) begin
+      if (last_step == 4'd0) begin
+        inside_before_last[position] = 2'(position) == INSIDE;
+      end else begin
+        inside_before_last[position] = look_up(prefix[4][last_step - 4'd1].string_map, 2'(position)) == INSIDE;
+      end
+    end
+    closing_end = any_step ? last_quote && inside_before_last[string_in] : closing_in;
+  end
+
+  always_comb begin
+    if (raw_before[16]) begin
+      state_out = LITERAL_RAW;
+    end else if (string_before[16] == INSIDE) begin
+      state_out = LITERAL_STRING;
+    end else if (string_before[16] == IDENT) begin
+      state_out = LITERAL_IDENT;
+    end else if (closing_end) begin
+      state_out = LITERAL_QUOTE;
+    end else if (word_before[16] == WORD) begin
+      state_out = LITERAL_WORD;
+    end else if (word_before[16] == NUMBER) begin
+      state_out = LITERAL_NUMBER;
+    end else begin
+      state_out = LITERAL_PLAIN;
+    end
+  end
+
+  // A quote that follows a closing quote is a doubled one and stays inside the string. Inside an
+  // identifier nothing is removed.
+  always_comb begin
+    for (int j = 0; j < 16; j++) begin
+      logic [7:0] character;
+      logic       normal;
+      logic       quote;
+      logic       digit;
+      character = data[8*j +: 8];
+      quote = character == 8'h27;
+      digit = character >= "0" && character <= "9";
+      normal = body[j] && !raw_before[j] && character != 8'h00;
+      removed[j] = normal && (string_before[j] == INSIDE
+                              || quote && closing[j]
+                              || (digit || character == ".") && string_before[j] == OUTSIDE
+                                 && word_before[j] == NUMBER);
+      placeholder[j] = normal && string_before[j] == OUTSIDE
+                       && (quote && !closing[j] || digit && word_before[j] == PLAIN);
+      kept[j] = 5'(j) < beat_end && !removed[j];
+      data_out[8*j +: 8] = placeholder[j] ? "?" : character;
+    end
+  end
+
+  // Each kept byte moves up by the bytes dropped after it, so that the last kept byte is frame byte 15.
+  always_comb begin
+    logic [4:0][15:0][4:0] after;
+    for (int j = 0; j < 16; j++) begin
+      after[0][j] = {4'd0, !kept[j]};
+    end
+    for (int level = 0; level < 4; level++) begin
+      for (int j = 0; j < 16; j++) begin
+        if ((((15 - j) >> level) & 1) == 1) begin
+          after[level + 1][j] = after[level][j] + after[level][15 - ((((15 - j) >> level) << level) - 1)];
+        end else begin
+          after[level + 1][j] = after[level][j];
+        end
+      end
+    end
+    for (int j = 0; j < 16; j++) begin
+      shift[j] = (j == 15) ? 4'd0 : 4'(after[4][j + 1]);
+    end
+    kept_count = 5'd16 - after[4][0];
+  end
+
+endmodule
diff --git a/rtl/lane/qle_lane_pkg.sv b/rtl/lane/qle_lane_pkg.sv
index cc672dc..ced7b96 100644
--- a/rtl/lane/qle_lane_pkg.sv
+++ b/rtl/lane/qle_lane_pkg.sv
@@ -135,6 +135,19 @@ package qle_lane_pkg;
   // After a core reset every word is written to this value.
   localparam context_t CONTEXT_CLEAR = '{lost: 1'b1, default: '0};
 
+  // Literal scan state of the final revision, in the low free bits of the spare field (context bits
+  // 124:122). Zero is the state of a cleared word.
+  localparam int LITERAL_BITS = 3;
+  localparam int LITERAL_SPARE_LSB = 6;
+
+  localparam logic [2:0] LITERAL_PLAIN = 3'd0;
+  localparam logic [2:0] LITERAL_WORD = 3'd1;
+  localparam logic [2:0] LITERAL_NUMBER = 3'd2;
+  localparam logic [2:0] LITERAL_STRING = 3'd3;
+  localparam logic [2:0] LITERAL_QUOTE = 3'd4;
+  localparam logic [2:0] LITERAL_RAW = 3'd5;
+  localparam logic [2:0] LITERAL_IDENT = 3'd6;
+
   // Result of the carry loop (C2) for the bundle stage (C3)
   typedef struct packed {
     logic                 valid;
@@ -188,8 +201,10 @@ package qle_lane_pkg;
     logic [CONN_BITS-1:0]  conn;
     logic                  dir;
     logic                  first;
-    logic [4:0]            bytes;
     logic [127:0]          data;
+    logic [15:0]           kept;
+    logic [15:0][3:0]      shift;
+    logic [4:0]            kept_count;
     logic [TS_BITS-1:0]    stamp;
     logic [3:0]            pass_begin;
     logic [4:0]            pass_end;
diff --git a/rtl/lane/qle_lane_track.sv b/rtl/lane/qle_lane_track.sv
index ffe058c..71ab439 100644
--- a/rtl/lane/qle_lane_track.sv
+++ b/rtl/lane/qle_lane_track.sv
@@ -13,8 +13,10 @@ module qle_lane_track
   input  logic                           valid,
   input  logic                           dir,
   input  logic                           first,
-  input  logic [4:0]                     bytes,
   input  logic [127:0]                   data,
+  input  logic [15:0]                    kept,
+  input  logic [15:0][3:0]               shift,
+  input  logic [4:0]                     kept_count,
   input  logic [4:0]                     pass_end,
   input  logic                           body_in,
   input  logic [4:0]                     body_in_data,
@@ -89,7 +91,6 @@ module qle_lane_track
   logic [MESSAGES-1:0][3:0]   first_pad_at;
   logic [MESSAGES-1:0][3:0]   second_pad_at;
   logic [15:0]                nul;
-  logic [4:0]                 beat_end;
 
   // texts handed to the hasher
   logic [MESSAGES-1:0][15:0]  candidate_mask;
@@ -116,7 +117,10 @@ module qle_lane_track
     end
   end
 
-  assign beat_end = (bytes > 5'd16) ? 5'd16 : bytes;
+  // kept bytes from a text's NUL to the end of the beat
+  function automatic logic [3:0] pad_from(input logic [15:0][3:0] moves, input logic [3:0] at);
+    return 4'(5'd16 - 5'(at) - 5'(moves[at]));
+  endfunction
 
   // message extents
   always_comb begin
@@ -178,8 +182,8 @@ module qle_lane_track
   // settles which one it is
   always_comb begin
     for (int m = 0; m < MESSAGES; m++) begin
-      first_pad_at[m] = 4'(beat_end - 5'(first_at[m]));
-      second_pad_at[m] = 4'(beat_end - 5'(second_at[m]));
+      first_pad_at[m] = pad_from(shift, first_at[m]);
+      second_pad_at[m] = pad_from(shift, second_at[m]);
     end
   end
 
@@ -278,7 +282,9 @@ module qle_lane_track
     .TEXTS (MESSAGES)
   ) u_hash (
     .data        (data),
-    .beat_end    (beat_end),
+    .kept        (kept),
+    .shift       (shift),
+    .kept_count  (kept_count),
     .state_in    (hash_in),
     .mask        (candidate_mask),
     .begin_at    (candidate_begin),
