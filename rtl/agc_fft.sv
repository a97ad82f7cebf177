// FFT engine

module agc_fft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             bist_busy,

  input  logic [11:0]      bus_i,
  input  logic [11:0]      bus_q,
  input  logic             cap_valid,
  input  logic [8:0]       cap_index,
  input  logic             cap_buffer,
  input  logic             cap_first_frame,

  output logic             bin_valid,
  output logic [8:0]       bin_index,
  output logic [31:0]      bin_power,
  output logic             bin_first,
  output logic [11:0]      fft_cycles,
  output logic             busy,

  output logic [3:0]       frame_a_write,
  output logic [3:0][7:0]  frame_a_addr,
  output logic [3:0][31:0] frame_a_din,
  output logic [3:0]       frame_b_read,
  output logic [3:0][7:0]  frame_b_addr,
  input  logic [3:0][31:0] frame_b_dout
);

  // TWIDDLE_LATENCY must equal LATENCY of agc_sine_gen. The butterfly takes
  // its operands and twiddle in stage 3 of the address pipeline, so the
  // twiddle index is delayed by 3 less this latency.
  localparam int TWIDDLE_LATENCY = 3;
  localparam int OPERAND_STAGE = 3;

  logic        capture_valid;
  logic [3:0]  capture_memory;
  logic [7:0]  capture_addr;
  logic [31:0] capture_data;
  logic        frame_done;
  logic        frame_buffer;
  logic        frame_first;
  logic        start;
  logic        first_frame;
  logic [1:0]  buffer_owned;
  logic [11:0] frame_cycles;
  logic        buffer;
  logic [3:0]  read_memory;
  logic [7:0]  read_addr_even;
  logic [7:0]  read_addr_odd;
  logic [7:0]  twiddle_index;
  logic        operand_swap;
  logic        operand_last_pass;
  logic        write_valid;
  logic [7:0]  write_addr_even;
  logic [7:0]  write_addr_odd;
  logic        final_valid;
  logic [11:0] sine;
  logic [11:0] cosine;
  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic [31:0] even_result;
  logic [31:0] odd_result;
  logic        bin_last;
  logic [3:0]  settle_count;
  logic        transform_clk;

  // Capture
  agc_fft_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .bus_i           (bus_i),
    .bus_q           (bus_q),
    .cap_valid       (cap_valid),
    .cap_index       (cap_index),
    .cap_buffer      (cap_buffer),
    .cap_first_frame (cap_first_frame),
    .write_valid     (capture_valid),
    .write_memory    (capture_memory),
    .write_addr      (capture_addr),
    .write_data      (capture_data),
    .frame_done      (frame_done),
    .frame_buffer    (frame_buffer),
    .frame_first     (frame_first)
  );

  // Start a transform when the last point of a frame is written
  // A frame that completes while a transform runs is dropped. Frames start
  // 2,900 measured samples apart, so this does not happen in operation.
  assign start = frame_done & ~busy;

  // Keep the transform clock on for 15 cycles after a reset and after a memory
  // test. The data pipelines have no reset and the test reads the frame
  // memories, so they need these cycles to settle as an ungated clock would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '1;
    end else if (bist_busy) begin
      settle_count <= '1;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  // Gate the transform while idle
  // The edge that clears busy loads the last bin power, and no register on
  // this clock changes after it until the next start.
  agc_clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (start | busy | (settle_count != 4'd0)),
    .test_enable (test_enable),
    .gclk        (transform_clk)
  );

  // Own the buffer, and time the frame from the cycle after its last capture
  // write to the cycle of its last bin
  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      buffer_owned <= '0;
      first_frame <= 1'b0;
      frame_cycles <= '0;
      fft_cycles <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        buffer_owned <= frame_buffer ? 2'b10 : 2'b01;
        first_frame <= frame_first;
        frame_cycles <= 12'd1;
      end else if (bin_valid && bin_last) begin
        busy <= 1'b0;
        buffer_owned <= '0;
      end else if (busy) begin
        frame_cycles <= frame_cycles + 12'd1;
      end

      if (bin_valid && bin_last && frame_cycles > fft_cycles) begin
        fft_cycles <= frame_cycles;
      end
    end
  end

  // Address generator
  agc_fft_address #(
    .TWIDDLE_DELAY (OPERAND_STAGE - TWIDDLE_LATENCY)
  ) u_address (
    .clk               (transform_clk),
    .rst_n             (rst_n),
    .start             (start),
    .start_buffer      (frame_buffer),
    .buffer            (buffer),
    .read_memory       (read_memory),
    .read_addr_even    (read_addr_even),
    .read_addr_odd     (read_addr_odd),
    .twiddle_index     (twiddle_index),
    .operand_swap      (operand_swap),
    .operand_last_pass (operand_last_pass),
    .write_valid       (write_valid),
    .write_addr_even   (write_addr_even),
    .write_addr_odd    (write_addr_odd),
    .final_valid       (final_valid)
  );

  // Twiddle of index k at phase k << 5
  agc_sine_gen u_twiddle (
    .clk    (transform_clk),
    .rst_n  (rst_n),
    .phase  ({1'b0, twiddle_index, 5'b0}),
    .sine   (sine),
    .cosine (cosine)
  );

  // Butterfly on the busy buffer
  assign even_word = buffer ? frame_b_dout[2] : frame_b_dout[0];
  assign odd_word = buffer ? frame_b_dout[3] : frame_b_dout[1];

  agc_fft_butterfly u_butterfly (
    .clk         (transform_clk),
    .even_word   (even_word),
    .odd_word    (odd_word),
    .swap        (operand_swap),
    .last_pass   (operand_last_pass),
    .cosine      (cosine),
    .sine        (sine),
    .even_result (even_result),
    .odd_result  (odd_result)
  );

  // Bin powers of the last pass
  agc_fft_power u_power (
    .clk         (transform_clk),
    .rst_n       (rst_n),
    .start       (start),
    .first_frame (first_frame),
    .even_result (even_result),
    .odd_result  (odd_result),
    .final_valid (final_valid),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_power   (bin_power),
    .bin_first   (bin_first),
    .bin_last    (bin_last)
  );

  // Check the frame spacing that the sequencer guarantees
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_done && busy));
      assert (!(capture_valid && |(capture_memory & {{2{buffer_owned[1]}}, {2{buffer_owned[0]}}})));
    end
  end

  // Read the busy buffer on port B
  assign frame_b_read = read_memory;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      frame_b_addr[memory] = memory[0] ? read_addr_odd : read_addr_even;
    end
  end

  // Write port A from the butterfly on the busy buffer, from the capture otherwise
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      if (buffer_owned[memory / 2]) begin
        frame_a_write[memory] = write_valid;
        frame_a_addr[memory] = memory[0] ? write_addr_odd : write_addr_even;
        frame_a_din[memory] = memory[0] ? odd_result : even_result;
      end else begin
        frame_a_write[memory] = capture_valid & capture_memory[memory];
        frame_a_addr[memory] = capture_addr;
        frame_a_din[memory] = capture_data;
      end
    end
  end

endmodule
