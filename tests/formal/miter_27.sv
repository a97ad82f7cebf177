// FFT engine against mutants 27 and 90

module miter_27
  import agc_sine_tables_pkg::*;
(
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
  input  logic [3:0][31:0] frame_b_dout
);

  logic             bin_valid [2];
  logic [8:0]       bin_index [2];
  logic [31:0]      bin_power [2];
  logic             bin_first [2];
  logic [11:0]      fft_cycles [2];
  logic             busy [2];
  logic [3:0]       frame_a_write [2];
  logic [3:0][7:0]  frame_a_addr [2];
  logic [3:0][31:0] frame_a_din [2];
  logic [3:0]       frame_b_read [2];
  logic [3:0][7:0]  frame_b_addr [2];

  agc_fft u_original (
    .clk, .rst_n, .test_enable, .bist_busy, .bus_i, .bus_q, .cap_valid, .cap_index, .cap_buffer, .cap_first_frame,
    .bin_valid(bin_valid[0]), .bin_index(bin_index[0]), .bin_power(bin_power[0]), .bin_first(bin_first[0]),
    .fft_cycles(fft_cycles[0]), .busy(busy[0]), .frame_a_write(frame_a_write[0]), .frame_a_addr(frame_a_addr[0]),
    .frame_a_din(frame_a_din[0]), .frame_b_read(frame_b_read[0]), .frame_b_addr(frame_b_addr[0]), .frame_b_dout
  );

  agc_fft_mutant u_mutant (
    .clk, .rst_n, .test_enable, .bist_busy, .bus_i, .bus_q, .cap_valid, .cap_index, .cap_buffer, .cap_first_frame,
    .bin_valid(bin_valid[1]), .bin_index(bin_index[1]), .bin_power(bin_power[1]), .bin_first(bin_first[1]),
    .fft_cycles(fft_cycles[1]), .busy(busy[1]), .frame_a_write(frame_a_write[1]), .frame_a_addr(frame_a_addr[1]),
    .frame_a_din(frame_a_din[1]), .frame_b_read(frame_b_read[1]), .frame_b_addr(frame_b_addr[1]), .frame_b_dout
  );

  // Hold the reset until the first clock edge
  // The transform's pipelines carry no reset and settle only while settle_count holds the gate
  // open after a reset. A start of zeros without a reset is not a state that the chip can reach.
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (!clocked) begin
      assume (!rst_n);
    end
  end

  // Track the reads of the frame memories
  // The read data is one input to both sides. That is sound while both give the memories the
  // same reads and writes, which the assertions below require.
  logic [3:0]       read_1;
  logic [3:0]       read_2;
  logic [3:0][31:0] dout_held;

  always_ff @(posedge clk) begin
    read_1 <= frame_b_read[0] | frame_b_read[1] | {4{bist_busy}};
    read_2 <= read_1;
    dout_held <= frame_b_dout;
  end

  // The SRAM model loads B_DOUT only on an edge with a read on port B, and the wrapper's flop
  // passes it on one edge later, so the read data is held unless a read was issued two cycles
  // before. Every BIST read falls in a cycle with bist_busy high (agc_bist sets busy from the
  // same phase as mem_read), so bist_busy stands for the BIST's reads.
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      if (!read_2[memory]) begin
        assume (frame_b_dout[memory] == dout_held[memory]);
      end
    end
  end

  // outputs of the two sides
  // The memories take A_DIN only with a write and the averager bin_power only with bin_valid
  always_comb begin
    assert (bin_valid[0] == bin_valid[1]);
    assert (bin_index[0] == bin_index[1]);
    assert (!bin_valid[0] || bin_power[0] == bin_power[1]);
    assert (bin_first[0] == bin_first[1]);
    assert (fft_cycles[0] == fft_cycles[1]);
    assert (busy[0] == busy[1]);
    assert (frame_a_write[0] == frame_a_write[1]);
    assert (frame_a_addr[0] == frame_a_addr[1]);
    assert (frame_b_read[0] == frame_b_read[1]);
    assert (frame_b_addr[0] == frame_b_addr[1]);
    for (int memory = 0; memory < 4; memory++) begin
      assert (!frame_a_write[0][memory] || frame_a_din[0][memory] == frame_a_din[1][memory]);
    end
  end

