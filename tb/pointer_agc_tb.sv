// Pointer-AGC top-level testbench

module pointer_agc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case file capacities
  localparam int MAX_SEGMENTS = 16;
  localparam int STIM_CAPACITY = 1 << 21;
  localparam int GAIN_CAPACITY = 1 << 14;
  localparam int REPORT_CAPACITY = 1 << 16;
  localparam int WRITE_CAPACITY = 1 << 12;
  localparam int READY_CAPACITY = 1 << 12;
  localparam int CONFIG_CAPACITY = 1 << 10;

  // Limits of the specification
  localparam int FAST_ATTACK_LIMIT = 6;
  localparam int FFT_CYCLE_LIMIT = 2900;

  // A write is loaded at this clk_smp edge after the clk_cfg edge that takes its request
  localparam int WRITE_LOAD_EDGES = 5;

  // A read samples the cycle that begins at this clk_smp edge after that clk_cfg edge
  localparam int READ_SAMPLE_EDGES = 3;

  // A BIST raises bist_done at this clk_smp edge after the one that first samples bist_start high
  localparam int BIST_CYCLES = 5126;

  // Time-outs, in cycles of the named clock
  localparam int REG_TIMEOUT_CFG = 400;
  localparam int START_TIMEOUT_SMP = 20000;
  localparam int SWEEP_TIMEOUT_SMP = 40000;
  localparam int BIST_TIMEOUT_SMP = 20000;
  localparam int SEGMENT_MARGIN_SMP = 60000;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DWELL_LENGTH = 8'h03;
  localparam logic [7:0] ADDR_SETTLE = 8'h05;
  localparam logic [7:0] ADDR_GAIN_INIT = 8'h06;
  localparam logic [7:0] ADDR_REPORT_DROPS = 8'h12;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h13;
  localparam logic [7:0] ADDR_FFT_CYCLES = 8'h14;
  localparam logic [7:0] ADDR_CH_FREQ0 = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5041_4743;
  localparam logic [31:0] NO_TRIGGER = 32'hFFFF_FFFF;

  // Ports
  logic clk_smp = 1'b0;
  logic rst_smp_n = 1'b1;
  logic [23:0] smp_data = '0;
  logic smp_valid = 1'b0;
  wire [5:0] gain_code;
  wire gain_strobe;
  wire [11:0] notch0_word;
  wire [11:0] notch1_word;
  wire [11:0] notch2_word;
  wire [11:0] notch3_word;
  wire [3:0] notch_enable;
  wire [63:0] rpt_data;
  wire rpt_valid;
  logic rpt_ready = 1'b1;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic bist_start = 1'b0;
  wire bist_done;
  wire [5:0] bist_fail;

  pointer_agc dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .gain_code(gain_code),
    .gain_strobe(gain_strobe),
    .notch0_word(notch0_word),
    .notch1_word(notch1_word),
    .notch2_word(notch2_word),
    .notch3_word(notch3_word),
    .notch_enable(notch_enable),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Clocks
  real period_ns;
  real half_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) clk_smp = ~clk_smp;
  end

  // The configuration clock starts at an odd offset so that its edges drift against clk_smp.
  // A write that must land in a given cycle stretches one low phase by cfg_stretch_ns.
  realtime cfg_stretch_ns = 0.0;

  initial begin
    #3.71;
    forever begin
      #12.5 clk_cfg = 1'b1;
      #12.5 clk_cfg = 1'b0;
      if (cfg_stretch_ns > 0.0) begin
        #(cfg_stretch_ns);
        cfg_stretch_ns = 0.0;
      end
    end
  end

  // Run state
  typedef enum int {S_POWER, S_RESET, S_IDLE, S_BIST, S_ARMED, S_RUN, S_FREE} phase_t;

  string run_name;
  string test_name;
  string case_dir;
  string seg_case [MAX_SEGMENTS];
  int seg_number [MAX_SEGMENTS];
  realtime cycle0_rise = 0.0;
  bit landing_writes = 1'b0;
  phase_t phase = S_POWER;
  bit checks_on = 1'b0;
  bit seg_done = 1'b0;
  bit last_segment = 1'b0;
  bit free_traffic = 1'b0;
  bit writes_busy = 1'b0;
  bit pulses_busy = 1'b0;
  bit reset_busy = 1'b0;
  int segment = 0;
  int segment_count = 0;
  int channels = 0;
  longint abs_cycle = 0;
  longint watchdog_limit = 400000;
  int cyc = 0;
  int seg_end = 0;
  int seg_reset_cfg = 0;
  int error_count = 0;
  int smp_reset_cycles = 0;

  // Segment contents, with the entry count in element 0
  logic [31:0] stim_mem [0:STIM_CAPACITY];
  logic [143:0] gain_mem [0:GAIN_CAPACITY];
  logic [63:0] report_mem [0:REPORT_CAPACITY];
  logic [71:0] write_mem [0:WRITE_CAPACITY];
  logic [63:0] ready_mem [0:READY_CAPACITY];
  logic [39:0] config_mem [0:CONFIG_CAPACITY];
  logic [31:0] run_mem [0:2];
  int stim_count;
  int gain_count;
  int report_count;
  int write_count;
  int ready_count;
  int config_count;

  // Checker state
  int gain_index;
  int report_index;
  int ready_index;
  int fast_attack_steps = 0;
  int start_steps = 0;
  int worst_fast_attack = -1;
  longint header_drops = 0;
  int last_header_index = -1;
  int strobe_count = 0;
  bit report_bad = 1'b0;
  logic [63:0] report_got [0:7];
  bit ready_now = 1'b1;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b1;
  logic [63:0] prev_data = '0;
  logic [5:0] prev_gain_code = '0;
  logic [59:0] prev_notch = '0;
  logic prev_rst_smp_n = 1'b1;
  bit bist_done_expected = 1'b0;
  realtime bist_done_rise = 0.0;
  bit bist_under_run = 1'b0;
  logic [6:0] seg_bist_outputs = '0;
  logic [23:0] traffic_lfsr = 24'h5A5A5A;

  // Register port state
  logic [31:0] shadow [0:255];
  realtime cfg_edge_time = -1.0;
  realtime cfg_reset_time = -1.0;
  realtime smp_assert_time = -1.0;
  realtime smp_release_time = -1.0;
  int cfg_edges_in_smp_reset = 0;
  bit reset_since_ack = 1'b0;
  logic [31:0] ack_rdata = '0;
  logic prev_ack = 1'b0;
  logic req_at_edge = 1'b0;
  int transfer_count = 0;

  // Failure reporting
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s (test %s, segment %0d, cycle %0d, time %0t)", message, test_name, segment, cyc, $realtime);
    $error("%s", message);
    if (error_count >= 10)
      $finish;
  endtask

  function automatic string hex64(input logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  // Register map
  function automatic logic [31:0] reg_mask(input logic [7:0] addr);
    case (addr)
      8'h01: return 32'h0000_0001;
      8'h03: return 32'h00FF_FFFF;
      8'h04: return 32'h0000_0007;
      8'h05: return 32'h0000_FFFF;
      8'h06: return 32'h0000_003F;
      8'h07: return 32'h0000_3F3F;
      8'h08: return 32'h003F_3F3F;
      8'h09: return 32'h00FF_FFFF;
      8'h0A: return 32'h00FF_FFFF;
      8'h0B: return 32'h0000_0FFF;
      8'h0C: return 32'h0000_7F7F;
      8'h0D: return 32'hFFFF_FFFF;
      8'h0E: return 32'h0000_00FF;
      default: begin
        if (addr >= 8'h20 && addr < 8'h20 + 8'(2 * channels))
          return addr[0] ? 32'h0000_0007 : 32'h00FF_FFFF;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(input logic [7:0] addr);
    case (addr)
      8'h00: return ID_VALUE;
      8'h03: return 32'd16384;
      8'h05: return 32'd64;
      8'h06: return 32'd32;
      8'h07: return 32'h0000_3F00;
      8'h08: return 32'h0006_0201;
      8'h09: return 32'h0001_0000;
      8'h0A: return 32'h0004_0000;
      8'h0B: return 32'd2000;
      8'h0C: return 32'h0000_0410;
      8'h0D: return 32'h0001_0000;
      8'h0E: return 32'd240;
      default: begin
        if (addr >= 8'h20 && addr < 8'h20 + 8'(2 * channels) && addr[0])
          return 32'd3;
        return 32'h0;
      end
    endcase
  endfunction

  // Read-only registers whose value moves with the function
  function automatic bit reg_is_live(input logic [7:0] addr);
    return addr == 8'h02 || (addr >= 8'h10 && addr <= 8'h14);
  endfunction

  function automatic bit reg_is_rw(input logic [7:0] addr);
    return reg_mask(addr) != 32'h0;
  endfunction

  task automatic shadow_reset();
    for (int addr = 0; addr < 256; addr++)
      shadow[addr] = reg_reset_value(8'(addr));
  endtask

  task automatic shadow_write(input logic [7:0] addr, input logic [31:0] data);
    if (reg_is_rw(addr))
      shadow[addr] = data & reg_mask(addr);
  endtask

  // Sample-side monitor and stimulus, once per clk_smp cycle at the falling edge
  function automatic bit ready_at(input int cycle);
    while (ready_index <= ready_count && int'(ready_mem[ready_index][31:0]) <= cycle)
      ready_index++;
    if (ready_index <= ready_count && int'(ready_mem[ready_index][63:32]) <= cycle)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_sample_inputs();
    if (phase == S_RUN && cyc < seg_end) begin
      if (cyc >= 1 && cyc <= stim_count) begin
        smp_valid = stim_mem[cyc][24];
        smp_data = stim_mem[cyc][23:0];
      end else begin
        smp_valid = 1'b0;
        smp_data = '0;
      end
      ready_now = ready_at(cyc);
    end else if (phase == S_FREE && free_traffic) begin
      traffic_lfsr = {traffic_lfsr[22:0], traffic_lfsr[23] ^ traffic_lfsr[22] ^ traffic_lfsr[21] ^ traffic_lfsr[16]};
      smp_valid = traffic_lfsr[0] | traffic_lfsr[1];
      smp_data = {traffic_lfsr[11:0] >>> 2, traffic_lfsr[23:12] >>> 2};
      ready_now = 1'b1;
    end else begin
      smp_valid = 1'b0;
      smp_data = '0;
      ready_now = 1'b1;
    end
    rpt_ready = ready_now;
  endtask

  task automatic check_strobe();
    logic [143:0] entry;
    logic [59:0] notch_now;
    logic [59:0] notch_expected;
    int trigger;
    int latency;
    bit expected;

    notch_now = {notch0_word, notch1_word, notch2_word, notch3_word, notch_enable, 8'h0};
    expected = gain_index <= gain_count && int'(gain_mem[gain_index][143:112]) == cyc;
    if (gain_index <= gain_count && int'(gain_mem[gain_index][143:112]) < cyc)
      fail($sformatf("gain.hex entry %0d has cycle %0d, out of order", gain_index - 1, gain_mem[gain_index][143:112]));
    if (gain_strobe !== 1'b1) begin
      if (expected)
        fail($sformatf("missing gain strobe in cycle %0d (expected code %0d)", cyc, gain_mem[gain_index][77:72]));
      return;
    end
    if (!expected) begin
      fail($sformatf("unexpected gain strobe in cycle %0d with code %0d", cyc, gain_code));
      return;
    end

    entry = gain_mem[gain_index];
    gain_index++;
    notch_expected = {entry[59:48], entry[43:32], entry[27:16], entry[11:0], entry[67:64], 8'h0};
    if (gain_code !== entry[77:72])
      fail($sformatf("gain code %0d in cycle %0d, expected %0d", gain_code, cyc, entry[77:72]));
    if (notch_now !== notch_expected)
      fail($sformatf("notches in cycle %0d: words %03h %03h %03h %03h enable %h, expected %03h %03h %03h %03h enable %h",
                     cyc, notch0_word, notch1_word, notch2_word, notch3_word, notch_enable,
                     entry[59:48], entry[43:32], entry[27:16], entry[11:0], entry[67:64]));
    if (entry[111:80] == NO_TRIGGER) begin
      start_steps++;
      return;
    end

    if (notch_now !== prev_notch)
      fail($sformatf("notch outputs changed with the fast-attack strobe of cycle %0d", cyc));
    trigger = int'(entry[111:80]);
    latency = cyc - (trigger + 1);
    fast_attack_steps++;
    if (latency > worst_fast_attack)
      worst_fast_attack = latency;
    if (latency > FAST_ATTACK_LIMIT)
      fail($sformatf("fast attack took %0d cycles from port to port (sample %0d, strobe in cycle %0d)", latency, trigger, cyc));
  endtask

  task automatic show_report(input int first);
    int words;
    words = report_index - first;
    $display("  report from word %0d of the segment:", first - 1);
    for (int k = 0; k < 8; k++) begin
      if (first + k <= report_count && k < words && report_got[k] === report_mem[first + k])
        $display("    word %0d  got %016h  expected %016h", k, report_got[k], report_mem[first + k]);
      else if (first + k <= report_count && k < words)
        $display("    word %0d  got %016h  expected %016h  differs", k, report_got[k], report_mem[first + k]);
      else if (first + k <= report_count)
        $display("    word %0d  got ----------------  expected %016h", k, report_mem[first + k]);
      else if (k < words)
        $display("    word %0d  got %016h  expected none", k, report_got[k]);
    end
  endtask

  task automatic check_report_word();
    int slot;
    int first;
    slot = (report_index - 1) % 8;
    first = report_index - slot;
    report_got[slot] = rpt_data;
    if (report_index > report_count) begin
      fail($sformatf("report word %0d received in cycle %0d beyond the %0d expected: %016h", report_index - 1, cyc,
                     report_count, rpt_data));
      report_index++;
      return;
    end
    if (rpt_data !== report_mem[report_index]) begin
      if (!report_bad)
        $display("MISMATCH report word %0d (word %0d of its report) in cycle %0d: got %016h expected %016h",
                 report_index - 1, slot, cyc, rpt_data, report_mem[report_index]);
      report_bad = 1'b1;
    end
    if (slot == 0 && rpt_data[63:56] == 8'hA5) begin
      header_drops += longint'(rpt_data[27:20]);
      last_header_index = int'(rpt_data[55:40]);
    end
    report_index++;
    if (slot == 7 && report_bad) begin
      show_report(first);
      fail($sformatf("report starting at word %0d differs from the model", first - 1));
      report_bad = 1'b0;
    end
  endtask

  task automatic end_segment_checks();
    if (report_bad) begin
      show_report(report_index - ((report_index - 1) % 8));
      fail("last report differs from the model");
    end
    if (gain_index <= gain_count)
      fail($sformatf("segment ended in cycle %0d with %0d gain strobes missing, the first expected in cycle %0d",
                     cyc, gain_count - gain_index + 1, gain_mem[gain_index][143:112]));
    if (report_index <= report_count)
      fail($sformatf("segment ended in cycle %0d with %0d of %0d report words received", cyc, report_index - 1,
                     report_count));
    $display("[bench] segment %0d ends at cycle %0d: %0d gain strobes (%0d start steps, %0d fast attack), %0d report words",
             segment, cyc, gain_index - 1, start_steps, fast_attack_steps, report_index - 1);
  endtask

  task automatic check_outputs();
    logic [59:0] notch_now;
    bit in_reset;
    bit steady;

    notch_now = {notch0_word, notch1_word, notch2_word, notch3_word, notch_enable, 8'h0};
    in_reset = rst_smp_n == 1'b0 && smp_reset_cycles >= 2;
    steady = rst_smp_n === 1'b1 && prev_rst_smp_n === 1'b1;

    // Check four-state control outputs
    if ($isunknown(gain_code) || $isunknown(gain_strobe) || $isunknown(notch_now) || $isunknown(rpt_valid)
        || $isunknown(bist_done) || $isunknown(bist_fail))
      fail($sformatf("unknown value on a control output after reset: gain %b strobe %b notch %b enable %b rpt_valid %b bist %b %b",
                     gain_code, gain_strobe, {notch0_word, notch1_word, notch2_word, notch3_word}, notch_enable,
                     rpt_valid, bist_done, bist_fail));

    // Check outputs held at zero by a reset
    if (in_reset && ({gain_code, gain_strobe, notch_now, rpt_valid, bist_done, bist_fail} != '0))
      fail($sformatf("outputs not cleared during the clk_smp reset: gain %0d strobe %b notch enable %h rpt_valid %b bist %b/%h",
                     gain_code, gain_strobe, notch_enable, rpt_valid, bist_done, bist_fail));

    // Check idle outputs before the first start step
    if (steady && (phase == S_IDLE || phase == S_ARMED || phase == S_BIST)) begin
      if ({gain_code, gain_strobe, notch_now} != '0)
        fail($sformatf("gain or notch output not zero before the first start step: gain %0d strobe %b enable %h",
                       gain_code, gain_strobe, notch_enable));
      if (rpt_valid !== 1'b0)
        fail("rpt_valid high before the first dwell");
      if (phase != S_BIST && !bist_under_run && (bist_done !== bist_done_expected || bist_fail !== '0))
        fail($sformatf("bist_done %b bist_fail %h while no test runs, expected %b and 0", bist_done, bist_fail,
                       bist_done_expected));
    end

    // Check gain and notch outputs change only with a strobe
    if (steady && gain_code !== prev_gain_code && gain_strobe !== 1'b1)
      fail($sformatf("gain_code changed from %0d to %0d without gain_strobe", prev_gain_code, gain_code));
    if (steady && notch_now !== prev_notch && gain_strobe !== 1'b1)
      fail("notch outputs changed without gain_strobe");

    // Check a refused report word is held
    if (steady && prev_valid && !prev_ready && (rpt_valid !== 1'b1 || rpt_data !== prev_data))
      fail($sformatf("report word changed while not taken: valid %b data %016h, held word %016h", rpt_valid,
                     rpt_data, prev_data));

    // Check the case files
    if (phase == S_RUN && cyc < seg_end) begin
      check_strobe();
      if (rpt_valid === 1'b1 && ready_now)
        check_report_word();
      if ({bist_done, bist_fail} !== seg_bist_outputs)
        fail($sformatf("bist outputs changed during a dwell: done %b fail %h", bist_done, bist_fail));
    end
  endtask

  always @(negedge clk_smp) begin
    abs_cycle++;
    if (abs_cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog after %0d clk_smp cycles (test %s, segment %0d, phase %s)", abs_cycle,
               test_name, segment, phase.name());
      $error("watchdog");
      $finish;
    end
    smp_reset_cycles = rst_smp_n ? 0 : smp_reset_cycles + 1;

    if (phase == S_ARMED && gain_strobe === 1'b1) begin
      phase = S_RUN;
      cyc = 0;
      cycle0_rise = $realtime - half_period_ns;
      seg_bist_outputs = {bist_done, bist_fail};
    end else if (phase == S_RUN) begin
      cyc++;
    end

    drive_sample_inputs();
    if (checks_on)
      check_outputs();
    if (gain_strobe === 1'b1)
      strobe_count++;

    // End a segment exactly at its end cycle
    if (phase == S_RUN && cyc == seg_end) begin
      end_segment_checks();
      phase = last_segment ? S_FREE : S_RESET;
      seg_done = 1'b1;
      smp_valid = 1'b0;
      smp_data = '0;
    end else if (phase == S_RUN && cyc % 20000 == 0 && cyc > 0) begin
      $display("[bench] segment %0d cycle %0d: %0d of %0d gain strobes, %0d of %0d report words", segment, cyc,
               gain_index - 1, gain_count, report_index - 1, report_count);
    end

    prev_valid = rpt_valid === 1'b1;
    prev_ready = ready_now;
    prev_data = rpt_data;
    prev_gain_code = gain_code;
    prev_notch = {notch0_word, notch1_word, notch2_word, notch3_word, notch_enable, 8'h0};
    prev_rst_smp_n = rst_smp_n;
  end

  // Register port monitor
  // The master moves reg_req only at falling edges, so it is taken here at the rising edge.
  always @(posedge clk_cfg) begin
    cfg_edge_time = $realtime;
    req_at_edge = reg_req;
    if (rst_smp_n === 1'b0)
      cfg_edges_in_smp_reset++;
  end

  always @(negedge rst_cfg_n) begin
    cfg_reset_time = $realtime;
    reset_since_ack = 1'b1;
  end

  always @(negedge rst_smp_n) begin
    smp_assert_time = $realtime;
    cfg_edges_in_smp_reset = 0;
    reset_since_ack = 1'b1;
  end

  always @(posedge rst_smp_n)
    smp_release_time = $realtime;

  always @(posedge bist_done)
    bist_done_rise = $realtime;

  // Outputs of the clk_cfg side move only at its clock edge, and reg_ack also at rst_cfg_n
  always @(reg_ack) begin
    if (checks_on && $realtime != cfg_edge_time && $realtime != cfg_reset_time)
      fail($sformatf("reg_ack changed to %b between clk_cfg edges", reg_ack));
  end

  always @(reg_rdata) begin
    if (checks_on && $realtime != cfg_edge_time)
      fail("reg_rdata changed between clk_cfg edges");
  end

  always @(negedge clk_cfg) begin
    if (checks_on) begin
      if ($isunknown(reg_ack))
        fail("unknown value on reg_ack after reset");
      if (rst_cfg_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack high while rst_cfg_n is asserted");
      if (rst_smp_n === 1'b0 && cfg_edges_in_smp_reset >= 3 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack high %0d clk_cfg edges into a clk_smp reset asserted at %0t", cfg_edges_in_smp_reset,
                       smp_assert_time));
      if (reg_ack === 1'b1 && prev_ack !== 1'b1) begin
        if (req_at_edge !== 1'b1)
          fail("reg_ack rose without reg_req");
        ack_rdata = reg_rdata;
        reset_since_ack = rst_smp_n !== 1'b1;
      end
      if (reg_ack === 1'b1 && prev_ack === 1'b1 && !reset_since_ack && reg_rdata !== ack_rdata)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_ack !== 1'b1 && prev_ack === 1'b1 && req_at_edge === 1'b1 && !reset_since_ack)
        fail("reg_ack fell while reg_req was still high");
    end
    prev_ack = reg_ack;
  end

  // Register port master, driving at the falling edge of clk_cfg
  task automatic reg_open(input bit write, input logic [7:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      if (++waited > REG_TIMEOUT_CFG) begin
        fail($sformatf("reg_ack stays high before a new transfer to %02h", addr));
        return;
      end
      @(negedge clk_cfg);
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait_ack(input logic [7:0] addr, output logic [31:0] rdata);
    int waited;
    waited = 0;
    rdata = '0;
    do begin
      @(negedge clk_cfg);
      if (++waited > REG_TIMEOUT_CFG) begin
        fail($sformatf("no reg_ack for a transfer to %02h", addr));
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
  endtask

  // Hold reg_req up to two cycles past the acknowledge, in rotation, so that an
  // acknowledge that falls early is seen.
  task automatic reg_close();
    int waited;
    transfer_count++;
    repeat (transfer_count % 3) begin
      if (reg_ack !== 1'b1 || rst_cfg_n !== 1'b1)
        break;
      @(negedge clk_cfg);
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    while (reg_ack !== 1'b0 && rst_cfg_n === 1'b1) begin
      if (++waited > REG_TIMEOUT_CFG) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
      @(negedge clk_cfg);
    end
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_open(1'b1, addr, data);
    reg_wait_ack(addr, unused);
    shadow_write(addr, data);
    reg_close();
  endtask

  // Raise a transfer so that the clk_cfg edge at target takes it. One clk_cfg low phase is
  // stretched to put that edge there.
  task automatic reg_raise_at(input bit write, input logic [7:0] addr, input logic [31:0] data, input realtime target,
                              input string what, output bit placed);
    realtime fall;

    placed = 1'b0;

    // Leave reg_ack low for three clk_cfg cycles, so that the first edge takes the request
    repeat (3) @(posedge clk_cfg);
    forever begin
      @(posedge clk_cfg);
      fall = $realtime + 12.5;
      if (target < fall + 12.5) begin
        fail($sformatf("%s raised too late", what));
        return;
      end
      if (target < fall + 37.5)
        break;
    end
    cfg_stretch_ns = target - fall - 12.5;
    @(negedge clk_cfg);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack high before the %s", what));
      return;
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    @(posedge clk_cfg);
    if ($realtime - target > 0.002 || target - $realtime > 0.002)
      fail($sformatf("clk_cfg edge at %0t, wanted at %0t", $realtime, target));
    placed = 1'b1;
  endtask

  // Raise a write so that its register holds the new value from cycle land on. The request edge
  // falls a fraction into the cycle WRITE_LOAD_EDGES before land, so that the load edge is the
  // one that begins land.
  task automatic reg_write_landing(input logic [7:0] addr, input logic [31:0] data, input int land,
                                   input real fraction);
    realtime target;
    logic [31:0] unused;
    bit placed;

    target = cycle0_rise + (real'(land - WRITE_LOAD_EDGES) + fraction) * period_ns;
    reg_raise_at(1'b1, addr, data, target, $sformatf("write to %02h for cycle %0d", addr, land), placed);
    if (!placed)
      return;
    $display("[bench] write to %02h raised for cycle %0d, clk_cfg edge %.2f of a cycle into cycle %0d", addr,
             land, fraction, land - WRITE_LOAD_EDGES);
    reg_wait_ack(addr, unused);
    shadow_write(addr, data);
    reg_close();
  endtask

  // Raise a read so that it samples the cycle that begins at the clk_smp edge sample_rise. The
  // request edge falls a fraction into the cycle READ_SAMPLE_EDGES before that one.
  task automatic reg_read_landing(input logic [7:0] addr, input realtime sample_rise, input real fraction,
                                  output logic [31:0] data);
    realtime target;
    bit placed;

    data = 'x;
    target = sample_rise + (fraction - real'(READ_SAMPLE_EDGES)) * period_ns;
    reg_raise_at(1'b0, addr, '0, target, $sformatf("read of %02h", addr), placed);
    if (!placed)
      return;
    reg_wait_ack(addr, data);
    reg_close();
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    reg_open(1'b0, addr, '0);
    reg_wait_ack(addr, data);
    reg_close();
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h (%s)", addr, data, expected, what));
  endtask

  // Compare every register that does not move with the function
  task automatic reg_check_all(input bit every_address, input string what);
    for (int addr = 0; addr < 256; addr++) begin
      if (reg_is_live(8'(addr)))
        continue;
      if (!every_address && !reg_is_rw(8'(addr)) && addr != 0 && addr != 'h0F && addr != 'h15 && addr != 'h26 && addr != 'hFF)
        continue;
      reg_expect(8'(addr), shadow[addr], what);
    end
  endtask

  task automatic wait_smp(input int count);
    repeat (count) @(negedge clk_smp);
  endtask

  task automatic wait_status_clear(input logic [31:0] bits, input string what);
    logic [31:0] status;
    longint start;
    start = abs_cycle;
    do begin
      reg_read_word(ADDR_STATUS, status);
      if (abs_cycle - start > longint'(SWEEP_TIMEOUT_SMP)) begin
        fail($sformatf("STATUS %08h: %s does not end", status, what));
        return;
      end
    end while ((status & bits) != '0);
  endtask

  // Read GAIN_CODE and compare it with the port when no strobe came near the read
  task automatic check_gain_register(input string what);
    logic [31:0] data;
    int strobes;
    strobes = strobe_count;
    wait_smp(4);
    reg_read_word(8'h11, data);
    wait_smp(4);
    if (strobe_count != strobes) begin
      $display("[bench] GAIN_CODE not compared (%s), a strobe came during the read", what);
      return;
    end
    if (data !== {26'h0, gain_code})
      fail($sformatf("GAIN_CODE reads %08h while gain_code is %0d (%s)", data, gain_code, what));
  endtask

  // Read-only registers of an idle sequencer after reset
  task automatic check_idle_registers();
    logic [31:0] data;
    reg_read_word(ADDR_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS reads %08h before RUN, expected 0", data));
    reg_expect(8'h10, 32'h0, "DWELL_INDEX after reset");
    reg_expect(8'h11, 32'h0, "GAIN_CODE after reset");
    reg_expect(ADDR_REPORT_DROPS, 32'h0, "REPORT_DROPS after reset");
    reg_expect(ADDR_BIST_STATUS, {31'h0, bist_done_expected}, "BIST_STATUS");
    reg_expect(ADDR_FFT_CYCLES, 32'h0, "FFT_CYCLES after reset");
  endtask

  // A case that clears RUN must leave the sequencer stopped with an empty FIFO
  task automatic check_stopped();
    logic [31:0] data;
    longint start;
    start = abs_cycle;
    do begin
      reg_read_word(ADDR_STATUS, data);
      if (abs_cycle - start > 150000) begin
        fail($sformatf("STATUS %08h: the sequencer does not stop after RUN was cleared", data));
        return;
      end
    end while (data[0] !== 1'b0);
    wait_smp(40);
    reg_read_word(ADDR_STATUS, data);
    if (data[12:8] !== 5'h0 || rpt_valid !== 1'b0)
      fail($sformatf("STATUS %08h and rpt_valid %b with the sequencer stopped and rpt_ready high", data, rpt_valid));
    reg_read_word(ADDR_REPORT_DROPS, data);
    if (longint'(data[15:0]) == header_drops && last_header_index >= 0)
      reg_expect(8'h10, 32'(last_header_index), "DWELL_INDEX of the last report");
    check_gain_register("sequencer stopped");
    $display("[bench] sequencer stopped after dwell %0d", last_header_index);
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      $display("BENCH FAIL: case file %s is missing", path);
      $error("missing case file");
      $finish;
    end
  endtask

  task automatic check_count(input string path, input int count, input int capacity);
    if (count < 0 || count > capacity) begin
      $display("BENCH FAIL: %s holds %0d entries, the bench takes %0d", path, count, capacity);
      $error("case file too long");
      $finish;
    end
  endtask

  task automatic load_segment(input int index);
    string dir;
    dir = $sformatf("%s/seg%0d", case_dir, index);
    foreach (run_mem[k])
      run_mem[k] = '0;
    need_file({dir, "/config.hex"});
    need_file({dir, "/stim.hex"});
    need_file({dir, "/writes.hex"});
    need_file({dir, "/ready.hex"});
    need_file({dir, "/gain.hex"});
    need_file({dir, "/reports.hex"});
    need_file({dir, "/run.hex"});
    $readmemh({dir, "/config.hex"}, config_mem);
    $readmemh({dir, "/stim.hex"}, stim_mem);
    $readmemh({dir, "/writes.hex"}, write_mem);
    $readmemh({dir, "/ready.hex"}, ready_mem);
    $readmemh({dir, "/gain.hex"}, gain_mem);
    $readmemh({dir, "/reports.hex"}, report_mem);
    $readmemh({dir, "/run.hex"}, run_mem);
    config_count = int'(config_mem[0]);
    stim_count = int'(stim_mem[0]);
    write_count = int'(write_mem[0]);
    ready_count = int'(ready_mem[0]);
    gain_count = int'(gain_mem[0]);
    report_count = int'(report_mem[0]);
    check_count({dir, "/config.hex"}, config_count, CONFIG_CAPACITY);
    check_count({dir, "/stim.hex"}, stim_count, STIM_CAPACITY);
    check_count({dir, "/writes.hex"}, write_count, WRITE_CAPACITY);
    check_count({dir, "/ready.hex"}, ready_count, READY_CAPACITY);
    check_count({dir, "/gain.hex"}, gain_count, GAIN_CAPACITY);
    check_count({dir, "/reports.hex"}, report_count, REPORT_CAPACITY);
    if (run_mem[0] != 32'd2)
      fail($sformatf("%s/run.hex holds %0d entries, expected 2", dir, run_mem[0]));
    seg_end = int'(run_mem[1]);
    seg_reset_cfg = int'(run_mem[2]);
    for (int k = 2; k <= ready_count; k++)
      if (ready_mem[k][63:32] < ready_mem[k - 1][31:0])
        fail($sformatf("%s/ready.hex intervals are not in order", dir));
    if (gain_count == 0 || gain_mem[1][143:112] != 32'h0 || gain_mem[1][111:80] != NO_TRIGGER)
      fail($sformatf("%s/gain.hex does not start with the start step of cycle 0", dir));
    if (report_count % 8 != 0)
      fail($sformatf("%s/reports.hex holds %0d words, not whole reports", dir, report_count));
    gain_index = 1;
    report_index = 1;
    ready_index = 1;
    start_steps = 0;
    fast_attack_steps = 0;
    report_bad = 1'b0;
    header_drops = 0;
    last_header_index = -1;
    $display("[bench] segment %0d: %0d config writes, %0d samples, %0d run writes, %0d gain strobes, %0d report words, end at cycle %0d",
             index, config_count, stim_count, write_count, gain_count, report_count, seg_end);
    if (seg_reset_cfg != 0)
      $display("[bench] segment %0d ends with both resets", index);
  endtask

  // Power-on reset and register map checks
  task automatic power_on();
    logic [31:0] data;
    int present;

    // Pulse both resets twice. From a random start the reset synchronizers may
    // already sit at 0, so the first pulse gives no falling edge to flops with an
    // asynchronous reset on a stopped clock gate, and the second one does.
    #1;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_smp(20);
    #2.9 rst_cfg_n = 1'b1;
    #1.3 rst_smp_n = 1'b1;
    wait_smp(16);
    #0.5 rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_smp(3);
    checks_on = 1'b1;
    wait_smp(17);
    #2.9 rst_cfg_n = 1'b1;
    #1.3 rst_smp_n = 1'b1;
    phase = S_IDLE;
    $display("[bench] power-on reset released at %0t", $realtime);

    // Raise bist_start during the first sweep, which must ignore it
    if (test_name == "bist") begin
      wait_smp(24);
      bist_start = 1'b1;
      wait_smp(4);
      bist_start = 1'b0;
    end

    reg_read_word(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));

    // Count channels by the reset value of CH_DECIM
    channels = 0;
    present = 1;
    for (int c = 0; c < 4; c++) begin
      reg_read_word(8'h21 + 8'(2 * c), data);
      if (data == 32'd3 && present == 1 && c < 3)
        channels++;
      else if (data != 32'd0)
        fail($sformatf("CH_DECIM of channel %0d reads %08h, expected 3 or 0", c, data));
      else
        present = 0;
    end
    if (channels == 0)
      fail("channel 0 registers are missing");
    $display("[bench] %0d narrowband channels", channels);

    shadow_reset();
    reg_check_all(test_name == "handshake", "reset value");
  endtask

  // BIST runs from idle
  // Each pass lands one STATUS read at the hand-off to the sweep, in cycle h, h + 1 or h + 2 when
  // bist_done rises at the edge that begins h. Bits 2 and 1 must read 10, 11 and 01.
  task automatic bist_from_idle(input int pass);
    logic [31:0] data;
    logic [31:0] expected;
    longint start;
    realtime start_rise;
    realtime handoff_rise;
    int offset;
    int cycles;

    phase = S_BIST;
    @(negedge clk_smp);
    bist_start = 1'b1;
    start = abs_cycle;
    start_rise = $realtime + half_period_ns;
    handoff_rise = start_rise + real'(BIST_CYCLES) * period_ns;
    wait_smp(4);
    if (bist_done !== 1'b0)
      fail("bist_done not cleared by an accepted start");
    reg_read_word(ADDR_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("STATUS %08h does not show the BIST running", data));
    bist_start = 1'b0;

    // Land a STATUS read in the hand-off
    offset = pass - 1;
    case (offset)
      0: expected = 32'h4;
      1: expected = 32'h6;
      default: expected = 32'h2;
    endcase
    if (handoff_rise - 30.0 * period_ns > $realtime)
      #(handoff_rise - 30.0 * period_ns - $realtime);
    reg_read_landing(ADDR_STATUS, handoff_rise + real'(offset) * period_ns, 0.2 + 0.3 * real'(offset), data);
    $display("[bench] STATUS read landed in cycle h + %0d of the BIST hand-off: %08h", offset, data);
    if (data !== expected)
      fail($sformatf("STATUS reads %08h in cycle h + %0d of the BIST hand-off, expected %08h", data, offset,
                     expected));

    while (bist_done !== 1'b1) begin
      @(negedge clk_smp);
      if (abs_cycle - start > longint'(BIST_TIMEOUT_SMP)) begin
        fail("bist_done does not rise");
        return;
      end
    end
    cycles = $rtoi((bist_done_rise - start_rise) / period_ns + 0.5);
    $display("[bench] BIST %0d done after %0d cycles, bist_fail %06b", pass, cycles, bist_fail);
    if (cycles != BIST_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after the start, expected %0d", cycles, BIST_CYCLES));
    if (bist_fail !== 6'b0)
      fail($sformatf("BIST from idle fails memories %06b", bist_fail));
    wait_smp(2);
    bist_done_expected = 1'b1;
    phase = S_IDLE;
    reg_expect(ADDR_BIST_STATUS, 32'h1, "BIST passed");
    wait_status_clear(32'h6, "BIST and the histogram sweep");
  endtask

  // RUN written while a BIST runs, so the first start step waits for the test and its sweep
  task automatic run_during_bist();
    logic [31:0] status;
    longint start;
    int polls;
    bit started;
    bit sweep_seen;

    phase = S_BIST;
    bist_under_run = 1'b1;
    @(negedge clk_smp);
    bist_start = 1'b1;
    start = abs_cycle;
    wait_smp(4);
    bist_start = 1'b0;
    if (bist_done !== 1'b0)
      fail("bist_done not cleared by an accepted start");
    phase = S_ARMED;
    reg_write_word(ADDR_CONTROL, 32'h1);
    $display("[bench] RUN written %0d cycles into a BIST", abs_cycle - start);

    // Poll STATUS until the test and the sweep are over. A start step seen before a read is
    // raised means that the read must find both over.
    polls = 0;
    sweep_seen = 1'b0;
    do begin
      started = phase != S_ARMED;
      reg_read_word(ADDR_STATUS, status);
      if (polls == 0 && status[2] !== 1'b1)
        fail($sformatf("STATUS %08h: the BIST ended before RUN was written", status));
      polls++;
      if (status[1] === 1'b1)
        sweep_seen = 1'b1;
      if (status[2:1] != 2'b00 && started)
        fail($sformatf("STATUS %08h after the first start step: the dwell started before the BIST and the sweep ended",
                       status));
      if (abs_cycle - start > longint'(BIST_TIMEOUT_SMP)) begin
        fail($sformatf("STATUS %08h: the BIST with RUN set does not end", status));
        break;
      end
    end while (status[2:1] != 2'b00);
    if (!sweep_seen)
      fail("no histogram sweep seen in STATUS after the BIST");
    if (bist_done !== 1'b1 || bist_fail !== 6'b0)
      fail($sformatf("bist_done %b bist_fail %06b after the BIST with RUN set", bist_done, bist_fail));
    $display("[bench] BIST and sweep over after %0d cycles and %0d STATUS reads", abs_cycle - start, polls);
    bist_done_expected = 1'b1;
    bist_under_run = 1'b0;
  endtask

  // BIST starts during a dwell must change nothing
  task automatic bist_pulses();
    int pulse_cycles [0:3];
    int pulses;
    pulses = 1;
    pulse_cycles[0] = 600;
    for (int k = 2; k <= gain_count && pulses < 4; k++)
      if (gain_mem[k][111:80] == NO_TRIGGER && int'(gain_mem[k][143:112]) > 400) begin
        pulse_cycles[pulses] = int'(gain_mem[k][143:112]) - 200;
        pulses++;
      end
    for (int k = 0; k < pulses; k++) begin
      if (pulse_cycles[k] + 10 >= seg_end)
        continue;
      wait (cyc >= pulse_cycles[k] || seg_done);
      if (seg_done)
        break;
      $display("[bench] bist_start pulse during the dwell at cycle %0d", cyc);
      bist_start = 1'b1;
      wait_smp(6);
      bist_start = 1'b0;
    end
  endtask

  // Read across a clk_smp reset, judged by when the acknowledge is seen
  task automatic read_across_smp_reset(input logic [7:0] addr, input logic [31:0] old_value, input logic [31:0] reset_value);
    logic [31:0] data;
    realtime opened;
    reg_open(1'b0, addr, '0);
    opened = $realtime;
    reg_wait_ack(addr, data);
    if (smp_assert_time < opened) begin
      if (data !== old_value)
        fail($sformatf("read of %02h returns %08h, expected %08h", addr, data, old_value));
      $display("[bench] read of %02h acknowledged before the clk_smp reset", addr);
    end else if (rst_smp_n === 1'b0) begin
      if (data !== old_value)
        fail($sformatf("read of %02h acknowledged as the reset began returns %08h, expected %08h", addr, data, old_value));
      $display("[bench] read of %02h acknowledged at the start of the clk_smp reset", addr);
    end else begin
      if (data !== reset_value)
        fail($sformatf("read of %02h served after the clk_smp reset returns %08h, expected %08h", addr, data, reset_value));
      $display("[bench] read of %02h held across the clk_smp reset and served after it", addr);
    end
    reg_close();
  endtask

  // Pulse rst_cfg_n alone between clk_cfg edges
  task automatic pulse_cfg_reset(input int cycles, input realtime offset = 3.1);
    #(offset) rst_cfg_n = 1'b0;
    #0.05;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall at once with rst_cfg_n");
    repeat (cycles) @(negedge clk_cfg);
    #5.2 rst_cfg_n = 1'b1;
  endtask

  // rst_cfg_n alone during open transfers, with samples flowing
  task automatic cfg_reset_trials();
    logic [31:0] data;

    // Write held across the reset with the acknowledge pending
    $display("[bench] rst_cfg_n during a held write, cycle %0d", cyc);
    reg_open(1'b1, ADDR_DWELL_LENGTH, shadow[ADDR_DWELL_LENGTH]);
    @(negedge clk_cfg);
    pulse_cfg_reset(3);
    reg_wait_ack(ADDR_DWELL_LENGTH, data);
    reg_close();

    // Reset just after the acknowledge, then a read in the first cycle after it
    $display("[bench] rst_cfg_n just after reg_ack, cycle %0d", cyc);
    reg_open(1'b0, ADDR_ID, '0);
    reg_wait_ack(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h", data));
    fork
      pulse_cfg_reset(2);
      begin
        #8;
        reg_req = 1'b0;
      end
    join
    @(negedge clk_cfg);
    reg_write = 1'b0;
    reg_addr = ADDR_CONTROL;
    reg_req = 1'b1;
    reg_wait_ack(ADDR_CONTROL, data);
    if (data !== shadow[ADDR_CONTROL])
      fail($sformatf("first read after rst_cfg_n returns %08h, expected %08h", data, shadow[ADDR_CONTROL]));
    reg_close();

    // Write dropped during the reset, then a read of another register at once
    $display("[bench] rst_cfg_n with a write abandoned, cycle %0d", cyc);
    reg_open(1'b1, ADDR_SETTLE, shadow[ADDR_SETTLE]);
    repeat (2) @(negedge clk_cfg);
    fork
      pulse_cfg_reset(2);
      begin
        #8;
        reg_req = 1'b0;
      end
    join
    @(negedge clk_cfg);
    reg_write = 1'b0;
    reg_addr = ADDR_GAIN_INIT;
    reg_req = 1'b1;
    reg_wait_ack(ADDR_GAIN_INIT, data);
    if (data !== shadow[ADDR_GAIN_INIT])
      fail($sformatf("first read after rst_cfg_n returns %08h, expected %08h", data, shadow[ADDR_GAIN_INIT]));
    reg_close();
    reg_expect(ADDR_SETTLE, shadow[ADDR_SETTLE], "after an abandoned write");
  endtask

  // Run-time register writes, and the handshake run's reset trials
  task automatic play_writes();
    logic [71:0] entry;
    int next_cycle;
    bit trials_done;

    trials_done = test_name != "handshake";
    for (int k = 1; k <= write_count + 1; k++) begin
      next_cycle = k <= write_count ? int'(write_mem[k][71:40]) : seg_end;
      if (!trials_done && next_cycle - cyc > 600 && seg_end - cyc > 600) begin
        wait (cyc >= 50 || seg_done);
        cfg_reset_trials();
        trials_done = 1'b1;
      end
      if (k > write_count)
        break;
      entry = write_mem[k];
      if (next_cycle >= seg_end)
        fail($sformatf("writes.hex entry %0d at cycle %0d lies after the segment end", k - 1, next_cycle));
      if (landing_writes) begin
        wait (cyc >= next_cycle - 24 || seg_done);
        if (seg_done)
          break;
        reg_write_landing(entry[39:32], entry[31:0], next_cycle, 0.1 + 0.4 * ((k - 1) % 3));
        continue;
      end
      wait (cyc >= next_cycle || seg_done);
      if (seg_done)
        break;
      if (cyc > next_cycle + 200)
        $display("[bench] note: write %0d issued at cycle %0d, %0d late", k - 1, cyc, cyc - next_cycle);
      reg_write_word(entry[39:32], entry[31:0]);
    end
    if (!trials_done)
      $display("[bench] note: segment %0d too short for the rst_cfg_n trials", segment);

    // Hold a read open across the segment's closing reset
    if (test_name == "handshake" && !last_segment && seg_end > cyc + 40) begin
      wait (cyc >= seg_end - 4);
      read_across_smp_reset(ADDR_CONTROL, shadow[ADDR_CONTROL], 32'h0);
    end
  endtask

  task automatic run_segment(input int position);
    logic [31:0] data;
    longint start;
    int index;

    index = seg_number[position];
    test_name = seg_case[position];
    case_dir = {"tests/cases/", test_name};
    landing_writes = test_name == "write_at_start";
    segment = index;
    last_segment = position == segment_count - 1;
    seg_done = 1'b0;
    load_segment(index);
    wait_status_clear(32'h2, "the histogram sweep");
    if (test_name == "bist" && index == 0) begin
      reg_read_word(ADDR_STATUS, data);
      if (data[2] !== 1'b0)
        fail("bist_start during the histogram sweep was not ignored");
      bist_from_idle(1);
      bist_from_idle(2);
      bist_from_idle(3);
    end

    // Configure and read back
    for (int k = 1; k <= config_count; k++)
      reg_write_word(config_mem[k][39:32], config_mem[k][31:0]);
    for (int k = 1; k <= config_count; k++)
      reg_expect(config_mem[k][39:32], shadow[config_mem[k][39:32]], "configuration");

    check_idle_registers();

    // Start the sequencer, whose first strobe is cycle 0
    if (test_name == "bist" && index == 0) begin
      run_during_bist();
    end else begin
      phase = S_ARMED;
      reg_write_word(ADDR_CONTROL, 32'h1);
    end
    start = abs_cycle;
    while (phase == S_ARMED) begin
      @(negedge clk_smp);
      if (abs_cycle - start > longint'(START_TIMEOUT_SMP)) begin
        $display("BENCH FAIL: no start step within %0d cycles of RUN", START_TIMEOUT_SMP);
        $error("no start step");
        $finish;
      end
    end
    $display("[bench] segment %0d: cycle 0 at %0t", index, $realtime);
    if (test_name == "bist" && index == 0 && seg_bist_outputs !== 7'b100_0000)
      fail($sformatf("first start step with bist_done %b bist_fail %06b", seg_bist_outputs[6], seg_bist_outputs[5:0]));
    reg_read_word(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %08h does not show the sequencer running after the start step", data));

    // Each thread clears its own busy flag, because wait fork does not compile in this simulator version.
    writes_busy = 1'b1;
    pulses_busy = test_name == "bist";
    fork
      begin
        play_writes();
        writes_busy = 1'b0;
      end
      begin
        if (pulses_busy)
          bist_pulses();
        pulses_busy = 1'b0;
      end
    join_none

    wait (seg_done);
    if (!last_segment) begin
      #0.5 rst_smp_n = 1'b0;
      if (seg_reset_cfg != 0)
        rst_cfg_n = 1'b0;
      wait_smp(5);
      #0.5 rst_smp_n = 1'b1;
      rst_cfg_n = 1'b1;
      shadow_reset();
      bist_done_expected = 1'b0;
      phase = S_IDLE;
    end
    wait (!writes_busy && !pulses_busy);
  endtask

  // Reset trials after the last segment, where no model result is compared
  task automatic handshake_free_trials();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] previous;
    realtime acked;
    bit ack_before;
    string when;
    int seen;
    int lost;

    free_traffic = 1'b1;
    wait_smp(50);

    // rst_smp_n during an open read, long enough for reg_ack to be checked low
    $display("[bench] rst_smp_n during an open read, with samples flowing");
    reset_busy = 1'b1;
    fork
      begin
        @(negedge clk_cfg);
        #2.3 rst_smp_n = 1'b0;
        phase = S_RESET;
        wait_smp(40);
        #0.5 rst_smp_n = 1'b1;
        bist_done_expected = 1'b0;
        phase = S_IDLE;
        reset_busy = 1'b0;
      end
    join_none
    read_across_smp_reset(ADDR_CONTROL, shadow[ADDR_CONTROL], 32'h0);
    wait (!reset_busy);
    shadow_reset();

    // rst_smp_n just after reg_ack, then a write in the first cycle after the reset
    $display("[bench] rst_smp_n just after reg_ack");
    reg_open(1'b0, ADDR_ID, '0);
    reg_wait_ack(ADDR_ID, data);
    #0.5 rst_smp_n = 1'b0;
    phase = S_RESET;
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h", data));
    repeat (2) @(negedge clk_cfg);
    reg_req = 1'b0;
    wait_smp(20);
    #0.5 rst_smp_n = 1'b1;
    phase = S_IDLE;
    @(negedge clk_cfg);
    reg_write = 1'b1;
    reg_addr = ADDR_GAIN_INIT;
    reg_wdata = 32'h15;
    reg_req = 1'b1;
    reg_wait_ack(ADDR_GAIN_INIT, data);
    shadow_write(ADDR_GAIN_INIT, 32'h15);
    reg_close();
    reg_expect(ADDR_GAIN_INIT, 32'h15, "write in the first cycle after rst_smp_n");
    reg_expect(ADDR_DWELL_LENGTH, 32'd16384, "reset value after rst_smp_n");

    // rst_smp_n during a held write
    $display("[bench] rst_smp_n during a held write");
    reg_open(1'b1, ADDR_SETTLE, 32'h123);
    reset_busy = 1'b1;
    fork
      begin
        @(negedge clk_cfg);
        #1.7 rst_smp_n = 1'b0;
        phase = S_RESET;
        wait_smp(10);
        #0.5 rst_smp_n = 1'b1;
        phase = S_IDLE;
        reset_busy = 1'b0;
      end
    join_none
    reg_wait_ack(ADDR_SETTLE, data);
    acked = $realtime;
    reg_close();
    wait (!reset_busy);
    shadow_reset();
    if (acked > smp_release_time)
      shadow_write(ADDR_SETTLE, 32'h123);
    $display("[bench] held write %s", acked > smp_release_time ? "served after the reset" : "done before the reset");
    reg_expect(ADDR_SETTLE, shadow[ADDR_SETTLE], "write held across rst_smp_n");

    // rst_smp_n at growing delays into a write whose request falls during the reset
    $display("[bench] rst_smp_n into writes dropped during the reset");
    for (int trial = 0; trial < 6; trial++) begin
      reg_open(1'b1, ADDR_SETTLE, 32'h0000_0123 + 32'(trial));
      repeat (trial) @(negedge clk_cfg);
      ack_before = reg_ack === 1'b1;
      #(1.1 + 2.9 * trial) rst_smp_n = 1'b0;
      phase = S_RESET;

      // Drop the request once the clk_cfg side has seen the reset
      repeat (4) @(negedge clk_cfg);
      reg_req = 1'b0;
      reg_write = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
      repeat (2) @(negedge clk_cfg);
      #0.5 rst_smp_n = 1'b1;
      phase = S_IDLE;

      // Read it back in the first clk_cfg cycle after the reset
      @(negedge clk_cfg);
      reg_write = 1'b0;
      reg_addr = ADDR_SETTLE;
      reg_req = 1'b1;
      reg_wait_ack(ADDR_SETTLE, data);
      reg_close();
      when = ack_before ? "acknowledged before" : "open at";
      $display("[bench] write %0d %s the reset, SETTLE reads %08h", trial, when, data);
      if (data !== 32'd64)
        fail($sformatf("SETTLE reads %08h after a clk_smp reset during its write, expected the reset value", data));
    end
    shadow_reset();

    // Pulse rst_cfg_n at growing delays into a write
    $display("[bench] rst_cfg_n at growing delays into a write");
    seen = 0;
    lost = 0;
    reg_write_word(ADDR_CH_FREQ0, 32'h0A_BCDE);
    previous = shadow[ADDR_CH_FREQ0];
    for (int trial = 0; trial < 30; trial++) begin
      written = 32'h10_0000 + 32'(trial * 4099);
      reg_open(1'b1, ADDR_CH_FREQ0, written);
      repeat (trial / 6) @(negedge clk_cfg);
      ack_before = reg_ack === 1'b1;
      fork
        pulse_cfg_reset(2, 0.4 + 2.1 * (trial % 6));
        begin
          #13;
          reg_req = 1'b0;
        end
      join
      @(negedge clk_cfg);
      reg_write = 1'b0;
      reg_addr = ADDR_CH_FREQ0;
      reg_req = 1'b1;
      reg_wait_ack(ADDR_CH_FREQ0, data);
      reg_close();
      if (data === written) begin
        seen++;
        previous = written;
      end else if (data === previous && !ack_before) begin
        lost++;
      end else begin
        fail($sformatf("CH_FREQ0 reads %08h after an interrupted write of %08h (before %08h, acknowledged %b)", data,
                       written, previous, ack_before));
      end
    end
    shadow[ADDR_CH_FREQ0] = previous;
    $display("[bench] interrupted writes: %0d completed, %0d not seen by clk_smp", seen, lost);

    // Write ones and zeros to every writable register
    for (int addr = 0; addr < 256; addr++) begin
      if (!reg_is_rw(8'(addr)) || addr == int'(ADDR_CONTROL))
        continue;
      reg_write_word(8'(addr), 32'hFFFF_FFFF);
      reg_expect(8'(addr), reg_mask(8'(addr)), "all ones written");
      reg_write_word(8'(addr), 32'h0);
      reg_expect(8'(addr), 32'h0, "all zeros written");
    end

    // Writes to read-only and unused addresses are ignored
    reg_write_word(8'h00, 32'h0);
    reg_write_word(8'h0F, 32'hFFFF_FFFF);
    reg_write_word(8'h14, 32'hFFFF_FFFF);
    reg_write_word(8'h15, 32'hFFFF_FFFF);
    reg_write_word(8'h20 + 8'(2 * channels), 32'hFFFF_FFFF);
    reg_write_word(8'hFF, 32'hFFFF_FFFF);
    reg_check_all(1'b1, "after reset trials");
    free_traffic = 1'b0;
  endtask

  task automatic finish_run();
    logic [31:0] data;

    // Read the throughput figure of the workload
    if (test_name == "workload") begin
      reg_read_word(ADDR_FFT_CYCLES, data);
      $display("FIGURE fft_frame_cycles %0d", data[11:0]);
      if (data[11:0] == 0 || int'(data[11:0]) > FFT_CYCLE_LIMIT)
        fail($sformatf("FFT_CYCLES reads %0d, outside 1 to %0d", data[11:0], FFT_CYCLE_LIMIT));
      if (worst_fast_attack < 0)
        fail("the workload made no fast-attack step to measure");
      else
        $display("FIGURE fast_attack_cycles %0d", worst_fast_attack);
    end

    // Compare drops counted in headers with REPORT_DROPS
    reg_read_word(ADDR_REPORT_DROPS, data);
    if (longint'(data[15:0]) < header_drops && header_drops < 65535)
      fail($sformatf("REPORT_DROPS reads %0d, below the %0d drops carried by the report headers", data[15:0],
                     header_drops));
    if (data[15:0] != 0)
      $display("[bench] REPORT_DROPS %0d, report headers carry %0d", data[15:0], header_drops);

    reg_check_all(1'b0, "registers as written");
    if (shadow[ADDR_CONTROL][0] == 1'b0)
      check_stopped();
    else
      check_gain_register("after the last segment");

    if (test_name == "handshake")
      handshake_free_trials();

    // A reset clears the BIST outputs
    if (test_name == "bist") begin
      @(negedge clk_smp);
      #0.5 rst_smp_n = 1'b0;
      phase = S_RESET;
      wait_smp(8);
      #0.5 rst_smp_n = 1'b1;
      bist_done_expected = 1'b0;
      phase = S_IDLE;
      wait_smp(8);
    end

    wait_smp(4);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    $display("[bench] test %s passed in %0d clk_smp cycles", run_name, abs_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : control
    longint total;
    int first;
    int count;

    if (!$value$plusargs("test=%s", run_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $error("no test");
      $finish;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("[bench] test %s, clk_smp period %.3f ns", run_name, period_ns);

    // Split NAME+NAME into cases, played one after the other as one list of segments
    total = 0;
    first = 0;
    for (int k = 0; k <= run_name.len(); k++) begin
      if (k < run_name.len() && run_name[k] != "+")
        continue;
      test_name = run_name.substr(first, k - 1);
      case_dir = {"tests/cases/", test_name};
      first = k + 1;
      count = 0;
      while (segment_count < MAX_SEGMENTS && file_exists($sformatf("%s/seg%0d/run.hex", case_dir, count))) begin
        $readmemh($sformatf("%s/seg%0d/run.hex", case_dir, count), run_mem);
        total += longint'(run_mem[1]) + longint'(SEGMENT_MARGIN_SMP);
        seg_case[segment_count] = test_name;
        seg_number[segment_count] = count;
        segment_count++;
        count++;
      end
      if (count == 0) begin
        $display("BENCH FAIL: no segment in %s", case_dir);
        $error("no case files");
        $finish;
      end
      $display("[bench] case %s: %0d segments from %s", test_name, count, case_dir);
    end
    test_name = seg_case[0];
    watchdog_limit = total + longint'(2 * SEGMENT_MARGIN_SMP);
    $display("[bench] %0d segments, watchdog at %0d clk_smp cycles", segment_count, watchdog_limit);

    power_on();
    for (int position = 0; position < segment_count; position++)
      run_segment(position);
    finish_run();
  end

endmodule
