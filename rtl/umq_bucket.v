module umq_bucket #(
  parameter BACKLOG = 16
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        search_valid,
  input  wire        search_tag,
  input  wire [6:0]  search_index,
  output wire [20:0] source_read_data,
  output wire [20:0] tag_read_data,

  input  wire        append_source_valid,
  input  wire [7:0]  append_source_row,
  input  wire [31:0] append_source_data,
  output wire        append_source_accept,
  input  wire        append_tag_valid,
  input  wire [7:0]  append_tag_row,
  input  wire [31:0] append_tag_data,
  output wire        append_tag_accept,

  input  wire        compact_source_valid,
  input  wire        compact_source_read,
  input  wire [6:0]  compact_source_row,
  input  wire [31:0] compact_source_data,
  output wire        compact_source_accept,
  input  wire        compact_tag_valid,
  input  wire        compact_tag_read,
  input  wire [6:0]  compact_tag_row,
  input  wire [31:0] compact_tag_data,
  output wire        compact_tag_accept,
  input  wire        compact_source_spare,
  input  wire        compact_tag_spare,

  input  wire        compact_lock_request,
  input  wire        compact_locked,
  input  wire [6:0]  compact_source_index,
  input  wire [6:0]  compact_tag_index,
  output wire        compact_lock_grant,

  input  wire        stage_source_hold,
  input  wire        stage_tag_hold,
  input  wire        stage_source_block,
  input  wire        stage_tag_block,
  input  wire        prepare_source_block,
  input  wire        prepare_tag_block,
  input  wire [6:0]  prepare_source_index,
  input  wire [6:0]  prepare_tag_index,
  input  wire [6:0]  stage_source_index,
  input  wire [6:0]  stage_tag_index,
  input  wire        write_source_hold,
  input  wire        write_tag_hold,
  input  wire [6:0]  write_source_index,
  input  wire [6:0]  write_tag_index,
  input  wire        drain_source_hold,
  input  wire        drain_tag_hold,
  input  wire [6:0]  drain_source_index,
  input  wire [6:0]  drain_tag_index,
  input  wire [7:0]  link_source_block,
  input  wire [7:0]  link_tag_block,
  input  wire [55:0] link_source_index,
  input  wire [55:0] link_tag_index,

  output reg         scrub_locked,
  output wire        scrub_tag,
  output wire [6:0]  scrub_index,

  input  wire [19:0] oldest_seq,
  input  wire [19:0] append_seq,
  input  wire        log_urgent,
  output reg         sweep_done,
  output wire        starving
);

  localparam SCRUB_WAIT = 3'd0;
  localparam SCRUB_LOCK = 3'd1;
  localparam SCRUB_READ = 3'd2;
  localparam SCRUB_CHECK = 3'd3;
  localparam SCRUB_WRITE = 3'd4;

  reg  [7:0]  sweep_row;
  reg  [8:0]  scrub_timer;
  reg  [8:0]  scrub_word;
  reg  [2:0]  scrub_state;
  reg  [4:0]  append_source_wait;
  reg  [4:0]  append_tag_wait;
  reg  [4:0]  compact_source_wait;
  reg  [4:0]  compact_tag_wait;
  reg  [4:0]  scrub_wait;

  // the scrub visits head and tail rows, and holds the chain of either
  wire        scrub_on_tag = scrub_word[8];
  wire [7:0]  scrub_row = scrub_word[7:0];
  wire [20:0] scrub_read_data = scrub_on_tag ? tag_read_data : source_read_data;

  assign scrub_tag = scrub_on_tag;
  assign scrub_index = scrub_row[6:0];

  // While the log holds more than BACKLOG entries, the oldest end's head writes rank above appends.
  // Appends at full rate otherwise take the slots that reclaim needs and the log grows. A splice access
  // that has waited 8 cycles ranks above appends too, because appends faster than one in four cycles,
  // each starting a chain, can otherwise fill the splicer's claim queue and hold claims back.
  reg  backlog;
  reg  [3:0] splice_source_wait;
  reg  [3:0] splice_tag_wait;
  wire source_compact_first = compact_source_valid
                           && (compact_source_spare ? splice_source_wait[3] : backlog);
  wire tag_compact_first = compact_tag_valid && (compact_tag_spare ? splice_tag_wait[3] : backlog);

  // A scrub access that has waited 8 cycles ranks above appends and the compactor, so that a busy
  // memory never lets it reach the 16-cycle rule of req_ready.
  wire scrub_first = (scrub_wait >= 5'd8);
  wire source_scrub_wants = ((scrub_state == SCRUB_READ) || (scrub_state == SCRUB_WRITE)) && !scrub_on_tag;
  wire tag_scrub_wants = ((scrub_state == SCRUB_READ) || (scrub_state == SCRUB_WRITE)) && scrub_on_tag;
  wire source_scrub_first = scrub_first && source_scrub_wants;
  wire tag_scrub_first = scrub_first && tag_scrub_wants;

  // source memory: sweep, search start, append, compactor, scrub
  wire source_sweep = !sweep_done;
  wire source_search = sweep_done && search_valid && !search_tag;
  wire source_append = sweep_done && !source_search && !source_scrub_first && append_source_valid
                     && !source_compact_first;
  wire source_compact = sweep_done && !source_search && !source_scrub_first && compact_source_valid
                      && (!append_source_valid || source_compact_first);
  wire source_scrub = sweep_done && !source_search && source_scrub_wants
                    && (source_scrub_first || (!append_source_valid && !compact_source_valid));

  wire tag_sweep = !sweep_done;
  wire tag_search = sweep_done && search_valid && search_tag;
  wire tag_append = sweep_done && !tag_search && !tag_scrub_first && append_tag_valid && !tag_compact_first;
  wire tag_compact = sweep_done && !tag_search && !tag_scrub_first && compact_tag_valid
                   && (!append_tag_valid || tag_compact_first);
  wire tag_scrub = sweep_done && !tag_search && tag_scrub_wants
                 && (tag_scrub_first || (!append_tag_valid && !compact_tag_valid));

  assign append_source_accept = source_append;
  assign append_tag_accept = tag_append;
  assign compact_source_accept = source_compact;
  assign compact_tag_accept = tag_compact;

  wire scrub_write = (scrub_state == SCRUB_WRITE);

  // the upper bits of a bucket word are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0] source_word;
  wire [31:0] tag_word;
  // verilator lint_on UNUSEDSIGNAL

  assign source_read_data = source_word[20:0];
  assign tag_read_data = tag_word[20:0];

  reg        source_enable;
  reg        source_write;
  reg [7:0]  source_address;
  reg [31:0] source_write_data;
  reg        tag_enable;
  reg        tag_write;
  reg [7:0]  tag_address;
  reg [31:0] tag_write_data;

  always @(*) begin
    source_enable = source_sweep || source_search || source_append || source_compact || source_scrub;
    source_write = source_sweep || source_append || (source_compact && !compact_source_read)
                 || (source_scrub && scrub_write);
    source_write_data = 32'd0;
    source_address = sweep_row;
    if (source_search) begin
      source_address = {1'b0, search_index};
    end else if (source_append) begin
      source_address = append_source_row;
      source_write_data = append_source_data;
    end else if (source_compact) begin
      source_address = {1'b0, compact_source_row};
      source_write_data = compact_source_data;
    end else if (source_scrub) begin
      source_address = scrub_row;
    end
    tag_enable = tag_sweep || tag_search || tag_append || tag_compact || tag_scrub;
    tag_write = tag_sweep || tag_append || (tag_compact && !compact_tag_read)
              || (tag_scrub && scrub_write);
    tag_write_data = 32'd0;
    tag_address = sweep_row;
    if (tag_search) begin
      tag_address = {1'b0, search_index};
    end else if (tag_append) begin
      tag_address = append_tag_row;
      tag_write_data = append_tag_data;
    end else if (tag_compact) begin
      tag_address = {1'b0, compact_tag_row};
      tag_write_data = compact_tag_data;
    end else if (tag_scrub) begin
      tag_address = scrub_row;
    end
  end

  umq_sram_pointer u_source_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (source_enable),
    .write      (source_write),
    .address    (source_address),
    .write_data (source_write_data),
    .read_data  (source_word)
  );

  umq_sram_pointer u_tag_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_word)
  );

  // chain-index locks
  wire [7:0] link_source_conflict;
  wire [7:0] link_tag_conflict;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : link_lock
      assign link_source_conflict[k] = link_source_block[k] && (link_source_index[7*k +: 7] == compact_source_index);
      assign link_tag_conflict[k] = link_tag_block[k] && (link_tag_index[7*k +: 7] == compact_tag_index);
    end
  endgenerate

  wire compact_source_conflict = (stage_source_block && (stage_source_index == compact_source_index))
                               || (prepare_source_block && (prepare_source_index == compact_source_index))
                               || (|link_source_conflict)
                               || (scrub_locked && !scrub_on_tag && (scrub_row[6:0] == compact_source_index));
  wire compact_tag_conflict = (stage_tag_block && (stage_tag_index == compact_tag_index))
                            || (prepare_tag_block && (prepare_tag_index == compact_tag_index))
                            || (|link_tag_conflict)
                            || (scrub_locked && scrub_on_tag && (scrub_row[6:0] == compact_tag_index));

  assign compact_lock_grant = compact_lock_request && !compact_source_conflict && !compact_tag_conflict;

  wire scrub_source_conflict = !scrub_on_tag
                             && ((stage_source_hold && (stage_source_index == scrub_row[6:0]))
                                 || (write_source_hold && (write_source_index == scrub_row[6:0]))
                                 || (drain_source_hold && (drain_source_index == scrub_row[6:0]))
                                 || ((compact_locked || compact_lock_request)
                                     && (compact_source_index == scrub_row[6:0])));
  wire scrub_tag_conflict = scrub_on_tag
                          && ((stage_tag_hold && (stage_tag_index == scrub_row[6:0]))
                              || (write_tag_hold && (write_tag_index == scrub_row[6:0]))
                              || (drain_tag_hold && (drain_tag_index == scrub_row[6:0]))
                              || ((compact_locked || compact_lock_request)
                                  && (compact_tag_index == scrub_row[6:0])));

  // A word is stale once its sequence number has left [oldest_seq, append_seq) modulo 2^20. The
  // memory's read data meets three compares side by side rather than a subtract and a compare.
  wire [19:0] scrub_window = append_seq - oldest_seq;
  wire        scrub_above_oldest = (scrub_read_data[19:0] >= oldest_seq);
  wire        scrub_below_append = (scrub_read_data[19:0] < append_seq);
  wire        scrub_unwrapped = (append_seq >= oldest_seq);
  wire        scrub_live = scrub_unwrapped ? (scrub_above_oldest && scrub_below_append)
                                           : (scrub_above_oldest || scrub_below_append);
  wire        scrub_stale = scrub_read_data[20] && !scrub_live;
  wire        scrub_served = source_scrub || tag_scrub;

  always @(posedge clk) begin
    if (reset) begin
      backlog <= 1'b0;
      splice_source_wait <= 4'd0;
      splice_tag_wait <= 4'd0;
    end else begin
      backlog <= (scrub_window[10:0] > BACKLOG);
      if (!(compact_source_valid && compact_source_spare) || source_compact) begin
        splice_source_wait <= 4'd0;
      end else if (!splice_source_wait[3]) begin
        splice_source_wait <= splice_source_wait + 4'd1;
      end
      if (!(compact_tag_valid && compact_tag_spare) || tag_compact) begin
        splice_tag_wait <= 4'd0;
      end else if (!splice_tag_wait[3]) begin
        splice_tag_wait <= splice_tag_wait + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      sweep_row <= 8'd0;
      sweep_done <= 1'b0;
      scrub_timer <= 9'd0;
      scrub_word <= 9'd0;
      scrub_state <= SCRUB_WAIT;
      scrub_locked <= 1'b0;
    end else begin
      if (!sweep_done) begin
        sweep_row <= sweep_row + 8'd1;
        if (sweep_row == 8'd255) begin
          sweep_done <= 1'b1;
        end
      end
      case (scrub_state)
        SCRUB_WAIT: begin
          if (sweep_done) begin
            scrub_timer <= scrub_timer + 9'd1;
            if (scrub_timer == 9'd511) begin
              scrub_state <= SCRUB_LOCK;
            end
          end
        end
        SCRUB_LOCK: begin
          if (!scrub_source_conflict && !scrub_tag_conflict) begin
            scrub_locked <= 1'b1;
            scrub_state <= SCRUB_READ;
          end
        end
        SCRUB_READ: begin
          if (scrub_served) begin
            scrub_state <= SCRUB_CHECK;
          end
        end
        SCRUB_CHECK: begin
          if (scrub_stale) begin
            scrub_state <= SCRUB_WRITE;
          end else begin
            scrub_locked <= 1'b0;
            scrub_word <= scrub_word + 9'd1;
            scrub_state <= SCRUB_WAIT;
          end
        end
        default: begin
          if (scrub_served) begin
            scrub_locked <= 1'b0;
            scrub_word <= scrub_word + 9'd1;
            scrub_state <= SCRUB_WAIT;
          end
        end
      endcase
    end
  end

  // waits that hold req_ready low once they reach 16 cycles; a splice only takes idle slots
  wire compact_source_waiting = compact_source_valid && !compact_source_spare && !source_compact;
  wire compact_tag_waiting = compact_tag_valid && !compact_tag_spare && !tag_compact;

  always @(posedge clk) begin
    if (reset) begin
      append_source_wait <= 5'd0;
      append_tag_wait <= 5'd0;
      compact_source_wait <= 5'd0;
      compact_tag_wait <= 5'd0;
      scrub_wait <= 5'd0;
    end else begin
      append_source_wait <= (append_source_valid && !source_append && (append_source_wait != 5'd31))
                          ? append_source_wait + 5'd1 : (append_source_valid && !source_append ? append_source_wait : 5'd0);
      append_tag_wait <= (append_tag_valid && !tag_append && (append_tag_wait != 5'd31))
                       ? append_tag_wait + 5'd1 : (append_tag_valid && !tag_append ? append_tag_wait : 5'd0);
      compact_source_wait <= (compact_source_waiting && (compact_source_wait != 5'd31))
                           ? compact_source_wait + 5'd1 : (compact_source_waiting ? compact_source_wait : 5'd0);
      compact_tag_wait <= (compact_tag_waiting && (compact_tag_wait != 5'd31))
                        ? compact_tag_wait + 5'd1 : (compact_tag_waiting ? compact_tag_wait : 5'd0);
      scrub_wait <= ((source_scrub_wants || tag_scrub_wants) && !scrub_served && (scrub_wait != 5'd31))
                  ? scrub_wait + 5'd1 : ((source_scrub_wants || tag_scrub_wants) && !scrub_served ? scrub_wait : 5'd0);
    end
  end

  // while the log is more than three quarters full a waiting head write stops new searches
  assign starving = (append_source_wait >= 5'd16) || (append_tag_wait >= 5'd16)
                  || (compact_source_wait >= 5'd16) || (compact_tag_wait >= 5'd16)
                  || (scrub_wait >= 5'd16)
                  || (log_urgent && ((compact_source_valid && !compact_source_spare && !compact_source_read && !source_compact)
                                     || (compact_tag_valid && !compact_tag_spare && !compact_tag_read && !tag_compact)));

endmodule
