// Builds mosaic rows from the row buffer, each behind a header of the partitions' estimate records.
module mosaic_assembler (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  // lines in the row buffer, pair p of partition g at bit 2g+p
  input  wire [7:0]   line_full,
  input  wire [7:0]   line_first,
  output reg  [7:0]   line_release,
  // line starts accepted at the partitions' inputs, partition g at bit g
  input  wire [3:0]   line_start,
  // estimate records
  input  wire [3:0]   est_valid,
  output wire [3:0]   est_ready,
  input  wire [127:0] est_data,
  // row buffer read port
  output wire         read_request,
  output wire         read_pair,
  output wire         read_side,
  output wire [7:0]   read_address,
  input  wire         read_grant,
  input  wire [255:0] read_data,
  // row configuration
  input  wire [7:0]   fill,
  input  wire [14:0]  row_length,
  output wire [4:0]   plan_beamlet,
  input  wire         plan_grant,
  input  wire [8:0]   beamlet_first,
  input  wire [9:0]   beamlet_width,
  input  wire [13:0]  beamlet_column,
  output reg          row_active,
  output reg          misaligned_row,
  output reg          row_sent,
  // mosaic output
  output reg          mosaic_valid,
  input  wire         mosaic_ready,
  output reg  [63:0]  mosaic_data,
  output reg          mosaic_row_start,
  output reg          mosaic_row_end,
  output reg          mosaic_header
);

  localparam PHASE_IDLE    = 3'd0;
  localparam PHASE_RECORDS = 3'd1;
  localparam PHASE_HEADER  = 3'd2;
  localparam PHASE_BODY    = 3'd3;
  localparam PHASE_DRAIN   = 3'd4;

  localparam [63:0] FILL_RECORDS = 64'h40000000_40000000;

  // ROW CONTROL
  reg [2:0]  phase;
  reg [3:0]  line_pair;                 // pair of each partition's next line
  reg [3:0]  taken;                     // partitions whose lines this row takes, or the last row took
  reg [3:0]  header_index;
  reg [10:0] last_word;

  wire [3:0] line_ready;
  wire [3:0] line_is_first;
  wire       drain_done;                // from the drain stage below

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : slot
      assign line_ready[g]    = line_pair[g] ? line_full[2 * g + 1] : line_full[2 * g];
      assign line_is_first[g] = line_pair[g] ? line_first[2 * g + 1] : line_first[2 * g];
    end
  endgenerate

  // MISALIGNED ROWS
  // Scan order comes from the line starts that the partitions accept, because output stalls and fill lines move the
  // cycles in which lines reach the row buffer. Each partition counts its lines started and not yet taken, modulo
  // 2^17. Starts are counted in rounds: a round closes when every partition has started a line in it, and a
  // partition's second start closes it early and opens the next. Of two lines in a row, the one whose partition has
  // the smaller count started later. A row whose lines disagree keeps its first lines when one of them started later
  // than a line that is not first, since those partitions are a scan line ahead. Otherwise the partitions whose lines
  // are not first missed a sub-field end but are in step, and the row takes all four.
  reg  [3:0]  start_seen;               // line starts, one cycle after the partitions' inputs
  reg  [3:0]  in_round;                 // partitions with a line start in the open round
  wire        restart  = |(in_round & start_seen);
  wire [3:0]  opened   = (restart ? 4'b0000 : in_round) | start_seen;
  wire        closed   = &opened;
  wire        row_done = phase[2] & drain_done;   // the cycle in which the row's lines are released
  wire [67:0] backlog;                  // 17 bits a partition

  always @(posedge clk) begin
    if (rst) begin
      start_seen <= 4'b0000;
      in_round   <= 4'b0000;
    end else begin
      start_seen <= line_start;
      in_round   <= closed ? 4'b0000 : opened;
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : line_order
      reg [16:0] count;                 // lines started in closed rounds and not yet taken
      assign backlog[17 * g + 16 : 17 * g] = count;
      always @(posedge clk) begin
        if (rst) begin
          count <= 17'd0;
        end else begin
          count <= count + {16'd0, restart & in_round[g]} + {16'd0, closed}
                         - {16'd0, row_done & taken[g]};
        end
      end
    end
  endgenerate

  // first_after[g]: partition g's line is first and started later than a line that is not first
  wire [3:0] first_after;
  generate
    for (g = 0; g < 4; g = g + 1) begin : first_order
      wire [16:0] own = backlog[17 * g + 16 : 17 * g];
      wire [16:0] margin_0 = own - backlog[16:0];
      wire [16:0] margin_1 = own - backlog[33:17];
      wire [16:0] margin_2 = own - backlog[50:34];
      wire [16:0] margin_3 = own - backlog[67:51];
      wire [3:0]  later = {margin_3[16], margin_2[16], margin_1[16], margin_0[16]};
      assign first_after[g] = line_is_first[g] & |(later & ~line_is_first);
    end
  endgenerate

  wire       lines_agree = (line_is_first == 4'b0000) | (line_is_first == 4'b1111);
  wire       take_all    = lines_agree | ~(|first_after);
  wire       row_start   = (phase == PHASE_IDLE) & (&line_ready);

  // From the stages below
  wire [3:0]  record_full;
  wire        records_ready = &(record_full | ~taken);
  wire        header_issue;
  wire        word_emit;
  reg  [10:0] word_index;
  reg         at_row_end;               // the current word is the row's last word

  always @(posedge clk) begin
    if (rst) begin
      phase          <= PHASE_IDLE;
      line_pair      <= 4'b0000;
      taken          <= 4'b1111;
      header_index   <= 4'd0;
      row_active     <= 1'b0;
      misaligned_row <= 1'b0;
      line_release   <= 8'h00;
    end else begin
      misaligned_row <= 1'b0;
      line_release   <= 8'h00;
      case (phase)
        PHASE_IDLE: begin
          if (row_start) begin
            taken          <= take_all ? 4'b1111 : ~line_is_first;
            misaligned_row <= ~lines_agree;
            row_active     <= 1'b1;
            phase          <= PHASE_RECORDS;
          end
        end
        PHASE_RECORDS: begin
          if (records_ready) begin
            header_index <= 4'd0;
            phase        <= PHASE_HEADER;
          end
        end
        PHASE_HEADER: begin
          if (header_issue) begin
            header_index <= header_index + 4'd1;
          end
          if (header_issue & (header_index == 4'd15)) begin
            phase <= PHASE_BODY;
          end
        end
        PHASE_BODY: begin
          if (word_emit & at_row_end) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (drain_done) begin
            line_release <= {{2{taken[3]}}, {2{taken[2]}}, {2{taken[1]}}, {2{taken[0]}}}
                            & {line_pair[3], ~line_pair[3], line_pair[2], ~line_pair[2],
                               line_pair[1], ~line_pair[1], line_pair[0], ~line_pair[0]};
            line_pair    <= line_pair ^ taken;
            row_active   <= 1'b0;
            phase        <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  wire [14:0] row_length_less = row_length - 15'd1;

  // The row length is read one cycle after the row starts, so that a write which lands in the start cycle
  // applies to the whole row.
  always @(posedge clk) begin
    if (phase == PHASE_RECORDS) begin
      last_word <= row_length_less[13:3];
    end
  end

  // RECORD BUFFERS
  // Each partition's eight records of its next line wait as four record pairs in a shift register that only
  // moves when a pair enters or a header word leaves, so its clock is gated.
  reg          s1_valid;
  reg          s1_header;
  reg          s1_take;
  reg  [1:0]   s1_group;
  reg          s1_group_last;
  wire [255:0] record_head;

  generate
    for (g = 0; g < 4; g = g + 1) begin : record
      reg        in_valid;
      reg [31:0] in_data;
      reg [3:0]  count;                 // records taken in since the buffer was last emptied
      reg [31:0] low;
      reg        full;
      reg        ready;
      reg [63:0] pair0;
      reg [63:0] pair1;
      reg [63:0] pair2;
      reg [63:0] pair3;
      wire       shift_clk;

      wire       push   = in_valid & count[0];
      wire       pop    = s1_valid & s1_header & s1_take & (s1_group == g);
      wire [4:0] booked = {1'b0, count} + {4'd0, in_valid} + {4'd0, ready};

      clock_gate u_gate (
        .CLK  (clk),
        .ENA  (push | pop),
        .SE   (test_enable),
        .GCLK (shift_clk)
      );

      always @(posedge shift_clk) begin
        pair0 <= pair1;
        pair1 <= pair2;
        pair2 <= pair3;
        pair3 <= {in_data, low};
      end

      always @(posedge clk) begin
        in_data <= est_data[32 * g +: 32];
        if (in_valid & ~count[0]) begin
          low <= in_data;
        end

        if (rst) begin
          in_valid <= 1'b0;
          count    <= 4'd0;
          full     <= 1'b0;
          ready    <= 1'b0;
        end else begin
          in_valid <= est_valid[g] & ready;
          if (pop & s1_group_last) begin
            count <= 4'd0;
            full  <= 1'b0;
          end else if (in_valid) begin
            count <= count + 4'd1;
            full  <= count == 4'd7;
          end
          ready <= (booked <= 5'd7) & ~(pop & s1_group_last);
        end
      end

      assign est_ready[g]              = ready;
      assign record_full[g]            = full;
      assign record_head[64 * g +: 64] = pair0;
    end
  endgenerate

  // PLANNER
  // Works out each beamlet's segment of the row in beamlet order. The running end column is the only value
  // carried from one beamlet to the next, and it takes one compare:
  //   end = max(end, column + min(width, 512 - first)) when the kept width is not zero.
  localparam QUEUE_DEPTH = 4;

  reg        plan_running;
  reg [4:0]  plan_index;
  reg [14:0] plan_end;
  wire [2:0] queue_count;

  reg        stage1_valid;
  reg [4:0]  stage1_beamlet;

  reg        stage2_valid;
  reg [4:0]  stage2_beamlet;
  reg [9:0]  stage2_room;               // 512 - first
  reg [9:0]  stage2_width;
  reg [13:0] stage2_column;
  reg [15:0] stage2_delta;              // first - column, source pixel less column

  reg        stage3_valid;
  reg [4:0]  stage3_beamlet;
  reg [14:0] stage3_end_width;
  reg [14:0] stage3_end_room;
  reg        stage3_width_fits;
  reg        stage3_empty;
  reg [13:0] stage3_column;
  reg [15:0] stage3_delta;

  reg        stage4_valid;
  reg [4:0]  stage4_beamlet;
  reg [14:0] stage4_end;
  reg [14:0] stage4_end_before;
  reg        stage4_advance;
  reg [13:0] stage4_column;
  reg [15:0] stage4_delta;

  reg        stage5_valid;
  reg [4:0]  stage5_beamlet;
  reg [14:0] stage5_low;
  reg [14:0] stage5_high;
  reg        stage5_visible;
  reg [15:0] stage5_delta;
  reg [15:0] stage5_delta_less;

  wire [2:0] plan_in_flight = {2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, stage3_valid}
                             + {2'd0, stage4_valid} + {2'd0, stage5_valid};
  wire plan_room  = (queue_count + plan_in_flight) < QUEUE_DEPTH;
  wire plan_issue = plan_running & plan_grant & plan_room;
  wire plan_idle  = ~plan_running & (plan_in_flight == 3'd0);

  wire [14:0] stage3_end_candidate = stage3_width_fits ? stage3_end_width : stage3_end_room;
  wire        stage3_advance = ~stage3_empty & (stage3_end_candidate > plan_end);

  assign plan_beamlet = plan_index;

  always @(posedge clk) begin
    // stage 2: room and source offset
    stage2_beamlet <= stage1_beamlet;
    stage2_room    <= 10'd512 - {1'b0, beamlet_first};
    stage2_width   <= beamlet_width;
    stage2_column  <= beamlet_column;
    stage2_delta   <= {7'd0, beamlet_first} - {2'd0, beamlet_column};

    // stage 3: both candidate ends
    stage3_beamlet    <= stage2_beamlet;
    stage3_end_width  <= {1'b0, stage2_column} + {5'd0, stage2_width};
    stage3_end_room   <= {1'b0, stage2_column} + {5'd0, stage2_room};
    stage3_width_fits <= stage2_width <= stage2_room;
    stage3_empty      <= stage2_width == 10'd0;
    stage3_column     <= stage2_column;
    stage3_delta      <= stage2_delta;

    // stage 4: running end
    stage4_beamlet    <= stage3_beamlet;
    stage4_end        <= stage3_end_candidate;
    stage4_end_before <= plan_end;
    stage4_advance    <= stage3_advance;
    stage4_column     <= stage3_column;
    stage4_delta      <= stage3_delta;

    // stage 5: columns kept in the row
    stage5_beamlet    <= stage4_beamlet;
    stage5_low        <= (stage4_end_before > {1'b0, stage4_column}) ? stage4_end_before : {1'b0, stage4_column};
    stage5_high       <= (stage4_end < row_length) ? stage4_end : row_length;
    stage5_visible    <= stage4_advance & ({1'b0, stage4_column} < row_length) & (stage4_end_before < row_length)
                         & taken[stage4_beamlet[4:3]];
    stage5_delta      <= stage4_delta;
    stage5_delta_less <= stage4_delta - 16'd1;

    if (rst) begin
      plan_running <= 1'b0;
      plan_index   <= 5'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      if (row_start) begin
        plan_running <= 1'b1;
        plan_index   <= 5'd0;
      end else if (plan_issue) begin
        plan_index <= plan_index + 5'd1;
        if (plan_index == 5'd31) begin
          plan_running <= 1'b0;
        end
      end
      stage1_valid <= plan_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end

    if (plan_issue) begin
      stage1_beamlet <= plan_index;
    end

    if (row_start) begin
      plan_end <= 15'd0;
    end else if (stage3_valid & stage3_advance) begin
      plan_end <= stage3_end_candidate;
    end
  end

  // SEGMENT QUEUE
  // One entry per visible segment, read by the fetcher ahead of the builder.
  localparam SEGMENT_BITS = 47;

  wire [14:0] stage5_last_column = stage5_high - 15'd1;
  wire [15:0] stage5_first_pixel = {1'b0, stage5_low} + stage5_delta;
  wire [15:0] stage5_last_pixel  = {1'b0, stage5_high} + stage5_delta_less;
  wire [3:0]  stage5_byte_carry  = {1'b0, stage5_low[2:0]} + {1'b0, stage5_delta[2:0]};
  wire [2:0]  stage5_group       = {1'b0, stage5_first_pixel[4:3]} - {2'd0, stage5_byte_carry[3]};

  wire [SEGMENT_BITS-1:0] stage5_segment = {
    stage5_beamlet,                   // 46:42
    stage5_low[13:3],                 // 41:31 first word
    stage5_last_column[13:3],         // 30:20 last word
    stage5_low[2:0],                  // 19:17 first byte
    stage5_last_column[2:0],          // 16:14 last byte
    stage5_delta[2:0],                // 13:11 byte shift
    stage5_group,                     // 10:8  first word's low group in the first source word, -1 to 3
    stage5_first_pixel[8:5],          // 7:4   first source word
    stage5_last_pixel[8:5]            // 3:0   last source word
  };

  reg [2:0] write_pointer;
  reg [2:0] fetch_pointer;
  reg [2:0] build_pointer;

  wire segment_push = stage5_valid & stage5_visible;
  wire [SEGMENT_BITS*QUEUE_DEPTH-1:0] segment_entries;

  assign queue_count = write_pointer - build_pointer;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
    end else if (segment_push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  genvar e;
  generate
    for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : segment_slot
      wire                   entry_clk;
      reg [SEGMENT_BITS-1:0] entry;

      clock_gate u_gate (
        .CLK  (clk),
        .ENA  (segment_push & (write_pointer[1:0] == e)),
        .SE   (test_enable),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= stage5_segment;
      end

      assign segment_entries[SEGMENT_BITS * e +: SEGMENT_BITS] = entry;
    end
  endgenerate

  // FETCHER
  // Reads the source words of each segment into a two-word buffer ahead of the builder.
  reg         fetch_active;
  reg [4:0]   fetch_beamlet;
  reg [3:0]   fetch_word;
  reg [3:0]   fetch_last;
  reg         read_pending;
  reg [1:0]   source_count;
  reg [255:0] source0;
  reg [255:0] source1;

  wire [SEGMENT_BITS-1:0] fetch_segment = segment_entries[SEGMENT_BITS * fetch_pointer[1:0] +: SEGMENT_BITS];
  wire fetch_credit = ({1'b0, source_count} + {2'd0, read_pending}) < 3'd2;
  wire fetch_grant  = read_request & read_grant;
  wire fetch_finish = fetch_grant & (fetch_word == fetch_last);
  wire fetch_load   = (~fetch_active | fetch_finish) & (fetch_pointer != write_pointer);

  assign read_request = fetch_active & fetch_credit;
  assign read_pair    = line_pair[fetch_beamlet[4:3]];
  assign read_side    = fetch_beamlet[4];
  assign read_address = {fetch_beamlet[3:0], fetch_word};

  always @(posedge clk) begin
    if (fetch_load) begin
      fetch_beamlet <= fetch_segment[46:42];
      fetch_word    <= fetch_segment[7:4];
      fetch_last    <= fetch_segment[3:0];
    end else if (fetch_grant) begin
      fetch_word <= fetch_word + 4'd1;
    end

    if (rst) begin
      fetch_active  <= 1'b0;
      fetch_pointer <= 3'd0;
      read_pending  <= 1'b0;
    end else begin
      if (fetch_load) begin
        fetch_active  <= 1'b1;
        fetch_pointer <= fetch_pointer + 3'd1;
      end else if (fetch_finish) begin
        fetch_active <= 1'b0;
      end
      read_pending <= fetch_grant;
    end
  end

  // BUILDER
  // Steps through the row one word at a time. A word takes one cycle for each segment that it holds part of, and
  // one cycle if it holds none. The head segment is kept in registers, and whether the current word is its first
  // or last word is worked out one cycle ahead for every way the state can move.
  reg        head_valid;
  reg [10:0] head_first_word;
  reg [10:0] head_last_word;
  reg [2:0]  head_first_byte;
  reg [2:0]  head_last_byte;
  reg [2:0]  head_shift;
  reg [2:0]  head_group;
  reg [3:0]  head_source;
  reg [3:0]  head_source_end;
  reg        at_first;                  // the current word is the head segment's first word
  reg        at_last;                   // the current word is the head segment's last word
  reg [10:0] word_after;                // word_index + 1
  reg        segment_started;
  reg [2:0]  group_position;            // group of the current word's first pixel in source0, -1 to 3
  reg [3:0]  source_word;
  reg        word_open;                 // the word has parts from earlier segments
  reg        pending_pop;

  reg        s1_emit;
  reg        s1_open;
  reg [7:0]  s1_mask;
  reg [2:0]  s1_shift;
  reg [63:0] s1_low;
  reg [63:0] s1_high;
  reg        s1_row_start;
  reg        s1_row_end;

  reg [2:0]  out_count;

  wire [2:0] next_pointer = build_pointer + 3'd1;
  wire [SEGMENT_BITS-1:0] build_segment = segment_entries[SEGMENT_BITS * build_pointer[1:0] +: SEGMENT_BITS];
  wire [SEGMENT_BITS-1:0] next_segment  = segment_entries[SEGMENT_BITS * next_pointer[1:0] +: SEGMENT_BITS];

  wire has_segment    = build_pointer != write_pointer;
  wire next_available = next_pointer != write_pointer;
  wire piece_here     = head_valid & (segment_started | at_first);
  wire is_first       = ~segment_started;
  wire is_last        = at_last;
  wire [2:0] group    = is_first ? head_group : group_position;
  wire [3:0] word     = is_first ? head_source : source_word;
  wire uses_next      = is_last ? (head_source_end != word) : ((group == 3'd3) & (head_shift != 3'd0));
  wire source_ok      = uses_next ? (source_count == 2'd2) : (source_count != 2'd0);
  wire completes      = ~is_last | (head_last_byte == 3'd7);
  wire blank_word     = ~piece_here & (head_valid | (~has_segment & plan_idle));

  wire out_space      = ({1'b0, out_count} + {3'd0, s1_valid & s1_emit}) < 4'd4;
  wire body           = (phase == PHASE_BODY) & ~pending_pop;
  wire piece_issue    = body & piece_here & source_ok & (~completes | out_space);
  wire blank_issue    = body & blank_word & out_space;
  wire segment_done   = piece_issue & is_last;
  wire head_load      = ~head_valid & has_segment;
  wire source_pop     = pending_pop | (piece_issue & (is_last | (group == 3'd3)));

  assign header_issue = (phase == PHASE_HEADER) & out_space;
  assign word_emit    = (piece_issue & completes) | blank_issue;

  wire [1:0] high_group = group[1:0] + 2'd1;
  wire [2:0] byte_from  = is_first ? head_first_byte : 3'd0;
  wire [2:0] byte_to    = is_last ? head_last_byte : 3'd7;
  wire [7:0] piece_mask = (8'hFF << byte_from) & (8'hFF >> (3'd7 - byte_to));

  // Word matches for the next cycle
  wire head_first_after  = head_first_word == word_after;
  wire head_last_after   = head_last_word == word_after;
  wire next_first_now    = next_segment[41:31] == word_index;
  wire next_last_now     = next_segment[30:20] == word_index;
  wire next_first_after  = next_segment[41:31] == word_after;
  wire next_last_after   = next_segment[30:20] == word_after;
  wire build_first_now   = build_segment[41:31] == word_index;
  wire build_last_now    = build_segment[30:20] == word_index;
  wire row_end_after     = last_word == word_after;

  always @(posedge clk) begin
    if (segment_done) begin
      head_first_word <= next_segment[41:31];
      head_last_word  <= next_segment[30:20];
      head_first_byte <= next_segment[19:17];
      head_last_byte  <= next_segment[16:14];
      head_shift      <= next_segment[13:11];
      head_group      <= next_segment[10:8];
      head_source     <= next_segment[7:4];
      head_source_end <= next_segment[3:0];
      at_first        <= word_emit ? next_first_after : next_first_now;
      at_last         <= word_emit ? next_last_after : next_last_now;
    end else if (head_load) begin
      head_first_word <= build_segment[41:31];
      head_last_word  <= build_segment[30:20];
      head_first_byte <= build_segment[19:17];
      head_last_byte  <= build_segment[16:14];
      head_shift      <= build_segment[13:11];
      head_group      <= build_segment[10:8];
      head_source     <= build_segment[7:4];
      head_source_end <= build_segment[3:0];
      at_first        <= build_first_now;
      at_last         <= build_last_now;
    end else if (word_emit) begin
      at_first <= head_first_after;
      at_last  <= head_last_after;
    end

    if (piece_issue & ~is_last) begin
      group_position <= (group == 3'd3) ? 3'd0 : group + 3'd1;
      source_word    <= (group == 3'd3) ? word + 4'd1 : word;
    end

    if (rst) begin
      build_pointer   <= 3'd0;
      head_valid      <= 1'b0;
      segment_started <= 1'b0;
      word_open       <= 1'b0;
      pending_pop     <= 1'b0;
      word_index      <= 11'd0;
      word_after      <= 11'd1;
      at_row_end      <= 1'b0;
    end else begin
      if (segment_done) begin
        build_pointer <= next_pointer;
        head_valid    <= next_available;
      end else if (head_load) begin
        head_valid <= 1'b1;
      end
      if (segment_done) begin
        segment_started <= 1'b0;
      end else if (piece_issue) begin
        segment_started <= 1'b1;
      end
      if (row_start) begin
        word_index <= 11'd0;
        word_after <= 11'd1;
      end else if (word_emit) begin
        word_index <= word_after;
        word_after <= word_after + 11'd1;
      end
      if (phase == PHASE_HEADER) begin
        at_row_end <= last_word == 11'd0;
      end else if (word_emit) begin
        at_row_end <= row_end_after;
      end
      if (word_emit) begin
        word_open <= 1'b0;
      end else if (piece_issue) begin
        word_open <= 1'b1;
      end
      pending_pop <= segment_done & uses_next;
    end
  end

  // Builder output stage
  always @(posedge clk) begin
    s1_emit       <= word_emit | header_issue;
    s1_open       <= word_open;
    s1_mask       <= piece_issue ? piece_mask : 8'h00;
    s1_shift      <= head_shift;
    s1_low        <= source0[64 * group[1:0] +: 64];
    s1_high       <= (group == 3'd3) ? source1[63:0] : source0[64 * high_group +: 64];
    s1_header     <= header_issue;
    s1_take       <= taken[header_index[3:2]];
    s1_group      <= header_index[3:2];
    s1_group_last <= header_index[1:0] == 2'd3;
    s1_row_start  <= header_issue & (header_index == 4'd0);
    s1_row_end    <= word_emit & at_row_end;

    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= piece_issue | blank_issue | header_issue;
    end
  end

  // SOURCE BUFFER
  wire source_push = read_pending;

  always @(posedge clk) begin
    if (source_pop & (source_count == 2'd2)) begin
      source0 <= source1;
    end else if (source_push & (source_count == (source_pop ? 2'd1 : 2'd0))) begin
      source0 <= read_data;
    end
    if (source_push & (source_count == (source_pop ? 2'd2 : 2'd1))) begin
      source1 <= read_data;
    end

    if (rst) begin
      source_count <= 2'd0;
    end else begin
      source_count <= source_count + {1'b0, source_push} - {1'b0, source_pop};
    end
  end

  // BYTE SHIFTER AND MERGE
  reg  [63:0]  word_acc;

  wire [127:0] window      = {s1_high, s1_low} >> {s1_shift, 3'd0};
  wire [63:0]  base        = s1_open ? word_acc : {8{fill}};
  wire [63:0]  merged;
  wire [63:0]  header_word = s1_take ? record_head[64 * s1_group +: 64] : FILL_RECORDS;
  wire [63:0]  out_word    = s1_header ? header_word : merged;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : merge
      assign merged[8 * i +: 8] = s1_mask[i] ? window[8 * i +: 8] : base[8 * i +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (s1_valid) begin
      word_acc <= merged;
    end
  end

  // OUTPUT QUEUE
  // mosaic_ready only enables the output register, because its port leaves little of the cycle.
  reg [1:0]  out_write;
  reg [1:0]  out_read;

  wire out_push = s1_valid & s1_emit;
  wire out_take = (~mosaic_valid | mosaic_ready) & (out_count != 3'd0);
  wire [267:0] out_entries;
  wire [66:0]  out_head = out_entries[67 * out_read +: 67];

  generate
    for (e = 0; e < 4; e = e + 1) begin : out_slot
      wire       entry_clk;
      reg [66:0] entry;

      clock_gate u_gate (
        .CLK  (clk),
        .ENA  (out_push & (out_write == e)),
        .SE   (test_enable),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {s1_row_start, s1_row_end, s1_header, out_word};
      end

      assign out_entries[67 * e +: 67] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (out_take) begin
      mosaic_data <= out_head[63:0];
    end

    if (rst) begin
      out_write        <= 2'd0;
      out_read         <= 2'd0;
      out_count        <= 3'd0;
      mosaic_valid     <= 1'b0;
      mosaic_row_start <= 1'b0;
      mosaic_row_end   <= 1'b0;
      mosaic_header    <= 1'b0;
      row_sent         <= 1'b0;
    end else begin
      if (out_push) begin
        out_write <= out_write + 2'd1;
      end
      if (out_take) begin
        out_read         <= out_read + 2'd1;
        mosaic_row_start <= out_head[66];
        mosaic_row_end   <= out_head[65];
        mosaic_header    <= out_head[64];
      end
      if (~mosaic_valid | mosaic_ready) begin
        mosaic_valid <= out_count != 3'd0;
      end
      out_count <= out_count + {2'd0, out_push} - {2'd0, out_take};
      row_sent  <= mosaic_valid & mosaic_ready & mosaic_row_end;
    end
  end

  // DRAIN
  assign drain_done = plan_idle & ~has_segment & ~head_valid & (fetch_pointer == write_pointer) & ~fetch_active
                      & (source_count == 2'd0) & ~read_pending & ~pending_pop & ~s1_valid;

endmodule
