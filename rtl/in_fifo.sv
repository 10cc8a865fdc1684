// Input FIFO from the word clock to the core clock. Entries are flops written
// on clk_word and read as a show-ahead head entry on clk_core. The pointers
// cross as 6-bit Gray counts through two-flop synchronizers, and the core
// never removes an entry at or beyond the write pointer it has seen, so every
// entry it reads has been stable for at least two core edges. While the core
// discards, the read side copies the synchronized write pointer. Each core
// reset also raises a hold of its own to the write side, which blocks writes,
// and the core keeps discarding until the write side has acknowledged that
// hold and then its release, so every write and pointer reset that the reset
// did not block has crossed.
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
  logic [1:0]  hold_phase;
  logic [1:0]  hold_phase_w;
  logic [1:0]  hold_phase_w_q;
  logic        hold_w;
  logic        core_rst_w_q;
  logic        core_blocks;
  logic [1:0]  ack_phase;

  sync_cell #(.WIDTH(6)) u_rd_sync (
    .clk (clk_word),
    .d   (rd_gray),
    .q   (rd_gray_w)
  );

  // Holds are numbered by a 2-bit Gray count that steps 00, 01, 11, 10: the
  // odd steps 01 and 10 are holds, the even ones their releases. The write
  // side acknowledges by sending back the step it has acted on, so an
  // acknowledge of one hold is never taken for that of the next.
  function automatic logic [1:0] next_phase(input logic [1:0] phase);
    return {phase[0], ~phase[1]};
  endfunction

  // The hold that a core reset raises: the next step from a release, and the
  // second next from a hold that has not yet been released
  function automatic logic [1:0] raised_phase(input logic [1:0] phase);
    return (^phase) ? ~phase : next_phase(phase);
  endfunction

  sync_cell #(.WIDTH(2)) u_hold_sync (
    .clk (clk_word),
    .d   (hold_phase),
    .q   (hold_phase_w)
  );

  assign hold_w      = ^hold_phase_w;
  assign core_blocks = core_rst_w || hold_w;

  // Acknowledge of the core's holds
  // A hold is acknowledged once it or the core reset that raised it blocks
  // writes, and not during a word reset, so the core takes no acknowledge
  // that was sent before a pointer reset. The core raises the hold one cycle
  // after its reset begins, so a new core reset seen here names the hold
  // raised from the step seen one edge before. A release is acknowledged
  // once the write side no longer sees the core's reset. While both domains
  // are in reset the core holds 01, and the write side clears its step to
  // 00, which gives it a known value at power-up and matches no step that
  // the core can be in.
  always_ff @(posedge clk_word) begin
    core_rst_w_q   <= core_rst_w;
    hold_phase_w_q <= hold_phase_w;
    if (word_rst && core_rst_w && hold_phase_w == 2'b01) begin
      ack_phase <= 2'b00;
    end else if (core_rst_w && !core_rst_w_q && !word_rst) begin
      ack_phase <= raised_phase(hold_phase_w_q);
    end else if (hold_w ? !word_rst : !core_rst_w) begin
      ack_phase <= hold_phase_w;
    end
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
  logic [1:0] ack_phase_c;
  logic       core_rst_q;
  logic       hold;
  logic       acked;
  logic       discard;
  logic       flush;

  sync_cell #(.WIDTH(6)) u_wr_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_c)
  );

  sync_cell #(.WIDTH(2)) u_ack_sync (
    .clk (clk_core),
    .d   (ack_phase),
    .q   (ack_phase_c)
  );

  assign hold  = ^hold_phase;
  assign acked = (ack_phase_c == hold_phase);

  // Holds and releases
  // Every core reset raises a new hold in the cycle after it begins, also
  // while an earlier hold or release is still on its way. While a core reset
  // meets a word reset the hold is 01, since the write pointer is reset
  // then. That also gives the steps a known value at power-up, and an
  // acknowledge of an earlier 01 that stands through the word reset is safe
  // to take, since the write side has stayed blocked since it was sent. The
  // core drops a hold once it is acknowledged outside a word reset, and
  // discards, with the level shown as 0, while a hold stands or its release
  // is not yet acknowledged.
  always_ff @(posedge clk_core) begin
    core_rst_q <= core_rst;
    if (core_rst && word_rst_c) begin
      hold_phase <= 2'b01;
    end else if (core_rst && !core_rst_q) begin
      hold_phase <= raised_phase(hold_phase);
    end else if (hold && acked && !word_rst_c) begin
      hold_phase <= next_phase(hold_phase);
    end
  end

  assign flush      = hold || !acked;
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
