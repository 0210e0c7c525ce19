// Packet CRC-32 check, lane terms one cycle ahead of the state loop.
module rpt_crc_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // word from the tracker
  input  logic         term_valid,
  input  logic [127:0] term_data,
  input  logic [3:0]   term_a_mask,
  input  logic [1:0]   term_b_lane,

  // same word one cycle later
  input  logic         loop_valid,
  input  logic         loop_b_start,

  output logic         crc_ok      // packet ending in the loop word checked good
);

  // CONSTANT MATRICES
  function automatic logic [31:0] zero_lanes(input logic [31:0] state, input int lanes);
    logic [31:0] next;
    next = state;
    for (int n = 0; n < lanes; n++) begin
      next = rpt_pkg::crc32_lane(next, 32'h0);
    end
    return next;
  endfunction

  // Bit 32*o+b is set when input bit b reaches output bit o.
  function automatic logic [1023:0] lane_matrix(input int lane);
    logic [1023:0] matrix;
    logic [31:0]   column;
    matrix = '0;
    for (int b = 0; b < 32; b++) begin
      column = zero_lanes(rpt_pkg::crc32_lane(32'h0, 32'h1 << b), 3 - lane);
      for (int o = 0; o < 32; o++) begin
        matrix[32*o + b] = column[o];
      end
    end
    return matrix;
  endfunction

  function automatic logic [1023:0] state_matrix();
    logic [1023:0] matrix;
    logic [31:0]   column;
    matrix = '0;
    for (int b = 0; b < 32; b++) begin
      column = zero_lanes(32'h1 << b, 4);
      for (int o = 0; o < 32; o++) begin
        matrix[32*o + b] = column[o];
      end
    end
    return matrix;
  endfunction

  localparam logic [4095:0] LANE_MATRIX = {lane_matrix(3), lane_matrix(2), lane_matrix(1), lane_matrix(0)};
  localparam logic [1023:0] WORD_MATRIX = state_matrix();

  // initial state carried over the lanes ahead of a header in lane h
  localparam logic [127:0] START_STATE = {
    zero_lanes(rpt_pkg::CRC32_INIT, 1),
    zero_lanes(rpt_pkg::CRC32_INIT, 2),
    zero_lanes(rpt_pkg::CRC32_INIT, 3),
    zero_lanes(rpt_pkg::CRC32_INIT, 4)
  };

  // LANE TERMS
  // Zero lanes ahead of data leave a zero-start CRC unchanged, so masked lanes
  // give the terms of either packet. The open packet's terms include its CRC
  // lane, so a good packet leaves a zero state.
  logic [127:0] lane_term;
  logic [31:0]  a_term;
  logic [31:0]  b_term;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int o = 0; o < 32; o++) begin
        lane_term[32*j + o] = ^(term_data[32*j +: 32] & LANE_MATRIX[1024*j + 32*o +: 32]);
      end
    end

    a_term = '0;
    b_term = START_STATE[32*term_b_lane +: 32];
    for (int j = 0; j < 4; j++) begin
      if (term_a_mask[j]) begin
        a_term = a_term ^ lane_term[32*j +: 32];
      end
      if (2'(j) >= term_b_lane) begin
        b_term = b_term ^ lane_term[32*j +: 32];
      end
    end
  end

  logic [31:0] a_term_q;
  logic [31:0] b_state_q;
  logic        term_clk;

  rpt_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (term_valid),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_term_q <= '0;
      b_state_q <= '0;
    end else begin
      a_term_q <= a_term;
      b_state_q <= b_term;
    end
  end

  // STATE LOOP
  logic [31:0] state;
  logic [31:0] advanced;
  logic [31:0] residue;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      advanced[o] = ^(state & WORD_MATRIX[32*o +: 32]);
    end
  end

  assign residue = advanced ^ a_term_q;
  assign crc_ok = residue == 32'h0;

  logic state_clk;

  rpt_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (loop_valid),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= loop_b_start ? b_state_q : residue;
    end
  end

endmodule
