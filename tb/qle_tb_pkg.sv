// Testbench types, protocol message builders and fingerprints
package qle_tb_pkg;

  // Every function here is marked so that Verilator keeps it as one function
  // instead of copying it into each caller, which made the testbench's C++ too
  // large to compile in reasonable time.

  typedef byte unsigned byte_queue_t[$];

  // One ingress beat. The driver leaves gap idle cycles before it, or, when due
  // is not 0, presents it so that it is accepted at clk edge due; a strict beat
  // accepted at any other edge is a mismatch.
  typedef struct packed {
    logic         strict;
    logic [31:0]  due;
    logic [15:0]  gap;
    logic [15:0]  tag;
    logic         first;
    logic         dir;
    logic [7:0]   conn;
    logic [4:0]   bytes;
    logic [127:0] data;
  } beat_t;

  localparam logic DIR_FRONTEND = 1'b0;
  localparam logic DIR_BACKEND = 1'b1;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // CRC-32C, reflected, polynomial 0x82F63B78
  function automatic logic [31:0] crc32c_update(logic [31:0] crc, byte unsigned value);
    /*verilator no_inline_task*/
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32c(byte_queue_t text);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (text[i]) crc = crc32c_update(crc, text[i]);
    return ~crc;
  endfunction

  function automatic byte_queue_t string_bytes(string text);
    /*verilator no_inline_task*/
    byte_queue_t result;
    for (int i = 0; i < text.len(); i++) result.push_back(text[i]);
    return result;
  endfunction

  function automatic logic word_byte(byte unsigned value);
    /*verilator no_inline_task*/
    return (value >= "0" && value <= "9") || (value >= "A" && value <= "Z") || (value >= "a" && value <= "z")
           || value == "_" || value == "$";
  endfunction

  // Literal normalization of the final revision
  // A single-quoted string and a run of digits and dots that starts with a
  // digit not preceded by a word byte each become one '?'. The '?' goes out
  // at the first byte, so an unterminated string still leaves one. A quote
  // inside a string is only known to close it at the next byte, which is not
  // a second quote. Double-quoted identifiers pass as written.
  function automatic byte_queue_t normalize_literals(byte_queue_t text);
    /*verilator no_inline_task*/
    byte_queue_t result;
    logic in_string;
    logic quote_seen;
    logic in_identifier;
    logic in_number;
    logic after_word;
    in_string = 1'b0;
    quote_seen = 1'b0;
    in_identifier = 1'b0;
    in_number = 1'b0;
    after_word = 1'b0;
    foreach (text[i]) begin
      byte unsigned value;
      value = text[i];
      if (in_string) begin
        if (!quote_seen) begin
          quote_seen = (value == "'");
          continue;
        end
        quote_seen = 1'b0;
        if (value == "'") continue;
        in_string = 1'b0;
        after_word = 1'b0;
      end
      if (in_identifier) begin
        result.push_back(value);
        in_identifier = (value != "\"");
        after_word = word_byte(value);
        continue;
      end
      if (in_number) begin
        if ((value >= "0" && value <= "9") || value == ".") continue;
        in_number = 1'b0;
      end
      if (value == "'") begin
        result.push_back("?");
        in_string = 1'b1;
        after_word = 1'b0;
      end else if (value >= "0" && value <= "9" && !after_word) begin
        result.push_back("?");
        in_number = 1'b1;
      end else begin
        result.push_back(value);
        in_identifier = (value == "\"");
        after_word = word_byte(value);
      end
    end
    return result;
  endfunction

  // Fingerprint of a statement text, normalized for the final revision.
  // Statement names are hashed as written in both revisions.
  function automatic logic [31:0] statement_fingerprint(string text, logic normalized);
    /*verilator no_inline_task*/
    return normalized ? crc32c(normalize_literals(string_bytes(text))) : crc32c(string_bytes(text));
  endfunction

  // message framing
  function automatic void put_int32(ref byte_queue_t stream, input int unsigned value);
    /*verilator no_inline_task*/
    stream.push_back(value[31:24]);
    stream.push_back(value[23:16]);
    stream.push_back(value[15:8]);
    stream.push_back(value[7:0]);
  endfunction

  function automatic void put_int16(ref byte_queue_t stream, input int unsigned value);
    /*verilator no_inline_task*/
    stream.push_back(value[15:8]);
    stream.push_back(value[7:0]);
  endfunction

  function automatic void put_cstring(ref byte_queue_t stream, input string text);
    /*verilator no_inline_task*/
    for (int i = 0; i < text.len(); i++) stream.push_back(text[i]);
    stream.push_back(8'h00);
  endfunction

  function automatic void put_message(ref byte_queue_t stream, input byte unsigned kind,
                                      input byte_queue_t body);
    /*verilator no_inline_task*/
    stream.push_back(kind);
    put_int32(stream, body.size() + 4);
    foreach (body[i]) stream.push_back(body[i]);
  endfunction

  // frontend messages
  function automatic void put_startup(ref byte_queue_t stream, input string user);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_int32(body, 32'h0003_0000);
    put_cstring(body, "user");
    put_cstring(body, user);
    body.push_back(8'h00);
    put_int32(stream, body.size() + 4);
    foreach (body[i]) stream.push_back(body[i]);
  endfunction

  function automatic void put_query(ref byte_queue_t stream, input string text);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_cstring(body, text);
    put_message(stream, "Q", body);
  endfunction

  function automatic void put_parse(ref byte_queue_t stream, input string name, input string text);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_cstring(body, name);
    put_cstring(body, text);
    put_int16(body, 0);
    put_message(stream, "P", body);
  endfunction

  function automatic void put_bind(ref byte_queue_t stream, input string statement);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_cstring(body, "");
    put_cstring(body, statement);
    put_int16(body, 0);
    put_int16(body, 0);
    put_int16(body, 0);
    put_message(stream, "B", body);
  endfunction

  function automatic void put_execute(ref byte_queue_t stream);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_cstring(body, "");
    put_int32(body, 0);
    put_message(stream, "E", body);
  endfunction

  function automatic void put_sync(ref byte_queue_t stream);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_message(stream, "S", body);
  endfunction

  // backend messages
  function automatic void put_empty(ref byte_queue_t stream, input byte unsigned kind);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_message(stream, kind, body);
  endfunction

  function automatic void put_command_complete(ref byte_queue_t stream, input string tag);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_cstring(body, tag);
    put_message(stream, "C", body);
  endfunction

  function automatic void put_ready_for_query(ref byte_queue_t stream, input byte unsigned status);
    /*verilator no_inline_task*/
    byte_queue_t body;
    body.push_back(status);
    put_message(stream, "Z", body);
  endfunction

  function automatic void put_error_response(ref byte_queue_t stream, input string text);
    /*verilator no_inline_task*/
    byte_queue_t body;
    body.push_back("S");
    put_cstring(body, "ERROR");
    body.push_back("M");
    put_cstring(body, text);
    body.push_back(8'h00);
    put_message(stream, "E", body);
  endfunction

  function automatic void put_data_row(ref byte_queue_t stream, input int unsigned value);
    /*verilator no_inline_task*/
    byte_queue_t body;
    put_int16(body, 1);
    put_int32(body, 4);
    put_int32(body, value);
    put_message(stream, "D", body);
  endfunction

  // Cut a byte stream into beats of at most 16 bytes, taking each beat's size
  // from sizes in turn (0 means a full beat).
  function automatic void cut_beats(ref beat_t beats[$], input byte_queue_t stream,
                                    input logic [7:0] conn, input logic dir, input logic first,
                                    input int sizes[$]);
    /*verilator no_inline_task*/
    int position;
    int turn;
    beat_t beat;
    position = 0;
    turn = 0;
    while (position < stream.size()) begin
      int size;
      size = (sizes.size() == 0) ? 16 : sizes[turn % sizes.size()];
      if (size <= 0 || size > 16) size = 16;
      if (size > stream.size() - position) size = stream.size() - position;
      beat = '0;
      beat.first = first && (position == 0);
      beat.dir = dir;
      beat.conn = conn;
      beat.bytes = 5'(size);
      for (int i = 0; i < size; i++) beat.data[8*i +: 8] = stream[position + i];
      beats.push_back(beat);
      position += size;
      turn++;
    end
  endfunction

  // latency bins
  function automatic logic [3:0] latency_bin(logic [29:0] latency);
    /*verilator no_inline_task*/
    if (latency <= 1) return 4'd0;
    for (int k = 15; k >= 1; k--) begin
      if (latency >= (30'd1 << k)) return 4'(k);
    end
    return 4'd0;
  endfunction

  // register addresses
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_STATUS = 16'h0004;
  localparam logic [15:0] TOP_SCRATCH = 16'h0008;
  localparam logic [15:0] TOP_RECORDS_SENT = 16'h0010;

  localparam logic [31:0] ID_VALUE = 32'h514C4544;

  localparam int LANE_TS_SHIFT = 'h00;
  localparam int LANE_TIMESTAMP = 'h01;
  localparam int LANE_SLOW_THRESHOLD = 'h02;
  localparam int LANE_BEATS = 'h08;
  localparam int LANE_MESSAGES = 'h09;
  localparam int LANE_PUSHES = 'h0A;
  localparam int LANE_COMPLETIONS = 'h0B;
  localparam int LANE_SKIPPED = 'h0C;
  localparam int LANE_REFUSED = 'h0D;
  localparam int LANE_LOST = 'h0E;
  localparam int LANE_DROPPED_RECORDS = 'h0F;
  localparam int LANE_DROPPED_COMPLETIONS = 'h10;

  localparam int BANK_FINGERPRINT = 'h200;
  localparam int BANK_VALID = 'h220;
  localparam int BANK_OVERFLOW = 'h230;
  localparam int BANK_ERRORS = 'h240;
  localparam int BANK_CONTROL = 'h241;

  function automatic logic [15:0] lane_address(int lane, int word);
    /*verilator no_inline_task*/
    return 16'(32'h4000 + 32'h400 * lane + 4 * word);
  endfunction

  function automatic logic [15:0] bank_address(int bank, int offset);
    /*verilator no_inline_task*/
    return 16'(32'h8000 + 32'h1000 * bank + 4 * offset);
  endfunction

  function automatic logic [15:0] counter_address(int bank, int row, int bin);
    /*verilator no_inline_task*/
    return bank_address(bank, 16 * row + bin);
  endfunction

  // 128-bit slow-query record
  function automatic logic [127:0] make_record(logic [31:0] fingerprint, logic [29:0] latency,
                                               logic [29:0] start, logic [7:0] conn, logic error,
                                               logic kind, logic [1:0] lane);
    /*verilator no_inline_task*/
    logic [127:0] record;
    record = '0;
    record[31:0] = fingerprint;
    record[61:32] = latency;
    record[91:62] = start;
    record[99:92] = conn;
    record[103:100] = latency_bin(latency);
    record[104] = error;
    record[105] = kind;
    record[107:106] = lane;
    return record;
  endfunction

  // A request made by the testbench and its expected completion
  typedef struct {
    int          lane;
    logic [7:0]  conn;
    logic [31:0] fingerprint;
    int          start_tag;
    int          end_tag;
    logic        error;
    logic        kind;
    logic        retired;
  } statement_t;

  // The index-th statement text whose fingerprint falls into bank
  function automatic string bank_text(int bank, int index, string stem, logic normalized);
    /*verilator no_inline_task*/
    int found;
    found = 0;
    for (int n = 0; n < 100000; n++) begin
      string text;
      text = $sformatf("%s%0d", stem, n);
      if (statement_fingerprint(text, normalized) % 8 == bank) begin
        if (found == index) return text;
        found++;
      end
    end
    return "";
  endfunction

  // The first count statement texts of every bank, in one pass
  function automatic void bank_texts(ref string texts [8][$], input int count, input string stem,
                                     input logic normalized);
    /*verilator no_inline_task*/
    int filled;
    for (int b = 0; b < 8; b++) texts[b].delete();
    filled = 0;
    for (int n = 0; n < 100000 && filled < 8; n++) begin
      string text;
      int bank;
      text = $sformatf("%s%0d", stem, n);
      bank = int'(statement_fingerprint(text, normalized) % 8);
      if (texts[bank].size() < count) begin
        texts[bank].push_back(text);
        if (texts[bank].size() == count) filled++;
      end
    end
  endfunction

endpackage
