`timescale 1ns / 1ps

module pleat_umq_tb;

  import umq_model_pkg::*;

  localparam int RING = 4096;
  localparam int READY_AFTER_RESET_LIMIT = 400;
  localparam int CSR_TIMEOUT = 2000;
`ifdef UMQ_WALKERS
  localparam int WALKERS = `UMQ_WALKERS;
`else
  localparam int WALKERS = 10;
`endif
  // long probes that the full run sends to occupy every walker
  localparam int FLOOD = WALKERS + 8 > 18 ? WALKERS + 8 : 18;

  // inputs change this long after the clock edge, clear of the gated clocks inside the block
  localparam realtime DRIVE = 0.1;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_HEADERS = 8'h02;
  localparam bit [7:0] REG_REQUESTS = 8'h03;
  localparam bit [7:0] REG_MATCHES = 8'h04;
  localparam bit [7:0] REG_MISSES = 8'h05;
  localparam bit [7:0] REG_RECLAIMED = 8'h06;
  localparam bit [7:0] REG_CONTROL = 8'h07;
  localparam bit [7:0] REG_SCRATCH = 8'h08;
  localparam bit [31:0] ID_VALUE = 32'h504C_0001;

  // search kinds
  localparam int BY_KEY = 0;
  localparam int BY_SOURCE = 1;
  localparam int BY_TAG = 2;
  localparam int BY_CONTEXT = 3;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic hdr_valid;
  wire hdr_ready;
  logic [127:0] hdr_data;
  logic req_valid;
  wire req_ready;
  logic [83:0] req_data;
  wire res_valid;
  logic res_ready;
  wire [136:0] res_data;
  logic csr_clk;
  logic csr_rst_n;
  logic csr_req;
  wire csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  wire [31:0] csr_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  pleat_umq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  int seed;
  real core_period;
  real csr_period;
  real period;
  longint cycle_limit;

  umq_model model;

  longint cycle;
  longint csr_cycle;

  // random numbers, own generators so a seed repeats in every simulator
  umq_random stimulus;
  umq_random port_random;

  function automatic int unsigned random32();
    return stimulus.next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return stimulus.next() % limit;
  endfunction

  // reporting
  umq_report report;

  function automatic void fail(string message);
    report.fail(cycle, message);
  endfunction

  task automatic finish_run();
`ifdef UMQ_WATCH
    watch_summary();
