// Decision unit testbench

`timescale 1ns/1ps

module decision_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_valid;
  logic [6:0]  window_count;
  logic [39:0] wb_power_sum;
  logic [23:0] wb_clip_count;
  logic [39:0] ch0_power_sum;
  logic [39:0] ch1_power_sum;
  logic [39:0] ch2_power_sum;
  logic        hist_scan_done;
  logic [7:0]  hist_peak_bin;
  logic [15:0] hist_clip_count;
  logic        search_read;
  logic [8:0]  search_addr;
  logic [31:0] search_data;
  logic        search_data_valid;
  logic        cfg_run;
  logic [23:0] cfg_dwell_length;
  logic [2:0]  cfg_frames;
  logic [15:0] cfg_settle;
  logic [5:0]  cfg_gain_init;
  logic [5:0]  cfg_gain_min;
  logic [5:0]  cfg_gain_max;
  logic [5:0]  cfg_slow_up;
  logic [5:0]  cfg_slow_down;
  logic [5:0]  cfg_fa_step;
  logic [23:0] cfg_target_low;
  logic [23:0] cfg_target_high;
  logic [6:0]  cfg_fa_threshold;
  logic [31:0] cfg_notch_threshold;
  logic        sweep_busy;
  logic        bist_busy;
  logic        bist_allowed;
  logic [4:0]  fifo_free;
  logic        push;
  logic [63:0] push_data;
  logic        measure;
  logic        start_pulse;
  logic        freeze;
  logic        window_clear;
  logic        scan_start;
  logic        cap_valid;
  logic [8:0]  cap_index;
  logic        cap_buffer;
  logic        cap_first_frame;
  logic        status_running;
  logic        status_floor;
  logic [15:0] dwell_index;
  logic [5:0]  gain_register;
  logic [15:0] report_drops;
  logic [5:0]  gain_code;
  logic        gain_strobe;
  logic [11:0] notch0_word;
  logic [11:0] notch1_word;
  logic [11:0] notch2_word;
  logic [11:0] notch3_word;
  logic [3:0]  notch_enable;

  agc_decision dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .bus_valid           (bus_valid),
    .window_count        (window_count),
    .wb_power_sum        (wb_power_sum),
    .wb_clip_count       (wb_clip_count),
    .ch0_power_sum       (ch0_power_sum),
    .ch1_power_sum       (ch1_power_sum),
    .ch2_power_sum       (ch2_power_sum),
    .hist_scan_done      (hist_scan_done),
    .hist_peak_bin       (hist_peak_bin),
    .hist_clip_count     (hist_clip_count),
    .search_read         (search_read),
    .search_addr         (search_addr),
    .search_data         (search_data),
    .search_data_valid   (search_data_valid),
    .cfg_run             (cfg_run),
    .cfg_dwell_length    (cfg_dwell_length),
    .cfg_frames          (cfg_frames),
    .cfg_settle          (cfg_settle),
    .cfg_gain_init       (cfg_gain_init),
    .cfg_gain_min        (cfg_gain_min),
    .cfg_gain_max        (cfg_gain_max),
    .cfg_slow_up         (cfg_slow_up),
    .cfg_slow_down       (cfg_slow_down),
    .cfg_fa_step         (cfg_fa_step),
    .cfg_target_low      (cfg_target_low),
    .cfg_target_high     (cfg_target_high),
    .cfg_fa_threshold    (cfg_fa_threshold),
    .cfg_notch_threshold (cfg_notch_threshold),
    .sweep_busy          (sweep_busy),
    .bist_busy           (bist_busy),
    .bist_allowed        (bist_allowed),
    .fifo_free           (fifo_free),
    .push                (push),
    .push_data           (push_data),
    .measure             (measure),
    .start_pulse         (start_pulse),
    .freeze              (freeze),
    .window_clear        (window_clear),
    .scan_start          (scan_start),
    .cap_valid           (cap_valid),
    .cap_index           (cap_index),
    .cap_buffer          (cap_buffer),
    .cap_first_frame     (cap_first_frame),
    .status_running      (status_running),
    .status_floor        (status_floor),
    .dwell_index         (dwell_index),
    .gain_register       (gain_register),
    .report_drops        (report_drops),
    .gain_code           (gain_code),
    .gain_strobe         (gain_strobe),
    .notch0_word         (notch0_word),
    .notch1_word         (notch1_word),
    .notch2_word         (notch2_word),
    .notch3_word         (notch3_word),
    .notch_enable        (notch_enable)
  );

  always #4 clk = ~clk;

  // Expected timeline from the dwell rules
  // Dwell 0: DWELL_LENGTH 4000, N = 2, SETTLE 10, no gaps. A fast-attack step
  // at measured sample 3000 (frame 1, sample 100) restarts frame 1 at sample
  // 3001, so the dwell ends at sample max(4000, 3001 + 3412) - 1 = 6412.
  localparam int D0 = 301;              // sweep ends in cycle 300
  localparam int X0 = D0 + 11 + 3000;   // first measured cycle is D0 + 11
  localparam int E0 = D0 + 21 + 6412;   // sample k at D0 + 21 + k after the freeze
  // A step in the last end-processing cycle must reach the report header, and
  // the start step then applies min(24, 20).
  localparam int L0 = E0 + 639;
  // Dwell 1: DWELL_LENGTH 1000, N = 1, SETTLE 0, a 50-cycle gap after sample
  // 99, a step at sample 1000 and one during end processing.
  localparam int D1 = E0 + 640;
  localparam int GAP1 = D1 + 102;       // sample 100 waits 50 cycles
  localparam int Y1 = D1 + 52 + 1000;
  localparam int E1 = D1 + 53 + 3411;   // end at sample 0 + 3412 - 1
  localparam int Z1 = E1 + 100;
  // Dwell 2: FRAMES 6 acts as 4, N = 16, DWELL_LENGTH 0, SETTLE 5, GAIN_MIN
  // 8, FA_STEP 2. A step on the first sample of frame 1 restarts it at
  // sample 2901, a step on the next sample restarts it again at 2903, so
  // frame k >= 1 starts at 3 + 2900 * k. A step on the last sample of frame 3
  // (9214) keeps the frame, and a later one hits GAIN_MIN.
  localparam int D2 = E1 + 640;
  localparam int A2 = D2 + 6 + 2900;
  localparam int B2 = A2 + 7;           // sample 2902, second of the restart
  localparam int W2 = D2 + 16 + 9214;   // sample k at D2 + 16 + k after B2
  localparam int E2 = D2 + 21 + 46914;  // end at 3 + 15 * 2900 + 3412 - 1
  localparam int Q2 = E2 + 640;         // RUN is 0, report queued, stop
  localparam int D3 = Q2 + 61;          // RUN is set again in D3 - 1
  localparam int LAST = D3 + 100;
  // FA_STEP 0 dwells after a reset: GAIN_INIT 40, GAIN_MIN 0, SETTLE 4, N = 1,
  // DWELL_LENGTH 0, and the fast-attack threshold of 1 reached every 200
  // cycles. Fast attack makes no step, so a dwell takes 4 + 3412 cycles and
  // 640 of end processing. RUN falls 30,000 cycles after it rose, during
  // dwell 7, which still ends and queues its report.
  // The first of these dwells has its only blocker on bin 0, equal to bin 1
  // and one above bin 511, and a mean power of 341200 / 3412 = 100 with the
  // peak in bin 255, so CREST = 16 * 2048 * 2048 / 100 = 671088 saturates.
  localparam int R4 = LAST + 10;        // reset in cycles R4 to R4 + 2
  localparam int D4 = R4 + 11;          // RUN rises in D4 - 1
  localparam int P4 = 4 + 3412 + 640;   // start to start
  localparam int STOP4 = D4 - 1 + 30000;
  localparam int DWELLS4 = 8;
  localparam int Q4 = D4 + DWELLS4 * P4; // last report queued, sequencer stops
  localparam int LAST4 = Q4 + 100;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input longint got, input longint want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 40)
        $display("FAIL cycle %0d: %s = %0d (0x%0h), expected %0d (0x%0h)", cycle, what, got, got, want, want);
    end
  endtask

  // Expected freeze windows and dwells
  function automatic bit in_range(input int value, input int first, input int last);
    return value >= first && value <= last;
  endfunction

  function automatic bit freeze_expected(input int c);
    return in_range(c, D0 + 1, D0 + 10) || in_range(c, X0 + 1, X0 + 10) || c == L0 + 1
        || in_range(c, D1 + 1, D1 + 1) || in_range(c, Y1 + 1, Y1 + 1) || in_range(c, Z1 + 1, Z1 + 1)
        || in_range(c, D2 + 1, D2 + 5) || in_range(c, A2 + 1, A2 + 5) || in_range(c, B2 + 1, B2 + 5)
        || in_range(c, W2 + 1, W2 + 5)
        || in_range(c, D3 + 1, D3 + 5);
  endfunction

  function automatic bit dwell_expected(input int c);
    return in_range(c, D0 + 1, E0) || in_range(c, D1 + 1, E1) || in_range(c, D2 + 1, E2) || c > D3;
  endfunction

  // Dwell whose sums the units hold in a cycle
  function automatic int dwell_of(input int c);
    return (c > D3) ? 3 : (c > D2) ? 2 : (c > D1) ? 1 : 0;
  endfunction

  // Stimulus per cycle
  int          scan_number;
  int          scan_done_at;
  logic [31:0] bin_memory [512];
  logic        read_pipe [4];
  logic [8:0]  addr_pipe [4];

  function automatic logic [31:0] bin_sum(input int scan, input int bin);
    case (scan)
      0: begin
        // FRAMES 1, averaged power is sum >> 1
        case (bin)
          100: return 2 * 10000000 + 1;
          101: return 2 * 9999999;
          50, 51: return 2 * 900000;
          300, 511: return 2 * 800000 + 1;
          1: return 2 * 750000;
          5: return 2 * 700000;
          450: return 2 * 600000 + 1;
          default: return 200;
        endcase
      end
      1: return (bin == 7) ? 700000 : 1000;
      3: begin
        case (bin)
          0, 1: return 5000000;
          511: return 4999999;
          default: return 0;
        endcase
      end
      default: return (bin == 256) ? 16 * 700000 : 0;
    endcase
  endfunction

  // Count cycles at the rising edge, check at the falling edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive the inputs of the cycle that this edge begins
  always @(posedge clk) begin
    int c;
    c = cycle + 1;
    rst_n <= (c >= 3) && !in_range(c, R4, R4 + 2);
    sweep_busy <= (c < 300);
    bist_busy <= 1'b0;
    cfg_run <= (c >= 10 && c < 11600) || in_range(c, D3 - 1, R4 - 1) || in_range(c, D4 - 1, STOP4 - 1);
    bus_valid <= !in_range(c, GAP1, GAP1 + 49);
    fifo_free <= (c == D2 - 1) ? 5'd7 : 5'd16;

    // Configuration as written during the previous dwell
    cfg_gain_init <= 6'd32;
    cfg_gain_min <= (c < 9000) ? 6'd4 : 6'd8;
    cfg_gain_max <= 6'd60;
    cfg_slow_up <= 6'd1;
    cfg_slow_down <= 6'd2;
    cfg_target_low <= 24'h010000;
    cfg_target_high <= 24'h040000;
    cfg_fa_threshold <= 7'd4;
    cfg_notch_threshold <= 32'd600000;
    if (c < 5000) begin
      cfg_dwell_length <= 24'd4000;
      cfg_frames <= 3'd1;
      cfg_settle <= 16'd10;
      cfg_fa_step <= 6'd6;
    end else if (c < 9000) begin
      cfg_dwell_length <= 24'd1000;
      cfg_frames <= 3'd0;
      cfg_settle <= 16'd0;
      cfg_fa_step <= 6'd3;
    end else begin
      cfg_dwell_length <= 24'd0;
      cfg_frames <= 3'd6;
      cfg_settle <= 16'd5;
      cfg_fa_step <= 6'd2;
    end

    // Configuration of the FA_STEP 0 dwells
    if (c >= R4) begin
      cfg_dwell_length <= 24'd0;
      cfg_frames <= 3'd0;
      cfg_settle <= 16'd4;
      cfg_gain_init <= 6'd40;
      cfg_gain_min <= 6'd0;
      cfg_gain_max <= 6'd63;
      cfg_slow_up <= 6'd1;
      cfg_slow_down <= 6'd1;
      cfg_fa_step <= 6'd0;
      cfg_fa_threshold <= 7'd1;
    end

    // Scripted window counts, some of them in cycles that must drop them
    // The wideband unit empties its window one cycle after a fast-attack
    // step, so X0 + 1 still shows the count that caused the step.
    case (c)
      X0, X0 + 1, X0 + 4, L0, Y1, Z1, A2, B2, W2, W2 + 3, W2 + 20, D2, Q2, Q2 + 10: window_count <= 7'd4;
      default: window_count <= (c > R4 && (c - R4) % 200 == 0) ? 7'd1 : 7'd0;
    endcase

    // Measurement sums, cleared by the start step as the units do, with sums of
    // their own for the first FA_STEP 0 dwell
    case ((c > D4 && c <= D4 + P4) ? 4 : dwell_of(c))
      0: begin
        wb_power_sum <= 40'd1923912345;
        wb_clip_count <= 24'd77;
        ch0_power_sum <= 40'h1122334455;
        ch1_power_sum <= 40'h66778899AA;
        ch2_power_sum <= 40'hBBCCDDEEFF;
      end
      1: begin
        wb_power_sum <= 40'd3412000;
        wb_clip_count <= 24'd5;
        ch0_power_sum <= 40'd1;
        ch1_power_sum <= 40'd2;
        ch2_power_sum <= 40'd3;
      end
      2: begin
        wb_power_sum <= 40'd0;
        wb_clip_count <= 24'd9;
        ch0_power_sum <= 40'h0A;
        ch1_power_sum <= 40'h0B;
        ch2_power_sum <= 40'h0C;
      end
      4: begin
        wb_power_sum <= 40'd341200;
        wb_clip_count <= 24'd0;
        ch0_power_sum <= 40'd0;
        ch1_power_sum <= 40'd0;
        ch2_power_sum <= 40'd0;
      end
      default: begin
        wb_power_sum <= 40'd0;
        wb_clip_count <= 24'd0;
        ch0_power_sum <= 40'd0;
        ch1_power_sum <= 40'd0;
        ch2_power_sum <= 40'd0;
      end
    endcase
  end

  // Answer the histogram scan 260 cycles later
  initial begin
    scan_number = 0;
    scan_done_at = -1;
    hist_scan_done = 1'b0;
    hist_peak_bin = 8'd0;
    hist_clip_count = 16'd0;
  end

  always @(posedge clk) begin
    hist_scan_done <= (cycle + 1 == scan_done_at);
    if (cycle + 1 == scan_done_at) begin
      case (scan_number)
        1: begin
          hist_peak_bin <= 8'd99;
          hist_clip_count <= 16'h1234;
        end
        2: begin
          hist_peak_bin <= 8'd9;
          hist_clip_count <= 16'h0011;
        end
        4: begin
          hist_peak_bin <= 8'd255;
          hist_clip_count <= 16'h0042;
        end
        default: begin
          hist_peak_bin <= 8'd0;
          hist_clip_count <= 16'h0042;
        end
      endcase
    end
    if (scan_start) begin
      scan_done_at <= cycle + 260;
      scan_number <= scan_number + 1;
      for (int bin = 0; bin < 512; bin++)
        bin_memory[bin] <= bin_sum(scan_number, bin);
    end
  end

  // Answer search reads four cycles later, as the averager does
  initial begin
    for (int stage = 0; stage < 4; stage++) begin
      read_pipe[stage] = 1'b0;
      addr_pipe[stage] = '0;
    end
    search_data_valid = 1'b0;
    search_data = '0;
  end

  always @(posedge clk) begin
    read_pipe[0] <= search_read;
    addr_pipe[0] <= search_addr;
    for (int stage = 1; stage < 4; stage++) begin
      read_pipe[stage] <= read_pipe[stage - 1];
      addr_pipe[stage] <= addr_pipe[stage - 1];
    end
    search_data_valid <= read_pipe[2];
    search_data <= read_pipe[2] ? bin_memory[addr_pipe[2]] : 32'hDEADBEEF;
  end

  // Check every cycle
  int          strobes;
  int          pushes;
  int          frame_starts;
  int          captured [4];
  int          last_index;
  int          search_reads;
  logic [63:0] report_words [16];

  typedef struct {int at; int code;} strobe_t;
  typedef struct {int at; int buffer; int first;} frame_t;
  strobe_t strobe_list [$];
  frame_t  frame_list [$];

  initial begin
    strobe_list = '{'{D0 + 2, 32}, '{X0 + 2, 26}, '{L0 + 2, 20}, '{D1 + 2, 20}, '{Y1 + 2, 17},
                    '{Z1 + 2, 14}, '{D2 + 2, 14}, '{A2 + 2, 12}, '{B2 + 2, 10}, '{W2 + 2, 8},
                    '{D3 + 2, 32}};
    frame_list = '{'{D0 + 12, 0, 1}, '{D0 + 2912, 1, 0}, '{X0 + 12, 1, 0}, '{D1 + 3, 0, 1}};
    frame_list.push_back('{D2 + 7, 0, 1});
    frame_list.push_back('{A2 + 1, 1, 0});
    frame_list.push_back('{A2 + 7, 1, 0});
    frame_list.push_back('{B2 + 7, 1, 0});
    for (int k = 2; k < 16; k++)
      frame_list.push_back('{D2 + ((k < 4) ? 20 : 25) + 2900 * k, k % 2, 0});
    frame_list.push_back('{D3 + 7, 0, 1});
    strobes = 0;
    pushes = 0;
    frame_starts = 0;
    last_index = 511;
    search_reads = 0;
    for (int dwell = 0; dwell < 4; dwell++)
      captured[dwell] = 0;
  end

  always @(negedge clk) begin
    if (cycle >= 4 && cycle <= LAST) begin
      // Start steps, window clears and scans
      expect_equal("start_pulse", start_pulse, cycle == D0 || cycle == D1 || cycle == D2 || cycle == D3);
      expect_equal("window_clear", window_clear,
                   cycle == D0 || cycle == D1 || cycle == D2 || cycle == D3
                   || cycle == X0 + 1 || cycle == Y1 + 1 || cycle == Z1 + 1
                   || cycle == A2 + 1 || cycle == B2 + 1 || cycle == W2 + 1);
      expect_equal("scan_start", scan_start, cycle == E0 + 1 || cycle == E1 + 1 || cycle == E2 + 1);

      // Freeze and measure
      expect_equal("freeze", freeze, freeze_expected(cycle));
      expect_equal("measure", measure, dwell_expected(cycle) && !freeze_expected(cycle));

      // Gain strobes
      if (gain_strobe) begin
        if (strobes < strobe_list.size()) begin
          expect_equal("strobe cycle", cycle, strobe_list[strobes].at);
          expect_equal("strobe code", gain_code, strobe_list[strobes].code);
        end else begin
          expect_equal("extra strobe", cycle, -1);
        end
        strobes++;
      end

      // Frame capture
      if (cap_valid) begin
        captured[dwell_of(cycle)]++;
        if (cap_index == 0) begin
          if (frame_starts < frame_list.size()) begin
            expect_equal("frame start cycle", cycle, frame_list[frame_starts].at);
            expect_equal("frame buffer", cap_buffer, frame_list[frame_starts].buffer);
            expect_equal("frame first", cap_first_frame, frame_list[frame_starts].first);
          end else begin
            expect_equal("extra frame", cycle, -1);
          end
          frame_starts++;
        end else begin
          expect_equal("capture index", cap_index, last_index + 1);
        end
        last_index = cap_index;
      end

      // Search reads
      if (search_read)
        search_reads++;

      // Reports
      if (push) begin
        if (pushes < 16)
          report_words[pushes] = push_data;
        expect_equal("push cycle", cycle, (pushes < 8) ? D1 + pushes : Q2 + pushes - 8);
        pushes++;
      end

      // Notch outputs change with the start strobes only
      if (cycle == D1 + 1 || cycle == D2 + 1) begin
        expect_equal("notch before strobe", notch0_word, (cycle == D1 + 1) ? 0 : 12'h320);
      end
      if (cycle == D1 + 2) begin
        expect_equal("notch0", notch0_word, 12'h320);
        expect_equal("notch1", notch1_word, 12'h190);
        expect_equal("notch2", notch2_word, 12'h960);
        expect_equal("notch3", notch3_word, 12'hFF8);
        expect_equal("notch_enable", notch_enable, 4'hF);
      end
      if (cycle == D2 + 2 || cycle == Q2 + 50) begin
        expect_equal("notch0 dwell 1", notch0_word, 12'd56);
        expect_equal("notch1 dwell 1", notch1_word, 0);
        expect_equal("notch_enable dwell 1", notch_enable, 4'h1);
      end
      if (cycle == D3 + 2) begin
        expect_equal("notch0 first dwell", notch0_word, 0);
        expect_equal("notch_enable first dwell", notch_enable, 0);
      end

      // Results of dwell 1, which the full FIFO drops
      if (cycle == D2) begin
        expect_equal("mean dwell 1", dut.mean_power, 1000);
        expect_equal("crest dwell 1", dut.crest_factor, 102);
      end

      // Status
      if (cycle == D2 + 1)
        expect_equal("report_drops", report_drops, 1);
      if (cycle == W2 + 21)
        expect_equal("floor status", status_floor, 1);
      if (cycle == Q2)
        expect_equal("running at stop", status_running, 1);
      if (cycle == Q2 + 1) begin
        expect_equal("floor cleared by report", status_floor, 0);
        expect_equal("stopped", status_running, 0);
      end
      if (cycle == Q2 + 50) begin
        expect_equal("gain kept", gain_code, 8);
        expect_equal("dwell index kept", dwell_index, 2);
        expect_equal("bist allowed", bist_allowed, 1);
      end
      if (cycle == D0 + 100)
        expect_equal("bist blocked", bist_allowed, 0);
      if (cycle == D3 + 1)
        expect_equal("first dwell index", dwell_index, 0);
    end

    if (cycle == D0)
      $display("decision_tb: dwell 0 starts in cycle %0d", cycle);
    if (cycle == D1)
      $display("decision_tb: dwell 1 starts in cycle %0d", cycle);
    if (cycle == D2)
      $display("decision_tb: dwell 2 starts in cycle %0d", cycle);
    if (cycle == Q2)
      $display("decision_tb: sequencer stops in cycle %0d", cycle);

    if (cycle == LAST) begin
      $display("decision_tb: checking counts and report words");
      expect_equal("strobes", strobes, strobe_list.size());
      expect_equal("frame starts", frame_starts, frame_list.size());
      expect_equal("captured dwell 0", captured[0], 512 + 101 + 512);
      expect_equal("captured dwell 1", captured[1], 512);
      expect_equal("captured dwell 2", captured[2], 16 * 512 + 3);
      expect_equal("search reads", search_reads, 3 * 514);
      expect_equal("pushes", pushes, 16);

      // Report of dwell 0
      expect_equal("r0 w0", report_words[0], {8'hA5, 16'd0, 6'd32, 5'd2, 1'b0, 8'd0, 3'd4, 1'b0, 16'd2});
      expect_equal("r0 w1", report_words[1], {40'd1923912345, 24'd6413});
      // MEAN 1923912345 / 6413 = 300001, CREST 16 * 800 * 800 / 300001 = 34
      expect_equal("r0 w2", report_words[2], {24'd300001, 16'd34, 8'd99, 16'h1234});
      expect_equal("r0 w3", report_words[3], {24'd77, 40'h1122334455});
      expect_equal("r0 w4", report_words[4], {18'd0, 6'd26, 40'h66778899AA});
      expect_equal("r0 w5", report_words[5], {24'd0, 40'hBBCCDDEEFF});
      expect_equal("r0 w6", report_words[6], {9'd100, 23'h7FFFFF, 9'd50, 23'd900000});
      expect_equal("r0 w7", report_words[7], {9'd300, 23'd800000, 9'd511, 23'd800000});

      // Report of dwell 2, after the dropped report of dwell 1
      expect_equal("r2 w0", report_words[8], {8'hA5, 16'd2, 6'd14, 5'd16, 1'b1, 8'd1, 3'd1, 1'b0, 16'd3});
      expect_equal("r2 w1", report_words[9], {40'd0, 24'd46915});
      expect_equal("r2 w2", report_words[10], {24'd0, 16'hFFFF, 8'd0, 16'h0042});
      expect_equal("r2 w3", report_words[11], {24'd9, 40'h0A});
      expect_equal("r2 w4", report_words[12], {18'd0, 6'd8, 40'h0B});
      expect_equal("r2 w5", report_words[13], {24'd0, 40'h0C});
      expect_equal("r2 w6", report_words[14], {9'd256, 23'd700000, 32'd0});
      expect_equal("r2 w7", report_words[15], 64'd0);
    end
  end

  // Expected phases of the FA_STEP 0 dwells
  function automatic int phase4(input int c);
    return (c - D4) % P4;
  endfunction

  function automatic bit start4(input int c);
    return c >= D4 && c < Q4 && phase4(c) == 0;
  endfunction

  function automatic bit freeze4(input int c);
    return c > D4 && c <= Q4 && in_range(phase4(c), 1, 4);
  endfunction

  function automatic bit measure4(input int c);
    return c > D4 && c <= Q4 && in_range(phase4(c), 5, 4 + 3412);
  endfunction

  function automatic bit push4(input int c);
    return c >= D4 + P4 && c < Q4 + 8 && phase4(c) < 8;
  endfunction

  // Check the FA_STEP 0 dwells every cycle
  int strobes4 = 0;
  int pushes4 = 0;
  int measured4 = 0;

  always @(negedge clk) begin
    if (cycle > R4 + 3 && cycle <= LAST4) begin
      expect_equal("FA_STEP 0 start_pulse", start_pulse, start4(cycle));
      expect_equal("FA_STEP 0 window_clear", window_clear, start4(cycle));
      expect_equal("FA_STEP 0 freeze", freeze, freeze4(cycle));
      expect_equal("FA_STEP 0 measure", measure, measure4(cycle));
      expect_equal("FA_STEP 0 gain_strobe", gain_strobe, start4(cycle - 2));
      expect_equal("FA_STEP 0 push", push, push4(cycle));
      expect_equal("FA_STEP 0 running", status_running, in_range(cycle, D4, Q4));

      // Start codes: GAIN_INIT, then one SLOW_UP a dwell, because the mean power is 0
      if (gain_strobe) begin
        expect_equal("FA_STEP 0 strobe code", gain_code, 40 + strobes4);
        strobes4++;
      end

      // Sample count of each report
      if (push) begin
        if (pushes4 % 8 == 1)
          expect_equal("FA_STEP 0 report samples", push_data[23:0], 3412);
        if (pushes4 == 0)
          expect_equal("first bin blockers found", push_data[19:17], 1);
        if (pushes4 == 2)
          expect_equal("crest saturation report word 2", push_data, {24'd100, 16'hFFFF, 8'd255, 16'h0042});
        if (pushes4 == 6)
          expect_equal("first bin report word 6", push_data, {9'd0, 23'd5000000, 32'd0});
        pushes4++;
      end
      if (measure && bus_valid)
        measured4++;

      // Notches of the first FA_STEP 0 dwell, applied by the second start step
      if (cycle == D4 + P4 + 2) begin
        expect_equal("first bin notch0", notch0_word, 0);
        expect_equal("first bin notch_enable", notch_enable, 4'h1);
      end
    end

    if (cycle == D4)
      $display("decision_tb: FA_STEP 0 dwells start in cycle %0d", cycle);
    if (cycle == STOP4)
      $display("decision_tb: RUN falls in cycle %0d", cycle);
    if (cycle == Q4 + 1 && status_running)
      $display("decision_tb: sequencer still running in cycle %0d", cycle);
    if (cycle == Q4 + 1 && !status_running)
      $display("decision_tb: sequencer stopped in cycle %0d", cycle);

    if (cycle == LAST4) begin
      $display("decision_tb: FA_STEP 0 dwells gave %0d strobes, %0d report words and %0d measured samples",
               strobes4, pushes4, measured4);
      expect_equal("FA_STEP 0 strobes", strobes4, DWELLS4);
      expect_equal("FA_STEP 0 pushes", pushes4, 8 * DWELLS4);
      expect_equal("FA_STEP 0 measured samples", measured4, 3412 * DWELLS4);

      $display("decision_tb: %0d checks, %0d errors", checks, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
