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

  assign first_word = {first_data, keep(first_lanes), first_sop, first_eop, first_eop & ~crc_ok};
  assign second_word = {second_data, keep(second_lanes), 1'b0, 1'b1, ~crc_ok};

  // FIFO AND OUTPUT REGISTER
  // lv_ready reaches only the load enables and the bypass select, so it
  // needs no register and the port runs at one word per cycle.
  logic [WORD_BITS-1:0] entry [8];
  logic [2:0]           write_index;
  logic [2:0]           read_index;
  logic [3:0]           count;
  logic                 empty;
  logic                 output_load;
  logic                 bypass;
  logic                 pop;
  logic [1:0]           offered;
  logic [1:0]           stored;
  logic [3:0]           space;
  logic [WORD_BITS-1:0] store_first;
  logic [WORD_BITS-1:0] output_next;

  assign empty = count == 4'd0;
  assign output_load = ~lv_valid | lv_ready;
  assign bypass = empty & output_load & first_valid;
  assign pop = output_load & ~empty;
  assign offered = 2'(first_valid) + 2'(second_valid) - 2'(bypass);
  assign space = 4'd8 - count + 4'(pop);
  assign stored = {2'b00, offered} > space ? space[1:0] : offered;
  assign store_first = bypass ? second_word : first_word;
  assign output_next = empty ? first_word : entry[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      lost <= '0;
    end else begin
      write_index <= write_index + 3'(stored);
      read_index <= read_index + 3'(pop);
      count <= count + 4'(stored) - 4'(pop);
      lost <= offered - stored;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic                 store_here;
    logic                 second_here;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] value;

    assign store_here = stored != 2'd0 && write_index == 3'(i);
    assign second_here = stored == 2'd2 && write_index + 3'd1 == 3'(i);

    rpt_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_here | second_here),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= store_here ? store_first : second_word;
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
