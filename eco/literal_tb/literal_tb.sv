// Unit testbench of the literal normalizer: frontend messages cut into beats at every alignment
module literal_tb;
  import qle_pkg::*;
  import qle_lane_pkg::*;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    string text;
    string expected;
  } case_t;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      valid = 1'b0;
  logic [CONN_BITS-1:0]      conn = 8'd17;
  logic                      first = 1'b0;
  logic                      dir = 1'b0;
  logic [4:0]                bytes = '0;
  logic [127:0]              data = '0;
  logic [CHAIN_STARTS-1:0]   start_valid = '0;
  logic [CHAIN_STARTS-1:0][3:0] start_offset = '0;
  logic [CHAIN_STARTS-1:0]   start_header_done = '0;
  logic                      body_in = 1'b0;
  logic [4:0]                body_in_data = '0;
  logic [4:0]                pass_end = '0;
  logic [LITERAL_BITS-1:0]   context_state = '0;
  logic                      history_valid = 1'b0;
  logic [CONN_BITS-1:0]      history_conn = '0;
  logic [LITERAL_BITS-1:0]   history_state = '0;
  logic [127:0]              data_out;
  logic [15:0]               kept;
  logic [15:0][3:0]          shift;
  logic [4:0]                kept_count;
  logic [LITERAL_BITS-1:0]   state_out;

  int                        failures = 0;
  int                        checks = 0;

  qle_lane_literal dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (valid),
    .conn          (conn),
    .first         (first),
    .dir           (dir),
    .bytes         (bytes),
    .data          (data),
    .has_source    (1'b1),
    .shift_first   (1'b0),
    .untyped_first (1'b0),
    .start_valid   (start_valid),
    .start_offset  (start_offset),
    .start_header_done (start_header_done),
    .body_in       (body_in),
    .body_in_data  (body_in_data),
    .pass_end      (pass_end),
    .context_state (context_state),
    .history_valid (history_valid),
    .history_conn  (history_conn),
    .history_state (history_state),
    .data_out      (data_out),
    .kept          (kept),
    .shift         (shift),
    .kept_count    (kept_count),
    .state_out     (state_out)
  );

  always #5 clk = ~clk;

  // messages
  function automatic byte_queue_t header(byte unsigned code, int body_length);
    byte_queue_t message;
    int length;
    length = body_length + 4;
    message = {code, byte'(length >> 24), byte'(length >> 16), byte'(length >> 8), byte'(length)};
    return message;
  endfunction

  function automatic byte_queue_t text_bytes(string text);
    byte_queue_t result;
    for (int i = 0; i < text.len(); i++) begin
      result.push_back(text[i]);
    end
    return result;
  endfunction

  function automatic byte_queue_t query(string text);
    byte_queue_t message;
    message = header("Q", text.len() + 1);
    message = {message, text_bytes(text), 8'h00};
    return message;
  endfunction

  // unnamed Parse with no parameter types
  function automatic byte_queue_t parse(string text);
    byte_queue_t message;
    message = header("P", text.len() + 4);
    message = {message, 8'h00, text_bytes(text), 8'h00, 8'h00, 8'h00};
    return message;
  endfunction

  // Bind of a named statement with no parameters
  function automatic byte_queue_t bind_named(string name);
    byte_queue_t message;
    message = header("B", name.len() + 8);
    message = {message, 8'h00, text_bytes(name), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    return message;
  endfunction

  function automatic byte_queue_t sync_message();
    return header("S", 0);
  endfunction

  // One beat with the framer's view of it; the previous beat of the connection was
  // `distance` cycles earlier, and the state it left is offered where that distance puts it.
  task automatic drive_beat(input byte_queue_t stream, input int from, input int starts[$],
                            input logic [LITERAL_BITS-1:0] stored, input int distance,
                            input bit opening, ref byte_queue_t output_stream);
    int count;
    int slot;
    int carried;
    count = (stream.size() - from > 16) ? 16 : stream.size() - from;
    valid = 1'b1;
    first = opening;
    bytes = 5'(count);
    pass_end = 5'(count);
    data = '0;
    for (int j = 0; j < count; j++) begin
      data[8*j +: 8] = stream[from + j];
    end
    start_valid = '0;
    start_offset = '0;
    start_header_done = '0;
    slot = 0;
    carried = -1;
    foreach (starts[i]) begin
      if (starts[i] < from) begin
        carried = starts[i];
      end else if (starts[i] < from + count) begin
        start_valid[slot] = 1'b1;
        start_offset[slot] = 4'(starts[i] - from);
        start_header_done[slot] = starts[i] + 5 <= from + count;
        slot++;
      end
    end
    body_in = carried >= 0 && !(start_valid[0] && start_offset[0] == 0);
    body_in_data = (body_in && carried + 5 > from) ? 5'(carried + 5 - from) : 5'd0;

    // a stale value wherever the state must come from a beat ahead
    context_state = (distance >= 5) ? stored : ~stored;
    history_valid = distance == 4;
    history_conn = conn;
    history_state = stored;

    #1;
    checks++;
    for (int j = 0; j < count; j++) begin
      if (kept[j]) begin
        output_stream.push_back(data_out[8*j +: 8]);
        if (5'(j) + 5'(shift[j]) != 5'd16 - 5'($countones(kept >> j))) begin
          $display("MISMATCH byte %0d of the beat at %0d moves by %0d", j, from, shift[j]);
          failures++;
        end
      end
    end
    if (kept_count != 5'($countones(kept)) || (kept >> count) != '0) begin
      $display("MISMATCH kept bytes %b, count %0d, beat of %0d bytes", kept, kept_count, count);
      failures++;
    end
  endtask

  // binary bytes as dots
  function automatic string printable(byte_queue_t stream);
    string result;
    result = "";
    foreach (stream[i]) begin
      if (stream[i] >= 8'h20 && stream[i] < 8'h7f) begin
        result = {result, $sformatf("%c", stream[i])};
      end else begin
        result = {result, $sformatf("<%02x>", stream[i])};
      end
    end
    return result;
  endfunction

  // Plays one stream with the given gaps between its beats and compares the kept bytes.
  task automatic play(input byte_queue_t stream, input int starts[$], input byte_queue_t expected,
                      input int gaps[$], input string name);
    byte_queue_t output_stream;
    logic [LITERAL_BITS-1:0] stored;
    int distance;
    int beat;
    stored = '0;
    distance = 8;
    beat = 0;
    for (int from = 0; from < stream.size(); from += 16) begin
      @(posedge clk);
      #1;
      drive_beat(stream, from, starts, stored, distance, from == 0, output_stream);
      stored = state_out;
      distance = gaps[beat % gaps.size()] + 1;
      repeat (gaps[beat % gaps.size()]) begin
        @(posedge clk);
        #1;
        valid = 1'b0;
        history_valid = 1'b0;
      end
      beat++;
    end
    @(posedge clk);
    #1;
    valid = 1'b0;
    history_valid = 1'b0;
    if (printable(output_stream) != printable(expected)) begin
      $display("MISMATCH %s\n  seen     %s\n  expected %s", name, printable(output_stream), printable(expected));
      failures++;
    end
    repeat (6) @(posedge clk);
  endtask

  // Each case runs at all 16 alignments, after 0 to 15 Syncs, with Parse, Bind and
  // Query around it; the Bind name keeps its digits and quotes.
  task automatic run_case(input case_t item, input int gaps[$]);
    for (int lead = 0; lead < 16; lead++) begin
      byte_queue_t stream;
      byte_queue_t expected;
      byte_queue_t message;
      int starts[$];
      stream = {};
      expected = {};
      for (int s = 0; s < lead; s++) begin
        starts.push_back(stream.size());
        message = sync_message();
        stream = {stream, message};
        expected = {expected, message};
      end
      starts.push_back(stream.size());
      stream = {stream, query(item.text)};
      expected = {expected, header("Q", item.text.len() + 1), text_bytes(item.expected), 8'h00};
      starts.push_back(stream.size());
      stream = {stream, parse(item.text)};
      expected = {expected, header("P", item.text.len() + 4), 8'h00, text_bytes(item.expected),
                  8'h00, 8'h00, 8'h00};
      starts.push_back(stream.size());
      message = bind_named("S_42'7");
      stream = {stream, message};
      expected = {expected, message};
      play(stream, starts, expected, gaps, $sformatf("%s, after %0d Syncs", item.text, lead));
    end
  endtask

  case_t cases[$];

  initial begin
    cases.push_back('{"SELECT * FROM t WHERE id = 42 AND name = 'O''Brien'",
                      "SELECT * FROM t WHERE id = ? AND name = ?"});
    cases.push_back('{"SELECT * FROM t WHERE id = 7 AND name = 'x'",
                      "SELECT * FROM t WHERE id = ? AND name = ?"});
    cases.push_back('{"SELECT t1, $1 FROM t2", "SELECT t1, $1 FROM t2"});
    cases.push_back('{"UPDATE stock SET price = 19.95 WHERE sku = 'B''2' AND t1 > $1",
                      "UPDATE stock SET price = ? WHERE sku = ? AND t1 > $1"});
    cases.push_back('{"SELECT \"col1\", x2 FROM t3 WHERE v = 1e5", "SELECT \"col1\", x2 FROM t3 WHERE v = ?e5"});
    cases.push_back('{"SELECT 'open string", "SELECT ?"});
    cases.push_back('{"SELECT a12.34, .5, 1..2, 'it''s' FROM x WHERE y=123456789012345678901234567890 AND z=''''''",
                      "SELECT a12.?, .?, ?, ? FROM x WHERE y=? AND z=?"});
    cases.push_back('{"SELECT 'a much longer string that runs '' over two beats', 3",
                      "SELECT ?, ?"});
    cases.push_back('{"SELECT \"20\", 'x\"1', \"it's 3\" FROM t WHERE id = 20",
                      "SELECT \"20\", ?, \"it's 3\" FROM t WHERE id = ?"});
    cases.push_back('{"4o5og\"20", "?o5og\"20"});
    cases.push_back('{"SELECT \"a\"\"b\" 5, \"an identifier 12345 quoted over two beats\" 6, \"open 7",
                      "SELECT \"a\"\"b\" ?, \"an identifier 12345 quoted over two beats\" ?, \"open 7"});

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // back to back, then every bypass depth, then through the context word alone
    foreach (cases[i]) begin
      run_case(cases[i], '{0});
      run_case(cases[i], '{1, 2, 3, 0, 4});
      run_case(cases[i], '{5});
    end

    // a backend beat leaves the state alone
    begin
      byte_queue_t stream;
      byte_queue_t output_stream;
      int starts[$];
      stream = text_bytes("'1x' 'backend'.5");
      @(posedge clk);
      #1;
      dir = 1'b1;
      drive_beat(stream, 0, starts, LITERAL_STRING, 8, 1'b0, output_stream);
      if (state_out != LITERAL_STRING || printable(output_stream) != printable(stream)) begin
        $display("MISMATCH backend beat, state %0d", state_out);
        failures++;
      end
      @(posedge clk);
      #1;
      valid = 1'b0;
      dir = 1'b0;
    end

    $display("%0d beats checked", checks);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $display("LITERAL PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("LITERAL FAIL (%0d mismatches)", failures);
    end
    $finish;
  end

endmodule
