// CRC-32 generation and the downstream output register.
module rpt_crc_gen (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_run,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_crc_lane,
  input  logic         in_invert,
  input  logic [127:0] in_word,
  input  logic [127:0] in_crc_word,

  output logic [127:0] ds_data,
  output logic         ds_valid
);

  // CONSTANT MATRICES
  // Row o of WORD_MATRIX marks the state bits (31:0) and word bits (159:32)
  // that reach bit o of the state after one whole word, lane 0 first.
  function automatic logic [5119:0] word_matrix();
    logic [31:0][159:0] state;
    logic [159:0]       feedback;
    for (int o = 0; o < 32; o++) begin
      state[o] = 160'd1 << o;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 31; i >= 0; i--) begin
        feedback = state[31] ^ (160'd1 << (32 + 32*lane + i));
        for (int o = 31; o > 0; o--) begin
          state[o] = rpt_pkg::CRC32_POLY[o] ? (state[o-1] ^ feedback) : state[o-1];
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  // State that reaches the initial value after the given number of zero lanes.
  function automatic logic [31:0] unshift(input logic [31:0] value, input int lanes);
    logic [31:0] result;
    logic        top;
    result = value;
    for (int i = 0; i < 32*lanes; i++) begin
      top = result[0];
      result = (result ^ (top ? rpt_pkg::CRC32_POLY : 32'd0)) >> 1;
      result[31] = top;
    end
    return result;
  endfunction

  localparam logic [5119:0] WORD_MATRIX = word_matrix();
  localparam logic [127:0] START_STATE = {
    unshift(rpt_pkg::CRC32_INIT, 3),
    unshift(rpt_pkg::CRC32_INIT, 2),
    unshift(rpt_pkg::CRC32_INIT, 1),
    rpt_pkg::CRC32_INIT
  };

  // CRC STEP
  // A packet whose CRC lane sits in lane c is fed 4 - c zero lanes ahead of its
  // header, and starts from a state that these lanes turn into the initial value.
  logic [31:0]  state;
  logic [31:0]  state_in;
  logic [1:0]   shift;
  logic [159:0] step_in;
  logic [31:0]  step;
  logic [31:0]  crc;

  assign shift = 2'd0 - in_crc_lane;
  assign state_in = in_first ? START_STATE[32*shift +: 32] : state;
  assign step_in = {in_crc_word, state_in};

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      step[o] = ^(step_in & WORD_MATRIX[160*o +: 160]);
    end
  end

  // With the CRC lane in lane 0 the last data lane was in the word before.
  assign crc = ((in_crc_lane == 2'd0) ? state_in : step) ^ {32{in_invert}};

  // OUTPUT
  logic [127:0] word;

  always_comb begin
    word = in_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_valid && in_last && 2'(lane) == in_crc_lane) begin
        word[32*lane +: 32] = crc;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      ds_data <= '0;
      ds_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        state <= step;
      end
      ds_data <= word;
      ds_valid <= in_run;
    end
  end

endmodule
