// FFT engine against mutants 27 and 90

module miter_27 (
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
  always_comb begin
    assert (bin_valid[0] == bin_valid[1]);
    assert (bin_index[0] == bin_index[1]);
    assert (bin_power[0] == bin_power[1]);
    assert (bin_first[0] == bin_first[1]);
    assert (fft_cycles[0] == fft_cycles[1]);
    assert (busy[0] == busy[1]);
    assert (frame_a_write[0] == frame_a_write[1]);
    assert (frame_a_addr[0] == frame_a_addr[1]);
    assert (frame_a_din[0] == frame_a_din[1]);
    assert (frame_b_read[0] == frame_b_read[1]);
    assert (frame_b_addr[0] == frame_b_addr[1]);
  end

`ifdef COVERS
  // show the mutant's transform clock running while the original's is gated, and a write-back
  always_comb begin
    cover (clocked && u_mutant.transform_clk && !u_original.transform_clk);
    cover (|(frame_a_write[0] & {{2{u_original.buffer_owned[1]}}, {2{u_original.buffer_owned[0]}}}));
  end
`endif

endmodule
