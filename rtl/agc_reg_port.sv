// Register port and clock crossing

module agc_reg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        smp_reset_n,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_strobe,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // clk_cfg side
  logic        smp_released;
  logic        smp_armed;
  logic        smp_ready;
  logic        ack_seen;
  logic        request;
  logic        acked;
  logic        start;
  logic        finish;
  logic        hold_clk;
  logic        rdata_clk;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  // clk_smp side
  logic        request_seen;
  logic [1:0]  sync_filled;
  logic        armed;
  logic        capture;
  logic        access_done;
  logic        ack_level;
  logic        capture_clk;
  logic        result_clk;
  logic [31:0] result;

  // bring the sample-side reset, its readiness and the acknowledge into clk_cfg
  // The rst_smp_n pin enters as data and clears the handshake synchronously, so a clk_smp
  // reset never moves a clk_cfg output between clk_cfg edges.
  agc_sync u_smp_ready_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (smp_reset_n),
    .q     (smp_released)
  );

  // A clk_smp reset of any length clears armed, which stays low until clk_smp has seen the
  // request low. clk_cfg therefore sees every clk_smp reset that meets a request, however short
  // the pulse on the pin was.
  agc_sync u_armed_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (armed),
    .q     (smp_armed)
  );

  agc_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  assign smp_ready = smp_released & smp_armed;

  // A transfer cut short by rst_cfg_n leaves no acknowledge behind. The request falls with the
  // reset and clk_smp drops its acknowledge within six of its cycles, which is before the
  // acknowledge synchronizer, released two clk_cfg edges after the reset, samples it again.
  // An acknowledged request is never taken again: acked holds from the acknowledge until
  // reg_req is sampled low, also when a clk_smp reset has cleared reg_ack in between.
  assign start = reg_req & ~acked & ~request & ~ack_seen & smp_ready;
  assign finish = request & ack_seen;

  // handshake, cleared by either reset
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!smp_ready) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      acked <= 1'b0;
    end else if (finish && smp_ready) begin
      acked <= 1'b1;
    end else if (!reg_req) begin
      acked <= 1'b0;
    end
  end

  // hold the request fields for the whole transfer
  agc_clock_gate u_hold_gate (
    .clk         (clk_cfg),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // take the read data with the acknowledge
  // Like the other hold registers it has no reset, so no reset moves it between clk_cfg edges.
  agc_clock_gate u_rdata_gate (
    .clk         (clk_cfg),
    .enable      (finish),
    .test_enable (test_enable),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= result;
  end

  // bring the request into clk_smp
  agc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // After its reset clk_smp serves nothing until it has seen the request low, two edges after
  // the release at the earliest, when the synchronizer holds a sample of the pin. A request
  // that was held across the reset is thus dropped by clk_cfg and raised again, and the read
  // result stays as it was until clk_cfg has taken an acknowledge that was in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= 2'b00;
      armed <= 1'b0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
      if (sync_filled[1] && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // A request that clk_smp has seen is served even if it falls again, so such a write completes.
  // The acknowledge rises at the edge that loads the register, one edge after the strobe, and
  // no new access is taken in that cycle.
  assign capture = armed & request_seen & ~access_strobe & ~access_done & ~ack_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_strobe <= 1'b0;
      access_done <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_strobe <= capture;
      access_done <= access_strobe;
      ack_level <= access_done | (ack_level & request_seen);
    end
  end

  // sample the held fields once the request is seen
  agc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // hold the read result until clk_cfg has taken it
  agc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_strobe),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= access_rdata;
  end

endmodule
