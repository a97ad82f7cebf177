// Pointer-AGC top level

module pointer_agc #(
  parameter int CHANNELS = 1
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [23:0] smp_data,
  input  logic        smp_valid,
  output logic [5:0]  gain_code,
  output logic        gain_strobe,
  output logic [11:0] notch0_word,
  output logic [11:0] notch1_word,
  output logic [11:0] notch2_word,
  output logic [11:0] notch3_word,
  output logic [3:0]  notch_enable,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [5:0]  bist_fail
);

  // The flow replaces every flop with a scan flop and stitches the chains after placement.
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic cfg_rst_n;

  agc_reset_sync u_smp_reset_sync (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  agc_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n)
  );

  // sample path
  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        bus_valid;
  logic [11:0] bus_i;
  logic [11:0] bus_q;

  agc_input_stage u_input (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .port_valid (port_valid),
    .port_i     (port_i),
    .port_q     (port_q),
    .bus_valid  (bus_valid),
    .bus_i      (bus_i),
    .bus_q      (bus_q)
  );

  // register file outputs
  logic                      cfg_run;
  logic [23:0]               cfg_dwell_length;
  logic [2:0]                cfg_frames;
  logic [15:0]               cfg_settle;
  logic [5:0]                cfg_gain_init;
  logic [5:0]                cfg_gain_min;
  logic [5:0]                cfg_gain_max;
  logic [5:0]                cfg_slow_up;
  logic [5:0]                cfg_slow_down;
  logic [5:0]                cfg_fa_step;
  logic [23:0]               cfg_target_low;
  logic [23:0]               cfg_target_high;
  logic [11:0]               cfg_clip_level;
  logic [6:0]                cfg_fa_window;
  logic [6:0]                cfg_fa_threshold;
  logic [31:0]               cfg_notch_threshold;
  logic [7:0]                cfg_hist_clip_bin;
  logic [CHANNELS-1:0][23:0] cfg_ch_freq;
  logic [CHANNELS-1:0][2:0]  cfg_ch_decim;

  // dwell control from the decision unit
  logic measure;
  logic start_pulse;
  logic freeze;
  logic window_clear;
  logic scan_start;
  logic cap_valid;
  logic [8:0] cap_index;
  logic cap_buffer;
  logic cap_first_frame;

  // wideband detector
  logic [39:0] wb_power_sum;
  logic [23:0] wb_clip_count;
  logic [6:0]  window_count;

  agc_wideband u_wideband (
    .clk            (clk_smp),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .port_valid     (port_valid),
    .port_i         (port_i),
    .port_q         (port_q),
    .bus_valid      (bus_valid),
    .bus_i          (bus_i),
    .bus_q          (bus_q),
    .measure        (measure),
    .start_pulse    (start_pulse),
    .freeze         (freeze),
    .window_clear   (window_clear),
    .cfg_clip_level (cfg_clip_level),
    .cfg_fa_window  (cfg_fa_window),
    .power_sum      (wb_power_sum),
    .clip_count     (wb_clip_count),
    .window_count   (window_count)
  );

  // narrowband channels, absent ones read as zero power
  logic [2:0][39:0] ch_power_sum;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    agc_channel u_channel (
      .clk         (clk_smp),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .bus_valid   (bus_valid),
      .bus_i       (bus_i),
      .bus_q       (bus_q),
      .measure     (measure),
      .start_pulse (start_pulse),
      .cfg_freq    (cfg_ch_freq[c]),
      .cfg_decim   (cfg_ch_decim[c]),
      .power_sum   (ch_power_sum[c])
    );
  end

  for (genvar c = CHANNELS; c < 3; c++) begin : gen_absent
    assign ch_power_sum[c] = '0;
  end

  // histogram and its memory
  logic        sweep_request;
  logic        hist_scan_done;
  logic [7:0]  hist_peak_bin;
  logic [15:0] hist_clip_count;
  logic        sweep_busy;
  logic        hist_a_men;
  logic        hist_a_wen;
  logic [7:0]  hist_a_addr;
  logic [31:0] hist_a_din;
  logic        hist_b_men;
  logic        hist_b_ren;
  logic [7:0]  hist_b_addr;
  logic [31:0] hist_b_dout;

  agc_histogram u_histogram (
    .clk               (clk_smp),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .bus_valid         (bus_valid),
    .bus_i             (bus_i),
    .bus_q             (bus_q),
    .measure           (measure),
    .start_pulse       (start_pulse),
    .scan_start        (scan_start),
    .cfg_hist_clip_bin (cfg_hist_clip_bin),
    .sweep_request     (sweep_request),
    .scan_done         (hist_scan_done),
    .peak_bin          (hist_peak_bin),
    .clip_count        (hist_clip_count),
    .sweep_busy        (sweep_busy),
    .mem_a_men         (hist_a_men),
    .mem_a_wen         (hist_a_wen),
    .mem_a_addr        (hist_a_addr),
    .mem_a_din         (hist_a_din),
    .mem_b_men         (hist_b_men),
    .mem_b_ren         (hist_b_ren),
    .mem_b_addr        (hist_b_addr),
    .mem_b_dout        (hist_b_dout)
  );

  // FFT engine and its four frame memories
  logic             bin_valid;
  logic [8:0]       bin_index;
  logic [31:0]      bin_power;
  logic             bin_first;
  logic [11:0]      fft_cycles;
  logic [3:0]       frame_a_write;
  logic [3:0][7:0]  frame_a_addr;
  logic [3:0][31:0] frame_a_din;
  logic [3:0]       frame_b_read;
  logic [3:0][7:0]  frame_b_addr;
  logic [3:0][31:0] frame_b_dout;
  logic             bist_busy;

  agc_fft u_fft (
    .clk             (clk_smp),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .bist_busy       (bist_busy),
    .bus_i           (bus_i),
    .bus_q           (bus_q),
    .cap_valid       (cap_valid),
    .cap_index       (cap_index),
    .cap_buffer      (cap_buffer),
    .cap_first_frame (cap_first_frame),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_power       (bin_power),
    .bin_first       (bin_first),
    .fft_cycles      (fft_cycles),
    .busy            (),
    .frame_a_write   (frame_a_write),
    .frame_a_addr    (frame_a_addr),
    .frame_a_din     (frame_a_din),
    .frame_b_read    (frame_b_read),
    .frame_b_addr    (frame_b_addr),
    .frame_b_dout    (frame_b_dout)
  );

  // bin-power averager and its memory
  logic        search_read;
  logic [8:0]  search_addr;
  logic [31:0] search_data;
  logic        search_data_valid;
  logic        bins_a_write;
  logic [8:0]  bins_a_addr;
  logic [31:0] bins_a_din;
  logic        bins_b_read;
  logic [8:0]  bins_b_addr;
  logic [31:0] bins_b_dout;

  agc_averager u_averager (
    .clk               (clk_smp),
    .rst_n             (rst_n),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_power         (bin_power),
    .bin_first         (bin_first),
    .search_read       (search_read),
    .search_addr       (search_addr),
    .search_data       (search_data),
    .search_data_valid (search_data_valid),
    .bins_a_write      (bins_a_write),
    .bins_a_addr       (bins_a_addr),
    .bins_a_din        (bins_a_din),
    .bins_b_read       (bins_b_read),
    .bins_b_addr       (bins_b_addr),
    .bins_b_dout       (bins_b_dout)
  );

  // decision unit
  logic        bist_allowed;
  logic [4:0]  fifo_free;
  logic [4:0]  fifo_count;
  logic        push;
  logic [63:0] push_data;
  logic        status_running;
  logic        status_floor;
  logic [15:0] dwell_index;
  logic [5:0]  gain_register;
  logic [15:0] report_drops;

  agc_decision u_decision (
    .clk                 (clk_smp),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .bus_valid           (bus_valid),
    .window_count        (window_count),
    .wb_power_sum        (wb_power_sum),
    .wb_clip_count       (wb_clip_count),
    .ch0_power_sum       (ch_power_sum[0]),
    .ch1_power_sum       (ch_power_sum[1]),
    .ch2_power_sum       (ch_power_sum[2]),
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

  // register port and file
  logic        access_strobe;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  agc_reg_port u_reg_port (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (cfg_rst_n),
    .smp_reset_n   (rst_smp_n),
    .test_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk_smp),
    .rst_n         (rst_n),
    .access_strobe (access_strobe),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  agc_reg_file #(
    .CHANNELS (CHANNELS)
  ) u_reg_file (
    .clk                 (clk_smp),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .access_strobe       (access_strobe),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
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
    .cfg_clip_level      (cfg_clip_level),
    .cfg_fa_window       (cfg_fa_window),
    .cfg_fa_threshold    (cfg_fa_threshold),
    .cfg_notch_threshold (cfg_notch_threshold),
    .cfg_hist_clip_bin   (cfg_hist_clip_bin),
    .cfg_ch_freq         (cfg_ch_freq),
    .cfg_ch_decim        (cfg_ch_decim),
    .status_running      (status_running),
    .status_sweep        (sweep_busy),
    .status_bist         (bist_busy),
    .status_floor        (status_floor),
    .fifo_count          (fifo_count),
    .dwell_index         (dwell_index),
    .gain_code           (gain_register),
    .report_drops        (report_drops),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .fft_cycles          (fft_cycles)
  );

  // report FIFO
  agc_report_fifo u_report (
    .clk         (clk_smp),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (push),
    .push_data   (push_data),
    .fifo_free   (fifo_free),
    .fifo_count  (fifo_count),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready)
  );

  // memory BIST
  logic             mem_bist_en;
  logic [5:0]       mem_bist_write;
  logic [5:0]       mem_bist_read;
  logic [8:0]       mem_bist_addr;
  logic             mem_bist_data;
  logic [5:0][31:0] mem_b_dout;

  agc_bist u_bist (
    .clk           (clk_smp),
    .rst_n         (rst_n),
    .bist_start    (bist_start),
    .allowed       (bist_allowed),
    .sweep_busy    (sweep_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .busy          (bist_busy),
    .sweep_request (sweep_request),
    .mem_bist_en   (mem_bist_en),
    .mem_write     (mem_bist_write),
    .mem_read      (mem_bist_read),
    .mem_addr      (mem_bist_addr),
    .mem_data      (mem_bist_data),
    .mem_dout      (mem_b_dout)
  );

  // read data back to the BIST, in the order of bist_fail
  assign mem_b_dout[3:0] = frame_b_dout;
  assign mem_b_dout[4] = bins_b_dout;
  assign mem_b_dout[5] = hist_b_dout;

  // memories

  agc_ram_2p #(.WORDS(256)) u_mem_frame0_even (
    .clk         (clk_smp),
    .a_men       (frame_a_write[0]),
    .a_wen       (frame_a_write[0]),
    .a_ren       (1'b0),
    .a_addr      (frame_a_addr[0]),
    .a_din       (frame_a_din[0]),
    .a_dout      (),
    .b_men       (frame_b_read[0]),
    .b_wen       (1'b0),
    .b_ren       (frame_b_read[0]),
    .b_addr      (frame_b_addr[0]),
    .b_din       ('0),
    .b_dout      (frame_b_dout[0]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_write[0]),
    .bist_a_wen  (mem_bist_write[0]),
    .bist_a_ren  (1'b0),
    .bist_a_addr (mem_bist_addr[7:0]),
    .bist_a_din  ({32{mem_bist_data}}),
    .bist_b_men  (mem_bist_read[0]),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (mem_bist_read[0]),
    .bist_b_addr (mem_bist_addr[7:0]),
    .bist_b_din  ('0)
  );

  agc_ram_2p #(.WORDS(256)) u_mem_frame0_odd (
    .clk         (clk_smp),
    .a_men       (frame_a_write[1]),
    .a_wen       (frame_a_write[1]),
    .a_ren       (1'b0),
    .a_addr      (frame_a_addr[1]),
    .a_din       (frame_a_din[1]),
    .a_dout      (),
    .b_men       (frame_b_read[1]),
    .b_wen       (1'b0),
    .b_ren       (frame_b_read[1]),
    .b_addr      (frame_b_addr[1]),
    .b_din       ('0),
    .b_dout      (frame_b_dout[1]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_write[1]),
    .bist_a_wen  (mem_bist_write[1]),
    .bist_a_ren  (1'b0),
    .bist_a_addr (mem_bist_addr[7:0]),
    .bist_a_din  ({32{mem_bist_data}}),
    .bist_b_men  (mem_bist_read[1]),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (mem_bist_read[1]),
    .bist_b_addr (mem_bist_addr[7:0]),
    .bist_b_din  ('0)
  );

  agc_ram_2p #(.WORDS(256)) u_mem_frame1_even (
    .clk         (clk_smp),
    .a_men       (frame_a_write[2]),
    .a_wen       (frame_a_write[2]),
    .a_ren       (1'b0),
    .a_addr      (frame_a_addr[2]),
    .a_din       (frame_a_din[2]),
    .a_dout      (),
    .b_men       (frame_b_read[2]),
    .b_wen       (1'b0),
    .b_ren       (frame_b_read[2]),
    .b_addr      (frame_b_addr[2]),
    .b_din       ('0),
    .b_dout      (frame_b_dout[2]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_write[2]),
    .bist_a_wen  (mem_bist_write[2]),
    .bist_a_ren  (1'b0),
    .bist_a_addr (mem_bist_addr[7:0]),
    .bist_a_din  ({32{mem_bist_data}}),
    .bist_b_men  (mem_bist_read[2]),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (mem_bist_read[2]),
    .bist_b_addr (mem_bist_addr[7:0]),
    .bist_b_din  ('0)
  );

  agc_ram_2p #(.WORDS(256)) u_mem_frame1_odd (
    .clk         (clk_smp),
    .a_men       (frame_a_write[3]),
    .a_wen       (frame_a_write[3]),
    .a_ren       (1'b0),
    .a_addr      (frame_a_addr[3]),
    .a_din       (frame_a_din[3]),
    .a_dout      (),
    .b_men       (frame_b_read[3]),
    .b_wen       (1'b0),
    .b_ren       (frame_b_read[3]),
    .b_addr      (frame_b_addr[3]),
    .b_din       ('0),
    .b_dout      (frame_b_dout[3]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_write[3]),
    .bist_a_wen  (mem_bist_write[3]),
    .bist_a_ren  (1'b0),
    .bist_a_addr (mem_bist_addr[7:0]),
    .bist_a_din  ({32{mem_bist_data}}),
    .bist_b_men  (mem_bist_read[3]),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (mem_bist_read[3]),
    .bist_b_addr (mem_bist_addr[7:0]),
    .bist_b_din  ('0)
  );

  agc_ram_2p #(.WORDS(512)) u_mem_bins (
    .clk         (clk_smp),
    .a_men       (bins_a_write),
    .a_wen       (bins_a_write),
    .a_ren       (1'b0),
    .a_addr      (bins_a_addr),
    .a_din       (bins_a_din),
    .a_dout      (),
    .b_men       (bins_b_read),
    .b_wen       (1'b0),
    .b_ren       (bins_b_read),
    .b_addr      (bins_b_addr),
    .b_din       ('0),
    .b_dout      (bins_b_dout),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_write[4]),
    .bist_a_wen  (mem_bist_write[4]),
    .bist_a_ren  (1'b0),
    .bist_a_addr (mem_bist_addr),
    .bist_a_din  ({32{mem_bist_data}}),
    .bist_b_men  (mem_bist_read[4]),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (mem_bist_read[4]),
    .bist_b_addr (mem_bist_addr),
    .bist_b_din  ('0)
  );

  agc_ram_2p #(.WORDS(256)) u_mem_hist (
    .clk         (clk_smp),
    .a_men       (hist_a_men),
    .a_wen       (hist_a_wen),
    .a_ren       (1'b0),
    .a_addr      (hist_a_addr),
    .a_din       (hist_a_din),
    .a_dout      (),
    .b_men       (hist_b_men),
    .b_wen       (1'b0),
    .b_ren       (hist_b_ren),
    .b_addr      (hist_b_addr),
    .b_din       ('0),
    .b_dout      (hist_b_dout),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_write[5]),
    .bist_a_wen  (mem_bist_write[5]),
    .bist_a_ren  (1'b0),
    .bist_a_addr (mem_bist_addr[7:0]),
    .bist_a_din  ({32{mem_bist_data}}),
    .bist_b_men  (mem_bist_read[5]),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (mem_bist_read[5]),
    .bist_b_addr (mem_bist_addr[7:0]),
    .bist_b_din  ('0)
  );

endmodule