`ifdef INVARIANTS
  // Invariants that make the equality 1-inductive. The mutant's gate is always open, so its
  // transform registers load on every edge. Control, addresses, twiddles and the butterfly's
  // first stage are equal in both copies in every step, because the original closes its gate
  // only once each of them holds the value that its next edge would load. It keeps the gate open
  // for 10 edges after the last butterfly issue and for 15 after a reset or a memory test, and
  // these registers lie at most 7 deep. The products and everything after them are compared only
  // after edges that clocked both copies, which avoids proving that a multiplier's output stays
  // put while its inputs do.

`define ADDRESS u_original.u_address
`define TWIDDLE u_original.u_twiddle
`define BUTTERFLY u_original.u_butterfly
`define POWER u_original.u_power
`define SAME(name) assert (u_original.name == u_mutant.name);

  logic       running;
  logic       start;
  logic [3:0] settle_count;
  logic       final_pass;
  logic [8:0] bin_count;
  logic       second_valid;
  logic       square_valid;
  logic [7:1] in_flight;
  logic [7:1] final_in_flight;
  logic [4:0] bins_pending;
  logic [9:0] bins_counted;
  logic [8:0] previous_count;
  logic [3:0] youngest;
  logic [3:0] quiet_edges;

  assign running = `ADDRESS.running;
  assign start = u_original.start;
  assign settle_count = u_original.settle_count;
  assign final_pass = `ADDRESS.final_pass;
  assign bin_count = `POWER.bin_count;
  assign second_valid = `POWER.second_valid;
  assign square_valid = `POWER.square_valid;

  for (genvar stage = 1; stage <= 7; stage++) begin : gen_flight
    assign in_flight[stage] = `ADDRESS.valid_pipe[stage];
    assign final_in_flight[stage] = `ADDRESS.valid_pipe[stage] & `ADDRESS.final_pipe[stage];
  end

  // Count the clock edges since the original's address generator last ran or started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_edges <= '0;
    end else if (start || running) begin
      quiet_edges <= '0;
    end else if (quiet_edges != 4'd15) begin
      quiet_edges <= quiet_edges + 4'd1;
    end
  end

  // Count the bins of the last pass that are issued but not yet counted
  always_comb begin
    bins_pending = 5'(second_valid) + 5'(square_valid);
    for (int stage = 1; stage <= 7; stage++) begin
      bins_pending = bins_pending + (5'(final_in_flight[stage]) << 1);
    end
  end

  assign bins_counted = 10'(bin_count) + 10'(bins_pending);
  assign previous_count = bin_count - 9'(bin_valid[0]);

  // Find the position of the youngest butterfly still in the pipeline, counted in edges from its
  // issue. Bin powers follow in second_valid (8), square_valid (9) and bin_valid (10).
  always_comb begin
    youngest = 4'd0;
    if (bin_valid[0]) begin
      youngest = 4'd10;
    end
    if (square_valid) begin
      youngest = 4'd9;
    end
    if (second_valid) begin
      youngest = 4'd8;
    end
    for (int stage = 7; stage >= 1; stage--) begin
      if (in_flight[stage]) begin
        youngest = 4'(stage);
      end
    end
  end

  // Check that the mutant's gate is always open
  always_comb begin
    assert (u_mutant.u_transform_gate.enable);
  end

  // Check the transform's control in the original
  always_comb begin
    assert (busy[0] == (running || in_flight != '0 || second_valid || square_valid || bin_valid[0]));
    assert (`ADDRESS.read_memory == (!in_flight[1] ? 4'b0000 : `ADDRESS.buffer ? 4'b1100 : 4'b0011));
    assert (read_1 == '0 || in_flight[2] || settle_count == 4'd15);
    assert (read_2 == '0 || in_flight[3] || settle_count >= 4'd14);
    assert (final_pass || !`ADDRESS.second_half);
    assert (!final_in_flight[1] || `ADDRESS.second_half || !running);
    assert (!(final_in_flight[7] && second_valid));
  end

  for (genvar stage = 1; stage <= 7; stage++) begin : gen_order
    // Issues of the last pass lie two edges apart, and a pass's last results leave the
    // pipeline during the drain before the last pass begins
    always_comb begin
      if (stage < 7) begin
        assert (!(final_in_flight[stage] && final_in_flight[stage + 1]));
      end
      if (in_flight[stage] && !`ADDRESS.final_pipe[stage]) begin
        assert (running);
        assert (!final_pass || (`ADDRESS.index == 8'd0 && !`ADDRESS.second_half
                                && 4'(`ADDRESS.drain) + 4'(stage) >= 4'd7));
      end
    end
  end

  // Check that the bin counter keeps pace with the last pass
  always_comb begin
    if (!final_pass) begin
      assert (bin_count == '0 && bins_pending == '0 && !bin_valid[0]);
    end else if (running) begin
      assert (bins_counted == {1'b0, `ADDRESS.index, 1'b0});
    end else begin
      assert (bins_counted == 10'd512 || (bin_count == '0 && bins_pending == '0));
    end
    assert (!(bin_valid[0] && running) || bin_count != '0);
    assert (`POWER.bin_last == &previous_count);
    assert (bin_index[0] == {previous_count[0], previous_count[8:1]});
  end

  // Check the edges counted since the last issue
  always_comb begin
    assert (!running || quiet_edges == '0);
    assert (running || youngest == '0 || quiet_edges == youngest - 4'd1);
    assert (busy[0] || 5'(quiet_edges) + 5'(settle_count) >= 5'd10);
  end

  // Next values of the original's pipeline registers
  logic [7:0]         even_next;
  logic [7:0]         odd_next;
  logic [10:0]        sine_initial_next;
  logic [3:0]         sine_offset_next;
  logic [10:0]        cosine_initial_next;
  logic [3:0]         cosine_offset_next;
  logic [11:0]        sine_next;
  logic [11:0]        cosine_next;
  logic signed [12:0] a_i_next;
  logic signed [12:0] a_q_next;
  logic signed [13:0] b_sum_next;
  logic signed [12:0] c_plus_s_next;
  logic signed [12:0] c_minus_s_next;

  assign even_next = `ADDRESS.a_odd ? `ADDRESS.point_b : `ADDRESS.point_a[8:1];
  assign odd_next = `ADDRESS.a_odd ? `ADDRESS.point_a[8:1] : `ADDRESS.point_b;

  assign sine_initial_next = initial_value(`TWIDDLE.sine_address[QUARTER_BITS-1 -: SEGMENT_BITS]);
  assign sine_offset_next = offset_value(offset_index(`TWIDDLE.sine_address));
  assign cosine_initial_next = initial_value(`TWIDDLE.cosine_address[QUARTER_BITS-1 -: SEGMENT_BITS]);
  assign cosine_offset_next = offset_value(offset_index(`TWIDDLE.cosine_address));
  assign sine_next = `TWIDDLE.sine_sign_q ? -{1'b0, `TWIDDLE.sine_magnitude_q}
                                          : {1'b0, `TWIDDLE.sine_magnitude_q};
  assign cosine_next = `TWIDDLE.cosine_sign_q ? -{1'b0, `TWIDDLE.cosine_magnitude_q}
                                              : {1'b0, `TWIDDLE.cosine_magnitude_q};

  assign a_i_next = `BUTTERFLY.swap ? `BUTTERFLY.odd_word[28:16] : `BUTTERFLY.even_word[28:16];
  assign a_q_next = `BUTTERFLY.swap ? `BUTTERFLY.odd_word[12:0] : `BUTTERFLY.even_word[12:0];
  assign b_sum_next = 14'(`BUTTERFLY.next_b_i) + 14'(`BUTTERFLY.next_b_q);
  assign c_plus_s_next = 13'($signed(`BUTTERFLY.cosine)) + 13'($signed(`BUTTERFLY.sine));
  assign c_minus_s_next = 13'($signed(`BUTTERFLY.cosine)) - 13'($signed(`BUTTERFLY.sine));

  // Check that each stage holds its next value once its inputs have been still long enough
  // The butterfly also waits for the read data, which changes up to two edges after a read. A
  // memory test's last read leaves settle_count at 14.
  for (genvar stage = 1; stage <= 7; stage++) begin : gen_address_settled
    always_comb begin
      if (quiet_edges >= 4'(stage)) begin
        assert (`ADDRESS.final_pipe[stage] == final_pass);
        assert (`ADDRESS.even_pipe[stage] == even_next);
        assert (`ADDRESS.odd_pipe[stage] == odd_next);
        if (stage <= 3) begin
          assert (`ADDRESS.swap_pipe[stage] == `ADDRESS.a_odd);
        end
      end
    end
  end

  always_comb begin
    if (quiet_edges >= 4'd1) begin
      assert (`TWIDDLE.sine_initial_q == sine_initial_next);
      assert (`TWIDDLE.sine_offset_q == sine_offset_next);
      assert (`TWIDDLE.sine_add_q == `TWIDDLE.sine_address[OFFSET_BITS-1]);
      assert (`TWIDDLE.sine_negate_q == `TWIDDLE.sine_negate);
      assert (`TWIDDLE.cosine_initial_q == cosine_initial_next);
      assert (`TWIDDLE.cosine_offset_q == cosine_offset_next);
      assert (`TWIDDLE.cosine_add_q == `TWIDDLE.cosine_address[OFFSET_BITS-1]);
      assert (`TWIDDLE.cosine_negate_q == `TWIDDLE.cosine_negate);
      assert (bin_first[0] == u_original.first_frame);
    end

    if (quiet_edges >= 4'd2) begin
      assert (`TWIDDLE.sine_magnitude_q == `TWIDDLE.sine_sum[GUARD_BITS +: 11]);
      assert (`TWIDDLE.sine_sign_q == `TWIDDLE.sine_negate_q);
      assert (`TWIDDLE.cosine_magnitude_q == `TWIDDLE.cosine_sum[GUARD_BITS +: 11]);
      assert (`TWIDDLE.cosine_sign_q == `TWIDDLE.cosine_negate_q);
    end

    if (quiet_edges >= 4'd3) begin
      assert (`TWIDDLE.sine == sine_next);
      assert (`TWIDDLE.cosine == cosine_next);
    end

    if (quiet_edges >= 4'd4 && settle_count <= 4'd13) begin
      assert (`BUTTERFLY.a_i[1] == a_i_next);
      assert (`BUTTERFLY.a_q[1] == a_q_next);
      assert (`BUTTERFLY.b_i == `BUTTERFLY.next_b_i);
      assert (`BUTTERFLY.b_q == `BUTTERFLY.next_b_q);
      assert (`BUTTERFLY.b_sum == b_sum_next);
      assert (`BUTTERFLY.swap_pipe[1] == (`BUTTERFLY.swap & ~`BUTTERFLY.last_pass));
      assert (`BUTTERFLY.c == `BUTTERFLY.cosine);
      assert (`BUTTERFLY.c_plus_s == c_plus_s_next);
      assert (`BUTTERFLY.c_minus_s == c_minus_s_next);
    end

    if (quiet_edges >= 4'd5 && settle_count <= 4'd12) begin
      assert (`BUTTERFLY.a_i[2] == `BUTTERFLY.a_i[1]);
      assert (`BUTTERFLY.a_q[2] == `BUTTERFLY.a_q[1]);
      assert (`BUTTERFLY.swap_pipe[2] == `BUTTERFLY.swap_pipe[1]);
    end

    if (quiet_edges >= 4'd6 && settle_count <= 4'd11) begin
      assert (`BUTTERFLY.a_i[3] == `BUTTERFLY.a_i[2]);
      assert (`BUTTERFLY.a_q[3] == `BUTTERFLY.a_q[2]);
      assert (`BUTTERFLY.swap_pipe[3] == `BUTTERFLY.swap_pipe[2]);
    end
  end

  // Hold the two copies equal
  always_comb begin
    `SAME(busy)
    `SAME(buffer_owned)
    `SAME(first_frame)
    `SAME(frame_cycles)
    `SAME(fft_cycles)
    `SAME(u_capture.sample_i)
    `SAME(u_capture.sample_q)
    `SAME(u_capture.capture_i)
    `SAME(u_capture.capture_q)
    `SAME(u_capture.write_addr)
    `SAME(u_capture.write_memory)
    `SAME(u_capture.capture_last)
    `SAME(u_capture.frame_buffer)
    `SAME(u_capture.frame_first)
    `SAME(u_capture.write_valid)
    `SAME(u_address.running)
    `SAME(u_address.buffer)
    `SAME(u_address.index)
    `SAME(u_address.low_mask)
    `SAME(u_address.twiddle_step)
    `SAME(u_address.twiddle)
    `SAME(u_address.drain)
    `SAME(u_address.second_half)
    `SAME(u_address.read_memory)
    `SAME(u_twiddle.sine_initial_q)
    `SAME(u_twiddle.sine_offset_q)
    `SAME(u_twiddle.sine_add_q)
    `SAME(u_twiddle.sine_negate_q)
    `SAME(u_twiddle.cosine_initial_q)
    `SAME(u_twiddle.cosine_offset_q)
    `SAME(u_twiddle.cosine_add_q)
    `SAME(u_twiddle.cosine_negate_q)
    `SAME(u_twiddle.sine_magnitude_q)
    `SAME(u_twiddle.sine_sign_q)
    `SAME(u_twiddle.cosine_magnitude_q)
    `SAME(u_twiddle.cosine_sign_q)
    `SAME(u_twiddle.sine)
    `SAME(u_twiddle.cosine)
    `SAME(u_butterfly.b_i)
    `SAME(u_butterfly.b_q)
    `SAME(u_butterfly.b_sum)
    `SAME(u_butterfly.c)
    `SAME(u_butterfly.c_plus_s)
    `SAME(u_butterfly.c_minus_s)
    `SAME(u_power.second_valid)
    `SAME(u_power.square_valid)
    `SAME(u_power.bin_valid)
    `SAME(u_power.bin_index)
    `SAME(u_power.bin_first)
    `SAME(u_power.bin_last)
    `SAME(u_power.bin_count)
  end

  for (genvar stage = 1; stage <= 7; stage++) begin : gen_same_address
    always_comb begin
      `SAME(u_address.valid_pipe[stage])
      `SAME(u_address.final_pipe[stage])
      `SAME(u_address.even_pipe[stage])
      `SAME(u_address.odd_pipe[stage])
    end
  end

  for (genvar stage = 1; stage <= 3; stage++) begin : gen_same_butterfly
    always_comb begin
      `SAME(u_address.swap_pipe[stage])
      `SAME(u_butterfly.a_i[stage])
      `SAME(u_butterfly.a_q[stage])
      `SAME(u_butterfly.swap_pipe[stage])
    end
  end

  // Count the edges in a row on which the original's transform gate was open
  logic [3:0] open_edges;

  always_ff @(posedge clk) begin
    if (!(u_original.u_transform_gate.enable || test_enable)) begin
      open_edges <= '0;
    end else if (open_edges != 4'd15) begin
      open_edges <= open_edges + 4'd1;
    end
  end

  // Hold the products and what follows them equal after edges that clocked both copies
  // Every butterfly in flight has kept the gate open since its issue, so the write-back and the
  // bin powers always find them equal.
  always_comb begin
    for (int stage = 1; stage <= 7; stage++) begin
      assert (!in_flight[stage] || open_edges >= 4'(stage));
    end
    assert (!second_valid || open_edges >= 4'd8);
    assert (!square_valid || open_edges >= 4'd8);
    assert (!bin_valid[0] || open_edges >= 4'd9);

    if (open_edges >= 4'd1) begin
      `SAME(u_butterfly.common_low)
      `SAME(u_butterfly.common_high)
      `SAME(u_butterfly.q_low)
      `SAME(u_butterfly.q_high)
      `SAME(u_butterfly.i_low)
      `SAME(u_butterfly.i_high)
    end

    if (open_edges >= 4'd2) begin
      `SAME(u_butterfly.t_i)
      `SAME(u_butterfly.t_q)
    end

    if (open_edges >= 4'd3) begin
      `SAME(u_butterfly.even_result)
      `SAME(u_butterfly.odd_result)
    end

    if (open_edges >= 4'd4) begin
      `SAME(u_power.b_held)
    end

    if (open_edges >= 4'd5) begin
      `SAME(u_power.square_i)
      `SAME(u_power.square_q)
    end

    if (open_edges >= 4'd6) begin
      `SAME(u_power.bin_power)
    end
  end

  // Mirror the step into the upper half of the segment, as agc_sine_gen does
  function automatic logic [SLOPE_BITS+OFFSET_BITS-2:0] offset_index(input logic [QUARTER_BITS-1:0] address);
    logic [OFFSET_BITS-2:0] step;
    step = address[OFFSET_BITS-1] ? address[OFFSET_BITS-2:0] : ~address[OFFSET_BITS-2:0];
    return {address[QUARTER_BITS-1 -: SLOPE_BITS], step};
  endfunction

`undef ADDRESS
`undef TWIDDLE
`undef BUTTERFLY
`undef POWER
`undef SAME
`endif

`ifdef COVERS
  // show the mutant's transform clock running while the original's is gated, and a write-back
  always_comb begin
    cover (clocked && u_mutant.transform_clk && !u_original.transform_clk);
    cover (|(frame_a_write[0] & {{2{u_original.buffer_owned[1]}}, {2{u_original.buffer_owned[0]}}}));
  end
`endif

endmodule
