// Decision unit against mutant 32, whose fast_in_end keeps its value through a reset
// test_enable is free, so the proof holds in the scan modes too.

module miter_32 (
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
  input  logic [4:0]  fifo_free
);

  logic        search_read [2];
  logic [8:0]  search_addr [2];
  logic        bist_allowed [2];
  logic        push [2];
  logic [63:0] push_data [2];
  logic        measure [2];
  logic        start_pulse [2];
  logic        freeze [2];
  logic        window_clear [2];
  logic        scan_start [2];
  logic        cap_valid [2];
  logic [8:0]  cap_index [2];
  logic        cap_buffer [2];
  logic        cap_first_frame [2];
  logic        status_running [2];
  logic        status_floor [2];
  logic [15:0] dwell_index [2];
  logic [5:0]  gain_register [2];
  logic [15:0] report_drops [2];
  logic [5:0]  gain_code [2];
  logic        gain_strobe [2];
  logic [11:0] notch0_word [2];
  logic [11:0] notch1_word [2];
  logic [11:0] notch2_word [2];
  logic [11:0] notch3_word [2];
  logic [3:0]  notch_enable [2];

  agc_decision u_original (
    .clk, .rst_n, .test_enable, .bus_valid, .window_count, .wb_power_sum, .wb_clip_count, .ch0_power_sum,
    .ch1_power_sum, .ch2_power_sum, .hist_scan_done, .hist_peak_bin, .hist_clip_count, .search_data,
    .search_data_valid, .cfg_run, .cfg_dwell_length, .cfg_frames, .cfg_settle, .cfg_gain_init, .cfg_gain_min,
    .cfg_gain_max, .cfg_slow_up, .cfg_slow_down, .cfg_fa_step, .cfg_target_low, .cfg_target_high,
    .cfg_fa_threshold, .cfg_notch_threshold, .sweep_busy, .bist_busy, .fifo_free,
    .search_read(search_read[0]), .search_addr(search_addr[0]), .bist_allowed(bist_allowed[0]),
    .push(push[0]), .push_data(push_data[0]), .measure(measure[0]), .start_pulse(start_pulse[0]),
    .freeze(freeze[0]), .window_clear(window_clear[0]), .scan_start(scan_start[0]), .cap_valid(cap_valid[0]),
    .cap_index(cap_index[0]), .cap_buffer(cap_buffer[0]), .cap_first_frame(cap_first_frame[0]),
    .status_running(status_running[0]), .status_floor(status_floor[0]), .dwell_index(dwell_index[0]),
    .gain_register(gain_register[0]), .report_drops(report_drops[0]), .gain_code(gain_code[0]),
    .gain_strobe(gain_strobe[0]), .notch0_word(notch0_word[0]), .notch1_word(notch1_word[0]),
    .notch2_word(notch2_word[0]), .notch3_word(notch3_word[0]), .notch_enable(notch_enable[0])
  );

  agc_decision_mutant u_mutant (
    .clk, .rst_n, .test_enable, .bus_valid, .window_count, .wb_power_sum, .wb_clip_count, .ch0_power_sum,
    .ch1_power_sum, .ch2_power_sum, .hist_scan_done, .hist_peak_bin, .hist_clip_count, .search_data,
    .search_data_valid, .cfg_run, .cfg_dwell_length, .cfg_frames, .cfg_settle, .cfg_gain_init, .cfg_gain_min,
    .cfg_gain_max, .cfg_slow_up, .cfg_slow_down, .cfg_fa_step, .cfg_target_low, .cfg_target_high,
    .cfg_fa_threshold, .cfg_notch_threshold, .sweep_busy, .bist_busy, .fifo_free,
    .search_read(search_read[1]), .search_addr(search_addr[1]), .bist_allowed(bist_allowed[1]),
    .push(push[1]), .push_data(push_data[1]), .measure(measure[1]), .start_pulse(start_pulse[1]),
    .freeze(freeze[1]), .window_clear(window_clear[1]), .scan_start(scan_start[1]), .cap_valid(cap_valid[1]),
    .cap_index(cap_index[1]), .cap_buffer(cap_buffer[1]), .cap_first_frame(cap_first_frame[1]),
    .status_running(status_running[1]), .status_floor(status_floor[1]), .dwell_index(dwell_index[1]),
    .gain_register(gain_register[1]), .report_drops(report_drops[1]), .gain_code(gain_code[1]),
    .gain_strobe(gain_strobe[1]), .notch0_word(notch0_word[1]), .notch1_word(notch1_word[1]),
    .notch2_word(notch2_word[1]), .notch3_word(notch3_word[1]), .notch_enable(notch_enable[1])
  );

  // outputs of the two sides
  always_comb begin
    assert (search_read[0] == search_read[1]);
    assert (search_addr[0] == search_addr[1]);
    assert (bist_allowed[0] == bist_allowed[1]);
    assert (push[0] == push[1]);
    assert (push_data[0] == push_data[1]);
    assert (measure[0] == measure[1]);
    assert (start_pulse[0] == start_pulse[1]);
    assert (freeze[0] == freeze[1]);
    assert (window_clear[0] == window_clear[1]);
    assert (scan_start[0] == scan_start[1]);
    assert (cap_valid[0] == cap_valid[1]);
    assert (cap_index[0] == cap_index[1]);
    assert (cap_buffer[0] == cap_buffer[1]);
    assert (cap_first_frame[0] == cap_first_frame[1]);
    assert (status_running[0] == status_running[1]);
    assert (status_floor[0] == status_floor[1]);
    assert (dwell_index[0] == dwell_index[1]);
    assert (gain_register[0] == gain_register[1]);
    assert (report_drops[0] == report_drops[1]);
    assert (gain_code[0] == gain_code[1]);
    assert (gain_strobe[0] == gain_strobe[1]);
    assert (notch0_word[0] == notch0_word[1]);
    assert (notch1_word[0] == notch1_word[1]);
    assert (notch2_word[0] == notch2_word[1]);
    assert (notch3_word[0] == notch3_word[1]);
    assert (notch_enable[0] == notch_enable[1]);
  end

