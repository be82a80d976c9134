package umq_model_pkg;

  localparam int LOG_ENTRIES = 1024;
  localparam int FIFO_ENTRIES = 8;

  localparam bit [1:0] OP_RECEIVE = 2'd0;
  localparam bit [1:0] OP_PROBE = 2'd1;

  // header fields
  function automatic bit [15:0] header_context(bit [127:0] header);
    return header[127:112];
  endfunction

  function automatic bit [23:0] header_source(bit [127:0] header);
    return header[111:88];
  endfunction

  function automatic bit [31:0] header_tag(bit [127:0] header);
    return header[87:56];
  endfunction

  function automatic bit [127:0] make_header(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag,
                                             bit [31:0] length, bit [15:0] handle, bit [7:0] flags);
    /*verilator no_inline_task*/
    return {context_id, source, tag, length, handle, flags};
  endfunction

  function automatic bit [83:0] make_request(bit [7:0] id, bit [15:0] context_id, bit [23:0] source,
                                             bit [31:0] tag, bit any_source, bit any_tag, bit [1:0] op);
    /*verilator no_inline_task*/
    return {id, context_id, source, tag, any_source, any_tag, op};
  endfunction

  // chain indices
  function automatic bit [6:0] source_index(bit [15:0] context_id, bit [23:0] source);
    /*verilator no_inline_task*/
    bit [39:0] x;
    x = {context_id, source};
    return x[6:0] ^ x[13:7] ^ x[20:14] ^ x[27:21] ^ x[34:28] ^ {2'b0, x[39:35]};
  endfunction

  function automatic bit [6:0] tag_index(bit [15:0] context_id, bit [31:0] tag);
    /*verilator no_inline_task*/
    bit [47:0] y;
    y = {context_id, tag};
    return y[6:0] ^ y[13:7] ^ y[20:14] ^ y[27:21] ^ y[34:28] ^ y[41:35] ^ {1'b0, y[47:42]};
  endfunction

  // keys on a chosen chain: the low seven bits steer the index
  function automatic bit [23:0] source_on_chain(bit [15:0] context_id, bit [23:0] source, bit [6:0] index);
    /*verilator no_inline_task*/
    bit [23:0] base;
    base = {source[23:7], 7'd0};
    return {source[23:7], source_index(context_id, base) ^ index};
  endfunction

  function automatic bit [31:0] tag_on_chain(bit [15:0] context_id, bit [31:0] tag, bit [6:0] index);
    /*verilator no_inline_task*/
    bit [31:0] base;
    base = {tag[31:7], 7'd0};
    return {tag[31:7], tag_index(context_id, base) ^ index};
  endfunction

  function automatic bit header_matches(bit [127:0] header, bit [83:0] request);
    /*verilator no_inline_task*/
    if (header[127:112] != request[75:60])
      return 0;
    if (!request[3] && header[111:88] != request[59:36])
      return 0;
    if (!request[2] && header[87:56] != request[35:4])
      return 0;
    return 1;
  endfunction

  typedef struct {
    bit [7:0] id;
    bit found;
    bit [127:0] header;
    bit [1:0] op;
    longint arrival;
    longint accept_cycle;
    longint serial;
  } expect_t;

  // xorshift generator, the same sequence in every simulator
  class umq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
      for (int i = 0; i < 8; i++)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function bit [127:0] next128();
      bit [127:0] value;
      for (int i = 0; i < 4; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  class umq_report;
    int errors;

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
      if (errors == 40)
        $display("ERROR further errors are counted but not printed");
    endfunction
  endclass

  class umq_model;

    // live headers by sequence number, counted from 0 after reset
    bit [127:0] live[longint];
    longint next_sequence;

    // accepted requests awaiting their result, by id
    expect_t pending[bit [7:0]];

    longint headers;
    longint requests;
    longint matched;
    longint missed;

    function new();
      reset();
    endfunction

    function void reset();
      live.delete();
      pending.delete();
      next_sequence = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      headers = 0;
      requests = 0;
      matched = 0;
      missed = 0;
    endfunction

    // the request sees only headers accepted on earlier edges, so call this before header_accepted
    function expect_t request_accepted(bit [83:0] request, longint cycle, longint serial);
      expect_t result;
      longint arrival;

      result.id = request[83:76];
      result.op = request[1:0];
      result.found = 0;
      result.header = '0;
      result.arrival = -1;
      result.accept_cycle = cycle;
      result.serial = serial;
      requests++;

      if (request[1:0] == OP_RECEIVE || request[1:0] == OP_PROBE) begin
        if (live.first(arrival)) begin
          do begin
            if (header_matches(live[arrival], request)) begin
              result.found = 1;
              result.header = live[arrival];
              result.arrival = arrival;
              break;
            end
          end while (live.next(arrival));
        end
        if (result.found && request[1:0] == OP_RECEIVE)
          live.delete(result.arrival);
      end

      pending[result.id] = result;
      return result;
    endfunction

    function longint header_accepted(bit [127:0] header);
      longint arrival;
      arrival = next_sequence;
      live[arrival] = header;
      next_sequence++;
      headers++;
      return arrival;
    endfunction

    // compares one transferred result; an empty message means it agreed
    function string result_transferred(bit [136:0] result, output expect_t expected);
      bit [7:0] id;
      id = result[136:129];
      if (!pending.exists(id))
        return $sformatf("result for id %0d with no request in flight (found %0d header %h)",
                         id, result[128], result[127:0]);
      expected = pending[id];
      pending.delete(id);
      if (result[128])
        matched++;
      else
        missed++;
      if (result[128] != expected.found || result[127:0] != expected.header)
        return $sformatf("id %0d op %0d: expected found %0d header %h (sequence %0d), got found %0d header %h",
                         id, expected.op, expected.found, expected.header, expected.arrival,
                         result[128], result[127:0]);
      return "";
    endfunction

    function bit is_live(longint arrival);
      return live.exists(arrival);
    endfunction

    function longint oldest_live();
      longint arrival;
      if (live.first(arrival))
        return arrival;
      return -1;
    endfunction

    function int live_count();
      return live.num();
    endfunction

    function int in_flight();
      return pending.num();
    endfunction

  endclass

endpackage
