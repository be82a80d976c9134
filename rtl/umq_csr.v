module umq_csr #(
  // the top hands every unit the walker count, and five status bits cover any allowed value
  // verilator lint_off UNUSEDPARAM
  parameter WALKERS = 16
  // verilator lint_on UNUSEDPARAM
) (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        csr_clk,
  input  wire        csr_reset,
  input  wire        csr_reset_n_sync,
  input  wire        scan_en,

  input  wire        csr_req,
  output wire        csr_ack,
  input  wire        csr_write,
  input  wire [7:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output wire [31:0] csr_rdata,

  input  wire        count_header,
  input  wire        count_request,
  input  wire        count_match,
  input  wire        count_miss,
  input  wire        count_reclaim,
  input  wire [10:0] log_occupancy,
  input  wire [3:0]  fifo_level,
  input  wire [4:0]  walkers_busy,
  input  wire        ready
);

  localparam [31:0] IDENTITY = 32'h504C_0001;

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_STATUS = 8'h01;
  localparam [7:0] ADDRESS_HEADERS = 8'h02;
  localparam [7:0] ADDRESS_REQUESTS = 8'h03;
  localparam [7:0] ADDRESS_MATCHES = 8'h04;
  localparam [7:0] ADDRESS_MISSES = 8'h05;
  localparam [7:0] ADDRESS_RECLAIMED = 8'h06;
  localparam [7:0] ADDRESS_CONTROL = 8'h07;
  localparam [7:0] ADDRESS_SCRATCH = 8'h08;

  reg          request_level;
  reg          ack_pulse;
  reg  [31:0]  read_data;
  reg          hold_write;
  reg  [7:0]   hold_address;
  reg  [31:0]  hold_data;
  wire         hold_clock;
  wire         acknowledge_sync;
  wire         request_sync;
  reg          acknowledge;
  reg  [31:0]  read_value;
  reg  [31:0]  read_hold;
  wire         read_clock;
  reg  [31:0]  scratch;
  wire         scratch_clock;
  wire [159:0] counter_values;

  // csr side handshake
  wire start = csr_req & ~request_level & ~acknowledge_sync;
  wire finish = request_level & acknowledge_sync;

  always @(posedge csr_clk) begin
    if (csr_reset) begin
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
      read_data <= 32'd0;
    end else begin
      request_level <= start | (request_level & ~acknowledge_sync);
      ack_pulse <= finish;
      read_data <= read_hold & {32{finish & ~hold_write}};
    end
  end

  assign csr_ack = ack_pulse & csr_reset_n_sync;
  assign csr_rdata = read_data;

  // holding registers
  umq_clock_gate u_hold_gate (
    .clk         (csr_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always @(posedge hold_clock) begin
    hold_write <= csr_write;
    hold_address <= csr_addr;
    hold_data <= csr_wdata;
  end

  // a port reset outlasts the core's acknowledge, so clearing this synchronizer
  // never hides a stale acknowledge from the next access
  umq_sync u_acknowledge_sync (
    .clk      (csr_clk),
    .reset    (csr_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // core side handshake
  // the core reset leaves this synchronizer and the acknowledge running, so an
  // access carried out before the reset keeps its acknowledge and is not carried
  // out again, and one not yet carried out waits for the release
  umq_sync u_request_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  always @(posedge core_clk) begin
    acknowledge <= request_sync & (acknowledge | ~core_reset);
  end

  // read_hold and the write enables ignore the core reset, so the edge that
  // raises the acknowledge loads read_hold even where the reset asserts at it
  wire access = request_sync & ~acknowledge;
  wire write_access = access & hold_write;
  wire scratch_write = write_access & (hold_address == ADDRESS_SCRATCH);
  wire counter_clear = write_access & (hold_address == ADDRESS_CONTROL) & hold_data[0];

  // read path
  wire [31:0] status = {11'd0, ready, walkers_busy, fifo_level, log_occupancy};

  always @(*) begin
    case (hold_address)
      ADDRESS_ID:        read_value = IDENTITY;
      ADDRESS_STATUS:    read_value = status;
      ADDRESS_HEADERS:   read_value = counter_values[31:0];
      ADDRESS_REQUESTS:  read_value = counter_values[63:32];
      ADDRESS_MATCHES:   read_value = counter_values[95:64];
      ADDRESS_MISSES:    read_value = counter_values[127:96];
      ADDRESS_RECLAIMED: read_value = counter_values[159:128];
      ADDRESS_SCRATCH:   read_value = scratch;
      default:           read_value = 32'd0;
    endcase
  end

  umq_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always @(posedge read_clock) begin
    read_hold <= read_value;
  end

  // scratch

  umq_clock_gate u_scratch_gate (
    .clk         (core_clk),
    .enable      (core_reset | scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clock)
  );

  always @(posedge scratch_clock) begin
    if (core_reset)
      scratch <= 32'd0;
    else
      scratch <= hold_data;
  end

  // event counters
  wire [4:0] events = {count_reclaim, count_miss, count_match, count_request, count_header};

  genvar index;
  generate
    for (index = 0; index < 5; index = index + 1) begin : counter
      reg  [31:0] value;
      wire        counter_clock;

      umq_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (core_reset | counter_clear | events[index]),
        .test_enable (scan_en),
        .gated_clk   (counter_clock)
      );

      always @(posedge counter_clock) begin
        if (core_reset | counter_clear)
          value <= 32'd0;
        else
          value <= value + 32'd1;
      end

      assign counter_values[index*32 +: 32] = value;
    end
  endgenerate

endmodule
