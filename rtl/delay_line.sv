// Delay line: four codeword slots, each a pair of macros (lo for words 0 to
// 31, hi for words 32 to 61). Codeword k is written to slot k mod 4 as its
// words leave the syndrome unit and read back, data words only, when the
// solver is done. The write and read registers sit next to the macros and
// only the macro being accessed has its chip enable high and its clock
// running.
module delay_line (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         era_valid,
  input  logic         era_first,
  input  logic [31:0]  era_data,
  input  logic [3:0]   era_flags,
  input  logic         era_drop,
  input  logic         kes_done,
  input  logic         kes_short,
  output logic [287:0] dl_rd_data,
  output logic [2:0]   dl_rd_sel
);

  localparam int SLOTS = 4;
  localparam int FULL_DATA_WORDS = 54;
  localparam int SHORT_DATA_WORDS = 32;

  // Write position
  logic [1:0] wr_next_slot;
  logic [1:0] wr_slot;
  logic [5:0] wr_word;
  logic       wr_start;
  logic [1:0] wr_slot_now;
  logic [5:0] wr_word_now;

  assign wr_start = era_valid & era_first;
  assign wr_slot_now = wr_start ? wr_next_slot : wr_slot;
  assign wr_word_now = wr_start ? 6'd0 : wr_word;

  // A dropped codeword is never read, so the next codeword takes its slot
  // and the write and read sides keep the same slot sequence.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_next_slot <= '0;
      wr_slot <= '0;
      wr_word <= '0;
    end else if (era_valid) begin
      wr_slot <= wr_slot_now;
      wr_word <= wr_word_now + 6'd1;
      if (era_first) begin
        wr_next_slot <= wr_next_slot + 2'd1;
      end
    end else if (era_drop) begin
      wr_next_slot <= wr_slot;
    end
  end

  // Write registers
  logic        wr_valid;
  logic [2:0]  wr_sel;
  logic [4:0]  wr_addr;
  logic [35:0] wr_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= era_valid;
    end
  end

  // The marks are stored with byte 0 in bit 32, the reverse of era_flags.
  always_ff @(posedge clk) begin
    wr_sel <= {wr_slot_now, wr_word_now[5]};
    wr_addr <= wr_word_now[4:0];
    wr_data <= {era_flags[0], era_flags[1], era_flags[2], era_flags[3], era_data};
  end

  // Read position
  logic [1:0] rd_next_slot;
  logic       rd_active;
  logic [1:0] rd_slot;
  logic [5:0] rd_word;
  logic [5:0] rd_last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_next_slot <= '0;
      rd_active <= 1'b0;
      rd_slot <= '0;
      rd_word <= '0;
      rd_last_word <= '0;
    end else if (kes_done) begin
      rd_next_slot <= rd_next_slot + 2'd1;
      rd_active <= 1'b1;
      rd_slot <= rd_next_slot;
      rd_word <= '0;
      rd_last_word <= kes_short ? 6'(SHORT_DATA_WORDS - 1) : 6'(FULL_DATA_WORDS - 1);
    end else if (rd_active) begin
      rd_word <= rd_word + 6'd1;
      if (rd_word == rd_last_word) begin
        rd_active <= 1'b0;
      end
    end
  end

  // Read registers
  logic       rd_valid;
  logic [2:0] rd_sel;
  logic [4:0] rd_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_active;
    end
  end

  always_ff @(posedge clk) begin
    rd_sel <= {rd_slot, rd_word[5]};
    rd_addr <= rd_word[4:0];
  end

  // Read select, one edge behind the read address like the macro output
  always_ff @(posedge clk) begin
    dl_rd_sel <= rd_sel;
  end

  // Macro bank
  logic [45:0] wdata;

  assign wdata = {10'd0, wr_data};

  for (genvar s = 0; s < SLOTS; s++) begin : u_dl
    logic       lo_write;
    logic       lo_read;
    logic       hi_write;
    logic       hi_read;
    logic [45:0] lo_rdata;
    logic [45:0] hi_rdata;

    assign lo_write = wr_valid & (wr_sel == 3'(2 * s));
    assign lo_read = rd_valid & (rd_sel == 3'(2 * s));
    assign hi_write = wr_valid & (wr_sel == 3'(2 * s + 1));
    assign hi_read = rd_valid & (rd_sel == 3'(2 * s + 1));

    dl_ram lo (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (lo_write | lo_read),
      .we    (lo_write),
      .addr  (lo_write ? wr_addr : rd_addr),
      .wdata (wdata),
      .rdata (lo_rdata)
    );

    dl_ram hi (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (hi_write | hi_read),
      .we    (hi_write),
      .addr  (hi_write ? wr_addr : rd_addr),
      .wdata (wdata),
      .rdata (hi_rdata)
    );

    assign dl_rd_data[72 * s + 35 : 72 * s] = lo_rdata[35:0];
    assign dl_rd_data[72 * s + 71 : 72 * s + 36] = hi_rdata[35:0];
  end

  // Checks
  // A codeword never has more than 62 words, and slots are used in turn, so
  // a macro is never written and read in the same cycle. From a random or
  // unknown start rst can read 0 before the synchronizer has delivered a
  // reset, so the checks start only at the edge after the first reset edge.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  write_read_apart: assert property (@(posedge clk) disable iff (!$sampled(reset_seen) || rst !== 1'b0) !(wr_valid && rd_valid && (wr_sel == rd_sel)));
  codeword_length: assert property (@(posedge clk) disable iff (!$sampled(reset_seen) || rst !== 1'b0) !(era_valid && !era_first && (wr_word >= 6'd62)));
  reads_in_turn: assert property (@(posedge clk) disable iff (!$sampled(reset_seen) || rst !== 1'b0) !(kes_done && rd_active));
`endif

endmodule
