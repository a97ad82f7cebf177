// Gain and notch decision unit

module agc_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        bus_valid,
  input  logic [6:0]  window_count,
  input  logic [39:0] wb_power_sum,
  input  logic [23:0] wb_clip_count,
  input  logic [39:0] ch0_power_sum,
  input  logic [39:0] ch1_power_sum,
  input  logic [39:0] ch2_power_sum,
  input  logic        hist_scan_done,
  input  logic [7:0]  hist_peak_bin,
  input  logic [15:0] hist_clip_count,

  output logic        search_read,
  output logic [8:0]  search_addr,
  input  logic [31:0] search_data,
  input  logic        search_data_valid,

  input  logic        cfg_run,
  input  logic [23:0] cfg_dwell_length,
  input  logic [2:0]  cfg_frames,
  input  logic [15:0] cfg_settle,
  input  logic [5:0]  cfg_gain_init,
  input  logic [5:0]  cfg_gain_min,
  input  logic [5:0]  cfg_gain_max,
  input  logic [5:0]  cfg_slow_up,
  input  logic [5:0]  cfg_slow_down,
  input  logic [5:0]  cfg_fa_step,
  input  logic [23:0] cfg_target_low,
  input  logic [23:0] cfg_target_high,
  input  logic [6:0]  cfg_fa_threshold,
  input  logic [31:0] cfg_notch_threshold,

  input  logic        sweep_busy,
  input  logic        bist_busy,
  output logic        bist_allowed,

  input  logic [4:0]  fifo_free,
  output logic        push,
  output logic [63:0] push_data,

  output logic        measure,
  output logic        start_pulse,
  output logic        freeze,
  output logic        window_clear,
  output logic        scan_start,
  output logic        cap_valid,
  output logic [8:0]  cap_index,
  output logic        cap_buffer,
  output logic        cap_first_frame,

  output logic        status_running,
  output logic        status_floor,
  output logic [15:0] dwell_index,
  output logic [5:0]  gain_register,
  output logic [15:0] report_drops,

  output logic [5:0]  gain_code,
  output logic        gain_strobe,
  output logic [11:0] notch0_word,
  output logic [11:0] notch1_word,
  output logic [11:0] notch2_word,
  output logic [11:0] notch3_word,
  output logic [3:0]  notch_enable
);

  localparam logic [9:0] END_CYCLES = 10'd640;
  localparam logic [9:0] SEARCH_START = 10'd16;
  localparam logic [9:0] MEAN_START = 10'd64;

  // Sequencer state
  logic        running;
  logic        first_dwell;
  logic        in_dwell;
  logic        end_busy;
  logic [9:0]  end_count;
  logic [15:0] settle_count;
  logic [5:0]  gain_reg;
  logic        step_delayed;
  logic        start_delayed;
  logic        floor_sticky;
  logic        fast_in_end;
  logic [15:0] fast_steps;
  logic [5:0]  gain_start;
  logic [5:0]  gain_end;
  logic        report_prepare;
  logic        search_go;

  // Working copies of the configuration
  logic [23:0] work_dwell_length;
  logic [2:0]  work_frames;
  logic [15:0] work_settle;
  logic [5:0]  work_gain_min;
  logic [5:0]  work_gain_max;
  logic [5:0]  work_slow_up;
  logic [5:0]  work_slow_down;
  logic [5:0]  work_fa_step;
  logic [23:0] work_target_low;
  logic [23:0] work_target_high;
  logic [6:0]  work_fa_threshold;
  logic [31:0] work_notch_threshold;

  // Schedule and end-processing results
  logic [23:0]      sample_count;
  logic             end_ready;
  logic [23:0]      mean_power;
  logic [15:0]      crest_factor;
  logic [5:0]       slow_code;
  logic [3:0]       notch_valid;
  logic [3:0][8:0]  notch_bin;
  logic [3:0][31:0] notch_power;
  logic             report_queued;

  assign status_running = running;
  assign status_floor = floor_sticky;
  assign gain_register = gain_reg;
  assign bist_allowed = ~cfg_run & ~running & ~sweep_busy;

  // Decide the end of the dwell on its last measured sample
  logic end_now;

  assign end_now = measure & bus_valid & end_ready;

  // Decide a fast-attack step
  // The compare is masked during a freeze. The window is empty then anyway,
  // and the mask lets window_clear follow a fast-attack step one cycle late
  // from a flop.
  logic       fast_armed;
  logic       fast_fire;
  logic       at_floor;
  logic       fast_step;
  logic       floor_reached;
  logic [6:0] fast_lowered;
  logic [5:0] fast_code;

  assign fast_armed = (in_dwell | end_busy) & ~freeze;
  assign fast_fire = fast_armed & (work_fa_threshold != 7'd0) & (window_count >= work_fa_threshold);
  assign at_floor = gain_reg <= work_gain_min;
  // A decision that leaves the code unchanged (FA_STEP 0) is no step: no strobe and no freeze.
  assign fast_step = fast_fire & ~at_floor & (work_fa_step != 6'd0);
  assign floor_reached = fast_fire & at_floor;
  assign fast_lowered = {1'b0, gain_reg} - {1'b0, work_fa_step};
  assign fast_code = (fast_lowered[6] || fast_lowered[5:0] < work_gain_min) ? work_gain_min : fast_lowered[5:0];

  // Choose the code of a start step
  logic [5:0] start_code;

  always_comb begin
    if (first_dwell)
      start_code = cfg_gain_init;
    else if (fast_in_end && gain_reg < slow_code)
      start_code = gain_reg;
    else
      start_code = slow_code;
  end

  // Plan the next start one cycle ahead
  logic start_from_idle;
  logic start_next_dwell;
  logic step;

  assign start_from_idle = ~running & cfg_run & ~sweep_busy & ~bist_busy;
  assign start_next_dwell = (end_count == END_CYCLES - 10'd1) & cfg_run;
  assign step = start_pulse | fast_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_dwell <= 1'b0;
      start_pulse <= 1'b0;
      window_clear <= 1'b0;
    end else begin
      start_pulse <= start_from_idle | start_next_dwell;
      window_clear <= start_from_idle | start_next_dwell | fast_step;
      if (start_from_idle) begin
        running <= 1'b1;
        first_dwell <= 1'b1;
      end else if (start_next_dwell) begin
        first_dwell <= 1'b0;
      end else if (end_count == END_CYCLES && !start_pulse) begin
        running <= 1'b0;
      end
    end
  end

  // Track the dwell phases
  logic in_dwell_next;
  logic freeze_next;

  assign in_dwell_next = start_pulse | (in_dwell & ~end_now);
  assign freeze_next = step | (freeze & (settle_count != 16'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_dwell <= 1'b0;
      end_busy <= 1'b0;
      end_count <= '0;
      measure <= 1'b0;
      scan_start <= 1'b0;
      report_prepare <= 1'b0;
      search_go <= 1'b0;
    end else begin
      in_dwell <= in_dwell_next;
      measure <= in_dwell_next & ~freeze_next;
      scan_start <= end_now;
      report_prepare <= (end_count == END_CYCLES - 10'd2);
      search_go <= (end_count == SEARCH_START - 10'd1);
      if (end_now) begin
        end_busy <= 1'b1;
        end_count <= 10'd1;
      end else if (end_count == END_CYCLES) begin
        end_count <= '0;
      end else if (end_count != 10'd0) begin
        end_count <= end_count + 10'd1;
        if (end_count == END_CYCLES - 10'd1)
          end_busy <= 1'b0;
      end
    end
  end

  // Run the settle timer
  // SETTLE 0 acts as 1. A start step takes the new configuration, a
  // fast-attack step the dwell's own copy.
  logic [15:0] settle_load;

  always_comb begin
    if (start_pulse)
      settle_load = (cfg_settle == 16'd0) ? 16'd0 : cfg_settle - 16'd1;
    else
      settle_load = (work_settle == 16'd0) ? 16'd0 : work_settle - 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
      settle_count <= '0;
    end else if (step) begin
      freeze <= 1'b1;
      settle_count <= settle_load;
    end else if (freeze) begin
      if (settle_count == 16'd0)
        freeze <= 1'b0;
      else
        settle_count <= settle_count - 16'd1;
    end
  end

  // Load the gain register and count fast-attack steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_reg <= '0;
      gain_start <= '0;
      gain_end <= '0;
      fast_in_end <= 1'b0;
      fast_steps <= '0;
      floor_sticky <= 1'b0;
    end else begin
      if (start_pulse) begin
        gain_reg <= start_code;
        gain_start <= start_code;
      end else if (fast_step) begin
        gain_reg <= fast_code;
      end

      if (end_now)
        gain_end <= gain_reg;

      if (start_pulse)
        fast_in_end <= 1'b0;
      else if (fast_step & (end_busy | end_now))
        fast_in_end <= 1'b1;

      if (start_pulse)
        fast_steps <= '0;
      else if (fast_step && fast_steps != '1)
        fast_steps <= fast_steps + 16'd1;

      if (floor_reached)
        floor_sticky <= 1'b1;
      else if (report_queued)
        floor_sticky <= 1'b0;
    end
  end

  // Copy the configuration at the start step
  logic config_clk;

  agc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_pulse),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_dwell_length <= '0;
      work_frames <= '0;
      work_settle <= '0;
      work_gain_min <= '0;
      work_gain_max <= '0;
      work_slow_up <= '0;
      work_slow_down <= '0;
      work_fa_step <= '0;
      work_target_low <= '0;
      work_target_high <= '0;
      work_fa_threshold <= '0;
      work_notch_threshold <= '0;
      dwell_index <= '0;
    end else begin
      work_dwell_length <= cfg_dwell_length;
      work_frames <= (cfg_frames > 3'd4) ? 3'd4 : cfg_frames;
      work_settle <= cfg_settle;
      work_gain_min <= cfg_gain_min;
      work_gain_max <= cfg_gain_max;
      work_slow_up <= cfg_slow_up;
      work_slow_down <= cfg_slow_down;
      work_fa_step <= cfg_fa_step;
      work_target_low <= cfg_target_low;
      work_target_high <= cfg_target_high;
      work_fa_threshold <= cfg_fa_threshold;
      work_notch_threshold <= cfg_notch_threshold;
      dwell_index <= first_dwell ? 16'd0 : dwell_index + 16'd1;
    end
  end

  // Drive the gain and notch ports one stage after the gain register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_delayed <= 1'b0;
      start_delayed <= 1'b0;
      gain_code <= '0;
      gain_strobe <= 1'b0;
      notch0_word <= '0;
      notch1_word <= '0;
      notch2_word <= '0;
      notch3_word <= '0;
      notch_enable <= '0;
    end else begin
      step_delayed <= step;
      start_delayed <= start_pulse;
      gain_code <= gain_reg;
      gain_strobe <= step_delayed;
      if (start_delayed) begin
        notch0_word <= first_dwell ? 12'd0 : {notch_bin[0], 3'd0};
        notch1_word <= first_dwell ? 12'd0 : {notch_bin[1], 3'd0};
        notch2_word <= first_dwell ? 12'd0 : {notch_bin[2], 3'd0};
        notch3_word <= first_dwell ? 12'd0 : {notch_bin[3], 3'd0};
        notch_enable <= first_dwell ? 4'd0 : notch_valid;
      end
    end
  end

  // Count samples and schedule the frames
  agc_dwell_schedule u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .start_pulse     (start_pulse),
    .measure         (measure),
    .bus_valid       (bus_valid),
    .fast_step       (fast_step),
    .frames          (work_frames),
    .dwell_length    (work_dwell_length),
    .end_ready       (end_ready),
    .sample_count    (sample_count),
    .cap_valid       (cap_valid),
    .cap_index       (cap_index),
    .cap_buffer      (cap_buffer),
    .cap_first_frame (cap_first_frame)
  );

  // Divide for the mean power, then for the crest factor
  logic        mean_go;
  logic        crest_go;
  logic        crest_phase;
  logic        mean_ready;
  logic        peak_ready;
  logic [16:0] peak_square;
  logic [8:0]  peak_top;
  logic [39:0] divide_dividend;
  logic [23:0] divide_divisor;
  logic        divide_done;
  logic [23:0] divide_quotient;
  logic        divide_overflow;

  // Square the top of the peak bin, A * A / 64 with A = 8 * (peak + 1)
  // The peak is registered here first because it comes from the far end of
  // the north band.
  logic [7:0] peak_bin;

  assign peak_top = {1'b0, peak_bin} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_bin <= '0;
      peak_square <= '0;
    end else begin
      peak_bin <= hist_peak_bin;
      peak_square <= peak_top * peak_top;
    end
  end

  // 16 * A * A is the square shifted left by 10
  assign divide_dividend = crest_phase ? {13'd0, peak_square, 10'd0} : wb_power_sum;
  assign divide_divisor = crest_phase ? mean_power : sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_go <= 1'b0;
      crest_go <= 1'b0;
      crest_phase <= 1'b0;
      mean_ready <= 1'b0;
      peak_ready <= 1'b0;
    end else if (end_now) begin
      mean_go <= 1'b0;
      crest_go <= 1'b0;
      crest_phase <= 1'b0;
      mean_ready <= 1'b0;
      peak_ready <= 1'b0;
    end else begin
      mean_go <= (end_count == MEAN_START - 10'd1);
      crest_go <= mean_ready & peak_ready & ~crest_phase;
      if (hist_scan_done)
        peak_ready <= 1'b1;
      if (divide_done && !crest_phase)
        mean_ready <= 1'b1;
      if (mean_ready && peak_ready)
        crest_phase <= 1'b1;
    end
  end

  agc_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (mean_go | crest_go),
    .dividend    (divide_dividend),
    .divisor     (divide_divisor),
    .done        (divide_done),
    .quotient    (divide_quotient),
    .overflow    (divide_overflow)
  );

  // Saturate and keep the results
  logic result_clk;

  agc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (divide_done),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_power <= '0;
      crest_factor <= '0;
    end else if (crest_phase) begin
      crest_factor <= (divide_overflow || divide_quotient[23:16] != 8'd0) ? '1 : divide_quotient[15:0];
    end else begin
      mean_power <= divide_overflow ? '1 : divide_quotient;
    end
  end

  // Step the gain by the slow loop
  logic [6:0] slow_lowered;
  logic [6:0] slow_raised;

  assign slow_lowered = {1'b0, gain_end} - {1'b0, work_slow_down};
  assign slow_raised = {1'b0, gain_end} + {1'b0, work_slow_up};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slow_code <= '0;
    else if (mean_power > work_target_high)
      slow_code <= (slow_lowered[6] || slow_lowered[5:0] < work_gain_min) ? work_gain_min : slow_lowered[5:0];
    else if (mean_power < work_target_low)
      slow_code <= (slow_raised > {1'b0, work_gain_max}) ? work_gain_max : slow_raised[5:0];
    else
      slow_code <= gain_end;
  end

  // Search the bin powers for blockers
  agc_blocker_search u_search (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .start             (search_go),
    .frames            (work_frames),
    .threshold         (work_notch_threshold),
    .search_read       (search_read),
    .search_addr       (search_addr),
    .search_data       (search_data),
    .search_data_valid (search_data_valid),
    .notch_valid       (notch_valid),
    .notch_bin         (notch_bin),
    .notch_power       (notch_power)
  );

  // Queue the report at the end of end processing
  // The header is built one cycle ahead, so it also takes a fast-attack step
  // or floor hit of that cycle.
  logic [4:0]  frames_averaged;
  logic [15:0] header_steps;
  logic        header_floor;

  assign frames_averaged = 5'd1 << work_frames;
  assign header_steps = (fast_step && fast_steps != '1) ? fast_steps + 16'd1 : fast_steps;
  assign header_floor = floor_sticky | floor_reached;

  agc_report_builder u_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .prepare         (report_prepare),
    .fifo_free       (fifo_free),
    .dwell_index     (dwell_index),
    .gain_start      (gain_start),
    .frames_averaged (frames_averaged),
    .floor_hit       (header_floor),
    .fast_steps      (header_steps),
    .wb_power_sum    (wb_power_sum),
    .sample_count    (sample_count),
    .mean_power      (mean_power),
    .crest_factor    (crest_factor),
    .peak_bin        (hist_peak_bin),
    .hist_clip_count (hist_clip_count),
    .wb_clip_count   (wb_clip_count),
    .ch0_power_sum   (ch0_power_sum),
    .ch1_power_sum   (ch1_power_sum),
    .ch2_power_sum   (ch2_power_sum),
    .gain_end        (gain_end),
    .notch_valid     (notch_valid),
    .notch_bin       (notch_bin),
    .notch_power     (notch_power),
    .push            (push),
    .queued          (report_queued),
    .push_data       (push_data),
    .report_drops    (report_drops)
  );

endmodule