`ifdef INVARIANTS
  // Invariants that make the equality 2-inductive. The copies differ only in fast_in_end after a
  // reset. That register is read only by the start code, and only when a start step is not the
  // first of a run, and every start step loads it with 0 in both copies. A difference therefore
  // lasts only while the sequencer is idle or in the first start step of a run.
`define SAME(name) assert (u_original.name == u_mutant.name);

  always_comb begin
    if (u_original.fast_in_end != u_mutant.fast_in_end) begin
      assert ((!u_original.running && !u_original.start_pulse && !u_original.in_dwell && !u_original.measure
               && u_original.end_count == 10'd0) || (u_original.start_pulse && u_original.first_dwell));
    end
    `SAME(cap_buffer)
    `SAME(cap_first_frame)
    `SAME(cap_index)
    `SAME(cap_valid)
    `SAME(crest_factor)
    `SAME(crest_go)
    `SAME(crest_phase)
    `SAME(divide_done)
    `SAME(divide_overflow)
    `SAME(divide_quotient)
    `SAME(dwell_index)
    `SAME(end_busy)
    `SAME(end_count)
    `SAME(fast_steps)
    `SAME(first_dwell)
    `SAME(floor_sticky)
    `SAME(freeze)
    `SAME(gain_code)
    `SAME(gain_end)
    `SAME(gain_reg)
    `SAME(gain_start)
    `SAME(gain_strobe)
    `SAME(in_dwell)
    `SAME(mean_go)
    `SAME(mean_power)
    `SAME(mean_ready)
    `SAME(measure)
    `SAME(notch0_word)
    `SAME(notch1_word)
    `SAME(notch2_word)
    `SAME(notch3_word)
    `SAME(notch_bin)
    `SAME(notch_enable)
    `SAME(notch_power)
    `SAME(notch_valid)
    `SAME(peak_bin)
    `SAME(peak_ready)
    `SAME(peak_square)
    `SAME(push_data)
    `SAME(report_drops)
    `SAME(report_prepare)
    `SAME(running)
    `SAME(sample_count)
    `SAME(scan_start)
    `SAME(search_addr)
    `SAME(search_go)
    `SAME(search_read)
    `SAME(settle_count)
    `SAME(slow_code)
    `SAME(start_delayed)
    `SAME(start_pulse)
    `SAME(step_delayed)
    `SAME(u_config_gate.u_icg.enable_latched)
    `SAME(u_divider.bit_index)
    `SAME(u_divider.busy)
    `SAME(u_divider.dividend_bit)
    `SAME(u_divider.divisor_held)
    `SAME(u_divider.remainder)
    `SAME(u_divider.u_divide_gate.u_icg.enable_latched)
    `SAME(u_report.ch0_snapshot)
    `SAME(u_report.ch1_snapshot)
    `SAME(u_report.ch2_snapshot)
    `SAME(u_report.clip_snapshot)
    `SAME(u_report.drops_since)
    `SAME(u_report.keep)
    `SAME(u_report.sending)
    `SAME(u_report.u_snapshot_gate.u_icg.enable_latched)
    `SAME(u_report.u_word_gate.u_icg.enable_latched)
    `SAME(u_report.word)
    `SAME(u_result_gate.u_icg.enable_latched)
    `SAME(u_schedule.capture_count)
    `SAME(u_schedule.capturing)
    `SAME(u_schedule.dwell_length)
    `SAME(u_schedule.frame_buffer)
    `SAME(u_schedule.frame_first)
    `SAME(u_schedule.frame_start)
    `SAME(u_schedule.frames)
    `SAME(u_schedule.frames_begun)
    `SAME(u_schedule.last_sample)
    `SAME(u_schedule.next_start)
    `SAME(u_schedule.restart_pending)
    `SAME(u_schedule.u_dwell_gate.u_icg.enable_latched)
    `SAME(u_search.check_bin)
    `SAME(u_search.check_valid)
    `SAME(u_search.power_mid)
    `SAME(u_search.power_next)
    `SAME(u_search.power_prev)
    `SAME(u_search.read_count)
    `SAME(u_search.reading)
    `SAME(u_search.searching)
    `SAME(u_search.threshold)
    `SAME(u_search.u_search_gate.u_icg.enable_latched)
    `SAME(u_search.word_count)
    `SAME(window_clear)
    `SAME(work_fa_step)
    `SAME(work_fa_threshold)
    `SAME(work_gain_max)
    `SAME(work_gain_min)
    `SAME(work_settle)
    `SAME(work_slow_down)
    `SAME(work_slow_up)
    `SAME(work_target_high)
    `SAME(work_target_low)
  end
`endif

`ifdef COVERS
  // Show that the two copies can differ at all: in reset, from a start state in which fast_in_end
  // is set
  always_comb begin
    cover (!rst_n && u_original.fast_in_end != u_mutant.fast_in_end);
  end
`endif

endmodule
