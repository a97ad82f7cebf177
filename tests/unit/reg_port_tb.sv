// Register port and register file testbench

`timescale 1ns/1ps

module reg_port_tb #(
  parameter int CHANNELS = 2
);

  localparam real SMP_HALF = 4.069;
  localparam real CFG_HALF = 12.5;

  // clk_cfg runs at 40 MHz except where a sweep slows it
  real cfg_half = CFG_HALF;

  // pins
  logic        clk_smp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // read-only inputs of the register file
  logic        status_running = 1'b0;
  logic        status_sweep = 1'b0;
  logic        status_bist = 1'b0;
  logic        status_floor = 1'b0;
  logic [4:0]  fifo_count = '0;
  logic [15:0] dwell_index = '0;
  logic [5:0]  gain_code = '0;
  logic [15:0] report_drops = '0;
  logic        bist_done = 1'b0;
  logic [5:0]  bist_fail = '0;
  logic [11:0] fft_cycles = '0;

  logic        smp_rst_n;
  logic        cfg_rst_n;
  logic        access_strobe;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [15:0] settle;

  int errors = 0;
  int checks = 0;
  int ack_falls_timed = 0;
  int writes_seen = 0;
  int writes_unseen = 0;

  always #(cfg_half) clk_cfg = ~clk_cfg;

  // A pending alignment stretches a low phase of clk_smp, so that its next rising edge comes
  // smp_phase after a clk_cfg edge. No low phase is shorter than SMP_HALF.
  bit  smp_align = 1'b0;
  real smp_phase = 0.0;

  initial begin
    forever begin
      #(SMP_HALF);
      if (smp_align) begin
        @(posedge clk_cfg);
        #(smp_phase);
        smp_align = 1'b0;
      end
      clk_smp = 1'b1;
      #(SMP_HALF);
      clk_smp = 1'b0;
    end
  end

  agc_reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .scan_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  agc_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (1'b0),
    .rst_n_out (cfg_rst_n)
  );

  agc_reg_port u_reg_port (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (cfg_rst_n),
    .smp_reset_n   (rst_smp_n),
    .test_enable   (1'b0),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk_smp),
    .rst_n         (smp_rst_n),
    .access_strobe (access_strobe),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  agc_reg_file #(.CHANNELS(CHANNELS)) u_reg_file (
    .clk                 (clk_smp),
    .rst_n               (smp_rst_n),
    .test_enable         (1'b0),
    .access_strobe       (access_strobe),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .cfg_run             (),
    .cfg_dwell_length    (),
    .cfg_frames          (),
    .cfg_settle          (settle),
    .cfg_gain_init       (),
    .cfg_gain_min        (),
    .cfg_gain_max        (),
    .cfg_slow_up         (),
    .cfg_slow_down       (),
    .cfg_fa_step         (),
    .cfg_target_low      (),
    .cfg_target_high     (),
    .cfg_clip_level      (),
    .cfg_fa_window       (),
    .cfg_fa_threshold    (),
    .cfg_notch_threshold (),
    .cfg_hist_clip_bin   (),
    .cfg_ch_freq         (),
    .cfg_ch_decim        (),
    .status_running      (status_running),
    .status_sweep        (status_sweep),
    .status_bist         (status_bist),
    .status_floor        (status_floor),
    .fifo_count          (fifo_count),
    .dwell_index         (dwell_index),
    .gain_code           (gain_code),
    .report_drops        (report_drops),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .fft_cycles          (fft_cycles)
  );

  localparam logic [7:0] ADDR_DWELL_LENGTH = 8'h03;
  localparam logic [7:0] ADDR_SETTLE = 8'h05;
  localparam logic [7:0] ADDR_NOTCH_THRESHOLD = 8'h0D;
  localparam logic [7:0] ADDR_HIST_CLIP_BIN = 8'h0E;

  // register map: address, writable bits, reset value
  localparam int RW_COUNT = 14 + 2 * CHANNELS;
  logic [7:0]  map_addr [RW_COUNT];
  logic [31:0] map_mask [RW_COUNT];
  logic [31:0] map_reset [RW_COUNT];
  logic [31:0] shadow [RW_COUNT];

  task automatic map_entry(input int k, input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] reset);
    map_addr[k] = addr;
    map_mask[k] = mask;
    map_reset[k] = reset;
  endtask

  initial begin
    map_entry(0, 8'h01, 32'h0000_0001, 32'd0);
    map_entry(1, 8'h03, 32'h00FF_FFFF, 32'd16384);
    map_entry(2, 8'h04, 32'h0000_0007, 32'd0);
    map_entry(3, 8'h05, 32'h0000_FFFF, 32'd64);
    map_entry(4, 8'h06, 32'h0000_003F, 32'd32);
    map_entry(5, 8'h07, 32'h0000_3F3F, 32'h3F00);
    map_entry(6, 8'h08, 32'h003F_3F3F, 32'h06_0201);
    map_entry(7, 8'h09, 32'h00FF_FFFF, 32'h01_0000);
    map_entry(8, 8'h0A, 32'h00FF_FFFF, 32'h04_0000);
    map_entry(9, 8'h0B, 32'h0000_0FFF, 32'd2000);
    map_entry(10, 8'h0C, 32'h0000_7F7F, 32'h0410);
    map_entry(11, 8'h0D, 32'hFFFF_FFFF, 32'h0001_0000);
    map_entry(12, 8'h0E, 32'h0000_00FF, 32'd240);
    map_entry(13, 8'h0F, 32'h0000_0000, 32'd0);
    for (int c = 0; c < CHANNELS; c++) begin
      map_entry(14 + 2 * c, 8'(8'h20 + 2 * c), 32'h00FF_FFFF, 32'd0);
      map_entry(15 + 2 * c, 8'(8'h21 + 2 * c), 32'h0000_0007, 32'd3);
    end
  end

  function automatic int map_index(input logic [7:0] addr);
    for (int k = 0; k < RW_COUNT; k++) begin
      if (map_addr[k] == addr) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic shadow_reset();
    for (int k = 0; k < RW_COUNT; k++) begin
      shadow[k] = map_reset[k];
    end
  endtask

  task automatic shadow_write(input logic [7:0] addr, input logic [31:0] data);
    int k;
    k = map_index(addr);
    if (k >= 0) begin
      shadow[k] = data & map_mask[k];
    end
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // The host drives and samples at the falling edge of clk_cfg, half a cycle from the block.
  bit      host_acked;
  realtime host_ack_time;

  task automatic drive_request(input logic write, input logic [7:0] addr, input logic [31:0] data);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // Raise a request and align clk_smp, so that its first rising edge after the clk_cfg edge that
  // takes the request comes phase ns after that edge
  task automatic request_at_phase(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                  input real phase, output realtime taken_at);
    host_acked = 1'b0;
    @(negedge clk_cfg);
    smp_phase = phase;
    smp_align = 1'b1;
    drive_request(write, addr, data);
    @(posedge clk_cfg);
    taken_at = $realtime;
  endtask

  // wait for the acknowledge, lower the request and wait for the drop
  task automatic await_acknowledge(input logic [7:0] addr, output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
      if (cycles > 200) begin
        check(1'b0, $sformatf("no acknowledge for address 0x%02x", addr));
        break;
      end
    end while (!reg_ack);
    host_acked = 1'b1;
    host_ack_time = $realtime;
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
      if (cycles > 50) begin
        check(1'b0, "acknowledge stays high");
        break;
      end
    end while (reg_ack);
  endtask

  // one whole four-phase transfer, the request held until acknowledged
  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    host_acked = 1'b0;
    @(negedge clk_cfg);
    drive_request(write, addr, data);
    await_acknowledge(addr, rdata);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
    shadow_write(addr, data);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, 32'hDEAD_BEEF, data);
  endtask

  task automatic check_all_registers(input string when);
    logic [31:0] value;
    for (int k = 0; k < RW_COUNT; k++) begin
      read_reg(map_addr[k], value);
      check(value === shadow[k], $sformatf("%s: address 0x%02x reads 0x%08x, expected 0x%08x",
                                           when, map_addr[k], value, shadow[k]));
    end
  endtask

  // port rules, checked all the time
  logic [31:0] held_rdata;
  logic        ack_before;

  always @(posedge clk_cfg) begin
    ack_before <= reg_ack;
    held_rdata <= reg_rdata;
    if (reg_ack && ack_before && rst_cfg_n) begin
      check(reg_rdata === held_rdata, "read data changed while acknowledged");
    end
  end

  // The clk_cfg side learns of a clk_smp reset through its synchronizer, two cycles late.
  realtime smp_reset_since;

  always @(negedge rst_smp_n) begin
    smp_reset_since = $realtime;
  end

  always @(reg_ack) begin
    if (reg_ack) begin
      check(reg_req === 1'b1, "acknowledge without a request");
      check(rst_cfg_n === 1'b1, "acknowledge during a clk_cfg reset");
      check(rst_smp_n === 1'b1 || $realtime - smp_reset_since < 2.0 * 2 * cfg_half,
            "acknowledge during a clk_smp reset");
    end
  end

  // clk_cfg outputs move only on a clk_cfg edge or at a clk_cfg reset
  logic cfg_edge_now;

  always @(posedge clk_cfg) begin
    cfg_edge_now = 1'b1;
    #0.001;
    cfg_edge_now = 1'b0;
  end

  always @(reg_ack or reg_rdata) begin
    if ($time > 0 && rst_cfg_n) begin
      check(cfg_edge_now, "a clk_cfg output moved between clk_cfg edges");
    end
  end

  // no access while the sample side is in reset
  always @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      check(!access_strobe, "access during a clk_smp reset");
    end
  end

  // log the accesses that reach the register file
  int accesses = 0;

  always @(posedge clk_smp) begin
    if (access_strobe) begin
      accesses++;
    end
  end

  // log the acknowledges, with SETTLE as it is when each one rises
  int          ack_rises = 0;
  realtime     ack_rose_at;
  logic [15:0] settle_at_ack;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rose_at = $realtime;
    settle_at_ack = settle;
  end

  // log the changes of the clk_smp read result that clk_cfg takes into reg_rdata
  realtime result_changes[$];

  always @(u_reg_port.result) begin
    result_changes.push_back($realtime);
  end

  task automatic reset_both();
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    reg_req = 1'b0;
    #100;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    shadow_reset();
    #200;
  endtask

  // clk_smp reset during an open handshake
  task automatic smp_reset_during(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                  input real delay, input real length);
    logic [31:0] rdata;
    logic [31:0] previous;
    bit          acked_before;
    realtime     asserted_at;
    bit          ack_at_reset;
    int          k;
    int          accesses_at_release;

    k = map_index(addr);
    previous = shadow[k];
    fork
      begin
        transfer(write, addr, data, rdata);
      end
      begin
        #(delay);
        acked_before = host_acked;
        rst_smp_n = 1'b0;
        asserted_at = $realtime;
        ack_at_reset = reg_ack;
        if (ack_at_reset && !acked_before) begin
          @(negedge reg_ack);
          if (reg_req) begin
            ack_falls_timed++;
            check($realtime - asserted_at > 2.0 * 2 * cfg_half - 0.01 &&
                  $realtime - asserted_at <= 3.0 * 2 * cfg_half + 0.01,
                  $sformatf("reg_ack fell %0.1f ns after the clk_smp reset", $realtime - asserted_at));
          end
        end
        #(length);
        accesses_at_release = accesses;
        rst_smp_n = 1'b1;
      end
    join
    shadow_reset();
    if (!acked_before) begin
      // A request still held when the clk_cfg side sees the reset is served after the release.
      if (!(host_acked && host_ack_time < asserted_at + 3.0 * 2 * cfg_half)) begin
        check(accesses > accesses_at_release, "held request not served after the clk_smp reset");
      end
      if (write && accesses > accesses_at_release) begin
        shadow_write(addr, data);
      end else if (!write) begin
        check(rdata === map_reset[k] || rdata === previous,
              $sformatf("read across a clk_smp reset gave 0x%08x", rdata));
      end
    end
    wait (rst_smp_n);
    #300;
  endtask

  // clk_smp reset while the acknowledge is up and the host still holds the request
  task automatic smp_reset_after_ack(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                     input real offset);
    realtime     asserted_at;
    int          k;
    int          acks;
    int          accesses_acked;
    logic [31:0] value;

    k = map_index(addr);
    acks = ack_rises;
    @(negedge clk_cfg);
    drive_request(write, addr, data);
    wait (reg_ack);
    @(negedge clk_cfg);
    accesses_acked = accesses;
    #(offset);
    rst_smp_n = 1'b0;
    asserted_at = $realtime;
    @(negedge reg_ack);
    ack_falls_timed++;
    check($realtime - asserted_at > 2.0 * 2 * cfg_half - 0.01 &&
          $realtime - asserted_at <= 3.0 * 2 * cfg_half + 0.01,
          $sformatf("reg_ack fell %0.1f ns after the clk_smp reset", $realtime - asserted_at));
    #100;
    rst_smp_n = 1'b1;
    shadow_reset();

    // keep the acknowledged request high for long enough to be served twice
    repeat (40) @(negedge clk_cfg);
    check(ack_rises == acks + 1, "acknowledged request acknowledged again after the clk_smp reset");
    check(accesses == accesses_acked, "acknowledged request served again after the clk_smp reset");

    // lower it, then the next request is served as usual
    reg_req = 1'b0;
    repeat (4) @(negedge clk_cfg);
    if (write) begin
      write_reg(addr, data);
    end else begin
      read_reg(addr, value);
      check(value === map_reset[k], $sformatf("read after the clk_smp reset gave 0x%08x", value));
    end
    #100;
  endtask

  // clk_cfg reset during an open handshake; the host either holds or abandons the request
  task automatic cfg_reset_during(input logic [7:0] addr, input logic [31:0] data, input real delay,
                                  input real length, input bit abandon);
    logic [31:0] old_value;
    logic [31:0] value;
    int          k;
    int          strobes_before;
    bit          seen;
    int          timeout;

    k = map_index(addr);
    old_value = shadow[k];
    strobes_before = accesses;
    @(negedge clk_cfg);
    drive_request(1'b1, addr, data);
    #(delay);
    seen = accesses != strobes_before || u_reg_port.request_seen || u_reg_port.access_strobe;
    rst_cfg_n = 1'b0;
    #0.01;
    check(reg_ack === 1'b0, "reg_ack still high during a clk_cfg reset");
    if (abandon) begin
      reg_req = 1'b0;
    end
    #(length);
    rst_cfg_n = 1'b1;
    if (!abandon) begin
      timeout = 0;
      while (!reg_ack && timeout < 200) begin
        @(negedge clk_cfg);
        timeout++;
      end
      check(reg_ack === 1'b1, "held request not served after a clk_cfg reset");
      reg_req = 1'b0;
      wait (!reg_ack);
      shadow_write(addr, data);
    end else begin
      #400;
      read_reg(addr, value);
      if (seen) begin
        writes_seen++;
        check(value === (data & map_mask[k]), "a write seen by clk_smp did not complete");
        shadow_write(addr, data);
      end else begin
        writes_unseen++;
        check(value === old_value || value === (data & map_mask[k]),
              $sformatf("abandoned write left 0x%08x", value));
        shadow[k] = value;
      end
    end
    #100;
  endtask

  // clk_smp reset after the edge that registers a write's select and before the edge that loads it
  task automatic smp_reset_before_load(input real phase, input real placement, input real length);
    realtime     taken_at;
    logic [31:0] unused;
    logic [31:0] value;
    int          acks;

    write_reg(ADDR_SETTLE, 32'h1111);
    repeat (4) @(negedge clk_cfg);
    acks = ack_rises;
    fork
      begin
        request_at_phase(1'b1, ADDR_SETTLE, 32'h2222, phase, taken_at);
        await_acknowledge(ADDR_SETTLE, unused);
      end
      begin
        wait (reg_req);
        @(posedge clk_cfg);
        repeat (4) @(posedge clk_smp);
        #(placement);
        rst_smp_n = 1'b0;
        #(length);
        rst_smp_n = 1'b1;
      end
    join
    shadow_reset();
    shadow_write(ADDR_SETTLE, 32'h2222);
    check(ack_rises == acks + 1, $sformatf("write of SETTLE acknowledged %0d times", ack_rises - acks));
    check(settle_at_ack === 16'h2222,
          $sformatf("write of SETTLE acknowledged while SETTLE held 0x%04x", settle_at_ack));

    repeat (300) @(posedge clk_smp);
    read_reg(ADDR_SETTLE, value);
    check(value === 32'h2222, $sformatf("SETTLE reads 0x%08x after a write cut by a clk_smp reset", value));
  endtask

  // Short clk_smp reset just after an acknowledge, with the request still held. The host may
  // already drive its next access on the other pins (change_pins).
  task automatic smp_pulse_after_ack(input bit read_first, input bit change_pins, input real offset,
                                     input int pulse_cycles, input int hold);
    logic [31:0] value;
    int          acks;
    int          accesses_acked;
    int          cycles;

    write_reg(ADDR_DWELL_LENGTH, 32'h0012_3456);
    write_reg(ADDR_SETTLE, 32'h40);
    repeat (4) @(negedge clk_cfg);
    acks = ack_rises;

    // acknowledged access, then the pulse at offset ns after the edge that raised reg_ack
    @(negedge clk_cfg);
    if (read_first) begin
      drive_request(1'b0, ADDR_DWELL_LENGTH, 32'hDEAD_BEEF);
    end else begin
      drive_request(1'b1, ADDR_SETTLE, 32'h40);
    end
    @(posedge reg_ack);
    fork
      begin
        #(offset);
        rst_smp_n = 1'b0;
        #(2 * SMP_HALF * pulse_cycles);
        rst_smp_n = 1'b1;
      end
      begin
        @(negedge clk_cfg);
        value = reg_rdata;
        accesses_acked = accesses;
        if (change_pins) begin
          reg_write = 1'b1;
          reg_addr = ADDR_HIST_CLIP_BIN;
          reg_wdata = 32'h5A;
        end
        repeat (hold) @(negedge clk_cfg);
        reg_req = 1'b0;
      end
    join
    shadow_reset();
    if (read_first) begin
      check(value === 32'h0012_3456, $sformatf("DWELL_LENGTH read before a clk_smp reset gave 0x%08x", value));
    end

    // wait for the drop, then make the next transfer
    cycles = 0;
    while (reg_ack && cycles < 50) begin
      @(negedge clk_cfg);
      cycles++;
    end
    check(!reg_ack, "acknowledge stays high after the request fell");
    if (read_first) begin
      write_reg(ADDR_SETTLE, 32'h3333);
    end else begin
      read_reg(ADDR_DWELL_LENGTH, value);
      check(value === map_reset[map_index(ADDR_DWELL_LENGTH)],
            $sformatf("DWELL_LENGTH reads 0x%08x after a clk_smp reset", value));
    end

    // one access and one acknowledge for each request
    repeat (20) @(negedge clk_cfg);
    check(ack_rises == acks + 2, $sformatf("%0d acknowledges for two requests", ack_rises - acks));
    check(accesses == accesses_acked + 1,
          $sformatf("%0d accesses after the acknowledge, one expected", accesses - accesses_acked));
    read_reg(ADDR_HIST_CLIP_BIN, value);
    check(value === shadow[map_index(ADDR_HIST_CLIP_BIN)], $sformatf("HIST_CLIP_BIN reads 0x%08x", value));
    read_reg(ADDR_SETTLE, value);
    check(value === shadow[map_index(ADDR_SETTLE)], $sformatf("SETTLE reads 0x%08x", value));
  endtask

  // Read whose acknowledge is on its way to clk_cfg when a clk_smp reset comes. The word that
  // clk_cfg takes must not move within STEADY ns of the edge that takes it.
  localparam real STEADY = 1.0;

  task automatic read_across_smp_pulse(input real phase, input real pulse);
    realtime     taken_at;
    realtime     first_stage_delay;
    realtime     load_at;
    realtime     distance;
    realtime     nearest;
    logic [31:0] value;

    // Time the read alone. reg_ack rises two clk_cfg edges after the edge at which the first
    // stage of the acknowledge synchronizer takes the acknowledge.
    write_reg(ADDR_NOTCH_THRESHOLD, 32'hFFFF_FFFF);
    repeat (4) @(negedge clk_cfg);
    request_at_phase(1'b0, ADDR_NOTCH_THRESHOLD, 32'h0, phase, taken_at);
    await_acknowledge(ADDR_NOTCH_THRESHOLD, value);
    first_stage_delay = ack_rose_at - taken_at - 2 * 2 * cfg_half;
    repeat (4) @(negedge clk_cfg);

    // repeat it with the reset pulse 2 ns after that edge
    result_changes.delete();
    fork
      begin
        request_at_phase(1'b0, ADDR_NOTCH_THRESHOLD, 32'h0, phase, taken_at);
        await_acknowledge(ADDR_NOTCH_THRESHOLD, value);
      end
      begin
        wait (reg_req);
        @(posedge clk_cfg);
        #(first_stage_delay + 2.0);
        rst_smp_n = 1'b0;
        #(pulse);
        rst_smp_n = 1'b1;
      end
    join
    load_at = ack_rose_at;
    shadow_reset();

    // find the result change nearest to the load edge
    nearest = 1.0e6;
    foreach (result_changes[i]) begin
      distance = result_changes[i] - load_at;
      if ((distance < 0 ? -distance : distance) < (nearest < 0 ? -nearest : nearest)) begin
        nearest = distance;
      end
    end
    check(nearest > STEADY || nearest < -STEADY,
          $sformatf("read result moved %0.3f ns from the clk_cfg edge that loads reg_rdata", nearest));
    check(value === 32'hFFFF_FFFF || value === map_reset[map_index(ADDR_NOTCH_THRESHOLD)],
          $sformatf("read across a clk_smp reset gave 0x%08x", value));
  endtask

  // count the placements of a sweep and those with an error
  int placements;
  int placements_failed;
  int errors_before;

  task automatic sweep_start(input string title);
    $display("reg_port_tb: %s", title);
    placements = 0;
    placements_failed = 0;
  endtask

  task automatic sweep_count();
    placements++;
    if (errors != errors_before) begin
      placements_failed++;
    end
  endtask

  task automatic sweep_report(input string what);
    $display("reg_port_tb: %s: %0d placements, %0d failed", what, placements, placements_failed);
  endtask

  logic [31:0] value;
  logic [31:0] expected;

  initial begin
    $display("reg_port_tb: reset");
    reset_both();

    $display("reg_port_tb: identifier and reset values");
    read_reg(8'h00, value);
    check(value === 32'h5041_4743, $sformatf("ID reads 0x%08x", value));
    check_all_registers("after reset");

    $display("reg_port_tb: write and read back every register");
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < RW_COUNT; k++) begin
        write_reg(map_addr[k], $urandom);
      end
      check_all_registers($sformatf("pass %0d", pass));
    end

    $display("reg_port_tb: unlisted and read-only addresses");
    for (int addr = 0; addr < 256; addr += 7) begin
      if (map_index(8'(addr)) < 0) begin
        write_reg(8'(addr), 32'hFFFF_FFFF);
      end
    end
    check_all_registers("after writes to unlisted addresses");
    for (int addr = 8'h20 + 2 * CHANNELS; addr < 8'h30; addr++) begin
      read_reg(8'(addr), value);
      check(value === 32'd0, $sformatf("absent channel register 0x%02x reads 0x%08x", addr, value));
    end

    $display("reg_port_tb: read-only registers");
    for (int pass = 0; pass < 4; pass++) begin
      status_running = 1'($urandom);
      status_sweep = 1'($urandom);
      status_bist = 1'($urandom);
      status_floor = 1'($urandom);
      fifo_count = 5'($urandom_range(0, 16));
      dwell_index = 16'($urandom);
      gain_code = 6'($urandom);
      report_drops = 16'($urandom);
      bist_done = 1'($urandom);
      bist_fail = 6'($urandom);
      fft_cycles = 12'($urandom);
      read_reg(8'h02, value);
      expected = {19'd0, fifo_count, 4'd0, status_floor, status_bist, status_sweep, status_running};
      check(value === expected, $sformatf("STATUS reads 0x%08x, expected 0x%08x", value, expected));
      read_reg(8'h10, value);
      check(value === {16'd0, dwell_index}, "DWELL_INDEX");
      read_reg(8'h11, value);
      check(value === {26'd0, gain_code}, "GAIN_CODE");
      read_reg(8'h12, value);
      check(value === {16'd0, report_drops}, "REPORT_DROPS");
      read_reg(8'h13, value);
      check(value === {25'd0, bist_fail, bist_done}, "BIST_STATUS");
      read_reg(8'h14, value);
      check(value === {20'd0, fft_cycles}, "FFT_CYCLES");
      write_reg(8'h02, 32'hFFFF_FFFF);
      write_reg(8'h14, 32'hFFFF_FFFF);
      read_reg(8'h14, value);
      check(value === {20'd0, fft_cycles}, "FFT_CYCLES after a write");
    end

    $display("reg_port_tb: clk_smp reset during a handshake, swept over the transfer");
    for (int step = 0; step < 40; step++) begin
      smp_reset_during(1'($urandom), map_addr[1 + step % 12], $urandom,
                       1.0 + 3.1 * step, 20.0 + 9.7 * (step % 5));
      check_all_registers($sformatf("clk_smp reset step %0d", step));
    end

    sweep_start("clk_smp reset with the acknowledge up");
    for (int step = 0; step < 20; step++) begin
      errors_before = errors;
      write_reg(map_addr[1 + step % 12], $urandom);
      smp_reset_after_ack(1'(step % 2), map_addr[1 + step % 12], $urandom, 1.3 * step);
      check_all_registers($sformatf("acknowledged reset step %0d", step));
      sweep_count();
    end
    sweep_report("acknowledged request held across a clk_smp reset");

    $display("reg_port_tb: clk_cfg reset during a handshake, request held");
    for (int step = 0; step < 30; step++) begin
      cfg_reset_during(map_addr[1 + step % 12], $urandom, 0.5 + 5.3 * step, 3.0 + 13.1 * (step % 4), 1'b0);
      check_all_registers($sformatf("clk_cfg reset step %0d", step));
    end

    $display("reg_port_tb: clk_cfg reset during a handshake, request abandoned");
    for (int step = 0; step < 30; step++) begin
      cfg_reset_during(map_addr[1 + step % 12], $urandom, 0.5 + 5.3 * step, 3.0 + 13.1 * (step % 4), 1'b1);
      check_all_registers($sformatf("abandoned step %0d", step));
    end

    $display("reg_port_tb: access in the first cycle after each reset");
    rst_cfg_n = 1'b0;
    #60;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    write_reg(8'h0D, 32'h1234_5678);
    check_all_registers("first access after clk_cfg reset");
    rst_smp_n = 1'b0;
    #60;
    @(negedge clk_cfg);
    rst_smp_n = 1'b1;
    shadow_reset();
    write_reg(8'h09, 32'h00AB_CDEF);
    check_all_registers("first access after clk_smp reset");

    $display("reg_port_tb: request raised during a clk_smp reset");
    rst_smp_n = 1'b0;
    #40;
    fork
      begin
        transfer(1'b1, 8'h05, 32'h0000_0ABC, value);
      end
      begin
        #300;
        check(!reg_ack, "acknowledge while clk_smp is in reset");
        rst_smp_n = 1'b1;
      end
    join
    shadow_reset();
    shadow_write(8'h05, 32'h0000_0ABC);
    check_all_registers("request held across a clk_smp reset");

    sweep_start("clk_smp reset between the fourth and fifth clk_smp edge of a write");
    for (int j = 0; j < 17; j++) begin
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < 16; i++) begin
          errors_before = errors;
          smp_reset_before_load(0.1 + 0.5 * j, 0.25 + 0.5 * i, (n == 0) ? 4 * SMP_HALF : 8 * CFG_HALF);
          sweep_count();
        end
      end
    end
    sweep_report("write cut before its load");
    check_all_registers("after the writes cut before their load");

    sweep_start("clk_smp pulse after an acknowledge, request still held");
    for (int read_first = 0; read_first < 2; read_first++) begin
      for (int change_pins = 0; change_pins < 2; change_pins++) begin
        for (int hold = 1; hold <= 5; hold++) begin
          for (int pulse_cycles = 1; pulse_cycles <= 3; pulse_cycles++) begin
            for (int i = 0; i < 13; i++) begin
              errors_before = errors;
              smp_pulse_after_ack(1'(read_first), 1'(change_pins), 0.5 + 2.0 * i, pulse_cycles, hold);
              sweep_count();
            end
          end
        end
      end
    end
    sweep_report("held request after a clk_smp pulse");
    check_all_registers("after the pulses behind an acknowledge");

    sweep_start("clk_smp pulse while a read's acknowledge crosses, clk_smp phase stepped");
    for (int slow = 0; slow < 2; slow++) begin
      cfg_half = (slow == 1) ? 4 * CFG_HALF : CFG_HALF;
      repeat (4) @(negedge clk_cfg);
      placements = 0;
      placements_failed = 0;
      for (int j = 0; j < 41; j++) begin
        errors_before = errors;
        read_across_smp_pulse(0.1 + 0.2 * j, (slow == 1) ? 150.0 : 3.0);
        sweep_count();
      end
      if (slow == 1) begin
        sweep_report("read at 10 MHz, 150 ns pulse");
      end else begin
        sweep_report("read at 40 MHz, 3 ns pulse");
      end
    end
    cfg_half = CFG_HALF;
    repeat (4) @(negedge clk_cfg);
    check_all_registers("after the reads across a clk_smp pulse");

    $display("reg_port_tb: %0d acknowledge drops timed, %0d abandoned writes seen and %0d unseen by clk_smp",
             ack_falls_timed, writes_seen, writes_unseen);
    $display("reg_port_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("reg_port_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
