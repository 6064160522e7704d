`timescale 1ns/1ps

module group_tb;

  // LIMITS
  localparam int STIM_MAX = 65536;
  localparam int RESET_MAX = 64;
  localparam int CFG_MAX = 256;
  localparam int PIX_MAX = 65536;
  localparam int EST_MAX = 8192;
  localparam int LINE_MAX = 1024;
  localparam int EPOCH_MAX = 65;
  localparam int EVENT_MAX = 8192;
  localparam int QUEUE_MAX = 256;
  localparam int COUNTER_MAX = 64;
  localparam int LINE_WORDS = 512;
  localparam int LINE_RECORDS = 8;
  localparam int CFG_TIMEOUT = 4000;
  localparam int COUNT_LATENCY = 64;       // cycles from a word at the pins to its count in a register
  localparam int PIX_DRAIN = 5500;         // a line's words have left this long after its last input word
  localparam int EST_DRAIN = 1024;
  localparam int PARAMETER_WRITE_LIMIT = 400;
  localparam logic [31:0] FILL_RECORD = 32'h4000_0000;

  // BACKLOG RUN
  localparam int LINE_PERIOD = 4224;
  localparam int BACKLOG_STARTS = 65545;
  localparam int BACKLOG_LINE_WORDS = 16;
  localparam int BACKLOG_SPACING = 8 * BACKLOG_LINE_WORDS;
  localparam int BACKLOG_FIRST = 64;       // cycle of the first line start
  localparam int BACKLOG_RISE = 1024;      // readies rise this long after the last line start
  localparam int BACKLOG_WINDOW = 200000;
  localparam int BACKLOG_MIN_LINES = BACKLOG_WINDOW / LINE_PERIOD;

  // REGISTER MAP
  localparam logic [7:0] SHIFT_Q = 8'h01;
  localparam logic [7:0] GAIN_P0 = 8'h06;
  localparam logic [7:0] FRAMING_ERRORS = 8'h08;
  localparam logic [7:0] OVERRUN_LINES = 8'h09;
  localparam logic [7:0] DROPPED_LINES = 8'h0A;
  localparam logic [7:0] LINE_COUNT = 8'h0B;

  // CHECK KINDS OF A CFG ACCESS
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EQUAL = 1;
  localparam int CHECK_LINE_COUNT = 2;
  localparam int CHECK_FRAMING = 3;
  localparam int CHECK_DEADLINE = 4;
  localparam int CHECK_OVERRUN = 5;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_line_start;
  logic        in_subfield_end;
  logic        pix_valid;
  logic        pix_ready;
  logic [63:0] pix_data;
  logic        pix_line_end;
  logic        pix_line_first;
  logic        est_valid;
  logic        est_ready;
  logic [31:0] est_data;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_done;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  beamlet_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_line_start(in_line_start),
    .in_subfield_end(in_subfield_end),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_line_end(pix_line_end),
    .pix_line_first(pix_line_first),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_done(cfg_done),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  string       test_name;
  bit          backlog;          // the backlog run makes its own stimulus and has no case
  string       case_dir;
  real         period_ns;
  logic [31:0] params [0:15];
  logic [127:0] stim [0:STIM_MAX-1];
  logic [63:0] resets [0:RESET_MAX-1];
  logic [47:0] cfg_list [0:CFG_MAX-1];
  logic [71:0] exp_pix [0:PIX_MAX-1];
  logic [32:0] exp_est [0:EST_MAX-1];
  logic [48:0] exp_counters [0:COUNTER_MAX-1];
  int          stim_count;
  int          reset_count;
  int          cfg_count;
  int          pix_count;
  int          est_count;
  int          total_cycles;
  bit          loss_allowed;
  bit          counts_only;
  bit          known_loss;       // the model gives the lost lines, and only marked words may turn to fill
  int          pix_mode;
  int          pix_start;
  int          pix_length;
  int          est_mode;
  int          est_start;
  int          est_length;
  logic [31:0] pix_random;
  logic [31:0] est_random;
  int          pix_density;
  int          est_density;
  logic [31:0] bench_random;

  // EXPECTED LINES FROM THE FRAMING RULES
  int line_total;
  int line_end_cycle [LINE_MAX];
  int epoch_total;
  int epoch_first_line [EPOCH_MAX+1];
  int start_total;
  int start_cycle [EVENT_MAX];
  int start_epoch [EVENT_MAX];
  int framing_total;
  int framing_cycle [EVENT_MAX];
  int framing_epoch [EVENT_MAX];
  int final_framing;
  int final_line_count;

  // TIME
  int edge_count;          // rising edge that the signals driven now are sampled at
  int cycle_zero;
  int cycle;
  bit running;
  int stim_next;
  int reset_next;
  int release_cycle;
  int reset_start_cycle;
  bit reset_active;
  bit bench_reset;          // the bench's own reset, outside the case
  bit [7:0] reset_history;  // bit i: rst_n sampled at rising edge edge_count-1-i

  // OUTPUT CHECKING
  int out_epoch;
  int rx_line;
  int rx_word;
  bit rx_fill;
  int rx_first_cycle;
  int rec_line;
  int rec_index;
  bit rec_fill;
  int lost_lines;
  int dropped_lines;
  int line_cycles_max;
  int update_cycles_max;
  bit pix_hold;
  logic [65:0] pix_held;
  bit est_hold;
  logic [31:0] est_held;
  int x_check_from;

  // CFG ACCESSES
  bit          op_write [QUEUE_MAX];
  bit          op_raw [QUEUE_MAX];
  logic [7:0]  op_addr [QUEUE_MAX];
  logic [31:0] op_wdata [QUEUE_MAX];
  int          op_check [QUEUE_MAX];
  logic [31:0] op_expect [QUEUE_MAX];
  logic [31:0] op_result [QUEUE_MAX];
  int          op_head;
  int          op_tail;
  bit          cfg_waiting;
  int          cfg_issue_edge;
  int          cfg_idle_edge;
  logic [31:0] shadow [0:255];

  // MID-RUN ACCESSES
  int          plan_total;
  int          plan_next;
  int          plan_cycle [QUEUE_MAX];
  bit          plan_write [QUEUE_MAX];
  logic [7:0]  plan_addr [QUEUE_MAX];
  int          plan_check [QUEUE_MAX];

  // REPORTING
  int error_count;
  int error_limit;

  // The run stops at the first failure, or at the +errors=N-th for a longer look at a faulty design.
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: cycle %0d (edge %0d): %s", test_name, cycle, edge_count, message);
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

  // REGISTER MODEL
  // The group_lags<N> cases run on a copy of the partition built with that LAGS.
  function automatic int expected_lags();
    string name;
    if ($value$plusargs("test=%s", name) && name.len() > 4 && name.substr(0, 3) == "lags")
      return name.substr(4, name.len() - 1).atoi();
    return 7;
  endfunction

  function automatic logic [31:0] register_reset(input logic [7:0] addr);
    case (addr)
      8'h00: return 32'h6267_0000 | expected_lags();
      8'h01, 8'h04: return 32'd64;
      8'h02, 8'h05: return 32'd1024;
      8'h03, 8'h06: return 32'd16384;
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit parameter_register(input logic [7:0] addr);
    return addr >= SHIFT_Q && addr <= GAIN_P0;
  endfunction

  function automatic bit counter_register(input logic [7:0] addr);
    return addr >= FRAMING_ERRORS && addr <= LINE_COUNT;
  endfunction

  task automatic shadow_reset();
    for (int a = 0; a < 256; a++)
      shadow[a] = register_reset(8'(a));
  endtask

  task automatic shadow_write(input logic [7:0] addr, input logic [31:0] data);
    if (parameter_register(addr))
      shadow[addr] = {16'd0, data[15:0]};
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
    pix_count = params[3];
    est_count = params[4];
    total_cycles = params[6];
    loss_allowed = params[7][0];
    counts_only = params[7][1];
    known_loss = params[7][2];
    pix_mode = params[8];
    pix_start = params[10];
    pix_length = params[11];
    est_mode = params[12];
    est_start = params[13];
    est_length = params[14];
    pix_density = 0;
    est_density = 0;
    pix_random = params[9] ^ 32'h2545_F491;
    est_random = params[9] ^ 32'h9E37_79B9;
    if (pix_mode > 2 || est_mode > 2)
      fail($sformatf("ready modes %0d and %0d are not all known", pix_mode, est_mode));
    if (pix_random == 0)
      pix_random = 32'h1;
    if (est_random == 0)
      est_random = 32'h1;

    if (stim_count >= STIM_MAX || reset_count >= RESET_MAX || cfg_count >= CFG_MAX || pix_count >= PIX_MAX ||
        est_count >= EST_MAX)
      fail("case larger than the bench's arrays");
    if (error_count > 0)
      return;
    if (pix_count != (pix_count / LINE_WORDS) * LINE_WORDS || est_count != (pix_count / LINE_WORDS) * LINE_RECORDS)
      fail($sformatf("params: %0d pixel words and %0d records do not make whole lines", pix_count, est_count));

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

    exp_pix[pix_count] = {72{1'b1}};
    if (pix_count > 0)
      exp_pix[pix_count-1] = {72{1'b1}};
    $readmemh({case_dir, "/exp_pix_0.hex"}, exp_pix);
    if ((pix_count > 0 && exp_pix[pix_count-1] === {72{1'b1}}) || exp_pix[pix_count] !== {72{1'b1}})
      fail("exp_pix_0.hex does not hold params[3] words");

    exp_est[est_count] = {33{1'b1}};
    if (est_count > 0)
      exp_est[est_count-1] = {33{1'b1}};
    $readmemh({case_dir, "/exp_est_0.hex"}, exp_est);
    if ((est_count > 0 && exp_est[est_count-1] === {33{1'b1}}) || exp_est[est_count] !== {33{1'b1}})
      fail("exp_est_0.hex does not hold params[4] records");

    // The model's own counter list is optional and is checked in addition to the framing rules below.
    for (int i = 0; i < COUNTER_MAX; i++)
      exp_counters[i] = {49{1'b1}};
    $readmemh({case_dir, "/exp_counters.hex"}, exp_counters);
  endtask

  // FRAMING RULES
  // A word sampled while rst_n is low is dropped. A reset closes the open line, which then gives no output,
  // and clears the counters. A stray word or a cut line is a framing error, and a cut line still gives a
  // line of output.
  task automatic expect_lines();
    int  reset_index;
    int  words;
    bit  open;
    int  drop_from;
    int  drop_to;
    int  word_cycle;
    int  flags;

    line_total = 0;
    epoch_total = 1;
    epoch_first_line[0] = 0;
    start_total = 0;
    framing_total = 0;
    final_framing = 0;
    final_line_count = 0;
    reset_index = 0;
    words = 0;
    open = 0;
    drop_from = 1;
    drop_to = 0;

    for (int i = 0; i < reset_count; i++) begin
      if (i > 0 && resets[i][63:32] < resets[i-1][63:32])
        fail("resets.hex is not sorted");
      if (resets[i][31:24] != 8'd1)
        fail($sformatf("reset event %0d has kind %0d, which a partition does not have", i, resets[i][31:24]));
      if (resets[i][23:0] < 24'd4)
        fail($sformatf("reset event %0d is shorter than the minimum of 4 cycles", i));
    end

    for (int i = 0; i <= stim_count; i++) begin
      word_cycle = (i < stim_count) ? int'(stim[i][127:96]) : 32'h7FFF_FFFF;
      if (i > 0 && i < stim_count && word_cycle < int'(stim[i-1][127:96]))
        fail("stim.hex is not sorted by cycle");
      if (i < stim_count && stim[i][95:88] != 8'd0)
        fail($sformatf("stim word %0d is for stream %0d", i, stim[i][95:88]));
      if (i > 0 && i < stim_count && word_cycle == int'(stim[i-1][127:96]))
        fail($sformatf("stim words %0d and %0d share cycle %0d", i - 1, i, word_cycle));

      while (reset_index < reset_count && int'(resets[reset_index][63:32]) < word_cycle) begin
        if (epoch_total >= EPOCH_MAX)
          fail("too many resets for the bench");
        epoch_first_line[epoch_total] = line_total;
        epoch_total++;
        open = 0;
        words = 0;
        drop_from = resets[reset_index][63:32] + 1;
        drop_to = int'(resets[reset_index][63:32]) + int'(resets[reset_index][23:0]);
        reset_index++;
      end
      if (i == stim_count)
        break;
      if (word_cycle >= drop_from && word_cycle <= drop_to)
        continue;

      flags = int'(stim[i][87:80]);
      if (flags[0]) begin
        if (open) begin
          line_end_cycle[line_total] = word_cycle;
          line_total++;
          framing_cycle[framing_total] = word_cycle;
          framing_epoch[framing_total] = epoch_total - 1;
          framing_total++;
        end
        start_cycle[start_total] = word_cycle;
        start_epoch[start_total] = epoch_total - 1;
        start_total++;
        open = 1;
        words = 1;
      end else if (!open) begin
        framing_cycle[framing_total] = word_cycle;
        framing_epoch[framing_total] = epoch_total - 1;
        framing_total++;
      end else begin
        words++;
      end
      if (open && words == LINE_WORDS) begin
        line_end_cycle[line_total] = word_cycle;
        line_total++;
        open = 0;
        words = 0;
      end
      if (line_total >= LINE_MAX || start_total >= EVENT_MAX || framing_total >= EVENT_MAX)
        fail("case larger than the bench's line arrays");
    end
    epoch_first_line[epoch_total] = line_total;

    for (int i = 0; i < start_total; i++)
      if (start_epoch[i] == epoch_total - 1)
        final_line_count++;
    for (int i = 0; i < framing_total; i++)
      if (framing_epoch[i] == epoch_total - 1)
        final_framing++;

    if (line_total * LINE_WORDS != pix_count)
      fail($sformatf("the framing rules give %0d lines of output, exp_pix_0.hex holds %0d words", line_total,
                     pix_count));
  endtask

  function automatic int events_until(input bit framing, input int epoch, input int until_cycle);
    int count;
    count = 0;
    if (framing) begin
      for (int i = 0; i < framing_total; i++)
        if (framing_epoch[i] == epoch && framing_cycle[i] <= until_cycle)
          count++;
    end else begin
      for (int i = 0; i < start_total; i++)
        if (start_epoch[i] == epoch && start_cycle[i] <= until_cycle)
          count++;
    end
    return count;
  endfunction

  function automatic bit reset_near(input int from_cycle, input int to_cycle);
    for (int i = 0; i < reset_count; i++)
      if (int'(resets[i][63:32]) + int'(resets[i][23:0]) + 8 >= from_cycle && int'(resets[i][63:32]) <= to_cycle)
        return 1;
    return 0;
  endfunction

  // MID-RUN ACCESS PLAN
  // Counter reads after every line check the counts while traffic runs. Every run but the workload also
  // rewrites a filter parameter with its own value just after each line's last word, when the estimator is
  // updating, so the data stay as the model has them while the held write is exercised.
  task automatic plan_access(input int at, input bit write, input logic [7:0] addr, input int check);
    plan_cycle[plan_total] = at;
    plan_write[plan_total] = write;
    plan_addr[plan_total] = addr;
    plan_check[plan_total] = check;
    plan_total++;
  endtask

  task automatic plan_accesses();
    int at;
    plan_total = 0;
    plan_next = 0;
    for (int i = 0; i < line_total && plan_total + 4 < QUEUE_MAX; i++) begin
      at = line_end_cycle[i] + 2;
      if (test_name != "workload" && !reset_near(at - 16, at + PARAMETER_WRITE_LIMIT + 64))
        plan_access(at, 1, SHIFT_Q + 8'(i % 6), CHECK_DEADLINE);
      at = line_end_cycle[i] + 600;
      if (!reset_near(at - 16, at + 200)) begin
        plan_access(at, 0, LINE_COUNT, CHECK_LINE_COUNT);
        plan_access(at, 0, FRAMING_ERRORS, CHECK_FRAMING);
        if (!loss_allowed)
          plan_access(at, 0, OVERRUN_LINES + 8'(i % 2), CHECK_EQUAL);
        else if (known_loss)
          plan_access(at, 0, OVERRUN_LINES, CHECK_OVERRUN);
      end
    end
  endtask

  // CFG PORT
  function automatic int queue_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                      input int check, input logic [31:0] expected);
    int slot;
    if (op_tail - op_head >= QUEUE_MAX)
      return -1;
    slot = op_tail % QUEUE_MAX;
    op_write[slot] = write;
    op_raw[slot] = 0;
    op_addr[slot] = addr;
    op_wdata[slot] = wdata;
    op_check[slot] = check;
    op_expect[slot] = expected;
    op_tail++;
    return op_tail - 1;
  endfunction

  task automatic finish_access(input int ticket, input logic [31:0] value);
    int slot;
    int low;
    int high;
    slot = ticket % QUEUE_MAX;
    op_result[slot] = value;
    if (op_write[slot] && value !== 32'd0)
      fail($sformatf("cfg_rdata is %h with cfg_done of a write to %h, expected 0", value, op_addr[slot]));
    case (op_check[slot])
      CHECK_EQUAL:
        if (value !== op_expect[slot])
          fail($sformatf("cfg read of %h gave %h, expected %h", op_addr[slot], value, op_expect[slot]));
      CHECK_LINE_COUNT, CHECK_FRAMING: begin
        low = events_until(op_check[slot] == CHECK_FRAMING, out_epoch, op_expect[slot] - COUNT_LATENCY);
        high = events_until(op_check[slot] == CHECK_FRAMING, out_epoch, cycle);
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("cfg read of %h during traffic gave %0d, expected %0d to %0d", op_addr[slot], value,
                         low, high));
      end
      // Known losses come from a pixel stall over every line start, in which line start M loses line M-3.
      CHECK_OVERRUN: begin
        low = events_until(0, out_epoch, op_expect[slot] - COUNT_LATENCY) - 3;
        high = events_until(0, out_epoch, cycle) - 3;
        if (int'(value) < (low < 0 ? 0 : low) || int'(value) > (high < 0 ? 0 : high))
          fail($sformatf("OVERRUN_LINES read %0d during the stall, expected %0d to %0d", value, low < 0 ? 0 : low,
                         high < 0 ? 0 : high));
      end
      CHECK_DEADLINE:
        if (cycle - int'(op_expect[slot]) > PARAMETER_WRITE_LIMIT)
          fail($sformatf("parameter write to %h took %0d cycles", op_addr[slot], cycle - int'(op_expect[slot])));
      default: ;
    endcase
  endtask

  task automatic drive_cfg();
    int slot;
    // idle request lines carry random values, mostly the address of a listed register
    cfg_valid = 1'b0;
    cfg_write = 1'(bench_draw());
    cfg_addr = 8'(bench_draw());
    if (bench_draw() > 32'h4000_0000)
      cfg_addr = 8'(bench_draw() % 12);
    cfg_wdata = bench_draw();

    if (cfg_waiting) begin
      if (cfg_done === 1'b1) begin
        if (edge_count - cfg_issue_edge < 2)
          fail($sformatf("cfg_done %0d cycle after cfg_valid", edge_count - cfg_issue_edge));
        finish_access(op_head, cfg_rdata);
        op_head++;
        cfg_waiting = 0;
        cfg_idle_edge = edge_count;
      end else if (edge_count - cfg_issue_edge > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_done for the access to %h", op_addr[op_head % QUEUE_MAX]));
      end
    end else if (edge_count >= x_check_from && cfg_done !== 1'b0) begin
      fail("cfg_done without a request");
    end

    if (!cfg_waiting && op_head != op_tail && edge_count > cfg_idle_edge) begin
      slot = op_head % QUEUE_MAX;
      if (op_raw[slot] || (rst_n && reset_history[3:0] == 4'hF)) begin
        cfg_valid = 1'b1;
        cfg_write = op_write[slot];
        cfg_addr = op_addr[slot];
        cfg_wdata = op_wdata[slot];
        if (op_check[slot] == CHECK_LINE_COUNT || op_check[slot] == CHECK_FRAMING ||
            op_check[slot] == CHECK_DEADLINE || op_check[slot] == CHECK_OVERRUN)
          op_expect[slot] = running ? cycle : 0;
        if (op_raw[slot]) begin
          op_head++;
          cfg_idle_edge = edge_count;
        end else begin
          cfg_waiting = 1;
          cfg_issue_edge = edge_count;
        end
      end
    end
  endtask

  // INPUT STREAM
  task automatic drive_stream();
    in_valid = 1'b0;
    in_data = {bench_draw(), bench_draw()};
    in_line_start = 1'(bench_draw());
    in_subfield_end = 1'(bench_draw());
    if (!running)
      return;
    if (backlog) begin
      drive_backlog_word();
      return;
    end
    if (stim_next < stim_count && int'(stim[stim_next][127:96]) < cycle)
      fail("stim word missed");
    if (stim_next < stim_count && int'(stim[stim_next][127:96]) == cycle) begin
      in_valid = 1'b1;
      in_data = stim[stim_next][63:0];
      in_line_start = stim[stim_next][80];
      in_subfield_end = stim[stim_next][81];
      stim_next++;
    end
  endtask

  // RESETS OF THE CASE
  task automatic drive_reset();
    if (!running)
      return;
    if (reset_next < reset_count && int'(resets[reset_next][63:32]) + 1 == cycle) begin
      reset_active = 1;
      reset_start_cycle = resets[reset_next][63:32];
      release_cycle = cycle + int'(resets[reset_next][23:0]);
      reset_next++;
    end
    if (reset_active && cycle == release_cycle) begin
      reset_active = 0;
      close_epoch();
    end
  endtask

  // Lines that ended well before the reset must have left the design in full; the rest of the epoch's
  // lines may be cut off by the reset. Checking goes on with the first line after the reset.
  task automatic close_epoch();
    for (int i = epoch_first_line[out_epoch]; i < epoch_first_line[out_epoch+1]; i++) begin
      if (pix_mode == 0 && line_end_cycle[i] + PIX_DRAIN <= reset_start_cycle && rx_line <= i)
        fail($sformatf("line %0d ended %0d cycles before the reset, %0d of its words were sent", i,
                       reset_start_cycle - line_end_cycle[i], rx_line == i ? rx_word : 0));
      if (est_mode == 0 && line_end_cycle[i] + EST_DRAIN <= reset_start_cycle && rec_line <= i)
        fail($sformatf("line %0d ended %0d cycles before the reset, %0d of its records were sent", i,
                       reset_start_cycle - line_end_cycle[i], rec_line == i ? rec_index : 0));
    end
    out_epoch++;
    rx_line = epoch_first_line[out_epoch];
    rx_word = 0;
    rx_fill = 0;
    rec_line = epoch_first_line[out_epoch];
    rec_index = 0;
    rec_fill = 0;
    lost_lines = 0;
    dropped_lines = 0;
  endtask

  // READY PATTERNS
  // The random pattern changes its density every 64 cycles: always ready, three quarters, one half, one
  // eighth, or a full stall, so that stalls of every length from one cycle to a few hundred occur.
  function automatic bit ready_level(input int mode, input int start, input int length, inout logic [31:0] state,
                                     inout int density);
    if (!running)
      return 1'b1;
    case (mode)
      1: begin
        state = next_random(state);
        if (cycle % 64 == 0)
          density = int'(state[31:29]);
        case (density)
          0, 1: return 1'b1;
          2, 3: return state[3:2] != 2'b00;
          4, 5: return state[2];
          6: return state[4:2] == 3'b000;
          default: return 1'b0;
        endcase
      end
      2: return !(cycle >= start && cycle < start + length);
      default: return 1'b1;
    endcase
  endfunction

  // PIXEL OUTPUT
  task automatic take_pixel();
    logic [71:0] expected;
    if (!running)
      fail("pixel word before any input");
    if (rx_line >= epoch_first_line[out_epoch+1])
      fail($sformatf("pixel word beyond the %0d expected lines", epoch_first_line[out_epoch+1]));
    expected = exp_pix[rx_line * LINE_WORDS + rx_word];
    if (rx_word == 0)
      rx_first_cycle = cycle;

    if (pix_line_end !== expected[64])
      fail($sformatf("line %0d word %0d: pix_line_end %b, expected %b", rx_line, rx_word, pix_line_end,
                     expected[64]));
    if (!counts_only) begin
      if (pix_line_first !== expected[65])
        fail($sformatf("line %0d word %0d: pix_line_first %b, expected %b", rx_line, rx_word, pix_line_first,
                       expected[65]));
      if (!rx_fill && pix_data !== expected[63:0]) begin
        if (loss_allowed && pix_data === 64'd0 && (!known_loss || expected[66]))
          rx_fill = 1;
        else
          fail($sformatf("line %0d word %0d: pix_data %h, expected %h", rx_line, rx_word, pix_data,
                         expected[63:0]));
      end
      if (rx_fill && pix_data !== 64'd0)
        fail($sformatf("line %0d word %0d: pix_data %h after fill words began, expected 0", rx_line, rx_word,
                       pix_data));
    end

    rx_word++;
    if (rx_word == LINE_WORDS) begin
      if (cycle - rx_first_cycle > line_cycles_max)
        line_cycles_max = cycle - rx_first_cycle;
      if (rx_fill)
        lost_lines++;
      rx_line++;
      rx_word = 0;
      rx_fill = 0;
    end
  endtask

  // ESTIMATE OUTPUT
  task automatic take_record();
    logic [31:0] expected;
    if (!running)
      fail("estimate record before any input");
    if (rec_line >= epoch_first_line[out_epoch+1])
      fail($sformatf("estimate record beyond the %0d expected lines", epoch_first_line[out_epoch+1]));
    expected = exp_est[rec_line * LINE_RECORDS + rec_index][31:0];
    if (est_data !== expected) begin
      if (loss_allowed && !known_loss && est_data === FILL_RECORD && (rec_index == 0 || rec_fill))
        rec_fill = 1;
      else
        fail($sformatf("line %0d record %0d: est_data %h, expected %h", rec_line, rec_index, est_data, expected));
    end else if (rec_fill) begin
      fail($sformatf("line %0d record %0d: est_data %h, expected a fill record", rec_line, rec_index, est_data));
    end

    rec_index++;
    if (rec_index == LINE_RECORDS) begin
      if (cycle - line_end_cycle[rec_line] > update_cycles_max)
        update_cycles_max = cycle - line_end_cycle[rec_line];
      if (rec_fill)
        dropped_lines++;
      rec_line++;
      rec_index = 0;
      rec_fill = 0;
    end
  endtask

  // OUTPUT MONITORS
  task automatic watch_outputs();
    bit resetting;
    resetting = !rst_n || reset_history[3:0] != 4'hF;

    if (edge_count >= x_check_from) begin
      if ($isunknown({pix_valid, est_valid, cfg_done}))
        fail("unknown value on pix_valid, est_valid or cfg_done");
      if (pix_valid && $isunknown({pix_line_end, pix_line_first}))
        fail("unknown value on pix_line_end or pix_line_first");
    end
    if (reset_history[2:1] == 2'b00 && (pix_valid || est_valid || cfg_done))
      fail("pix_valid, est_valid or cfg_done high in reset");

    if (pix_hold && !resetting && (!pix_valid || {pix_line_first, pix_line_end, pix_data} !== pix_held))
      fail("pixel word changed or withdrawn while pix_ready was low");
    if (est_hold && !resetting && (!est_valid || est_data !== est_held))
      fail("estimate record changed or withdrawn while est_ready was low");

    if (edge_count < x_check_from)
      return;
    pix_hold = pix_valid && !pix_ready;
    pix_held = {pix_line_first, pix_line_end, pix_data};
    est_hold = est_valid && !est_ready;
    est_held = est_data;

    if (pix_valid && pix_ready && backlog)
      take_backlog_pixel();
    else if (pix_valid && pix_ready)
      take_pixel();
    if (est_valid && est_ready && backlog)
      take_backlog_record();
    else if (est_valid && est_ready)
      take_record();
  endtask

  // ONE CYCLE
  // Inputs are driven and outputs read at the falling edge, for the rising edge that follows.
  // The bench's own code waits for rising edges only, so that it never runs in the same step as this.
  always @(negedge clk) begin
    edge_count++;
    reset_history = {reset_history[6:0], rst_n};
    if (running)
      cycle = edge_count - cycle_zero;
    drive_reset();
    rst_n = !(bench_reset || reset_active);
    if (running && cycle > total_cycles + 20000)
      fail($sformatf("watchdog: %0d of %0d lines and %0d of %0d record lines received", rx_line, line_total,
                     rec_line, line_total));
    drive_stream();
    pix_ready = ready_level(pix_mode, pix_start, pix_length, pix_random, pix_density);
    est_ready = ready_level(est_mode, est_start, est_length, est_random, est_density);
    watch_outputs();
    drive_cfg();
  end

  // CLOCK
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  task automatic step();
    @(posedge clk);
  endtask

  task automatic steps(input int count);
    for (int i = 0; i < count; i++)
      step();
  endtask

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int check,
                        input logic [31:0] expected, output logic [31:0] rdata);
    int ticket;
    ticket = queue_access(write, addr, wdata, check, expected);
    if (ticket < 0)
      fail("cfg queue full");
    while (op_head <= ticket)
      step();
    rdata = op_result[ticket % QUEUE_MAX];
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, CHECK_NONE, 0, unused);
    shadow_write(addr, data);
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] unused;
    access(0, addr, 0, CHECK_EQUAL, expected, unused);
  endtask

  task automatic check_shadow();
    for (int a = 0; a <= 16; a++)
      if (!counter_register(8'(a)))
        check_register(8'(a), shadow[a]);
  endtask

  // REGISTER MAP
  // Unlisted partition addresses are taken to read as 0 and ignore writes, as the top registers do.
  task automatic register_map();
    logic [31:0] value;
    check_shadow();
    for (int a = 8; a <= 11; a++)
      check_register(8'(a), 0);
    check_register(8'hFF, 0);
    if (test_name != "registers")
      return;

    // widths, read-only and unlisted addresses
    for (int a = 0; a < 16; a++)
      write_register(8'(a), 32'hFFFF_FFFF);
    write_register(8'h80, 32'hFFFF_FFFF);
    write_register(8'hFF, 32'h5A5A_5A5A);
    check_shadow();
    check_register(8'h80, 0);
    check_register(8'hFF, 0);
    for (int a = 8; a <= 11; a++)
      check_register(8'(a), 0);
    for (int a = int'(SHIFT_Q); a <= int'(GAIN_P0); a++) begin
      value = bench_draw();
      write_register(8'(a), value);
    end
    check_shadow();

    // a cfg_ request at the last edge of a reset is ignored
    bench_reset = 1;
    steps(3);
    begin
      int slot;
      slot = op_tail % QUEUE_MAX;
      op_write[slot] = 1;
      op_raw[slot] = 1;
      op_addr[slot] = SHIFT_Q;
      op_wdata[slot] = 32'h0000_1234;
      op_check[slot] = CHECK_NONE;
      op_tail++;
    end
    steps(1);
    bench_reset = 0;
    steps(5);
    shadow_reset();
    check_shadow();
  endtask

  // BACKLOG RUN
  // Line starts 16 words apart cut every line while both readies are low, until 65,545 lines have started and
  // the 65,544 cut lines are owed at both ports. OVERRUN_LINES is read as it reaches its saturation value. Once the
  // readies rise the owed lines must keep coming in line order, each as 512 fill words with its own first flag and
  // eight records. Sending all of them takes more than 33 million cycles, so the run checks the lines that come out
  // in the first BACKLOG_WINDOW cycles, the oldest of the 65,544, and not the rest. It must see at least one line
  // per nominal line period at each port.
  task automatic drive_backlog_word();
    int word;
    if (cycle < BACKLOG_FIRST || (cycle - BACKLOG_FIRST) % 8 != 0)
      return;
    word = (cycle - BACKLOG_FIRST) / 8;
    if (word >= BACKLOG_STARTS * BACKLOG_LINE_WORDS)
      return;
    // in_subfield_end stays random, since no line reaches a 512th word
    in_valid = 1'b1;
    in_data = {32'(word) * 32'h9E37_79B9, ~32'(word)};
    in_line_start = word % BACKLOG_LINE_WORDS == 0;
  endtask

  task automatic take_backlog_pixel();
    if (pix_data !== 64'd0 || pix_line_end !== (rx_word == LINE_WORDS - 1) || pix_line_first !== (rx_line == 0))
      fail($sformatf("line %0d word %0d: pix_data %h, pix_line_end %b, pix_line_first %b, expected fill, %b, %b",
                     rx_line, rx_word, pix_data, pix_line_end, pix_line_first, rx_word == LINE_WORDS - 1, rx_line == 0));
    rx_word++;
    if (rx_word == LINE_WORDS) begin
      rx_line++;
      rx_word = 0;
    end
  endtask

  // Line 0 starts a sub-field and loads S = 0 and G = 2^22, and a cut line measures nothing and keeps them. Lines 0
  // to 2 find room in the queue, and every later line is dropped.
  function automatic logic [31:0] backlog_record(input int line);
    if (line == 0)
      return 32'h3400_0000;
    if (line < 3)
      return 32'h1400_0000;
    return FILL_RECORD;
  endfunction

  task automatic take_backlog_record();
    if (est_data !== backlog_record(rec_line))
      fail($sformatf("line %0d record %0d: est_data %h, expected %h", rec_line, rec_index, est_data,
                     backlog_record(rec_line)));
    rec_index++;
    if (rec_index == LINE_RECORDS) begin
      rec_line++;
      rec_index = 0;
    end
  endtask

  task automatic backlog_run();
    int overrun_reads [7] = '{3, 4, 65535, 65536, 65537, 65538, 65539};
    int start_at;
    int expected;
    int ticket;
    int rise;

    rise = BACKLOG_FIRST + (BACKLOG_STARTS - 1) * BACKLOG_SPACING + BACKLOG_RISE;
    pix_mode = 2;
    pix_start = 0;
    pix_length = rise;
    est_mode = 2;
    est_start = 0;
    est_length = rise;
    total_cycles = rise + BACKLOG_WINDOW;
    cycle_zero = edge_count + 1;
    running = 1;

    // Start K loses lines 0 to K-4. Each read follows the count's latency and ends before the next start.
    foreach (overrun_reads[i]) begin
      start_at = BACKLOG_FIRST + (overrun_reads[i] - 1) * BACKLOG_SPACING;
      expected = overrun_reads[i] - 3 > 65535 ? 65535 : overrun_reads[i] - 3;
      while (cycle < start_at + COUNT_LATENCY)
        step();
      ticket = queue_access(0, OVERRUN_LINES, 0, CHECK_EQUAL, expected);
      while (op_head <= ticket)
        step();
      if (cycle >= start_at + BACKLOG_SPACING)
        fail($sformatf("the read of OVERRUN_LINES after start %0d ended after the next start", overrun_reads[i]));
    end

    while (cycle < total_cycles)
      step();
    $display("backlog: %0d pixel lines and %0d record lines of %0d came out in %0d cycles, at least %0d expected",
             rx_line, rec_line, BACKLOG_STARTS - 1, BACKLOG_WINDOW, BACKLOG_MIN_LINES);
    if (rx_line < BACKLOG_MIN_LINES || rec_line < BACKLOG_MIN_LINES)
      fail($sformatf("%0d pixel lines and %0d record lines after the readies rose, expected at least %0d each",
                     rx_line, rec_line, BACKLOG_MIN_LINES));

    // saturated counters, and the line count modulo 2^16
    check_register(FRAMING_ERRORS, 65535);
    check_register(OVERRUN_LINES, 65535);
    check_register(DROPPED_LINES, 65535);
    check_register(LINE_COUNT, BACKLOG_STARTS % 65536);
  endtask

  // COUNTERS AT THE END
  task automatic check_counters();
    logic [31:0] framing;
    logic [31:0] overrun;
    logic [31:0] dropped;
    logic [31:0] lines;
    logic [31:0] unused;

    access(0, FRAMING_ERRORS, 0, CHECK_NONE, 0, framing);
    access(0, OVERRUN_LINES, 0, CHECK_NONE, 0, overrun);
    access(0, DROPPED_LINES, 0, CHECK_NONE, 0, dropped);
    access(0, LINE_COUNT, 0, CHECK_NONE, 0, lines);
    $display("counters: FRAMING_ERRORS %0d OVERRUN_LINES %0d DROPPED_LINES %0d LINE_COUNT %0d", framing, overrun,
             dropped, lines);

    if (framing != final_framing)
      fail($sformatf("FRAMING_ERRORS %0d, expected %0d", framing, final_framing));
    if (lines != (final_line_count & 32'hFFFF))
      fail($sformatf("LINE_COUNT %0d, expected %0d", lines, final_line_count));
    if (!loss_allowed && overrun != 0)
      fail($sformatf("OVERRUN_LINES %0d in a case that must lose nothing", overrun));
    if (!loss_allowed && dropped != 0)
      fail($sformatf("DROPPED_LINES %0d in a case that must lose nothing", dropped));
    if (loss_allowed && (int'(overrun) < lost_lines || int'(overrun) > line_total))
      fail($sformatf("OVERRUN_LINES %0d, but %0d lines ended in fill words", overrun, lost_lines));
    if (loss_allowed && int'(dropped) != dropped_lines)
      fail($sformatf("DROPPED_LINES %0d, but %0d lines came as fill records", dropped, dropped_lines));

    for (int i = 0; i < COUNTER_MAX && exp_counters[i] !== {49{1'b1}}; i++) begin
      access(0, exp_counters[i][39:32], 0, CHECK_NONE, 0, unused);
      if (unused !== exp_counters[i][31:0])
        fail($sformatf("register %h reads %0d, the model expects %0d", exp_counters[i][39:32], unused,
                       exp_counters[i][31:0]));
    end

    // a write clears a counter, and LINE_COUNT is read only
    for (int a = int'(FRAMING_ERRORS); a <= int'(DROPPED_LINES); a++) begin
      write_register(8'(a), bench_draw());
      check_register(8'(a), 0);
    end
    write_register(LINE_COUNT, 0);
    check_register(LINE_COUNT, lines);
  endtask

  task automatic finish_run();
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d failures", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    logic [31:0] unused;

    rst_n = 1'b0;
    bench_reset = 1;
    in_valid = 1'b0;
    in_data = 64'd0;
    in_line_start = 1'b0;
    in_subfield_end = 1'b0;
    pix_ready = 1'b1;
    est_ready = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    scan_enable = 1'b0;
    scan_in = 8'd0;
    edge_count = 0;
    cycle_zero = 0;
    cycle = 0;
    running = 0;
    stim_next = 0;
    reset_next = 0;
    release_cycle = 0;
    reset_start_cycle = 0;
    reset_active = 0;
    reset_history = 8'hFF;
    out_epoch = 0;
    rx_line = 0;
    rx_word = 0;
    rx_fill = 0;
    rx_first_cycle = 0;
    rec_line = 0;
    rec_index = 0;
    rec_fill = 0;
    lost_lines = 0;
    dropped_lines = 0;
    line_cycles_max = 0;
    update_cycles_max = 0;
    pix_hold = 0;
    pix_held = 66'd0;
    est_hold = 0;
    est_held = 32'd0;
    op_head = 0;
    op_tail = 0;
    cfg_waiting = 0;
    cfg_issue_edge = 0;
    cfg_idle_edge = 0;
    bench_random = 32'h1234_5678;
    error_count = 0;
    error_limit = 1;
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 1;
    x_check_from = 32'h7FFF_FFFF;

    shadow_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    backlog = test_name == "backlog";
    if (!backlog) begin
      if (!$value$plusargs("cases=%s", case_dir))
        case_dir = "tests/cases";
      case_dir = {case_dir, "/group_", test_name};
      load_case();
      if (error_count == 0)
        expect_lines();
      if (error_count > 0) begin
        finish_run();
        #1;
      end
      plan_accesses();
    end

    // initial reset, register map, configuration
    steps(8);
    bench_reset = 0;
    steps(5);
    x_check_from = edge_count + 1;
    register_map();
    for (int i = 0; i < cfg_count; i++)
      write_register(cfg_list[i][39:32], cfg_list[i][31:0]);
    check_shadow();

    if (backlog) begin
      backlog_run();
      finish_run();
      #1;
    end

    // traffic
    cycle_zero = edge_count + 1;
    running = 1;
    while (!(cycle >= total_cycles && reset_next >= reset_count && !reset_active && rx_line == line_total &&
             rec_line == line_total)) begin
      if (plan_next < plan_total && cycle >= plan_cycle[plan_next]) begin
        if (plan_write[plan_next])
          void'(queue_access(1, plan_addr[plan_next], shadow[plan_addr[plan_next]], plan_check[plan_next], 0));
        else
          void'(queue_access(0, plan_addr[plan_next], 0, plan_check[plan_next], 0));
        plan_next++;
      end else begin
        step();
      end
    end
    steps(64);
    check_shadow();
    check_counters();

    if (test_name == "workload") begin
      $display("FIGURE line_cycles %0d", line_cycles_max);
      $display("FIGURE update_cycles %0d", update_cycles_max);
    end
    $display("%0d lines, %0d records, %0d cycles", line_total, line_total * LINE_RECORDS, cycle);
    finish_run();
  end

endmodule
