// Simulation model of the level synchronizer with a skewed crossing
//
// It replaces the RTL's a2a_synchronizer in the crossing-skew check. With
// +synchronizer_late=TEXT every instance whose path contains TEXT passes its
// input one clk cycle later than the RTL, as a first stage that resolves late
// or a longer wire would; every other instance behaves as the RTL does. The
// constraints bound each crossing to one core period, not the difference
// between two crossings, so the design must work with any instance late.
module a2a_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES:0] stage;
  bit late = 1'b0;

  initial begin
    string text;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("synchronizer_late=%s", text)) begin
      for (int i = 0; i + text.len() <= path.len(); i++) begin
        if (path.substr(i, i + text.len() - 1) == text) late = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-1:0], d};
  end

  assign q = late ? stage[STAGES] : stage[STAGES-1];

endmodule
