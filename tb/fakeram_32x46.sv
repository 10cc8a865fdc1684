// Simulation model of the kit's fakeram_32x46 macro

// Accesses of the delay-line macros, counted by their place in the bank, so
// that a testbench can check every chip enable on RTL and netlists alike
// without naming the design's hierarchy. Place 2s is u_dl[s].lo and place
// 2s + 1 is u_dl[s].hi.
package fakeram_access_pkg;

  localparam int PLACES = 8;

  int unsigned access_count [PLACES] = '{default: 0};
  bit access_write [PLACES];
  logic [4:0] access_address [PLACES];
  int unsigned unknown_enables [PLACES] = '{default: 0};
  int unsigned instances [PLACES] = '{default: 0};
  int unsigned unplaced = 0;

  function automatic int place_of(input string path);
    int slot;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_dl[" && path[i + 6] == "]" && path[i + 7] == ".") begin
        slot = path[i + 5] - "0";
        if (slot < 0 || slot > 3) return -1;
        if (path.substr(i + 8, i + 9) == "lo") return 2 * slot;
        if (path.substr(i + 8, i + 9) == "hi") return 2 * slot + 1;
      end
    end
    return -1;
  endfunction

  function automatic int register(input string path);
    int place;
    place = place_of(path);
    if (place < 0) unplaced++;
    else instances[place]++;
    return place;
  endfunction

  function automatic void record(input int place, input logic enable, input logic write, input logic [4:0] address);
    if (place < 0) return;
    if (enable === 1'b1) begin
      access_count[place]++;
      access_write[place] = write;
      access_address[place] = address;
    end else if (enable !== 1'b0) begin
      unknown_enables[place]++;
    end
  endfunction

endpackage

// A write stores wd_in and the read port returns the word as it was before
// the edge. With ce_in low the output keeps its last value.
module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [32];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  int place;

  initial place = fakeram_access_pkg::register($sformatf("%m"));

  always @(posedge clk) fakeram_access_pkg::record(place, ce_in, we_in, addr_in);

  assert property (@(posedge clk) ce_in |-> !$isunknown({we_in, addr_in}));

endmodule