`endif
    $display("FIGURE cycles %0d", cycle);
    if (report.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", report.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void check(bit condition, string name, string detail);
    if (condition)
      $display("CHECK %s pass: %s", name, detail);
    else
      fail($sformatf("CHECK %s failed: %s", name, detail));
  endfunction

  // clocks
  initial begin
    core_clk = 0;
    wait (core_period > 0.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // a run can change csr_period, and csr_stretch lengthens the next low phase once to move csr_clk
  // against core_clk
  realtime csr_stretch = 0.0;

  initial begin
    csr_clk = 0;
    wait (csr_period > 0.0);
    #(csr_period / 3.0);
    forever begin
      #(csr_period / 2.0) csr_clk = ~csr_clk;
      if (!csr_clk && csr_stretch > 0.0) begin
        #(csr_stretch);
        csr_stretch = 0.0;
      end
    end
  end

  // outputs change only on their own clock's rising edge, or when their reset asserts
  realtime core_edge_time;
  realtime csr_edge_time;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(posedge csr_clk)
    csr_edge_time = $realtime;

  always @(hdr_ready or req_ready or res_valid or res_data) begin
    realtime changed;
    bit settled;
    changed = $realtime;
    settled = core_rst_n && reset_seen;
    #0.0005;
    if (settled && core_rst_n && changed - core_edge_time > 0.0001)
      fail($sformatf("a core_clk output changed %0.3f ns after the clock edge", changed - core_edge_time));
  end

  always @(csr_ack or csr_rdata) begin
    realtime changed;
    bit settled;
    changed = $realtime;
    settled = csr_rst_n && csr_reset_seen && core_rst_n;
    #0.0005;
    if (settled && csr_rst_n && core_rst_n && changed - csr_edge_time > 0.0001)
      fail($sformatf("a csr_clk output changed %0.3f ns after the clock edge", changed - csr_edge_time));
  end

  // source queues
  typedef struct {
    bit [127:0] data;
    longint not_before;
  } header_item_t;

  typedef struct {
    bit [83:0] data;
    longint not_before;
    longint serial;
  } request_item_t;

  header_item_t header_queue[$];
  request_item_t request_queue[$];
  longint push_sequence;
  longint offered_serial;

  // request ids and results
  bit id_busy[256];
  longint id_serial[256];
  int id_next;
  longint next_serial;

  longint done_latency[longint];
  bit done_found[longint];
  bit [127:0] done_header[longint];
  longint accept_cycle_of[longint];

  // recent headers by sequence number
  longint header_cycle[RING];
  bit [127:0] header_data_of[RING];

  // headers that get a matching receive as soon as they are accepted, deferred while ids run short
  bit autoclaim[longint];
  header_item_t deferred_claims[$];
  int ids_in_use;
  int autoclaim_lag;
  int autoclaim_kind;

  // result sink
  int res_ready_percent;
  bit res_ready_hold_low;
  bit res_waiting;
  bit [136:0] res_waiting_data;

  // progress watchdog
  longint last_progress;
  bit core_in_reset;
  bit reset_seen;

  longint result_count;

  function automatic void free_id(bit [7:0] id);
    if (id_busy[id])
      ids_in_use--;
    id_busy[id] = 0;
  endfunction

  function automatic int take_id();
    for (int i = 0; i < 256; i++) begin
      int id;
      id = (id_next + i) % 256;
      if (!id_busy[id]) begin
        id_busy[id] = 1;
        ids_in_use++;
        id_next = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic longint queue_request(bit [83:0] request_body, longint not_before);
    request_item_t item;
    int id;
    id = take_id();
    if (id < 0) begin
      fail("bench ran out of request ids");
      return -1;
    end
    item.data = request_body;
    item.data[83:76] = id[7:0];
    item.not_before = not_before;
    item.serial = next_serial++;
    id_serial[id] = item.serial;
    request_queue.push_back(item);
    return item.serial;
  endfunction

  function automatic bit [83:0] request_for(bit [127:0] header, int kind, bit [1:0] op);
    bit any_source;
    bit any_tag;
    any_source = (kind == BY_TAG || kind == BY_CONTEXT);
    any_tag = (kind == BY_SOURCE || kind == BY_CONTEXT);
    return make_request(8'd0, header_context(header), header_source(header), header_tag(header),
                        any_source, any_tag, op);
  endfunction

  // monitor and drivers; tasks wait on core_sampled and read the fire flags
  bit header_fire;
  bit request_fire;
  bit result_fire;
  event core_sampled;

  always @(posedge core_clk) begin
    cycle++;
    header_fire = 0;
    request_fire = 0;
    result_fire = 0;

    if (!core_rst_n) begin
      if (hdr_ready !== 1'b0 || req_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("port ready or valid during core reset: hdr_ready %b req_ready %b res_valid %b",
                       hdr_ready, req_ready, res_valid));
      res_waiting = 0;
    end else if (reset_seen) begin
      if ($isunknown({hdr_ready, req_ready, res_valid}))
        fail($sformatf("unknown control output: hdr_ready %b req_ready %b res_valid %b",
                       hdr_ready, req_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("unknown bits in res_data %h", res_data));

      if (res_waiting) begin
        if (res_valid !== 1'b1)
          fail($sformatf("res_valid fell before its transfer (data %h)", res_waiting_data));
        else if (res_data !== res_waiting_data)
          fail($sformatf("res_data changed before its transfer: %h then %h", res_waiting_data, res_data));
      end

      request_fire = req_valid && req_ready === 1'b1;
      header_fire = hdr_valid && hdr_ready === 1'b1;
      result_fire = res_valid === 1'b1 && res_ready;

      // a request sees only headers from earlier edges
      if (request_fire) begin
        expect_t expected;
        expected = model.request_accepted(req_data, cycle, offered_serial);
        accept_cycle_of[offered_serial] = cycle;
        last_progress = cycle;
      end

      if (header_fire) begin
        longint arrival;
        arrival = model.header_accepted(hdr_data);
        header_cycle[arrival % RING] = cycle;
        header_data_of[arrival % RING] = hdr_data;
        last_progress = cycle;
        if (autoclaim.exists(arrival)) begin
          longint serial;
          autoclaim.delete(arrival);
          if (ids_in_use < 200 && deferred_claims.size() == 0)
            serial = queue_request(request_for(hdr_data, autoclaim_kind, OP_RECEIVE), cycle + autoclaim_lag);
          else
            deferred_claims.push_back('{hdr_data, cycle + autoclaim_lag});
        end
      end

      if (result_fire) begin
        expect_t expected;
        string message;
        bit [7:0] id;
        bit known;
        id = res_data[136:129];
        known = model.pending.exists(id);
        message = model.result_transferred(res_data, expected);
        result_count++;
        last_progress = cycle;
        if (message != "")
          fail(message);
        if (known) begin
          done_latency[expected.serial] = cycle - expected.accept_cycle;
          done_found[expected.serial] = res_data[128];
          done_header[expected.serial] = res_data[127:0];
          free_id(id);
        end
      end

      res_waiting = res_valid === 1'b1 && !res_ready;
      res_waiting_data = res_data;

      if (model.live_count() > 0 && model.next_sequence - model.oldest_live() > LOG_ENTRIES + FIFO_ENTRIES)
        fail($sformatf("%0d headers accepted from the oldest live one (sequence %0d), capacity is %0d",
                       model.next_sequence - model.oldest_live(), model.oldest_live(),
                       LOG_ENTRIES + FIFO_ENTRIES));
    end

    // header source
    if (!hdr_valid || (core_rst_n && hdr_ready === 1'b1)) begin
      if (header_queue.size() > 0 && header_queue[0].not_before <= cycle + 1) begin
        header_item_t item;
        item = header_queue.pop_front();
        hdr_valid <= #(DRIVE) 1'b1;
        hdr_data <= #(DRIVE) item.data;
      end else begin
        hdr_valid <= #(DRIVE) 1'b0;
        hdr_data <= #(DRIVE) port_random.next128();
      end
    end

    // request source
    if (!req_valid || (core_rst_n && req_ready === 1'b1)) begin
      if (request_queue.size() > 0 && request_queue[0].not_before <= cycle + 1) begin
        request_item_t item;
        item = request_queue.pop_front();
        req_valid <= #(DRIVE) 1'b1;
        req_data <= #(DRIVE) item.data;
        offered_serial = item.serial;
      end else begin
        req_valid <= #(DRIVE) 1'b0;
        req_data <= #(DRIVE) port_random.next128();
      end
    end

    // result sink
    if (res_ready_hold_low)
      res_ready <= #(DRIVE) 1'b0;
    else
      res_ready <= #(DRIVE) (port_random.next() % 100) < res_ready_percent;

    // watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed its limit of %0d cycles", cycle_limit));
      finish_run();
    end
    if (core_rst_n && (model.in_flight() > 0 || hdr_valid || req_valid) && cycle - last_progress > 20000) begin
      fail($sformatf("watchdog: no transfer for 20000 cycles with %0d requests in flight, hdr_valid %b req_valid %b, %0d live headers of %0d",
                     model.in_flight(), hdr_valid, req_valid, model.live_count(), model.next_sequence));
      finish_run();
    end
    -> core_sampled;
  end

  // ports must close at once when a reset is asserted
  always @(negedge core_rst_n) begin
    #0.001;
    if (!core_rst_n && (hdr_ready !== 1'b0 || req_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("core reset asserted but hdr_ready %b req_ready %b res_valid %b",
                     hdr_ready, req_ready, res_valid));
  end

  always @(negedge csr_rst_n) begin
    #0.001;
    if (!csr_rst_n && csr_ack !== 1'b0)
      fail($sformatf("register reset asserted but csr_ack %b", csr_ack));
  end

  // register port monitor; tasks wait on csr_sampled and read the sampled copies
  bit csr_reset_seen;
  bit csr_ack_sampled;
  bit [31:0] csr_rdata_sampled;
  event csr_sampled;

  always @(posedge csr_clk) begin
    csr_cycle++;
    csr_ack_sampled = csr_rst_n && csr_ack === 1'b1;
    csr_rdata_sampled = csr_rdata;
    -> csr_sampled;
    if (!csr_rst_n) begin
      if (csr_ack !== 1'b0)
        fail("csr_ack high during register reset");
    end else if (csr_reset_seen) begin
      if ($isunknown(csr_ack))
        fail("csr_ack unknown");
      if (csr_ack === 1'b1 && !csr_req)
        fail("csr_ack high with no access offered");
      if (csr_ack === 1'b1 && $isunknown(csr_rdata))
        fail($sformatf("unknown bits in csr_rdata %h", csr_rdata));
      if (csr_ack !== 1'b1 && csr_rdata !== 32'd0)
        fail($sformatf("csr_rdata %h without csr_ack", csr_rdata));
    end
  end

  // register access; completed is 0 when a register reset abandoned it
  int csr_reset_count;
  longint csr_completed_cycle;

  task automatic csr_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    int reset_count;
    int waited;
    @(negedge csr_clk);
    while (!csr_rst_n)
      @(negedge csr_clk);
    reset_count = csr_reset_count;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_req = 1'b1;
    completed = 0;
    rdata = 0;
    waited = 0;
    forever begin
      @(csr_sampled);
      if (csr_reset_count != reset_count)
        break;
      if (csr_ack_sampled) begin
        rdata = csr_rdata_sampled;
        completed = 1;
        csr_completed_cycle = csr_cycle;
        if (write && rdata != 0)
          fail($sformatf("csr_rdata %h in the acknowledge of a write", rdata));
        break;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register access to 0x%02h had no acknowledge in %0d cycles", address, CSR_TIMEOUT));
        break;
      end
    end
    csr_req <= #(DRIVE) 1'b0;
    csr_write <= #(DRIVE) 1'b0;
    csr_addr <= #(DRIVE) random32();
    csr_wdata <= #(DRIVE) random32();
    @(negedge csr_clk);
  endtask

  task automatic csr_read(input bit [7:0] address, output bit [31:0] value);
    bit completed;
    csr_access(0, address, 0, value, completed);
    if (!completed)
      fail($sformatf("read of 0x%02h abandoned", address));
  endtask

  task automatic csr_write_register(input bit [7:0] address, input bit [31:0] value);
    bit completed;
    bit [31:0] unused;
    csr_access(1, address, value, unused, completed);
    if (!completed)
      fail($sformatf("write of 0x%02h abandoned", address));
  endtask

  function automatic longint model_counter(bit [7:0] address);
    case (address)
      REG_HEADERS: return model.headers;
      REG_REQUESTS: return model.requests;
      REG_MATCHES: return model.matched;
      REG_MISSES: return model.missed;
      default: return 0;
    endcase
  endfunction

  function automatic string register_name(bit [7:0] address);
    case (address)
      REG_HEADERS: return "HEADERS";
      REG_REQUESTS: return "REQUESTS";
      REG_MATCHES: return "MATCHES";
      REG_MISSES: return "MISSES";
      REG_RECLAIMED: return "RECLAIMED";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  // a counter read during traffic lies between the counts at request and at acknowledge
  task automatic check_counter_bounds(bit [7:0] address);
    longint low;
    longint high;
    bit [31:0] value;
    low = model_counter(address);
    csr_read(address, value);
    high = model_counter(address);
    if (value < low || value > high)
      fail($sformatf("%s read %0d, outside %0d to %0d", register_name(address), value, low, high));
  endtask

  task automatic check_counters_exact(string name, longint reclaimed);
    bit [31:0] value;
    bit good;
    good = 1;
    for (int address = REG_HEADERS; address <= REG_MISSES; address++) begin
      csr_read(address, value);
      if (value != model_counter(address)) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", name, register_name(address), value,
                       model_counter(address)));
        good = 0;
      end
    end
    if (reclaimed >= 0) begin
      csr_read(REG_RECLAIMED, value);
      if (value != reclaimed) begin
        fail($sformatf("%s: RECLAIMED reads %0d, expected %0d", name, value, reclaimed));
        good = 0;
      end
    end
    if (good)
      $display("CHECK counters %s pass: headers %0d requests %0d matched %0d missed %0d", name,
               model.headers, model.requests, model.matched, model.missed);
  endtask

  task automatic read_status(output int occupancy, output int fifo_level, output int busy, output bit ready);
    bit [31:0] value;
    csr_read(REG_STATUS, value);
    occupancy = value[10:0];
    fifo_level = value[14:11];
    busy = value[19:15];
    ready = value[20];
    if (value[31:21] != 0)
      fail($sformatf("STATUS reserved bits set: %h", value));
  endtask

  // waits until no live header remains in the log and checks the status at rest
  task automatic wait_compacted(string name, int limit);
    int occupancy;
    int fifo_level;
    int busy;
    bit ready;
    longint start;
    start = cycle;
    forever begin
      read_status(occupancy, fifo_level, busy, ready);
      if (occupancy == 0 && fifo_level == 0)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: log not empty %0d cycles after the last claim: occupancy %0d fifo %0d",
                       name, limit, occupancy, fifo_level));
        return;
      end
    end
    if (busy != 0 || !ready)
      fail($sformatf("%s: at rest STATUS shows %0d busy walkers, ready %0d", name, busy, ready));
    else
      $display("CHECK rest %s pass: occupancy 0 after %0d cycles", name, cycle - start);
  endtask

  // stimulus helpers
  // random values are drawn one statement at a time, since simulators order call arguments differently
  function automatic bit [127:0] new_header(bit [15:0] context_id, bit [23:0] source, bit [31:0] tag);
    bit [31:0] length;
    bit [15:0] handle;
    bit [7:0] flags;
    length = random32();
    handle = random32();
    flags = random32();
    return make_header(context_id, source, tag, length, handle, flags);
  endfunction

  function automatic bit [127:0] random_header(bit [15:0] context_id);
    bit [23:0] source;
    bit [31:0] tag;
    source = random32();
    tag = random32();
    return new_header(context_id, source, tag);
  endfunction

  function automatic longint send_header(bit [127:0] header, longint not_before = 0);
    header_item_t item;
    item.data = header;
    item.not_before = not_before;
    header_queue.push_back(item);
    return push_sequence++;
  endfunction

  function automatic longint send_request(bit [127:0] header, int kind, bit [1:0] op, longint not_before = 0);
    return queue_request(request_for(header, kind, op), not_before);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_accepted(longint arrival);
    while (model.next_sequence <= arrival)
      @(negedge core_clk);
  endtask

  task automatic wait_done(longint serial);
    while (!done_found.exists(serial))
      @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    while (header_queue.size() > 0 || request_queue.size() > 0 || hdr_valid || req_valid
           || model.in_flight() > 0 || deferred_claims.size() > 0)
      @(negedge core_clk);
  endtask

  function automatic bit result_found(longint serial);
    return done_found.exists(serial) && done_found[serial];
  endfunction

  // queues an exact-key receive for every live header, oldest first
  function automatic void claim_live_now();
    longint arrival;
    int queued;
    queued = 0;
    if (model.live.first(arrival)) begin
      do begin
        void'(send_request(model.live[arrival], BY_KEY, OP_RECEIVE));
        queued++;
      end while (model.live.next(arrival) && queued < 128);
    end
  endfunction

  // claims every live header until nothing is queued, offered or in flight
  task automatic claim_all();
    forever begin
      bit idle;
      idle = request_queue.size() == 0 && !req_valid && model.in_flight() == 0 && deferred_claims.size() == 0;
      if (idle && header_queue.size() == 0 && !hdr_valid && model.live_count() == 0)
        break;
      if (idle && model.live_count() > 0)
        claim_live_now();
      if (idle && model.live_count() == 0 && hdr_valid && cycle - last_progress > 5000) begin
        bit [31:0] status;
        csr_read(REG_STATUS, status);
        fail($sformatf("headers refused for 5000 cycles with no live header: %0d accepted, STATUS occupancy %0d fifo %0d busy %0d",
                       model.next_sequence, status[10:0], status[14:11], status[19:15]));
        finish_run();
      end
      @(negedge core_clk);
    end
  endtask

  // core reset
  task automatic assert_core_reset(bit keep_offers);
    core_rst_n = 1'b0;
    core_in_reset = 1;
    reset_seen = 1;
    foreach (model.pending[id])
      free_id(id);
    model.reset();
    foreach (request_queue[i])
      free_id(request_queue[i].data[83:76]);
    request_queue.delete();
    deferred_claims.delete();
    header_queue.delete();
    autoclaim.delete();
    if (!keep_offers) begin
      if (req_valid)
        free_id(req_data[83:76]);
      hdr_valid <= 1'b0;
      req_valid <= 1'b0;
    end
    push_sequence = keep_offers && hdr_valid ? 1 : 0;
  endtask

  // releases on a falling edge and waits for both ready signals
  longint core_ready_cycle;

  task automatic release_core_reset(string name);
    longint released;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 0;
    released = cycle;
    while (!(hdr_ready === 1'b1 && req_ready === 1'b1) && cycle - released < 4 * READY_AFTER_RESET_LIMIT)
      @(negedge core_clk);
    core_ready_cycle = cycle;
    if (cycle - released > READY_AFTER_RESET_LIMIT)
      fail($sformatf("%s: ready %0d cycles after core reset release, expected within %0d", name,
                     cycle - released, READY_AFTER_RESET_LIMIT));
    last_progress = cycle;
  endtask

  task automatic assert_csr_reset();
    csr_rst_n = 1'b0;
    csr_reset_seen = 1;
    csr_reset_count++;
  endtask

  task automatic release_csr_reset();
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    #0.1;
    assert_core_reset(0);
    assert_csr_reset();
    repeat (3) @(negedge csr_clk);
    release_csr_reset();
    release_core_reset("power-on");
  endtask

  // keys steered onto chosen chains
  function automatic bit [127:0] header_on_chains(bit [15:0] context_id, bit [6:0] source_chain,
                                                  bit [6:0] tag_chain);
    bit [23:0] source;
    bit [31:0] tag;
    source = source_on_chain(context_id, random32(), source_chain);
    tag = tag_on_chain(context_id, random32(), tag_chain);
    return new_header(context_id, source, tag);
  endfunction

  function automatic bit [23:0] random_source_on_chain(bit [15:0] context_id, bit [6:0] chain);
    return source_on_chain(context_id, random32(), chain);
  endfunction

  function automatic bit [31:0] random_tag_on_chain(bit [15:0] context_id, bit [6:0] chain);
    return tag_on_chain(context_id, random32(), chain);
  endfunction

  // chains drawn from base to base + spread - 1, unless fixed at base
  function automatic bit [127:0] header_on_random_chains(bit [15:0] context_id, int source_base, int tag_base,
                                                         int spread, bit source_fixed = 0, bit tag_fixed = 0);
    int source_chain;
    int tag_chain;
    source_chain = source_fixed ? source_base : source_base + random_below(spread);
    tag_chain = tag_fixed ? tag_base : tag_base + random_below(spread);
    return header_on_chains(context_id, source_chain, tag_chain);
  endfunction

  function automatic int search_kind_random();
    int pick;
    pick = random_below(100);
    if (pick < 40)
      return BY_KEY;
    if (pick < 65)
      return BY_SOURCE;
    if (pick < 90)
      return BY_TAG;
    return BY_CONTEXT;
  endfunction

`ifdef UMQ_WATCH
  `include "umq_watch.svh"
`endif

  `include "umq_tests.svh"
  `include "umq_pending_checks.svh"
  `include "umq_rate_tests.svh"
  `include "umq_crossing_tests.svh"
  `include "umq_snapshot_checks.svh"
  `include "umq_append_checks.svh"
  `include "umq_waiting_checks.svh"

  initial begin
    core_period = 0.0;
    csr_period = 0.0;
    core_edge_time = 0.0;
    csr_edge_time = 0.0;
    report = new();
    cycle = 0;
    csr_cycle = 0;
    model = new();
    hdr_valid = 0;
    hdr_data = 0;
    req_valid = 0;
    req_data = 0;
    res_ready = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    push_sequence = 0;
    offered_serial = -1;
    id_next = 0;
    ids_in_use = 0;
    next_serial = 0;
    autoclaim_lag = 8;
    autoclaim_kind = BY_KEY;
    res_ready_percent = 100;
    res_ready_hold_low = 0;
    res_waiting = 0;
    last_progress = 0;
    core_in_reset = 0;
    reset_seen = 0;
    csr_reset_seen = 0;
    csr_reset_count = 0;
    result_count = 0;
    for (int i = 0; i < 256; i++) begin
      id_busy[i] = 0;
      id_serial[i] = -1;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    csr_period = 10.0;
    core_period = period;
    cycle_limit = 400000;
    stimulus = new(64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed));
    port_random = new(64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 29) ^ longint'(seed));
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    power_on();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "append": test_append();
      "compact": test_compact();
      "pending": test_pending();
      "full": test_full();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "random": test_random();
      "wrap": test_wrap();
      "splice": test_splice();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    wait_cycles(20);
    if (model.in_flight() != 0)
      fail($sformatf("%0d requests without a result at the end", model.in_flight()));
    finish_run();
  end

endmodule
