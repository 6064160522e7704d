`timescale 1ns/1ps

module top_tb;

  // LIMITS
  localparam int STREAMS = 4;
  localparam int STIM_MAX = 131072;
  localparam int RESET_MAX = 64;
  localparam int CFG_MAX = 512;
  localparam int MOSAIC_MAX = 65536;
  localparam int ROW_MAX = 256;
  localparam int LINE_MAX = 256;
  localparam int EPOCH_MAX = 65;
  localparam int EVENT_MAX = 4096;
  localparam int QUEUE_MAX = 64;
  localparam int PLAN_MAX = 256;
  localparam int COUNTER_MAX = 64;
  localparam int LINE_WORDS = 512;
  localparam int COUNT_LATENCY = 64;       // cycles from a word at the pins to its count in a register
  localparam int ROW_DRAIN = 8500;         // a row has left this long after the last input word of its lines
  localparam int HOST_TIMEOUT = 100000;    // clk cycles; a row-assembly write may wait for a stalled row
  localparam int REGISTER_RUN_LIMIT = 20000000;
  localparam longint REG_HALF_PS = 5000;
  localparam longint REG_PHASE_PS = 2713;  // keeps every reg_clk edge away from the clk edges
  localparam logic [31:0] FILL_RECORD = 32'h4000_0000;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] ROW_LENGTH = 16'h0002;
  localparam logic [15:0] FILL = 16'h0003;
  localparam logic [15:0] MISALIGNED_ROWS = 16'h0004;
  localparam logic [15:0] ROW_COUNT = 16'h0005;
  localparam logic [15:0] FIRST_BASE = 16'h0100;
  localparam logic [15:0] WIDTH_BASE = 16'h0200;
  localparam logic [15:0] COLUMN_BASE = 16'h0300;
  localparam logic [15:0] GROUP_BASE = 16'h1000;
  localparam logic [7:0] FRAMING_ERRORS = 8'h08;
  localparam logic [7:0] OVERRUN_LINES = 8'h09;
  localparam logic [7:0] DROPPED_LINES = 8'h0A;
  localparam logic [7:0] LINE_COUNT = 8'h0B;

  // CHECK KINDS OF A REGISTER ACCESS
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EQUAL = 1;
  localparam int CHECK_LINE_COUNT = 2;
  localparam int CHECK_FRAMING = 3;
  localparam int CHECK_ROW_COUNT = 4;
  localparam int CHECK_MISALIGNED = 5;

  // HOST STATES
  localparam int HOST_IDLE = 0;
  localparam int HOST_REQUEST = 1;
  localparam int HOST_RELEASE = 2;
  localparam int OP_WAITING = 0;
  localparam int OP_DONE = 1;
  localparam int OP_ABANDONED = 2;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic [STREAMS-1:0] det_valid;
  logic [63:0] det_data [STREAMS];
  logic [STREAMS-1:0] det_line_start;
  logic [STREAMS-1:0] det_subfield_end;
  logic        mosaic_valid;
  logic        mosaic_ready;
  logic [63:0] mosaic_data;
  logic        mosaic_row_start;
  logic        mosaic_row_end;
  logic        mosaic_header;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_enable;
  logic        scan_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  drift_compensator dut (
    .clk(clk),
    .rst_n(rst_n),
    .det0_valid(det_valid[0]),
    .det0_data(det_data[0]),
    .det0_line_start(det_line_start[0]),
    .det0_subfield_end(det_subfield_end[0]),
    .det1_valid(det_valid[1]),
    .det1_data(det_data[1]),
    .det1_line_start(det_line_start[1]),
    .det1_subfield_end(det_subfield_end[1]),
    .det2_valid(det_valid[2]),
    .det2_data(det_data[2]),
    .det2_line_start(det_line_start[2]),
    .det2_subfield_end(det_subfield_end[2]),
    .det3_valid(det_valid[3]),
    .det3_data(det_data[3]),
    .det3_line_start(det_line_start[3]),
    .det3_subfield_end(det_subfield_end[3]),
    .mosaic_valid(mosaic_valid),
    .mosaic_ready(mosaic_ready),
    .mosaic_data(mosaic_data),
    .mosaic_row_start(mosaic_row_start),
    .mosaic_row_end(mosaic_row_end),
    .mosaic_header(mosaic_header),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       case_dir;
  real         period_ns;
  bit          register_run;
  bit          register_traffic;
  string       traffic_name;
  logic [31:0] bench_random;

  // CASE DATA
  logic [31:0] params [0:15];
  logic [127:0] stim [0:STIM_MAX-1];
  logic [63:0] resets [0:RESET_MAX-1];
  logic [47:0] cfg_list [0:CFG_MAX-1];
  logic [71:0] exp_mosaic [0:MOSAIC_MAX-1];
  logic [48:0] exp_counters [0:COUNTER_MAX-1];
  int          stim_count;
  int          reset_count;
  int          cfg_count;
  int          mosaic_count;
  int          total_cycles;
  bit          loss_allowed;
  bit          counts_only;
  int          ready_mode;
  int          ready_start;
  int          ready_length;
  logic [31:0] ready_random;
  int          ready_density;

  // EXPECTED LINES AND ROWS
  int line_total [STREAMS];
  int line_end_cycle [STREAMS][LINE_MAX];
  int epoch_total;
  int epoch_lines [STREAMS][EPOCH_MAX];
  int epoch_first_row [EPOCH_MAX+1];
  int start_total [STREAMS];
  int start_cycle [STREAMS][EVENT_MAX];
  int start_epoch [STREAMS][EVENT_MAX];
  int framing_total [STREAMS];
  int framing_cycle [STREAMS][EVENT_MAX];
  int framing_epoch [STREAMS][EVENT_MAX];
  int final_framing [STREAMS];
  int final_line_count [STREAMS];
  int row_total;
  int row_first_word [ROW_MAX+1];
  bit row_misaligned [ROW_MAX];
  bit row_exact [ROW_MAX];          // compared word for word in a case that may lose lines
  int row_ready_cycle [ROW_MAX];

  // TIME
  longint clk_half_ps;
  longint now_ps;
  longint next_clk_ps;
  longint next_reg_ps;
  int  edge_count;         // rising clk edge that the signals driven now are sampled at
  int  reg_edge_count;
  int  cycle_zero;
  int  cycle;
  bit  running;
  int  stim_next;
  int  reset_next;
  bit [7:0] reset_history;     // bit i: rst_n at clk rising edge edge_count-1-i
  bit [7:0] reg_history;       // bit i: reg_rst_n at the (i+1)-th last reg_clk rising edge
  bit  reg_rst_sampled;
  bit  req_sampled;
  bit  monitor_on;         // set once the initial reset has acted

  // RESET DRIVERS
  int  core_release_edge;
  bit  core_active;
  int  core_schedule_edge;
  int  core_schedule_length;
  int  core_schedule_case_cycle;
  int  core_release_count;
  int  reg_schedule_edge;
  int  reg_schedule_length;
  bit  reg_active;
  int  reg_length;
  int  reg_low_samples;
  int  reg_release_count;

  // MOSAIC CHECKING
  int out_epoch;
  int rx_row;
  int rx_word;
  bit rx_lossy;
  bit [3:0] rx_fill_group;
  int rx_first_cycle;
  int rows_started;
  int rows_completed;
  int misaligned_started;
  int misaligned_completed;
  int lossy_rows;
  int dropped_groups [STREAMS];
  int row_cycles_max;
  bit mosaic_hold;
  logic [66:0] mosaic_held;
  int x_check_from;

  // REGISTER HOST
  bit          op_write [QUEUE_MAX];
  logic [15:0] op_addr [QUEUE_MAX];
  logic [31:0] op_wdata [QUEUE_MAX];
  int          op_check [QUEUE_MAX];
  logic [31:0] op_expect [QUEUE_MAX];
  int          op_not_before [QUEUE_MAX];
  int          op_core_release [QUEUE_MAX];
  int          op_reg_release [QUEUE_MAX];
  logic [31:0] op_result [QUEUE_MAX];
  int          op_status [QUEUE_MAX];
  int          op_raise_edge [QUEUE_MAX];
  int          op_ack_edge [QUEUE_MAX];
  int          op_head;
  int          op_tail;
  int          host_state;
  int          host_since;
  bit          ack_previous;
  logic [31:0] rdata_previous;
  logic [31:0] shadow [0:65535];

  int          outcome_count [5];

  // MID-RUN ACCESSES
  int          plan_total;
  int          plan_next;
  int          plan_cycle [PLAN_MAX];
  bit          plan_write [PLAN_MAX];
  logic [15:0] plan_addr [PLAN_MAX];
  int          plan_check [PLAN_MAX];
  int          plan_reg_reset [PLAN_MAX];

  // REPORTING
  int error_count;
  int error_limit;

  // The run stops at the first failure, or at the +errors=N-th for a longer look at a faulty design.
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: cycle %0d (clk edge %0d, reg_clk edge %0d): %s", test_name, cycle, edge_count, reg_edge_count, message);
    if (error_count >= error_limit)
      $finish;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] bench_draw();
    bench_random = next_random(bench_random);
    return bench_random;
  endfunction

  // A ?: of two strings of unequal length pads the shorter one on the left, so text is chosen with if and else.
  function automatic string pick_text(input bit first, input string first_text, input string second_text);
    if (first)
      return first_text;
    return second_text;
  endfunction

  // TRAFFIC CASES OF A RUN
  // A run may take several cases in turn, each after a fresh reset of both sides, and the register runs end with
  // traffic of their own cases.
  function automatic string traffic_case(input string name, input int index);
    string names [$];
    case (name)
      "registers": names = '{"filters"};
      "reset_core": names = '{"recordstall"};
      "reset_reg": names = '{"latesubfield"};
      "reset_both": names = '{"missend", "twostreams"};
      "lostend": names = '{"lostend", "threefirst"};
      "oddsubfield": names = '{"oddsubfield", "skew"};
      "stall": names = '{"stall", "stallmiss"};
      "framing": names = '{"framing", "stallcut"};
      default: names = '{name};
    endcase
    if (index < names.size())
      return names[index];
    return "";
  endfunction

  // REGISTER MODEL
  function automatic int group_of(input logic [15:0] addr);
    if (addr >= GROUP_BASE && addr < GROUP_BASE + 16'h0400)
      return int'(addr[11:8]);
    return -1;
  endfunction

  function automatic logic [31:0] register_reset(input logic [15:0] addr);
    if (group_of(addr) >= 0) begin
      case (addr[7:0])
        8'h00: return 32'h6267_0007;
        8'h01, 8'h04: return 32'd64;
        8'h02, 8'h05: return 32'd1024;
        8'h03, 8'h06: return 32'd16384;
        default: return 32'd0;
      endcase
    end
    if (addr == ID)
      return 32'h4443_0001;
    if (addr == ROW_LENGTH)
      return 32'd16384;
    if (addr >= WIDTH_BASE && addr < WIDTH_BASE + 32)
      return 32'd512;
    if (addr >= COLUMN_BASE && addr < COLUMN_BASE + 32)
      return 512 * int'(addr[4:0]);
    return 32'd0;
  endfunction

  // Stored value of a write; the top bit is set for an address whose value a write does not set.
  function automatic logic [32:0] register_store(input logic [15:0] addr, input logic [31:0] data);
    if (group_of(addr) >= 0) begin
      if (addr[7:0] >= 8'h01 && addr[7:0] <= 8'h06)
        return {17'd0, data[15:0]};
      return {1'b1, 32'd0};
    end
    if (addr == ROW_LENGTH)
      return {1'b0, (data == 0) ? 32'd1 : (data > 32'd16384) ? 32'd16384 : data};
    if (addr == FILL)
      return {25'd0, data[7:0]};
    if (addr >= FIRST_BASE && addr < FIRST_BASE + 32)
      return {24'd0, data[8:0]};
    if (addr >= WIDTH_BASE && addr < WIDTH_BASE + 32)
      return {1'b0, (data > 32'd512) ? 32'd512 : data};
    if (addr >= COLUMN_BASE && addr < COLUMN_BASE + 32)
      return {19'd0, data[13:0]};
    return {1'b1, 32'd0};
  endfunction

  function automatic bit counter_register(input logic [15:0] addr);
    if (group_of(addr) >= 0)
      return addr[7:0] >= FRAMING_ERRORS && addr[7:0] <= LINE_COUNT;
    return addr == MISALIGNED_ROWS || addr == ROW_COUNT;
  endfunction

  task automatic shadow_reset();
    for (int a = 0; a < 65536; a++)
      shadow[a] = register_reset(16'(a));
  endtask

  task automatic shadow_write(input logic [15:0] addr, input logic [31:0] data);
    logic [32:0] stored;
    stored = register_store(addr, data);
    if (!stored[32])
      shadow[addr] = stored[31:0];
  endtask

  // CASE LOADING
  task automatic load_case();
    for (int i = 0; i < 16; i++)
      params[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/params.hex"}, params);
    if (params[14] === 32'hFFFF_FFFF || params[6] === 32'hFFFF_FFFF)
      fail({"cannot read ", case_dir, "/params.hex"});
    if (params[15] !== 32'hFFFF_FFFF)
      fail("params.hex has more than 15 words");
    if (error_count > 0)
      return;

    stim_count = params[0];
    reset_count = params[1];
    cfg_count = params[2];
    mosaic_count = params[5];
    total_cycles = params[6];
    loss_allowed = params[7][0];
    counts_only = params[7][1];
    ready_mode = params[8];
    ready_start = params[10];
    ready_length = params[11];
    ready_density = 0;
    ready_random = params[9] ^ 32'h2545_F491;
    if (ready_random == 0)
      ready_random = 32'h1;
    if (ready_mode > 2)
      fail($sformatf("mosaic_ready mode %0d is not known", ready_mode));
    if (stim_count >= STIM_MAX || reset_count >= RESET_MAX || cfg_count >= CFG_MAX || mosaic_count >= MOSAIC_MAX)
      fail("case larger than the bench's arrays");
    if (error_count > 0)
      return;

    // Every file is checked against sentinels, because a missing or short file only warns.
    stim[stim_count] = {128{1'b1}};
    if (stim_count > 0)
      stim[stim_count-1] = {128{1'b1}};
    $readmemh({case_dir, "/stim.hex"}, stim);
    if ((stim_count > 0 && stim[stim_count-1] === {128{1'b1}}) || stim[stim_count] !== {128{1'b1}})
      fail("stim.hex does not hold params[0] words");

    resets[reset_count] = {64{1'b1}};
    if (reset_count > 0)
      resets[reset_count-1] = {64{1'b1}};
    $readmemh({case_dir, "/resets.hex"}, resets);
    if ((reset_count > 0 && resets[reset_count-1] === {64{1'b1}}) || resets[reset_count] !== {64{1'b1}})
      fail("resets.hex does not hold params[1] events");

    cfg_list[cfg_count] = {48{1'b1}};
    if (cfg_count > 0)
      cfg_list[cfg_count-1] = {48{1'b1}};
    $readmemh({case_dir, "/cfg.hex"}, cfg_list);
    if ((cfg_count > 0 && cfg_list[cfg_count-1] === {48{1'b1}}) || cfg_list[cfg_count] !== {48{1'b1}})
      fail("cfg.hex does not hold params[2] writes");

    exp_mosaic[mosaic_count] = {72{1'b1}};
    if (mosaic_count > 0)
      exp_mosaic[mosaic_count-1] = {72{1'b1}};
    $readmemh({case_dir, "/exp_mosaic.hex"}, exp_mosaic);
    if ((mosaic_count > 0 && exp_mosaic[mosaic_count-1] === {72{1'b1}}) || exp_mosaic[mosaic_count] !== {72{1'b1}})
      fail("exp_mosaic.hex does not hold params[5] words");

    // The model's own counter list is optional and is checked in addition to the rules below.
    for (int i = 0; i < COUNTER_MAX; i++)
      exp_counters[i] = {49{1'b1}};
    $readmemh({case_dir, "/exp_counters.hex"}, exp_counters);
  endtask

  // FRAMING RULES
  // At the top pins a word is dropped when rst_n was sampled low two edges before it, so a reset at cycle C
  // of length L drops the words of cycles C+3 to C+L+2 and closes every open line. A stray word or a cut line
  // is a framing error, and a cut line still gives a line of output.
  task automatic expect_lines();
    int  reset_index;
    int  words [STREAMS];
    bit  open [STREAMS];
    int  drop_from;
    int  drop_to;
    int  word_cycle;
    int  stream;
    int  flags;
    int  epoch_line_base [STREAMS];

    epoch_total = 1;
    reset_index = 0;
    drop_from = 1;
    drop_to = 0;
    for (int k = 0; k < STREAMS; k++) begin
      line_total[k] = 0;
      start_total[k] = 0;
      framing_total[k] = 0;
      final_framing[k] = 0;
      final_line_count[k] = 0;
      words[k] = 0;
      open[k] = 0;
      epoch_line_base[k] = 0;
    end

    for (int i = 0; i < reset_count; i++) begin
      if (i > 0 && resets[i][63:32] < resets[i-1][63:32])
        fail("resets.hex is not sorted");
      if (resets[i][31:24] != 8'd1 && resets[i][31:24] != 8'd2)
        fail($sformatf("reset event %0d has kind %0d", i, resets[i][31:24]));
      if (resets[i][23:0] < 24'd4)
        fail($sformatf("reset event %0d is shorter than the minimum of 4 cycles", i));
    end

    for (int i = 0; i <= stim_count; i++) begin
      word_cycle = (i < stim_count) ? int'(stim[i][127:96]) : 32'h7FFF_FFFF;
      stream = (i < stim_count) ? int'(stim[i][95:88]) : 0;
      if (i > 0 && i < stim_count && {stim[i][127:96], stim[i][95:88]} <= {stim[i-1][127:96], stim[i-1][95:88]})
        fail($sformatf("stim words %0d and %0d are out of order or share a stream and a cycle", i - 1, i));
      if (stream >= STREAMS)
        fail($sformatf("stim word %0d is for stream %0d", i, stream));

      while (reset_index < reset_count && int'(resets[reset_index][63:32]) + 2 < word_cycle) begin
        if (resets[reset_index][31:24] == 8'd1) begin
          if (epoch_total >= EPOCH_MAX)
            fail("too many resets for the bench");
          for (int k = 0; k < STREAMS; k++) begin
            epoch_lines[k][epoch_total-1] = line_total[k] - epoch_line_base[k];
            epoch_line_base[k] = line_total[k];
            open[k] = 0;
            words[k] = 0;
          end
          epoch_total++;
          drop_from = resets[reset_index][63:32] + 3;
          drop_to = int'(resets[reset_index][63:32]) + int'(resets[reset_index][23:0]) + 2;
        end
        reset_index++;
      end
      if (i == stim_count)
        break;
      if (word_cycle >= drop_from && word_cycle <= drop_to)
        continue;

      flags = int'(stim[i][87:80]);
      if (flags[0]) begin
        if (open[stream]) begin
          line_end_cycle[stream][line_total[stream]] = word_cycle;
          line_total[stream]++;
          framing_cycle[stream][framing_total[stream]] = word_cycle;
          framing_epoch[stream][framing_total[stream]] = epoch_total - 1;
          framing_total[stream]++;
        end
        start_cycle[stream][start_total[stream]] = word_cycle;
        start_epoch[stream][start_total[stream]] = epoch_total - 1;
        start_total[stream]++;
        open[stream] = 1;
        words[stream] = 1;
      end else if (!open[stream]) begin
        framing_cycle[stream][framing_total[stream]] = word_cycle;
        framing_epoch[stream][framing_total[stream]] = epoch_total - 1;
        framing_total[stream]++;
      end else begin
        words[stream]++;
      end
      if (open[stream] && words[stream] == LINE_WORDS) begin
        line_end_cycle[stream][line_total[stream]] = word_cycle;
        line_total[stream]++;
        open[stream] = 0;
        words[stream] = 0;
      end
      if (line_total[stream] >= LINE_MAX || start_total[stream] >= EVENT_MAX || framing_total[stream] >= EVENT_MAX)
        fail("case larger than the bench's line arrays");
    end
    for (int k = 0; k < STREAMS; k++) begin
      epoch_lines[k][epoch_total-1] = line_total[k] - epoch_line_base[k];
      for (int i = 0; i < start_total[k]; i++)
        if (start_epoch[k][i] == epoch_total - 1)
          final_line_count[k]++;
      for (int i = 0; i < framing_total[k]; i++)
        if (framing_epoch[k][i] == epoch_total - 1)
          final_framing[k]++;
    end
  endtask

  // EXPECTED ROWS
  // A row begins at a word with mosaic_row_start. The model marks the first word of a misaligned row in bit 67,
  // because a misaligned row that takes all four partitions has no fill records, and in bit 68 a row that must
  // lose nothing although its case may lose lines elsewhere. With core resets in the case,
  // each epoch between resets must give one row per line, with the same number of lines on every stream; its
  // rows may be cut short by the reset that ends it.
  task automatic expect_rows();
    row_total = 0;
    for (int i = 0; i < mosaic_count; i++) begin
      if (exp_mosaic[i][64]) begin
        if (row_total >= ROW_MAX)
          fail("too many rows for the bench");
        row_first_word[row_total] = i;
        row_misaligned[row_total] = exp_mosaic[i][67];
        row_exact[row_total] = exp_mosaic[i][68];
        if (row_exact[row_total] && !loss_allowed)
          fail($sformatf("exp_mosaic.hex word %0d marks a row exact in a case that loses nothing", i));
        row_total++;
      end else if (i == 0) begin
        fail("exp_mosaic.hex does not begin with a row start");
      end else if (exp_mosaic[i][68:67] != 2'b00) begin
        fail($sformatf("exp_mosaic.hex word %0d marks a row but does not start one", i));
      end
    end
    row_first_word[row_total] = mosaic_count;

    epoch_first_row[0] = 0;
    if (epoch_total == 1) begin
      epoch_first_row[1] = row_total;
    end else begin
      for (int e = 0; e < epoch_total; e++) begin
        for (int k = 1; k < STREAMS; k++)
          if (epoch_lines[k][e] != epoch_lines[0][e])
            fail($sformatf("streams 0 and %0d give %0d and %0d lines between resets", k, epoch_lines[0][e],
                           epoch_lines[k][e]));
        epoch_first_row[e+1] = epoch_first_row[e] + epoch_lines[0][e];
      end
      if (epoch_first_row[epoch_total] != row_total)
        fail($sformatf("the framing rules give %0d rows, exp_mosaic.hex holds %0d", epoch_first_row[epoch_total],
                       row_total));
    end

    // a row is due once the last of its lines has ended
    for (int r = 0; r < row_total; r++) begin
      row_ready_cycle[r] = 32'h7FFF_FFFF;
      if (epoch_total > 1) begin
        row_ready_cycle[r] = 0;
        for (int k = 0; k < STREAMS; k++)
          if (line_end_cycle[k][r] > row_ready_cycle[r])
            row_ready_cycle[r] = line_end_cycle[k][r];
      end
    end
  endtask

  function automatic int events_until(input bit framing, input int stream, input int epoch, input int until_cycle);
    int count;
    count = 0;
    if (framing) begin
      for (int i = 0; i < framing_total[stream]; i++)
        if (framing_epoch[stream][i] == epoch && framing_cycle[stream][i] <= until_cycle)
          count++;
    end else begin
      for (int i = 0; i < start_total[stream]; i++)
        if (start_epoch[stream][i] == epoch && start_cycle[stream][i] <= until_cycle)
          count++;
    end
    return count;
  endfunction

  // MID-RUN ACCESS PLAN
  // Reads of the counters while traffic runs, writes of row-assembly and filter registers with their own
  // values, and one register-side reset in the middle of a transfer, none of which may change the mosaic.
  task automatic plan_access(input int at, input bit write, input logic [15:0] addr, input int check,
                             input int reg_reset);
    plan_cycle[plan_total] = at;
    plan_write[plan_total] = write;
    plan_addr[plan_total] = addr;
    plan_check[plan_total] = check;
    plan_reg_reset[plan_total] = reg_reset;
    plan_total++;
  endtask

  task automatic plan_accesses();
    int last;
    int round;
    logic [15:0] group_base;
    plan_total = 0;
    plan_next = 0;
    if (!register_traffic || reset_count > 0)
      return;
    last = 0;
    for (int i = 0; i < stim_count; i++)
      if (int'(stim[i][127:96]) > last)
        last = stim[i][127:96];

    // a round every 2,111 cycles, so that the accesses fall at every phase of the rows and lines
    round = 0;
    for (int at = 3000; at < last && plan_total + 8 < PLAN_MAX; at += 2111) begin
      group_base = GROUP_BASE + 16'h100 * 16'(round % 4);
      plan_access(at, 0, ROW_COUNT, CHECK_ROW_COUNT, 0);
      plan_access(at, 0, group_base + 16'(LINE_COUNT), CHECK_LINE_COUNT, 0);
      plan_access(at, 0, group_base + 16'(FRAMING_ERRORS), CHECK_FRAMING, 0);
      plan_access(at, 0, MISALIGNED_ROWS, CHECK_MISALIGNED, 0);
      plan_access(at, 1, (round % 2 == 0) ? FILL : WIDTH_BASE + 16'(round % 32), CHECK_NONE, 0);
      plan_access(at, 1, group_base + 16'h01 + 16'(round % 6), CHECK_NONE, 0);
      if (round == 3)
        plan_access(at, 0, ROW_COUNT, CHECK_NONE, 3);
      round++;
    end
  endtask

  // REGISTER HOST
  function automatic int queue_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                      input int check, input logic [31:0] expected);
    int slot;
    if (op_tail - op_head >= QUEUE_MAX)
      return -1;
    slot = op_tail % QUEUE_MAX;
    op_write[slot] = write;
    op_addr[slot] = addr;
    op_wdata[slot] = wdata;
    op_check[slot] = check;
    op_expect[slot] = expected;
    op_not_before[slot] = 0;
    op_core_release[slot] = 0;
    op_reg_release[slot] = 0;
    op_status[slot] = OP_WAITING;
    op_raise_edge[slot] = -1;
    op_ack_edge[slot] = -1;
    op_tail++;
    return op_tail - 1;
  endfunction

  task automatic finish_access(input int ticket, input int status);
    int slot;
    int low;
    int high;
    int value;
    slot = ticket % QUEUE_MAX;
    op_status[slot] = status;
    if (status != OP_DONE)
      return;
    value = op_result[slot];
    case (op_check[slot])
      CHECK_EQUAL:
        if (op_result[slot] !== op_expect[slot])
          fail($sformatf("read of %h gave %h, expected %h", op_addr[slot], op_result[slot], op_expect[slot]));
      CHECK_LINE_COUNT, CHECK_FRAMING: begin
        low = events_until(op_check[slot] == CHECK_FRAMING, group_of(op_addr[slot]), out_epoch,
                           op_raise_edge[slot] - cycle_zero - COUNT_LATENCY);
        high = events_until(op_check[slot] == CHECK_FRAMING, group_of(op_addr[slot]), out_epoch, cycle);
        if (value < low || value > high)
          fail($sformatf("read of %h during traffic gave %0d, expected %0d to %0d", op_addr[slot], value, low, high));
      end
      CHECK_ROW_COUNT, CHECK_MISALIGNED: begin
        // op_expect holds the completed rows at the request; rows started by now bound it from above
        low = op_expect[slot];
        high = (op_check[slot] == CHECK_ROW_COUNT ? rows_started : misaligned_started) + 1;
        if (value < low || value > high)
          fail($sformatf("read of %h during traffic gave %0d, expected %0d to %0d", op_addr[slot], value, low, high));
      end
      default: ;
    endcase
  endtask

  task automatic drive_host();
    int slot;
    slot = op_head % QUEUE_MAX;
    case (host_state)
      HOST_IDLE: begin
        reg_req = 1'b0;
        reg_write = 1'(bench_draw());
        reg_addr = 16'(bench_draw());
        reg_wdata = bench_draw();
        if (op_head != op_tail && reg_rst_n && !reg_ack && edge_count >= op_not_before[slot] &&
            core_release_count >= op_core_release[slot] && reg_release_count >= op_reg_release[slot]) begin
          reg_req = 1'b1;
          reg_write = op_write[slot];
          reg_addr = op_addr[slot];
          reg_wdata = op_wdata[slot];
          op_raise_edge[slot] = edge_count;
          if (op_check[slot] == CHECK_ROW_COUNT)
            op_expect[slot] = rows_completed;
          if (op_check[slot] == CHECK_MISALIGNED)
            op_expect[slot] = misaligned_completed;
          host_state = HOST_REQUEST;
          host_since = edge_count;
        end else if (op_head != op_tail && reg_ack && edge_count - host_since > HOST_TIMEOUT) begin
          fail("reg_ack stays high with no request");
        end
      end
      HOST_REQUEST: begin
        if (!reg_rst_n) begin
          reg_req = 1'b0;
          host_state = HOST_IDLE;
          host_since = edge_count;
          finish_access(op_head, OP_ABANDONED);
          op_head++;
        end else if (reg_ack) begin
          op_result[slot] = reg_rdata;
          op_ack_edge[slot] = edge_count;
          if (op_write[slot] && reg_rdata !== 32'd0)
            fail($sformatf("reg_rdata is %h with reg_ack of a write to %h, expected 0", reg_rdata, op_addr[slot]));
          reg_req = 1'b0;
          host_state = HOST_RELEASE;
          host_since = edge_count;
        end else if (edge_count - host_since > HOST_TIMEOUT) begin
          fail($sformatf("no reg_ack for the %s of %h", pick_text(op_write[slot], "write", "read"), op_addr[slot]));
        end
      end
      default: begin
        if (!reg_rst_n || !reg_ack) begin
          host_state = HOST_IDLE;
          host_since = edge_count;
          finish_access(op_head, OP_DONE);
          op_head++;
        end else if (edge_count - host_since > HOST_TIMEOUT) begin
          fail($sformatf("reg_ack stays high after the request of %h dropped", op_addr[slot]));
        end
      end
    endcase
  endtask

  // REGISTER PORT MONITOR
  // The register side may take two synchronizer stages, its own reset cycle and an output register to
  // react, so reg_ack and reg_rdata are held low from the fourth reg_clk edge of a reset on. Until then the
  // port may still finish a step of the handshake that the host, itself in reset, has left.
  task automatic watch_register_port();
    bit resetting;
    resetting = !reg_rst_n || reg_history[3:0] != 4'hF;
    if (monitor_on && $isunknown(reg_ack))
      fail("unknown value on reg_ack");
    if (reg_history[3:2] == 2'b00 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
      fail($sformatf("reg_ack %b, reg_rdata %h while the register side is in reset", reg_ack, reg_rdata));
    if (monitor_on && reg_ack && !ack_previous && !req_sampled && !resetting)
      fail("reg_ack rose without a request");
    if (monitor_on && !reg_ack && ack_previous && req_sampled && !resetting)
      fail("reg_ack fell while reg_req was still high");
    if (monitor_on && reg_ack && ack_previous && reg_rdata !== rdata_previous && !resetting)
      fail("reg_rdata changed while reg_ack was high");
    ack_previous = reg_ack;
    rdata_previous = reg_rdata;
  endtask

  // DETECTOR STREAMS
  task automatic drive_streams();
    for (int k = 0; k < STREAMS; k++) begin
      det_valid[k] = 1'b0;
      det_data[k] = {bench_draw(), bench_draw()};
      det_line_start[k] = 1'(bench_draw());
      det_subfield_end[k] = 1'(bench_draw());
    end
    if (!running)
      return;
    if (stim_next < stim_count && int'(stim[stim_next][127:96]) < cycle)
      fail("stim word missed");
    while (stim_next < stim_count && int'(stim[stim_next][127:96]) == cycle) begin
      det_valid[stim[stim_next][89:88]] = 1'b1;
      det_data[stim[stim_next][89:88]] = stim[stim_next][63:0];
      det_line_start[stim[stim_next][89:88]] = stim[stim_next][80];
      det_subfield_end[stim[stim_next][89:88]] = stim[stim_next][81];
      stim_next++;
    end
  endtask

  // RESET PINS
  // A reset of the case at cycle C drops its pin just after edge C. Core resets last their length in clk
  // cycles, register-side resets in reg_clk cycles.
  task automatic drive_resets();
    if (running) begin
      while (reset_next < reset_count && int'(resets[reset_next][63:32]) + 1 == cycle) begin
        if (resets[reset_next][31:24] == 8'd1) begin
          core_schedule_edge = edge_count;
          core_schedule_length = int'(resets[reset_next][23:0]);
          core_schedule_case_cycle = resets[reset_next][63:32];
        end else begin
          reg_schedule_edge = edge_count;
          reg_schedule_length = int'(resets[reset_next][23:0]);
        end
        reset_next++;
      end
    end
    if (core_schedule_edge == edge_count) begin
      rst_n = 1'b0;
      core_active = 1;
      core_release_edge = edge_count + core_schedule_length;
    end
    if (core_active && edge_count == core_release_edge) begin
      rst_n = 1'b1;
      core_active = 0;
      core_release_count++;
      if (running && core_schedule_case_cycle >= 0)
        close_epoch(core_schedule_case_cycle);
      core_schedule_case_cycle = -1;
    end
    if (reg_schedule_edge == edge_count) begin
      reg_rst_n = 1'b0;
      reg_active = 1;
      reg_length = reg_schedule_length;
      reg_low_samples = 0;
    end
  endtask

  // Rows whose lines ended well before the reset must have left in full; later rows of the epoch may be cut.
  task automatic close_epoch(input int reset_cycle);
    for (int r = epoch_first_row[out_epoch]; r < epoch_first_row[out_epoch+1]; r++)
      if (ready_mode == 0 && row_ready_cycle[r] + ROW_DRAIN <= reset_cycle && rx_row <= r)
        fail($sformatf("row %0d was due %0d cycles before the reset, %0d of its words were sent", r,
                       reset_cycle - row_ready_cycle[r], rx_row == r ? rx_word : 0));
    out_epoch++;
    rx_row = epoch_first_row[out_epoch];
    rx_word = 0;
    rx_lossy = 0;
    rx_fill_group = 4'd0;
    rows_started = 0;
    rows_completed = 0;
    misaligned_started = 0;
    misaligned_completed = 0;
    lossy_rows = 0;
    for (int k = 0; k < STREAMS; k++)
      dropped_groups[k] = 0;
  endtask

  // MOSAIC OUTPUT
  // Without loss every word equals the model's. Where loss is allowed, a partition's four header words are
  // either the model's or all fill records (a line whose records were dropped), and a row byte is either the
  // model's or 0 (pixels of a line lost to an overrun, which the partition sends as fill words).
  task automatic take_mosaic();
    logic [71:0] expected;
    int group;
    bit lossy;
    if (!running)
      fail("mosaic word before any input");
    if (rx_row >= epoch_first_row[out_epoch+1])
      fail($sformatf("mosaic word beyond the %0d expected rows", epoch_first_row[out_epoch+1]));
    expected = exp_mosaic[row_first_word[rx_row] + rx_word];
    if (rx_word == 0) begin
      rx_first_cycle = cycle;
      rows_started++;
      if (row_misaligned[rx_row])
        misaligned_started++;
    end

    if ({mosaic_header, mosaic_row_end, mosaic_row_start} !== expected[66:64])
      fail($sformatf("row %0d word %0d: header, row_end, row_start %b%b%b, expected %b", rx_row, rx_word,
                     mosaic_header, mosaic_row_end, mosaic_row_start, expected[66:64]));
    lossy = loss_allowed && !row_exact[rx_row];
    if (!counts_only) begin
      if (expected[66]) begin
        group = (rx_word / 4) % STREAMS;
        if (rx_fill_group[group] || mosaic_data !== expected[63:0]) begin
          if (lossy && mosaic_data === {FILL_RECORD, FILL_RECORD} && (rx_word % 4 == 0 || rx_fill_group[group])) begin
            rx_fill_group[group] = 1;
            if (rx_word % 4 == 3)
              dropped_groups[group]++;
          end else begin
            fail($sformatf("row %0d header word %0d: %h, expected %h", rx_row, rx_word, mosaic_data,
                           rx_fill_group[group] ? {FILL_RECORD, FILL_RECORD} : expected[63:0]));
          end
        end
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (mosaic_data[8*b +: 8] !== expected[8*b +: 8]) begin
            if (lossy && mosaic_data[8*b +: 8] === 8'd0)
              rx_lossy = 1;
            else
              fail($sformatf("row %0d word %0d: %h, expected %h", rx_row, rx_word, mosaic_data, expected[63:0]));
          end
        end
      end
    end

    rx_word++;
    if (rx_word == row_first_word[rx_row+1] - row_first_word[rx_row]) begin
      if (cycle - rx_first_cycle > row_cycles_max)
        row_cycles_max = cycle - rx_first_cycle;
      if (rx_lossy)
        lossy_rows++;
      rows_completed++;
      if (row_misaligned[rx_row])
        misaligned_completed++;
      rx_row++;
      rx_word = 0;
      rx_lossy = 0;
      rx_fill_group = 4'd0;
    end
  endtask

  task automatic watch_mosaic();
    bit resetting;
    resetting = !rst_n || reset_history[4:0] != 5'h1F;
    if (edge_count >= x_check_from) begin
      if ($isunknown(mosaic_valid))
        fail("unknown value on mosaic_valid");
      if (mosaic_valid && $isunknown({mosaic_row_start, mosaic_row_end, mosaic_header}))
        fail("unknown value on a mosaic flag");
    end
    if (reset_history[3:2] == 2'b00 && mosaic_valid)
      fail("mosaic_valid high in reset");
    if (monitor_on && mosaic_hold && !resetting &&
        (!mosaic_valid || {mosaic_header, mosaic_row_end, mosaic_row_start, mosaic_data} !== mosaic_held))
      fail("mosaic word changed or withdrawn while mosaic_ready was low");
    if (!monitor_on)
      return;
    mosaic_hold = mosaic_valid && !mosaic_ready;
    mosaic_held = {mosaic_header, mosaic_row_end, mosaic_row_start, mosaic_data};
    if (mosaic_valid && mosaic_ready)
      take_mosaic();
  endtask

  // The random pattern changes its density every 64 cycles: always ready, three quarters, one half, one
  // eighth, or a full stall.
  function automatic bit ready_level();
    if (!running)
      return 1'b1;
    case (ready_mode)
      1: begin
        ready_random = next_random(ready_random);
        if (cycle % 64 == 0)
          ready_density = int'(ready_random[31:29]);
        case (ready_density)
          0, 1: return 1'b1;
          2, 3: return ready_random[3:2] != 2'b00;
          4, 5: return ready_random[2];
          6: return ready_random[4:2] == 3'b000;
          default: return 1'b0;
        endcase
      end
      2: return !(cycle >= ready_start && cycle < ready_start + ready_length);
      default: return 1'b1;
    endcase
  endfunction

  // CLOCK EDGES
  // Inputs are driven and outputs read at the falling edges, for the rising edge that follows. The bench's
  // own code waits for rising clk edges only, so that it never runs in the same step as these.
  always @(negedge clk) begin
    edge_count++;
    reset_history = {reset_history[6:0], rst_n};
    if (running)
      cycle = edge_count - cycle_zero;
    if (running && cycle > total_cycles + 20000)
      fail($sformatf("watchdog: %0d of %0d rows received", rx_row, row_total));
    if (register_run && edge_count > REGISTER_RUN_LIMIT)
      fail("watchdog");
    drive_resets();
    drive_streams();
    mosaic_ready = ready_level();
    watch_mosaic();
  end

  always @(posedge reg_clk) begin
    reg_rst_sampled = reg_rst_n;
    req_sampled = reg_req;
    if (reg_active && !reg_rst_n)
      reg_low_samples++;
  end

  always @(negedge reg_clk) begin
    reg_edge_count++;
    reg_history = {reg_history[6:0], reg_rst_sampled};
    if (reg_active && reg_low_samples >= reg_length) begin
      reg_rst_n = 1'b1;
      reg_active = 0;
      reg_release_count++;
    end
    watch_register_port();
    drive_host();
  end

  // CLOCKS
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_half_ps = longint'(period_ns * 500.0 + 0.5);
    now_ps = 0;
    next_clk_ps = clk_half_ps;
    next_reg_ps = REG_PHASE_PS;
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      if (next_clk_ps <= next_reg_ps) begin
        #((next_clk_ps - now_ps) / 1000.0);
        now_ps = next_clk_ps;
        next_clk_ps = next_clk_ps + clk_half_ps;
        clk = ~clk;
      end else begin
        #((next_reg_ps - now_ps) / 1000.0);
        now_ps = next_reg_ps;
        next_reg_ps = next_reg_ps + REG_HALF_PS;
        reg_clk = ~reg_clk;
      end
    end
  end

  task automatic advance();
    @(posedge clk);
  endtask

  task automatic clk_cycles(input int count);
    int end_edge;
    end_edge = edge_count + count;
    while (edge_count < end_edge)
      advance();
  endtask

  task automatic wait_ticket(input int ticket);
    while (op_head <= ticket)
      advance();
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int check,
                        input logic [31:0] expected, output logic [31:0] rdata);
    int ticket;
    ticket = queue_access(write, addr, wdata, check, expected);
    if (ticket < 0)
      fail("register queue full");
    wait_ticket(ticket);
    if (op_status[ticket % QUEUE_MAX] != OP_DONE)
      fail($sformatf("access to %h abandoned", addr));
    rdata = op_result[ticket % QUEUE_MAX];
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, CHECK_NONE, 0, unused);
    shadow_write(addr, data);
    if (counter_register(addr) && !(group_of(addr) >= 0 && addr[7:0] == LINE_COUNT) && addr != ROW_COUNT)
      shadow[addr] = 0;
  endtask

  task automatic check_register(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] unused;
    access(0, addr, 0, CHECK_EQUAL, expected, unused);
  endtask

  // Every listed register and a sample of unlisted addresses against the shadow copy.
  task automatic check_all_registers(input bit counters_too);
    logic [15:0] unlisted [12] = '{16'h0001, 16'h0006, 16'h00FF, 16'h0120, 16'h0220, 16'h0320, 16'h0400,
                                   16'h0FFF, 16'h1007, 16'h10FF, 16'h1400, 16'hFFFF};
    for (int a = 0; a < 6; a++)
      if (counters_too || !counter_register(16'(a)))
        check_register(16'(a), shadow[a]);
    for (int b = 0; b < 32; b++) begin
      check_register(FIRST_BASE + 16'(b), shadow[FIRST_BASE + 16'(b)]);
      check_register(WIDTH_BASE + 16'(b), shadow[WIDTH_BASE + 16'(b)]);
      check_register(COLUMN_BASE + 16'(b), shadow[COLUMN_BASE + 16'(b)]);
    end
    for (int g = 0; g < STREAMS; g++)
      for (int a = 0; a <= 12; a++)
        if (counters_too || !counter_register(GROUP_BASE + 16'h100 * 16'(g) + 16'(a)))
          check_register(GROUP_BASE + 16'h100 * 16'(g) + 16'(a), shadow[GROUP_BASE + 16'h100 * 16'(g) + 16'(a)]);
    foreach (unlisted[i])
      check_register(unlisted[i], 0);
  endtask

  // RESETS FROM THE BENCH
  task automatic schedule_core_reset(input int at_edge, input int length);
    core_schedule_edge = at_edge;
    core_schedule_length = length;
    core_schedule_case_cycle = -1;
  endtask

  task automatic schedule_reg_reset(input int at_edge, input int length);
    reg_schedule_edge = at_edge;
    reg_schedule_length = length;
  endtask

  task automatic wait_resets_done();
    while (core_active || reg_active || core_schedule_edge > edge_count || reg_schedule_edge > edge_count)
      advance();
  endtask

  // REGISTER MAP RUN
  task automatic register_map_run();
    check_all_registers(1);

    // every writable register with random data
    for (int b = 0; b < 32; b++) begin
      write_register(FIRST_BASE + 16'(b), bench_draw());
      write_register(WIDTH_BASE + 16'(b), bench_draw() % 1024);
      write_register(COLUMN_BASE + 16'(b), bench_draw());
    end
    write_register(ROW_LENGTH, bench_draw() % 65536);
    write_register(FILL, bench_draw());
    for (int g = 0; g < STREAMS; g++)
      for (int a = 1; a <= 6; a++)
        write_register(GROUP_BASE + 16'h100 * 16'(g) + 16'(a), bench_draw());

    // read-only, counters and unlisted addresses
    write_register(ID, 32'h1234_5678);
    write_register(ROW_COUNT, 32'h1234_5678);
    write_register(MISALIGNED_ROWS, 32'h1234_5678);
    write_register(16'h0001, 32'hFFFF_FFFF);
    write_register(16'h0400, 32'hFFFF_FFFF);
    write_register(16'h1400, 32'hFFFF_FFFF);
    write_register(16'hFFFF, 32'hFFFF_FFFF);
    for (int g = 0; g < STREAMS; g++) begin
      write_register(GROUP_BASE + 16'h100 * 16'(g), 32'hFFFF_FFFF);
      write_register(GROUP_BASE + 16'h100 * 16'(g) + 16'h07, 32'hFFFF_FFFF);
      for (int a = 8; a <= 11; a++)
        write_register(GROUP_BASE + 16'h100 * 16'(g) + 16'(a), 32'hFFFF_FFFF);
    end
    check_all_registers(1);

    // limits of each field
    write_register(ROW_LENGTH, 0);
    check_register(ROW_LENGTH, 1);
    write_register(ROW_LENGTH, 16385);
    check_register(ROW_LENGTH, 16384);
    write_register(ROW_LENGTH, 65535);
    check_register(ROW_LENGTH, 16384);
    write_register(ROW_LENGTH, 16384);
    check_register(ROW_LENGTH, 16384);
    write_register(ROW_LENGTH, 1);
    check_register(ROW_LENGTH, 1);
    write_register(WIDTH_BASE + 5, 513);
    check_register(WIDTH_BASE + 5, 512);
    write_register(WIDTH_BASE + 6, 1023);
    check_register(WIDTH_BASE + 6, 512);
    write_register(WIDTH_BASE + 7, 0);
    check_register(WIDTH_BASE + 7, 0);
    write_register(FIRST_BASE + 31, 32'hFFFF_FFFF);
    check_register(FIRST_BASE + 31, 511);
    write_register(COLUMN_BASE + 31, 32'hFFFF_FFFF);
    check_register(COLUMN_BASE + 31, 16383);
    write_register(FILL, 32'hFFFF_FF5A);
    check_register(FILL, 32'h5A);

    // a register-side reset keeps every register
    schedule_reg_reset(edge_count + 3, 4);
    wait_resets_done();
    check_all_registers(1);

    // a core reset restores every register
    schedule_core_reset(edge_count + 3, 4);
    wait_resets_done();
    shadow_reset();
    check_all_registers(1);
  endtask

  // RESETS DURING A TRANSFER
  // A transfer is started, and a reset of the run's kind drops its pin a chosen number of clk cycles after
  // the request rose (or before it, for negative offsets). The outcome must be one that the interface
  // document allows, and where the order of request, acknowledge and reset is seen at the pins it must be the
  // one that order gives. The first access after the reset is raised in the first cycle it may be.
  function automatic logic [15:0] pick_target(input bit partition);
    logic [31:0] draw;
    draw = bench_draw();
    if (partition)
      return GROUP_BASE + 16'h100 * 16'(draw[1:0]) + 16'h01 + 16'(draw[7:2] % 6);
    case (draw[1:0])
      2'd0: return ROW_LENGTH;
      2'd1: return WIDTH_BASE + 16'(draw[12:8]);
      default: return COLUMN_BASE + 16'd1 + 16'(draw[12:8] % 31);
    endcase
  endfunction

  function automatic logic [31:0] pick_value(input logic [15:0] addr, input logic [31:0] avoid_a,
                                             input logic [31:0] avoid_b, input logic [31:0] avoid_c);
    logic [32:0] stored;
    for (int i = 0; i < 100; i++) begin
      if (group_of(addr) >= 0)
        stored = register_store(addr, bench_draw() % 65536);
      else if (addr == ROW_LENGTH)
        stored = register_store(addr, 1 + bench_draw() % 16383);
      else if (addr >= WIDTH_BASE && addr < WIDTH_BASE + 32)
        stored = register_store(addr, 1 + bench_draw() % 511);
      else
        stored = register_store(addr, bench_draw());
      if (stored[31:0] != 0 && stored[31:0] != avoid_a && stored[31:0] != avoid_b && stored[31:0] != avoid_c)
        return stored[31:0];
    end
    return 32'd1;
  endfunction

  task automatic reset_trial(input int kind, input bit write, input bit partition, input int offset);
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] reset_value;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] other_expected;
    logic [31:0] result;
    int          ticket;
    int          first_ticket;
    int          fall_edge;
    bit          core_kind;
    bit          reg_kind;
    bit          raised_after;
    bit          acked_before;
    int          slot;

    core_kind = kind != 2;
    reg_kind = kind != 1;
    if ($test$plusargs("verbose"))
      $display("trial: reset kind %0d, %s, %s register, offset %0d", kind, pick_text(write, "write", "read"),
               pick_text(partition, "partition", "top"), offset);

    // random start state
    target = pick_target(partition);
    do
      other = pick_target(!partition);
    while (other == target);
    reset_value = register_reset(target);
    old_value = pick_value(target, reset_value, reset_value, reset_value);
    value = pick_value(target, reset_value, old_value, old_value);
    new_value = pick_value(target, reset_value, old_value, value);
    other_value = pick_value(other, register_reset(other), register_reset(other), register_reset(other));
    write_register(target, old_value);
    write_register(other, other_value);
    clk_cycles(bench_draw() % 13);

    // the transfer and the reset
    if (offset >= 0) begin
      ticket = queue_access(write, target, value, CHECK_NONE, 0);
      while (op_raise_edge[ticket % QUEUE_MAX] < 0)
        advance();
      // the bench sees the request at the next rising clk edge, one falling edge after the request rose
      fall_edge = op_raise_edge[ticket % QUEUE_MAX] + offset + 2;
    end else begin
      fall_edge = edge_count + 4;
      ticket = queue_access(write, target, value, CHECK_NONE, 0);
      op_not_before[ticket % QUEUE_MAX] = fall_edge - offset;
    end
    if (core_kind)
      schedule_core_reset(fall_edge, 4);
    if (reg_kind)
      schedule_reg_reset(fall_edge, 4);

    // first access after the reset: a read of the target for a write, of the other register for a read
    first_ticket = queue_access(0, write ? target : other, 0, CHECK_NONE, 0);
    slot = first_ticket % QUEUE_MAX;
    if (core_kind)
      op_core_release[slot] = core_release_count + 1;
    if (reg_kind)
      op_reg_release[slot] = reg_release_count + 1;
    wait_ticket(first_ticket);
    wait_resets_done();

    slot = ticket % QUEUE_MAX;
    raised_after = op_raise_edge[slot] > fall_edge;
    acked_before = op_ack_edge[slot] >= 0 && op_ack_edge[slot] < fall_edge;
    if (!reg_kind && op_status[slot] != OP_DONE)
      fail("a transfer during a core reset did not complete");
    if (op_status[first_ticket % QUEUE_MAX] != OP_DONE)
      fail("the first access after the reset was abandoned");

    other_expected = core_kind ? register_reset(other) : other_value;
    if (core_kind)
      shadow_reset();

    // outcome of the transfer under reset
    result = op_result[first_ticket % QUEUE_MAX];
    if (write) begin
      case (kind)
        2: if (!(result == old_value && !acked_before && !raised_after) && result != value)
             fail($sformatf("write of %h to %h under a register-side reset left %h (before %h)", value, target,
                            result, old_value));
        default: if (!(result == reset_value && !raised_after) && !(result == value && !acked_before))
                   fail($sformatf("write of %h to %h under %s left %h (reset value %h, request %s, acknowledge %s)",
                                  value, target, pick_text(kind == 1, "the core reset", "both resets"), result, reset_value,
                                  pick_text(raised_after, "after", "before"), pick_text(acked_before, "before", "after")));
      endcase
    end else begin
      if (result != other_expected)
        fail($sformatf("first read after the reset, of %h, gave %h, expected %h", other, result, other_expected));
      if (op_status[slot] == OP_DONE) begin
        case (kind)
          1: if (!(op_result[slot] == old_value && !raised_after) && !(op_result[slot] == reset_value && !acked_before))
               fail($sformatf("read of %h under a core reset gave %h (before %h, reset value %h, request %s, acknowledge %s)",
                              target, op_result[slot], old_value, reset_value, pick_text(raised_after, "after", "before"),
                              pick_text(acked_before, "before", "after")));
          2: if (op_result[slot] != old_value)
               fail($sformatf("read of %h under a register-side reset gave %h, expected %h", target,
                              op_result[slot], old_value));
          default: if (!(op_result[slot] == old_value && !raised_after) && !(op_result[slot] == reset_value && !acked_before))
                     fail($sformatf("read of %h under both resets gave %h (before %h, reset value %h, request %s, acknowledge %s)",
                                    target, op_result[slot], old_value, reset_value, pick_text(raised_after, "after", "before"),
                                    pick_text(acked_before, "before", "after")));
        endcase
      end
    end

    if (write)
      outcome_count[result == value ? 1 : 0]++;
    else if (op_status[slot] == OP_DONE)
      outcome_count[op_result[slot] == old_value ? 2 : 3]++;
    else
      outcome_count[4]++;

    // no transfer is performed late
    if (write) begin
      write_register(target, new_value);
      check_register(target, new_value);
    end else begin
      check_register(target, core_kind ? reset_value : old_value);
    end
    if (!write)
      shadow[target] = core_kind ? reset_value : old_value;
    check_register(other, other_expected);
    shadow[other] = other_expected;
  endtask

  task automatic transfer_length(input bit partition, output int length);
    logic [31:0] unused;
    int ticket;
    ticket = queue_access(0, pick_target(partition), 0, CHECK_NONE, 0);
    wait_ticket(ticket);
    length = edge_count - op_raise_edge[ticket % QUEUE_MAX];
  endtask

  // A core reset is tried at every clk offset with a partition register, whose transfer passes the cfg_ bus
  // as well, and at every third offset with a top register, whose transfer is a part of that path. A
  // register-side reset acts on reg_clk edges only, so its offsets step by half a reg_clk cycle. Both resets
  // together take every second offset over the transfer.
  task automatic reset_run(input int kind);
    int length;
    int step_size;
    int trials;
    int first_offset;
    trials = 0;
    first_offset = (kind == 1) ? -16 : -60;
    for (int partition = 1; partition >= 0; partition--) begin
      transfer_length(1'(partition), length);
      $display("transfer of a %s register: %0d clk cycles", pick_text(partition != 0, "partition", "top"), length);
      for (int write = 0; write < 2; write++)
        for (int offset = first_offset; offset <= length + 10; offset += step_size) begin
          reset_trial(kind, 1'(write), 1'(partition), offset);
          trials++;
          step_size = (kind == 2 || offset < 0 && kind == 3) ? 5 : (kind == 3) ? 2 : 1;
          if (partition == 0)
            step_size = 3 * step_size;
        end
    end
    $display("%0d reset trials: writes left the old or reset value %0d times and the new value %0d times,",
             trials, outcome_count[0], outcome_count[1]);
    $display("reads returned the value before the reset %0d times and after it %0d times, %0d were abandoned",
             outcome_count[2], outcome_count[3], outcome_count[4]);
  endtask

  // COUNTERS AT THE END
  task automatic check_counters();
    logic [31:0] value;
    int overrun_sum;
    logic [15:0] base;
    overrun_sum = 0;
    for (int g = 0; g < STREAMS; g++) begin
      base = GROUP_BASE + 16'h100 * 16'(g);
      access(0, base + 16'(FRAMING_ERRORS), 0, CHECK_NONE, 0, value);
      if (value != final_framing[g])
        fail($sformatf("partition %0d FRAMING_ERRORS %0d, expected %0d", g, value, final_framing[g]));
      access(0, base + 16'(LINE_COUNT), 0, CHECK_NONE, 0, value);
      if (value != (final_line_count[g] & 32'hFFFF))
        fail($sformatf("partition %0d LINE_COUNT %0d, expected %0d", g, value, final_line_count[g]));
      access(0, base + 16'(OVERRUN_LINES), 0, CHECK_NONE, 0, value);
      $display("partition %0d OVERRUN_LINES %0d", g, value);
      if (!loss_allowed && value != 0)
        fail($sformatf("partition %0d OVERRUN_LINES %0d in a case that must lose nothing", g, value));
      if (int'(value) > line_total[g])
        fail($sformatf("partition %0d OVERRUN_LINES %0d, more than its %0d lines", g, value, line_total[g]));
      overrun_sum += value;
      access(0, base + 16'(DROPPED_LINES), 0, CHECK_NONE, 0, value);
      if (int'(value) != (loss_allowed ? dropped_groups[g] : 0))
        fail($sformatf("partition %0d DROPPED_LINES %0d, but %0d header blocks were fill records", g, value,
                       dropped_groups[g]));
    end
    if (overrun_sum < lossy_rows)
      fail($sformatf("%0d rows lost pixels, but the partitions count %0d lost lines", lossy_rows, overrun_sum));

    access(0, ROW_COUNT, 0, CHECK_NONE, 0, value);
    if (value != ((epoch_first_row[epoch_total] - epoch_first_row[epoch_total-1]) & 32'hFFFF))
      fail($sformatf("ROW_COUNT %0d, expected %0d", value, epoch_first_row[epoch_total] - epoch_first_row[epoch_total-1]));
    access(0, MISALIGNED_ROWS, 0, CHECK_NONE, 0, value);
    if (value != misaligned_completed)
      fail($sformatf("MISALIGNED_ROWS %0d, expected %0d", value, misaligned_completed));

    for (int i = 0; i < COUNTER_MAX && exp_counters[i] !== {49{1'b1}}; i++) begin
      access(0, exp_counters[i][47:32], 0, CHECK_NONE, 0, value);
      if (value !== exp_counters[i][31:0])
        fail($sformatf("register %h reads %0d, the model expects %0d", exp_counters[i][47:32], value,
                       exp_counters[i][31:0]));
    end
  endtask

  task automatic finish_run();
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d failures", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // TRAFFIC
  task automatic prepare_case();
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/top_", traffic_name};
    load_case();
    if (error_count == 0)
      expect_lines();
    if (error_count == 0)
      expect_rows();
    if (error_count > 0) begin
      finish_run();
      #1;
    end
    plan_accesses();
  endtask

  task automatic fresh_reset();
    schedule_core_reset(edge_count + 3, 100);
    schedule_reg_reset(edge_count + 3, 10);
    wait_resets_done();
    shadow_reset();
    clk_cycles(40);
    check_register(ID, 32'h4443_0001);
  endtask

  task automatic traffic_run();
    // case state
    running = 0;
    cycle = 0;
    stim_next = 0;
    reset_next = 0;
    out_epoch = 0;
    rx_row = 0;
    rx_word = 0;
    rx_lossy = 0;
    rx_fill_group = 4'd0;
    rows_started = 0;
    rows_completed = 0;
    misaligned_started = 0;
    misaligned_completed = 0;
    lossy_rows = 0;
    for (int k = 0; k < STREAMS; k++)
      dropped_groups[k] = 0;
    $display("case top_%s", traffic_name);

    // configuration
    for (int i = 0; i < cfg_count; i++)
      write_register(cfg_list[i][47:32], cfg_list[i][31:0]);
    for (int i = 0; i < cfg_count; i++)
      if (!counter_register(cfg_list[i][47:32]))
        check_register(cfg_list[i][47:32], shadow[cfg_list[i][47:32]]);

    // streams and rows
    while (host_state != HOST_IDLE || op_head != op_tail)
      advance();
    cycle_zero = edge_count + 1;
    running = 1;
    while (!(cycle >= total_cycles && reset_next >= reset_count && !core_active && !reg_active &&
             rx_row == row_total)) begin
      if (plan_next < plan_total && cycle >= plan_cycle[plan_next]) begin
        int ticket;
        if (plan_write[plan_next])
          ticket = queue_access(1, plan_addr[plan_next], shadow[plan_addr[plan_next]], plan_check[plan_next], 0);
        else
          ticket = queue_access(0, plan_addr[plan_next], 0, plan_check[plan_next], 0);
        if (plan_reg_reset[plan_next] > 0) begin
          while (op_raise_edge[ticket % QUEUE_MAX] < 0)
            advance();
          schedule_reg_reset(edge_count + 10 * plan_reg_reset[plan_next], 4);
        end
        plan_next++;
      end else begin
        advance();
      end
    end
    clk_cycles(64);
    check_counters();
    running = 0;

    if (test_name == "workload")
      $display("FIGURE row_cycles %0d", row_cycles_max);
    $display("%0d rows, %0d cycles", row_total, cycle);
  endtask

  // MAIN
  initial begin
    logic [31:0] unused;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    det_valid = '0;
    det_line_start = '0;
    det_subfield_end = '0;
    for (int k = 0; k < STREAMS; k++)
      det_data[k] = 64'd0;
    mosaic_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = 40'd0;
    edge_count = 0;
    reg_edge_count = 0;
    cycle_zero = 0;
    cycle = 0;
    running = 0;
    stim_next = 0;
    reset_next = 0;
    reset_history = 8'hFF;
    reg_history = 8'hFF;
    monitor_on = 0;
    reg_rst_sampled = 0;
    req_sampled = 0;
    core_release_edge = -1;
    core_active = 0;
    core_schedule_edge = -1;
    core_schedule_length = 4;
    core_schedule_case_cycle = -1;
    core_release_count = 0;
    reg_schedule_edge = -1;
    reg_schedule_length = 4;
    reg_active = 0;
    reg_length = 0;
    reg_low_samples = 0;
    reg_release_count = 0;
    out_epoch = 0;
    rx_row = 0;
    rx_word = 0;
    rx_lossy = 0;
    rx_fill_group = 4'd0;
    rx_first_cycle = 0;
    rows_started = 0;
    rows_completed = 0;
    misaligned_started = 0;
    misaligned_completed = 0;
    lossy_rows = 0;
    for (int k = 0; k < STREAMS; k++)
      dropped_groups[k] = 0;
    row_cycles_max = 0;
    mosaic_hold = 0;
    mosaic_held = 67'd0;
    x_check_from = 32'h7FFF_FFFF;
    op_head = 0;
    op_tail = 0;
    host_state = HOST_IDLE;
    host_since = 0;
    ack_previous = 0;
    rdata_previous = 32'd0;
    plan_total = 0;
    plan_next = 0;
    outcome_count = '{default: 0};
    row_total = 0;
    epoch_total = 1;
    epoch_first_row[0] = 0;
    epoch_first_row[1] = 0;
    bench_random = 32'h1234_5678;
    error_count = 0;
    error_limit = 1;
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 1;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        bench_random = seed ^ 32'h1234_5678;
    end
    register_run = test_name == "registers" || test_name == "reset_core" || test_name == "reset_reg" ||
                   test_name == "reset_both";
    register_traffic = !register_run && test_name != "workload";
    traffic_name = traffic_case(test_name, 0);
    if (traffic_name != "")
      prepare_case();

    // initial reset of both sides
    schedule_core_reset(1, 100);
    schedule_reg_reset(1, 10);
    wait_resets_done();
    clk_cycles(40);
    x_check_from = edge_count + 1;
    monitor_on = 1;
    check_register(ID, 32'h4443_0001);

    if (register_run) begin
      case (test_name)
        "registers": register_map_run();
        "reset_core": reset_run(1);
        "reset_reg": reset_run(2);
        default: reset_run(3);
      endcase
      clk_cycles(64);
    end

    for (int index = 0; traffic_name != ""; index++) begin
      if (index > 0)
        prepare_case();
      if (register_run || index > 0)
        fresh_reset();
      traffic_run();
      traffic_name = traffic_case(test_name, index + 1);
    end
    finish_run();
  end

endmodule
