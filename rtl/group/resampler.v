// Rebuilds each stored line with its shift and gain totals and sends it as pixel words.
module resampler (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  // Line memory read port
  input  wire [2:0]  frame_phase,
  output reg         rrd_en,
  output reg  [1:0]  rrd_slot,
  output reg  [2:0]  rrd_beamlet,
  output reg  [5:0]  rrd_block,
  input  wire [63:0] rrd_data,

  // Estimate sets
  input  wire        set_wr_valid,
  input  wire [1:0]  set_wr_slot,
  input  wire [2:0]  set_wr_beamlet,
  input  wire [17:0] set_wr_shift,
  input  wire [15:0] set_wr_gain,

  // Line events
  input  wire        upd_done,
  input  wire [1:0]  upd_slot,
  input  wire        upd_first,
  input  wire        upd_bad,
  input  wire        line_start,

  // Pixel word stream
  output reg         rs_valid,
  input  wire        rs_ready,
  output reg  [63:0] rs_data,
  output reg         rs_line_end,
  output reg         rs_line_first,
  output reg         overrun_line
);

  localparam FIFO_DEPTH = 3;

  localparam LINE_IDLE  = 2'd0;
  localparam LINE_BEGIN = 2'd1;
  localparam LINE_DATA  = 2'd2;
  localparam LINE_FILL  = 2'd3;

  localparam FETCH_IDLE   = 3'd0;
  localparam FETCH_LOOKUP = 3'd1;
  localparam FETCH_START  = 3'd2;
  localparam FETCH_RANGE  = 3'd3;
  localparam FETCH_ISSUE  = 3'd4;
  localparam FETCH_DONE   = 3'd5;

  localparam WINDOW_IDLE   = 3'd0;
  localparam WINDOW_LOOKUP = 3'd1;
  localparam WINDOW_SETUP  = 3'd2;
  localparam WINDOW_FILL   = 3'd3;
  localparam WINDOW_READY  = 3'd4;
  localparam WINDOW_DONE   = 3'd5;

  // LINE HISTORY
  // The numbers of the lines that start a sub-field wait in a queue until those lines begin, because a line
  // lost in a long stall is still sent, as fill, with its own flag. A start that finds the queue full is not
  // recorded, which the specification puts beyond the backlog limit.
  localparam START_DEPTH = 64;

  reg [16:0] start_number [0:START_DEPTH-1];
  reg [5:0]  start_write;
  reg [5:0]  start_read;
  reg [6:0]  start_count;
  reg [16:0] update_number;              // lines updated since reset
  reg [2:0]  bad_record;                 // per slot
  reg [16:0] updated_lines;              // updated and not yet begun
  reg [16:0] pending_lines;              // started and not completely sent
  reg [16:0] line_number;                // next line to send
  reg [1:0]  line_slot;
  reg [1:0]  line_state;
  reg        line_first;
  reg        history_first;
  reg        history_bad;
  reg        line_lost;                  // four or more lines pending, so the oldest is lost

  wire line_complete = rs_valid && rs_ready && rs_line_end;
  wire line_begin = line_state == LINE_BEGIN;
  wire begin_data = line_begin && !line_lost && !history_bad;
  wire flush = line_state == LINE_DATA && line_lost;
  wire start_push = upd_done && upd_first && start_count != START_DEPTH;
  wire start_pop = line_begin && history_first;

  always @(posedge clk) begin
    if (rst) begin
      update_number <= 17'd0;
      start_write <= 6'd0;
      start_read <= 6'd0;
      start_count <= 7'd0;
    end else begin
      if (upd_done) begin
        update_number <= update_number + 17'd1;
      end
      if (start_push) begin
        start_write <= start_write + 6'd1;
      end
      if (start_pop) begin
        start_read <= start_read + 6'd1;
      end
      start_count <= start_count + {6'd0, start_push} - {6'd0, start_pop};
    end
  end

  always @(posedge clk) begin
    if (start_push) begin
      start_number[start_write] <= update_number;
    end
    if (upd_done) begin
      bad_record[upd_slot] <= upd_bad;
    end
  end

  always @(posedge clk) begin
    history_first <= start_count != 7'd0 && start_number[start_read] == line_number;
    history_bad <= bad_record[line_slot];
  end

  // LINE COUNTS AND OVERRUN
  wire [16:0] pending_next = pending_lines + {16'd0, line_start} - {16'd0, line_complete};

  wire        lost_next = pending_next[16:2] != 15'd0;

  always @(posedge clk) begin
    if (rst) begin
      pending_lines <= 17'd0;
      updated_lines <= 17'd0;
      line_lost <= 1'b0;
      overrun_line <= 1'b0;
    end else begin
      pending_lines <= pending_next;
      updated_lines <= updated_lines + {16'd0, upd_done} - {16'd0, line_begin};
      line_lost <= lost_next;
      overrun_line <= line_start && lost_next;
    end
  end

  // LINE SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      line_state <= LINE_IDLE;
      line_number <= 17'd0;
      line_slot <= 2'd0;
      line_first <= 1'b0;
    end else begin
      case (line_state)
        LINE_IDLE: begin
          if (updated_lines != 17'd0) begin
            line_state <= LINE_BEGIN;
          end
        end
        LINE_BEGIN: begin
          line_first <= history_first;
          if (begin_data) begin
            line_state <= LINE_DATA;
          end else begin
            line_state <= LINE_FILL;
          end
        end
        default: begin
          if (line_complete) begin
            line_state <= LINE_IDLE;
            line_number <= line_number + 17'd1;
            if (line_slot == 2'd2) begin
              line_slot <= 2'd0;
            end else begin
              line_slot <= line_slot + 2'd1;
            end
          end else if (flush) begin
            line_state <= LINE_FILL;
          end
        end
      endcase
    end
  end

  // ESTIMATE SETS
  // The memory reads and the window share one read port. The window has priority, and a
  // read sequencer that meets it waits a cycle, which its frame slack covers.
  reg  [2:0]  fetch_beamlet;
  reg  [2:0]  window_beamlet;
  wire        window_lookup;
  wire [14:0] set_shift;
  wire [15:0] set_gain;

  resampler_estimate_sets u_sets (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .write_valid   (set_wr_valid),
    .write_slot    (set_wr_slot),
    .write_beamlet (set_wr_beamlet),
    .write_shift   (set_wr_shift),
    .write_gain    (set_wr_gain),
    .read_slot     (line_slot),
    .read_beamlet  (window_lookup ? window_beamlet : fetch_beamlet),
    .read_shift    (set_shift),
    .read_gain     (set_gain)
  );

  // SOURCE WORD FIFO
  // Entries load through clock gates enabled one cycle ahead, at frame phase 6. An entry
  // written after a flush is outside the emptied pointers and is never read.
  reg  [1:0]  fifo_write_pointer;
  reg  [1:0]  fifo_read_pointer;
  reg  [1:0]  fifo_count;
  reg  [2:0]  fifo_write_enable;
  reg         read_in_flight;
  wire        fifo_pop;
  reg  [63:0] fifo_head;
  wire [3*64-1:0] fifo_entries;

  wire fifo_push = frame_phase == 3'd7 && read_in_flight && !flush;

  always @(posedge clk) begin
    if (rst) begin
      fifo_write_enable <= 3'd0;
    end else begin
      fifo_write_enable <= 3'd0;
      if (frame_phase == 3'd6 && read_in_flight) begin
        fifo_write_enable[fifo_write_pointer] <= 1'b1;
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : g_fifo
      wire       entry_clock;
      reg [63:0] value;

      clock_gate u_gate (
        .CLK  (clk),
        .ENA  (fifo_write_enable[entry]),
        .SE   (test_enable),
        .GCLK (entry_clock)
      );

      always @(posedge entry_clock) begin
        value <= rrd_data;
      end

      assign fifo_entries[entry*64 +: 64] = value;
    end
  endgenerate

  always @(*) begin
    case (fifo_read_pointer)
      2'd0:    fifo_head = fifo_entries[0 +: 64];
      2'd1:    fifo_head = fifo_entries[64 +: 64];
      default: fifo_head = fifo_entries[128 +: 64];
    endcase
  end

  wire [1:0] fifo_write_next = fifo_write_pointer == 2'd2 ? 2'd0 : fifo_write_pointer + 2'd1;
  wire [1:0] fifo_read_next = fifo_read_pointer == 2'd2 ? 2'd0 : fifo_read_pointer + 2'd1;

  always @(posedge clk) begin
    if (rst || flush) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_next;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_next;
      end
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  // MEMORY READS
  // Each beamlet reads the clamped run of blocks that its window needs, from max(m, 0) to
  // min(m + 65, 63) with m = (n - 1) >> 3, one per frame while the FIFO has room. The
  // decision is taken at phase 3 so that the request is a flop output at phase 4.
  reg [2:0] fetch_state;
  reg [9:0] fetch_integer;
  reg [7:0] fetch_start;
  reg [5:0] fetch_block;
  reg [5:0] fetch_last;

  wire [8:0] fetch_end = {fetch_start[7], fetch_start} + 9'd65;
  wire       fetch_issue = fetch_state == FETCH_ISSUE && frame_phase == 3'd3 && fifo_count != 2'd3 && !flush;

  always @(posedge clk) begin
    if (rst || flush || line_complete) begin
      fetch_state <= FETCH_IDLE;
      fetch_beamlet <= 3'd0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (begin_data) begin
            fetch_state <= FETCH_LOOKUP;
            fetch_beamlet <= 3'd0;
          end
        end
        FETCH_LOOKUP: begin
          if (!window_lookup) begin
            fetch_state <= FETCH_START;
          end
        end
        FETCH_START: begin
          fetch_state <= FETCH_RANGE;
        end
        FETCH_RANGE: begin
          fetch_state <= FETCH_ISSUE;
        end
        FETCH_ISSUE: begin
          if (fetch_issue && fetch_block == fetch_last) begin
            if (fetch_beamlet == 3'd7) begin
              fetch_state <= FETCH_DONE;
            end else begin
              fetch_state <= FETCH_LOOKUP;
              fetch_beamlet <= fetch_beamlet + 3'd1;
            end
          end
        end
        default: begin
          fetch_state <= fetch_state;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (fetch_state == FETCH_LOOKUP) begin
      fetch_integer <= set_shift[14:5];
    end
    if (fetch_state == FETCH_START) begin
      fetch_start <= {fetch_integer[9], fetch_integer[9:3]} - {7'd0, fetch_integer[2:0] == 3'd0};
    end
    if (fetch_state == FETCH_RANGE) begin
      if (fetch_start[7]) begin
        fetch_block <= 6'd0;
      end else begin
        fetch_block <= fetch_start[5:0];
      end
      if (fetch_end[8:6] != 3'd0) begin
        fetch_last <= 6'd63;
      end else begin
        fetch_last <= fetch_end[5:0];
      end
    end else if (fetch_issue) begin
      fetch_block <= fetch_block + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rrd_en <= 1'b0;
      rrd_slot <= 2'd0;
      rrd_beamlet <= 3'd0;
      rrd_block <= 6'd0;
      read_in_flight <= 1'b0;
    end else begin
      rrd_en <= fetch_issue;
      if (fetch_issue) begin
        rrd_slot <= line_slot;
        rrd_beamlet <= fetch_beamlet;
        rrd_block <= fetch_block;
      end
      if (flush) begin
        read_in_flight <= 1'b0;
      end else if (fetch_issue) begin
        read_in_flight <= 1'b1;
      end else if (frame_phase == 3'd7) begin
        read_in_flight <= 1'b0;
      end
    end
  end

  // SOURCE WINDOW
  // The window holds blocks k+m to k+m+2 of output word k, 24 source pixels, and word k takes
  // the 11 of them from offset (n - 1) & 7. Blocks before the line repeat pixel 0, which is
  // the first byte of the beamlet's first FIFO word, and blocks past it repeat pixel 511.
  reg  [2:0]   window_state;
  reg  [5:0]   window_word;
  reg  [1:0]   window_count;             // blocks loaded for the next word
  reg  [8:0]   window_block;             // next block to load, signed
  reg  [2:0]   window_offset;
  reg  [14:0]  window_shift;             // S[17:3]
  reg  [15:0]  window_gain;
  reg  [191:0] window;
  reg  [3:0]   window_tap_before;
  reg  [7:0]   window_tap_centre;
  reg  [7:0]   window_tap_after;
  reg  [3:0]   window_tap_beyond;
  wire [3:0]   table_tap_before;
  wire [7:0]   table_tap_centre;
  wire [7:0]   table_tap_after;
  wire [3:0]   table_tap_beyond;
  wire         job_take;

  resampler_coefficients u_coefficients (
    .phase      (window_shift[4:0]),
    .tap_before (table_tap_before),
    .tap_centre (table_tap_centre),
    .tap_after  (table_tap_after),
    .tap_beyond (table_tap_beyond)
  );

  assign window_lookup = window_state == WINDOW_LOOKUP;

  wire         block_before = window_block[8];
  wire         block_after = !window_block[8] && window_block[7:6] != 2'd0;
  wire         window_load = window_state == WINDOW_FILL && (block_after || fifo_count != 2'd0);
  wire [87:0]  window_selection = window[window_offset*8 +: 88];
  reg  [63:0]  window_block_data;

  assign fifo_pop = window_load && !block_before && !block_after;

  always @(*) begin
    if (block_before) begin
      window_block_data = {8{fifo_head[7:0]}};
    end else if (block_after) begin
      window_block_data = {8{window[191:184]}};
    end else begin
      window_block_data = fifo_head;
    end
  end

  always @(posedge clk) begin
    if (rst || flush || line_complete) begin
      window_state <= WINDOW_IDLE;
      window_beamlet <= 3'd0;
      window_word <= 6'd0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (begin_data) begin
            window_state <= WINDOW_LOOKUP;
            window_beamlet <= 3'd0;
            window_word <= 6'd0;
          end
        end
        WINDOW_LOOKUP: begin
          window_state <= WINDOW_SETUP;
        end
        WINDOW_SETUP: begin
          window_state <= WINDOW_FILL;
        end
        WINDOW_FILL: begin
          if (window_load && window_count == 2'd2) begin
            window_state <= WINDOW_READY;
          end
        end
        WINDOW_READY: begin
          if (job_take) begin
            if (window_word != 6'd63) begin
              window_state <= WINDOW_FILL;
              window_word <= window_word + 6'd1;
            end else if (window_beamlet != 3'd7) begin
              window_state <= WINDOW_LOOKUP;
              window_beamlet <= window_beamlet + 3'd1;
              window_word <= 6'd0;
            end else begin
              window_state <= WINDOW_DONE;
            end
          end
        end
        default: begin
          window_state <= window_state;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (window_lookup) begin
      window_shift <= set_shift;
      window_gain <= set_gain;
    end
    if (window_state == WINDOW_SETUP) begin
      window_offset <= window_shift[7:5] - 3'd1;
      window_tap_before <= table_tap_before;
      window_tap_centre <= table_tap_centre;
      window_tap_after <= table_tap_after;
      window_tap_beyond <= table_tap_beyond;
    end
  end

  always @(posedge clk) begin
    if (window_state == WINDOW_SETUP) begin
      window_block <= {{2{window_shift[14]}}, window_shift[14:8]} - {8'd0, window_shift[7:5] == 3'd0};
      window_count <= 2'd0;
    end else if (window_load) begin
      window_block <= window_block + 9'd1;
      window_count <= window_count + 2'd1;
    end else if (job_take) begin
      window_count <= 2'd2;
    end
  end

  always @(posedge clk) begin
    if (window_load) begin
      window <= {window_block_data, window[191:64]};
    end
  end

  // WORD JOBS
  // A word is started only while at most one other word is in the kernel or waiting for the
  // output register, so that the hold register below can take every finished word.
  reg  [87:0] job_sources;
  reg  [2:0]  job_pixel;
  reg         job_active;
  reg  [1:0]  jobs_in_flight;
  reg  [3:0]  job_tap_before;
  reg  [7:0]  job_tap_centre;
  reg  [7:0]  job_tap_after;
  reg  [3:0]  job_tap_beyond;
  reg  [15:0] job_gain;
  reg         hold_valid;
  wire        kernel_valid;
  wire        kernel_last;
  wire [7:0]  kernel_pixel;

  wire [2:0] words_waiting = {1'b0, jobs_in_flight} + {2'd0, hold_valid} + {2'd0, rs_valid && !rs_ready};
  wire       word_push = kernel_valid && kernel_last;

  assign job_take = window_state == WINDOW_READY && (!job_active || job_pixel == 3'd7) && words_waiting < 3'd2 && !flush;

  always @(posedge clk) begin
    if (rst || flush) begin
      job_active <= 1'b0;
      job_pixel <= 3'd0;
      jobs_in_flight <= 2'd0;
    end else begin
      if (job_take) begin
        job_active <= 1'b1;
        job_pixel <= 3'd0;
      end else if (job_active) begin
        job_active <= job_pixel != 3'd7;
        job_pixel <= job_pixel + 3'd1;
      end
      jobs_in_flight <= jobs_in_flight + {1'b0, job_take} - {1'b0, word_push};
    end
  end

  always @(posedge clk) begin
    if (job_take) begin
      job_sources <= window_selection;
      job_tap_before <= window_tap_before;
      job_tap_centre <= window_tap_centre;
      job_tap_after <= window_tap_after;
      job_tap_beyond <= window_tap_beyond;
      job_gain <= window_gain;
    end else begin
      job_sources <= {8'd0, job_sources[87:8]};
    end
  end

  resampler_kernel u_kernel (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .pixel_valid (job_active),
    .pixel_first (job_pixel == 3'd0),
    .pixel_last  (job_pixel == 3'd7),
    .taps        (job_sources[31:0]),
    .tap_before  (job_tap_before),
    .tap_centre  (job_tap_centre),
    .tap_after   (job_tap_after),
    .tap_beyond  (job_tap_beyond),
    .gain        (job_gain),
    .out_valid   (kernel_valid),
    .out_last    (kernel_last),
    .out_pixel   (kernel_pixel)
  );

  // WORD PACKING
  reg  [55:0] pack;
  reg  [63:0] hold;
  wire [63:0] packed_word = {kernel_pixel, pack};

  always @(posedge clk) begin
    if (kernel_valid) begin
      pack <= packed_word[63:8];
    end
  end

  // OUTPUT REGISTER
  reg  [8:0] word_count;
  reg        line_loaded;

  wire output_free = !rs_valid || rs_ready;
  wire load_hold = line_state == LINE_DATA && !flush && output_free && hold_valid;
  wire load_push = line_state == LINE_DATA && !flush && output_free && !hold_valid && word_push;
  wire load_fill = line_state == LINE_FILL && output_free && !line_loaded;
  wire load_word = load_hold || load_push || load_fill;

  always @(posedge clk) begin
    if (rst || flush) begin
      hold_valid <= 1'b0;
    end else if (word_push && !load_push) begin
      hold_valid <= 1'b1;
    end else if (load_hold) begin
      hold_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (word_push && !load_push) begin
      hold <= packed_word;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rs_valid <= 1'b0;
      rs_data <= 64'd0;
      rs_line_end <= 1'b0;
      rs_line_first <= 1'b0;
      word_count <= 9'd0;
      line_loaded <= 1'b0;
    end else begin
      if (load_word) begin
        rs_valid <= 1'b1;
        rs_line_end <= word_count == 9'd511;
        rs_line_first <= line_first;
        word_count <= word_count + 9'd1;
        line_loaded <= word_count == 9'd511;
        if (load_hold) begin
          rs_data <= hold;
        end else if (load_push) begin
          rs_data <= packed_word;
        end else begin
          rs_data <= 64'd0;
        end
      end else if (rs_ready) begin
        rs_valid <= 1'b0;
      end
      if (line_begin) begin
        word_count <= 9'd0;
        line_loaded <= 1'b0;
      end
    end
  end

endmodule
