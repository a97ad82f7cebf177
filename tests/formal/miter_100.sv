// Blocker search against mutant 100

module search_side_100 #(
  parameter bit MUTANT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [2:0]       frames,
  input  logic [31:0]      threshold,
  input  logic             bin_valid,
  input  logic [8:0]       bin_index,
  input  logic [31:0]      bin_power,
  input  logic             bin_first,
  input  logic [31:0]      bins_b_dout,
  output logic             bins_a_write,
  output logic [8:0]       bins_a_addr,
  output logic [31:0]      bins_a_din,
  output logic             bins_b_read,
  output logic [8:0]       bins_b_addr,
  output logic [3:0]       notch_valid,
  output logic [3:0][8:0]  notch_bin,
  output logic [3:0][31:0] notch_power
);

  logic        search_read;
  logic [8:0]  search_addr;
  logic [31:0] search_data;
  logic        search_data_valid;

  if (MUTANT) begin : gen_search
    agc_blocker_search_mutant u_search (
      .clk, .rst_n, .test_enable(1'b0), .start, .frames, .threshold,
      .search_read, .search_addr, .search_data, .search_data_valid, .notch_valid, .notch_bin, .notch_power
    );
  end else begin : gen_search
    agc_blocker_search u_search (
      .clk, .rst_n, .test_enable(1'b0), .start, .frames, .threshold,
      .search_read, .search_addr, .search_data, .search_data_valid, .notch_valid, .notch_bin, .notch_power
    );
  end

  agc_averager u_averager (
    .clk, .rst_n, .bin_valid, .bin_index, .bin_power, .bin_first,
    .search_read, .search_addr, .search_data, .search_data_valid,
    .bins_a_write, .bins_a_addr, .bins_a_din, .bins_b_read, .bins_b_addr, .bins_b_dout
  );

endmodule

// The bin-power memory's read data is one input to both sides. That is sound while both give
// the memory the same reads and writes, which the assertions below require.
module miter_100 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  frames,
  input  logic [31:0] threshold,
  input  logic        bin_valid,
  input  logic [8:0]  bin_index,
  input  logic [31:0] bin_power,
  input  logic        bin_first,
  input  logic [31:0] bins_b_dout
);

  logic             a_write [2];
  logic [8:0]       a_addr [2];
  logic [31:0]      a_din [2];
  logic             b_read [2];
  logic [8:0]       b_addr [2];
  logic [3:0]       notch_valid [2];
  logic [3:0][8:0]  notch_bin [2];
  logic [3:0][31:0] notch_power [2];

  search_side_100 #(.MUTANT(1'b0)) u_original (
    .clk, .rst_n, .start, .frames, .threshold, .bin_valid, .bin_index, .bin_power, .bin_first, .bins_b_dout,
    .bins_a_write(a_write[0]), .bins_a_addr(a_addr[0]), .bins_a_din(a_din[0]), .bins_b_read(b_read[0]),
    .bins_b_addr(b_addr[0]), .notch_valid(notch_valid[0]), .notch_bin(notch_bin[0]),
    .notch_power(notch_power[0])
  );

  search_side_100 #(.MUTANT(1'b1)) u_mutant (
    .clk, .rst_n, .start, .frames, .threshold, .bin_valid, .bin_index, .bin_power, .bin_first, .bins_b_dout,
    .bins_a_write(a_write[1]), .bins_a_addr(a_addr[1]), .bins_a_din(a_din[1]), .bins_b_read(b_read[1]),
    .bins_b_addr(b_addr[1]), .notch_valid(notch_valid[1]), .notch_bin(notch_bin[1]),
    .notch_power(notch_power[1])
  );

  // The decision unit starts one search per dwell end, never during a search
  always_comb begin
    assume (!start || !u_original.gen_search.u_search.searching);
  end

  // outputs of the two sides
  always_comb begin
    assert (a_write[0] == a_write[1]);
    assert (!a_write[0] || (a_addr[0] == a_addr[1] && a_din[0] == a_din[1]));
    assert (b_read[0] == b_read[1]);
    assert (!b_read[0] || b_addr[0] == b_addr[1]);
    assert (notch_valid[0] == notch_valid[1]);
    assert (notch_bin[0] == notch_bin[1]);
    assert (notch_power[0] == notch_power[1]);
  end

