// Input FIFO from the word clock to the core clock. Entries are flops written
// on clk_word and read as a show-ahead head entry on clk_core. The pointers
// cross as 6-bit Gray counts through two-flop synchronizers, and the core
// never removes an entry at or beyond the write pointer it has seen, so every
// entry it reads has been stable for at least two core edges. While the core
// discards, the read side copies the synchronized write pointer. A core reset
// also raises a hold to the write side, which blocks writes, and the core keeps
// discarding until the write side's acknowledge of the reset and hold has come
// and gone, so every write and pointer reset caused by the reset has crossed.
module in_fifo (
  input  logic        clk_word,
  input  logic        scan_en,
  input  logic        word_rst,
  input  logic        core_rst_w,
  input  logic        dsp_valid,
  input  logic [31:0] dsp_data,
  input  logic [7:0]  dsp_mark,

  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        word_rst_c,
  input  logic        fifo_pop,
  output logic [5:0]  fifo_level,
  output logic [31:0] fifo_data,
  output logic [7:0]  fifo_mark
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [39:0] entry [32];

  // Write side

  logic [5:0]  rd_gray;
  logic [5:0]  rd_gray_w;
  logic        in_valid;
  logic [31:0] in_data;
  logic [7:0]  in_mark;
  logic [5:0]  wr_ptr;
  logic [5:0]  wr_gray;
  logic        full;
  logic        write;
  logic        follow_hold;
  logic        follow_hold_w;
  logic        core_blocks;
  logic        follow_ack;

  sync_cell #(.WIDTH(6)) u_rd_sync (
    .clk (clk_word),
    .d   (rd_gray),
    .q   (rd_gray_w)
  );

  sync_cell u_hold_sync (
    .clk (clk_word),
    .d   (follow_hold),
    .q   (follow_hold_w)
  );

  assign core_blocks = core_rst_w || follow_hold_w;

  // Acknowledge of the core's reset and hold
  // It stays low during a word reset, so the core takes no acknowledge that
  // was sent before its pointer reset.
  always_ff @(posedge clk_word) begin
    follow_ack <= core_blocks && !word_rst;
  end

  // Port register
  always_ff @(posedge clk_word) begin
    if (word_rst || core_blocks) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
    in_data <= dsp_data;
    in_mark <= dsp_mark;
  end

  assign full  = (wr_gray == {~rd_gray_w[5:4], rd_gray_w[3:0]});
  assign write = in_valid && !full && !word_rst && !core_blocks;

  // Entries
  // Each entry is written once in 32 words, so each has a clock gate of its
  // own and loads on every edge that passes it. The entries have no reset.
  // Each entry's register is declared in its own block, since an array
  // written from 32 clocks reads as a memory to some tools.
  for (genvar i = 0; i < 32; i++) begin : u_entry
    logic        entry_clk;
    logic [39:0] data;

    clock_gate u_gate (
      .clk         (clk_word),
      .enable      (write && (wr_ptr[4:0] == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {in_data, in_mark};
    end

    assign entry[i] = data;
  end

  // The write pointer only jumps while the core blocks writes as well, so the
  // core is copying it then and goes on until the jump has crossed.
  always_ff @(posedge clk_word) begin
    if (word_rst && core_blocks) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr  <= wr_ptr + 6'd1;
      wr_gray <= binary_to_gray(wr_ptr + 6'd1);
    end
  end

  // Read side

  logic [5:0] wr_gray_c;
  logic [5:0] wr_ptr_c;
  logic [5:0] rd_ptr;
  logic       empty;
  logic       follow_ack_c;
  logic       follow_release;
  logic       discard;
  logic       flush;

  sync_cell #(.WIDTH(6)) u_wr_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_c)
  );

  sync_cell u_ack_sync (
    .clk (clk_core),
    .d   (follow_ack),
    .q   (follow_ack_c)
  );

  // Hold and release after a core reset
  // The hold stands until the write side acknowledges it, then the core waits
  // for the acknowledge to fall. A new hold is raised only after that, so an
  // old acknowledge is never taken for a new one. The word reset check keeps
  // the hold through a word reset, whose acknowledge only comes after it.
  always_ff @(posedge clk_core) begin
    if (core_rst && word_rst_c) begin
      follow_hold    <= 1'b1;
      follow_release <= 1'b0;
    end else if (follow_hold) begin
      if (follow_ack_c && !word_rst_c) begin
        follow_hold    <= 1'b0;
        follow_release <= 1'b1;
      end
    end else if (follow_release) begin
      if (!follow_ack_c) begin
        follow_hold    <= core_rst;
        follow_release <= 1'b0;
      end
    end else if (core_rst) begin
      follow_hold <= 1'b1;
    end
  end

  assign flush      = follow_hold || (follow_release && follow_ack_c);
  assign discard    = core_rst || word_rst_c || flush;
  assign wr_ptr_c   = gray_to_binary(wr_gray_c);
  assign fifo_level = flush ? 6'd0 : wr_ptr_c - rd_ptr;
  assign empty      = (wr_gray_c == rd_gray);

  // Discard by copying the write pointer
  always_ff @(posedge clk_core) begin
    if (discard) begin
      rd_ptr  <= wr_ptr_c;
      rd_gray <= wr_gray_c;
    end else if (fifo_pop && !empty) begin
      rd_ptr  <= rd_ptr + 6'd1;
      rd_gray <= binary_to_gray(rd_ptr + 6'd1);
    end
  end

  assign {fifo_data, fifo_mark} = entry[rd_ptr[4:0]];

endmodule
