// Wideband power and clip detector

module agc_wideband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        port_valid,
  input  logic [11:0] port_i,
  input  logic [11:0] port_q,
  input  logic        bus_valid,
  input  logic [11:0] bus_i,
  input  logic [11:0] bus_q,
  input  logic        measure,
  input  logic        start_pulse,
  input  logic        freeze,
  input  logic        window_clear,
  input  logic [11:0] cfg_clip_level,
  input  logic [6:0]  cfg_fa_window,
  output logic [39:0] power_sum,
  output logic [23:0] clip_count,
  output logic [6:0]  window_count
);

  function automatic logic [11:0] magnitude(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  // Copy the configuration at the start step
  logic        config_clk;
  logic [11:0] clip_level;
  logic [5:0]  window_last;

  agc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_pulse),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_level <= 12'd2000;
      window_last <= 6'd15;
    end else begin
      clip_level <= cfg_clip_level;
      if (cfg_fa_window == 7'd0 || cfg_fa_window > 7'd64)
        window_last <= 6'd63;
      else
        window_last <= 6'(cfg_fa_window - 7'd1);
    end
  end

  // Flag clipping one cycle ahead of the bus, from the port register
  logic clip_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clip_flag <= 1'b0;
    else
      clip_flag <= port_valid && (magnitude(port_i) >= clip_level || magnitude(port_q) >= clip_level);
  end

  // Count the flags of the last window_last + 1 bus cycles
  logic [63:0] window_flags;
  logic        flag_entering;
  logic        flag_leaving;
  logic        window_clk;

  assign flag_entering = clip_flag & ~freeze;
  assign flag_leaving = window_flags[window_last];

  // Gate the window while it is empty
  // An empty window with no flag entering shifts in a zero and subtracts
  // nothing, so it holds its state.
  agc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (flag_entering | window_clear | (|window_flags)),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_flags <= '0;
      window_count <= '0;
    end else if (window_clear) begin
      window_flags <= '0;
      window_count <= '0;
    end else begin
      window_flags <= {window_flags[62:0], flag_entering};
      window_count <= window_count + 7'(flag_entering) - 7'(flag_leaving);
    end
  end

  // Register the bus locally
  logic               sample_measured;
  logic               sample_clip;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_measured <= 1'b0;
      sample_clip <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_measured <= bus_valid & measure;
      sample_clip <= clip_flag;
      sample_i <= bus_i;
      sample_q <= bus_q;
    end
  end

  // Square the sample
  logic        power_measured;
  logic        power_clip;
  logic [23:0] sample_power;
  logic [22:0] square_i;
  logic [22:0] square_q;

  agc_square #(.WIDTH(12)) u_square_i (
    .value  (sample_i),
    .square (square_i)
  );

  agc_square #(.WIDTH(12)) u_square_q (
    .value  (sample_q),
    .square (square_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_measured <= 1'b0;
      power_clip <= 1'b0;
      sample_power <= '0;
    end else begin
      power_measured <= sample_measured;
      power_clip <= sample_measured & sample_clip;
      sample_power <= 24'(square_i) + 24'(square_q);
    end
  end

  // Accumulate the power and clip sums
  logic        sum_clk;
  logic [40:0] power_next;

  agc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (power_measured | start_pulse),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  assign power_next = {1'b0, power_sum} + 41'(sample_power);

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
      clip_count <= '0;
    end else if (start_pulse) begin
      power_sum <= '0;
      clip_count <= '0;
    end else begin
      power_sum <= power_next[40] ? '1 : power_next[39:0];
      if (power_clip && clip_count != '1)
        clip_count <= clip_count + 24'd1;
    end
  end

endmodule