`ifdef INVARIANTS
  // Invariants that make the equality inductive in a few steps. A search read is counted in
  // read_count when it is issued and in word_count when its word comes back, so none is in flight
  // once the search ends. The mutant's extra clock edges then move only its power window,
  // check_bin and search_addr.
  logic        searching;
  logic        reading;
  logic [9:0]  read_count;
  logic [9:0]  word_count;
  logic [10:0] in_flight;

  assign searching = u_original.gen_search.u_search.searching;
  assign reading = u_original.gen_search.u_search.reading;
  assign read_count = u_original.gen_search.u_search.read_count;
  assign word_count = u_original.gen_search.u_search.word_count;
  assign in_flight = 11'(u_original.gen_search.u_search.search_read)
                   + 11'(u_original.u_averager.search_pipe[1])
                   + 11'(u_original.u_averager.search_pipe[2])
                   + 11'(u_original.u_averager.search_pipe[3])
                   + 11'(u_original.u_averager.search_data_valid);

  // count the reads of the original
  always_comb begin
    assert (read_count <= 10'd514);
    assert (11'(word_count) + in_flight == 11'(read_count));
    assert (!searching || reading == (read_count < 10'd514));
    assert (searching || (!reading && in_flight == 11'd0 && !u_original.gen_search.u_search.check_valid));
    assert (!u_original.gen_search.u_search.check_valid || read_count >= 10'd3);
  end

  // hold the two searches equal
  always_comb begin
    assert (searching == u_mutant.gen_search.u_search.searching);
    assert (reading == u_mutant.gen_search.u_search.reading);
    assert (read_count == u_mutant.gen_search.u_search.read_count);
    assert (word_count == u_mutant.gen_search.u_search.word_count);
    assert (u_original.gen_search.u_search.search_read == u_mutant.gen_search.u_search.search_read);
    assert (u_original.gen_search.u_search.check_valid == u_mutant.gen_search.u_search.check_valid);
    assert (!u_original.gen_search.u_search.search_read
            || u_original.gen_search.u_search.search_addr == u_mutant.gen_search.u_search.search_addr);
    assert (!searching || read_count < 10'd1
            || (u_original.gen_search.u_search.power_next == u_mutant.gen_search.u_search.power_next
                && u_original.gen_search.u_search.check_bin == u_mutant.gen_search.u_search.check_bin));
    assert (!searching || read_count < 10'd2
            || u_original.gen_search.u_search.power_mid == u_mutant.gen_search.u_search.power_mid);
    assert (!searching || read_count < 10'd3
            || u_original.gen_search.u_search.power_prev == u_mutant.gen_search.u_search.power_prev);
  end

  // hold the two averagers equal
  for (genvar stage = 1; stage <= 3; stage++) begin : gen_pipe
    always_comb begin
      assert (u_original.u_averager.search_pipe[stage] == u_mutant.u_averager.search_pipe[stage]);
      assert (u_original.u_averager.update_pipe[stage] == u_mutant.u_averager.update_pipe[stage]);
      assert (u_original.u_averager.first_pipe[stage] == u_mutant.u_averager.first_pipe[stage]);
      assert (u_original.u_averager.power_pipe[stage] == u_mutant.u_averager.power_pipe[stage]);
      assert (u_original.u_averager.addr_pipe[stage] == u_mutant.u_averager.addr_pipe[stage]);
    end
  end

  always_comb begin
    assert (u_original.u_averager.search_data_valid == u_mutant.u_averager.search_data_valid);
    assert (u_original.u_averager.search_data == u_mutant.u_averager.search_data);
  end
`endif

`ifdef COVERS
  // show the mutant's search registers apart, and a search that ranks two blockers
  always_comb begin
    cover (u_original.gen_search.u_search.search_addr != u_mutant.gen_search.u_search.search_addr);
    cover (notch_valid[0][0] && notch_valid[0][1]);
  end
`endif

endmodule
