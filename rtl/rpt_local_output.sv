// Local video output: elastic FIFO and the lv port register.
module rpt_local_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // realigned words of local packets
  input  logic         first_valid,
  input  logic [127:0] first_data,
  input  logic [2:0]   first_lanes,
  input  logic         first_sop,
  input  logic         first_eop,
  input  logic         first_false,   // with first_eop: the packet was cut, its verdict is bad
  input  logic         second_valid,
  input  logic [127:0] second_data,
  input  logic [2:0]   second_lanes,
  input  logic         crc_ok,        // verdict for the word with eop

  output logic [127:0] lv_data,
  output logic [3:0]   lv_keep,
  output logic         lv_sop,
  output logic         lv_eop,
  output logic         lv_crc_err,
  output logic         lv_valid,
  input  logic         lv_ready,

  output logic [1:0]   lost           // words lost to a full FIFO
);

  localparam int WORD_BITS = 135;     // data, keep, sop, eop, crc_err

  function automatic logic [3:0] keep(input logic [2:0] lanes);
    return 4'((5'd1 << lanes) - 5'd1);
  endfunction

  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;

  assign first_word = {first_data, keep(first_lanes), first_sop, first_eop, first_eop & (~crc_ok | first_false)};
  assign second_word = {second_data, keep(second_lanes), 1'b0, 1'b1, ~crc_ok};

  // FIFO AND OUTPUT REGISTER
  // lv_ready only picks between enables worked out for both of its values,
  // so it needs no register and the port runs at one word per cycle. A word
  // that bypasses the empty FIFO is still written to its entry and popped in
  // the same cycle, which keeps lv_ready out of the entry data.
  logic [WORD_BITS-1:0] entry [8];
  logic [2:0]           write_index;
  logic [7:0]           read_select;   // one-hot head entry
  logic [3:0]           count;
  logic                 empty;
  logic                 output_load;
  logic                 pop;
  logic [1:0]           offered;
  logic [1:0]           stored_held;   // lv register keeps its word
  logic [1:0]           stored_taken;  // lv register loads
  logic [1:0]           stored;
  logic [WORD_BITS-1:0] head;
  logic [WORD_BITS-1:0] output_next;

  function automatic logic [1:0] fit(input logic [1:0] words, input logic [3:0] space);
    return {2'b00, words} > space ? space[1:0] : words;
  endfunction

  assign empty = count == 4'd0;
  assign offered = 2'(first_valid) + 2'(second_valid);
  assign stored_held = fit(offered, 4'd8 - count);
  assign stored_taken = fit(offered, empty ? 4'd8 : 4'd9 - count);

  assign output_load = ~lv_valid | lv_ready;
  assign pop = output_load & (~empty | first_valid);
  assign stored = output_load ? stored_taken : stored_held;

  always_comb begin
    head = '0;
    for (int i = 0; i < 8; i++) begin
      head = head | (entry[i] & {WORD_BITS{read_select[i]}});
    end
  end

  assign output_next = empty ? first_word : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= 8'b0000_0001;
      count <= '0;
      lost <= '0;
    end else begin
      write_index <= write_index + 3'(stored);
      if (pop) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      count <= count + 4'(stored) - 4'(pop);
      lost <= offered - stored;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic                 first_here;
    logic                 second_here;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] value;

    assign first_here = write_index == 3'(i);
    assign second_here = write_index + 3'd1 == 3'(i);

    rpt_clock_gate u_gate (
      .clk     (clk),
      .enable  ((stored != 2'd0 && first_here) || (stored == 2'd2 && second_here)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= first_here ? first_word : second_word;
    end

    assign entry[i] = value;
  end

  logic output_clk;

  rpt_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      lv_valid <= 1'b0;
      lv_data <= '0;
      lv_keep <= '0;
      lv_sop <= 1'b0;
      lv_eop <= 1'b0;
      lv_crc_err <= 1'b0;
    end else begin
      lv_valid <= ~empty | first_valid;
      {lv_data, lv_keep, lv_sop, lv_eop, lv_crc_err} <= output_next;
    end
  end

endmodule
