// Behavioural model of the kit's fakeram_256x128 macro, in which a write replaces the word

// Hooks that the testbench sets and reads while it runs, since it reaches
// the macros by no hierarchical name
package fakeram_256x128_hooks;

  // Bits read as 1 or as 0 in every instance whose name ends in the key.
  // Bump stuck_version after a change, so the instances take it up.
  logic [127:0] stuck_ones [string];
  logic [127:0] stuck_zeros [string];
  int unsigned stuck_version = 0;

  // Enabled accesses of all instances together
  longint unsigned accesses = 0;

  // March C- check. While march_window is high, every enabled access must be
  // the next operation of one March C- run, one a cycle. When the window
  // closes, each instance counts itself as complete, untouched or broken.
  bit march_window = 1'b0;
  int unsigned march_complete = 0;
  int unsigned march_untouched = 0;
  int unsigned march_broken = 0;
  string march_error = "";

endpackage

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  reg [127:0] stuck_mask;

  // Random contents at start
  integer word;
  initial begin
    for (word = 0; word < 256; word = word + 1) begin
      memory[word] = {$urandom, $urandom, $urandom, $urandom};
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

  function automatic bit named(string path, string target);
    if (target.len() == 0 || target.len() > path.len()) return 1'b0;
    return path.substr(path.len() - target.len(), path.len() - 1) == target;
  endfunction

  string target;
  string path;
  initial begin
    stuck_mask = '0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_stuck=%s", target)) begin
      if (named(path, target)) begin
        stuck_mask[5] = 1'b1;
      end
    end
  end

  // Faults planted by the testbench
  reg [127:0] planted_ones = '0;
  reg [127:0] planted_zeros = '0;
  int unsigned planted_version = 0;

  task automatic take_planted();
    planted_version = fakeram_256x128_hooks::stuck_version;
    planted_ones = '0;
    planted_zeros = '0;
    foreach (fakeram_256x128_hooks::stuck_ones[key]) begin
      if (named(path, key)) planted_ones = planted_ones | fakeram_256x128_hooks::stuck_ones[key];
    end
    foreach (fakeram_256x128_hooks::stuck_zeros[key]) begin
      if (named(path, key)) planted_zeros = planted_zeros | fakeram_256x128_hooks::stuck_zeros[key];
    end
  endtask

  // March C- in operation order: up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
  // down(r1, w0), up(r0), 2,560 operations
  localparam int MARCH_OPERATIONS = 2560;

  int march_step = 0;
  bit march_open = 1'b0;
  bit march_failed = 1'b0;

  task automatic march_expect(input int step, output bit write, output int address, output bit value);
    int element;
    int index;
    write = 1'b0;
    value = 1'b0;
    if (step < 256) begin
      write = 1'b1;
      address = step;
    end else if (step < 2304) begin
      element = 1 + (step - 256) / 512;
      index = (step - 256) % 512;
      address = (element <= 2) ? index / 2 : 255 - index / 2;
      write = index % 2;
      value = (element == 1) || (element == 3);
    end else begin
      address = step - 2304;
    end
  endtask

  task automatic march_fail(string message);
    if (!march_failed && fakeram_256x128_hooks::march_error == "") begin
      fakeram_256x128_hooks::march_error = $sformatf("%s: %s", path, message);
    end
    march_failed = 1'b1;
  endtask

  task automatic march_check();
    bit write;
    int address;
    bit value;
    if (!march_open) begin
      march_open = 1'b1;
      march_step = 0;
      march_failed = 1'b0;
    end
    if (ce_in !== 1'b1) begin
      if (march_step > 0 && march_step < MARCH_OPERATIONS) march_fail($sformatf("no access at operation %0d", march_step));
    end else if (march_step >= MARCH_OPERATIONS) begin
      march_fail($sformatf("access after the last operation, address %0d", addr_in));
    end else begin
      march_expect(march_step, write, address, value);
      if (we_in !== write || addr_in !== 8'(address) || (write && wd_in !== {128{value}})) begin
        march_fail($sformatf("operation %0d is a %s of address %0d, expected a %s of address %0d", march_step,
                             we_in ? "write" : "read", addr_in, write ? (value ? "write of ones" : "write of zeros") : "read",
                             address));
      end
      march_step++;
    end
  endtask

  task automatic march_close();
    march_open = 1'b0;
    if (march_failed) fakeram_256x128_hooks::march_broken++;
    else if (march_step == 0) fakeram_256x128_hooks::march_untouched++;
    else if (march_step == MARCH_OPERATIONS) fakeram_256x128_hooks::march_complete++;
    else begin
      march_fail($sformatf("stopped after %0d operations", march_step));
      fakeram_256x128_hooks::march_broken++;
    end
  endtask

  // Read the old word on every enabled access, hold when disabled
  always @(posedge clk) begin
    if (fakeram_256x128_hooks::march_window) march_check();
    else if (march_open) march_close();
    if (ce_in) begin
      if (planted_version != fakeram_256x128_hooks::stuck_version) take_planted();
      fakeram_256x128_hooks::accesses++;
      rd_out <= (memory[addr_in] | stuck_mask | planted_ones) & ~planted_zeros;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
