// Behavioural model of the kit's fakeram7_256x32 macro, in which a write replaces the word
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [31:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0] memory [0:255];
  reg [31:0] stuck_mask;

  // Random contents at start
  integer word;
  initial begin
    for (word = 0; word < 256; word = word + 1) begin
      memory[word] = {$urandom};
    end
  end

  // Stuck-at-1 on bit 5 of the instance named by +sram_stuck=NAME, matched
  // against the end of its hierarchical path. In a flattened netlist the
  // path holds escaped names, and a u_ in front of a generate block's name,
  // so both are taken out before the match.
  function automatic string plain_path(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, string'(name[i])};
      end
    end
    for (int i = 0; i + 10 < result.len(); i++) begin
      if (result.substr(i, i + 10) == ".u_gen_bank") begin
        result = {result.substr(0, i), result.substr(i + 3, result.len() - 1)};
      end
    end
    return result;
  endfunction

  string target;
  string path;
  initial begin
    stuck_mask = '0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_stuck=%s", target)) begin
      if (target.len() > 0 && target.len() <= path.len()) begin
        if (path.substr(path.len() - target.len(), path.len() - 1) == target) begin
          stuck_mask[5] = 1'b1;
        end
      end
    end
  end

  // Read the old word on every enabled access, hold when disabled
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | stuck_mask;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
