// Register side against mutant 28

module register_side_28 #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk_smp,
  input  logic         clk_cfg,
  input  logic         rst_smp_n,
  input  logic         rst_cfg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [65:0]  status,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [220:0] config_word
);

  logic        smp_rst_n;
  logic        cfg_rst_n;
  logic        access_strobe;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  agc_reset_sync u_smp_reset_sync (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .scan_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  agc_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (1'b0),
    .rst_n_out (cfg_rst_n)
  );

  if (MUTANT) begin : gen_port
    agc_reg_port_mutant u_reg_port (
      .clk_cfg, .rst_cfg_n(cfg_rst_n), .smp_reset_n(rst_smp_n), .test_enable(1'b0),
      .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
      .clk(clk_smp), .rst_n(smp_rst_n),
      .access_strobe, .access_write, .access_addr, .access_wdata, .access_rdata
    );
  end else begin : gen_port
    agc_reg_port u_reg_port (
      .clk_cfg, .rst_cfg_n(cfg_rst_n), .smp_reset_n(rst_smp_n), .test_enable(1'b0),
      .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
      .clk(clk_smp), .rst_n(smp_rst_n),
      .access_strobe, .access_write, .access_addr, .access_wdata, .access_rdata
    );
  end

  // One channel, as the top is built
  agc_reg_file #(
    .CHANNELS (1)
  ) u_reg_file (
    .clk                 (clk_smp),
    .rst_n               (smp_rst_n),
    .test_enable         (1'b0),
    .access_strobe, .access_write, .access_addr, .access_wdata, .access_rdata,
    .cfg_run             (config_word[0]),
    .cfg_dwell_length    (config_word[24:1]),
    .cfg_frames          (config_word[27:25]),
    .cfg_settle          (config_word[43:28]),
    .cfg_gain_init       (config_word[49:44]),
    .cfg_gain_min        (config_word[55:50]),
    .cfg_gain_max        (config_word[61:56]),
    .cfg_slow_up         (config_word[67:62]),
    .cfg_slow_down       (config_word[73:68]),
    .cfg_fa_step         (config_word[79:74]),
    .cfg_target_low      (config_word[103:80]),
    .cfg_target_high     (config_word[127:104]),
    .cfg_clip_level      (config_word[139:128]),
    .cfg_fa_window       (config_word[146:140]),
    .cfg_fa_threshold    (config_word[153:147]),
    .cfg_notch_threshold (config_word[185:154]),
    .cfg_hist_clip_bin   (config_word[193:186]),
    .cfg_ch_freq         (config_word[217:194]),
    .cfg_ch_decim        (config_word[220:218]),
    .status_running      (status[0]),
    .status_sweep        (status[1]),
    .status_bist         (status[2]),
    .status_floor        (status[3]),
    .fifo_count          (status[8:4]),
    .dwell_index         (status[24:9]),
    .gain_code           (status[30:25]),
    .report_drops        (status[46:31]),
    .bist_done           (status[47]),
    .bist_fail           (status[53:48]),
    .fft_cycles          (status[65:54])
  );

endmodule

module miter_28 (
  input  logic        clk_smp,
  input  logic        clk_cfg,
  input  logic        rst_smp_n,
  input  logic        rst_cfg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [65:0] status
);

  logic         ack [2];
  logic [31:0]  rdata [2];
  logic [220:0] config_word [2];

  register_side_28 #(.MUTANT(1'b0)) u_original (
    .clk_smp, .clk_cfg, .rst_smp_n, .rst_cfg_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .status,
    .reg_ack(ack[0]), .reg_rdata(rdata[0]), .config_word(config_word[0])
  );

  register_side_28 #(.MUTANT(1'b1)) u_mutant (
    .clk_smp, .clk_cfg, .rst_smp_n, .rst_cfg_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .status,
    .reg_ack(ack[1]), .reg_rdata(rdata[1]), .config_word(config_word[1])
  );

`ifdef COVERS
  // show the two request synchronizers apart
  always_comb begin
    cover (u_original.gen_port.u_reg_port.request_seen != u_mutant.gen_port.u_reg_port.request_seen);
  end
`endif

  always_comb begin
    assert (ack[0] == ack[1]);
    assert (rdata[0] == rdata[1]);
    assert (config_word[0] == config_word[1]);
  end

endmodule
