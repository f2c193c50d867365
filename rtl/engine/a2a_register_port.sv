// Register port: cfg_clk request/acknowledge carried into the core register file
//
// The cfg side captures an access and raises a request level. The core side
// sees it through a synchronizer, copies the access, performs it one cycle
// later and raises an acknowledge level, with the read data a cycle behind.
// The cfg side then pulses reg_ack, drops the request, and the core drops
// the acknowledge (a four-phase handshake). Each side also sees the other's
// reset through a synchronizer and keeps its half of the handshake cleared
// while the other side is in reset.
module a2a_register_port
  import a2a_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic [NUM_RANKS-1:0]    link_released,
  input  logic [NUM_RANKS-1:0]    link_dropped,
  input  logic [NUM_RANKS-1:0]    ecc_corrected,
  input  logic [NUM_RANKS-1:0]    ecc_uncorrected,
  input  logic                    bist_running,
  input  logic [NUM_RANKS-1:0]    bist_done,
  input  logic [NUM_RANKS*12-1:0] bist_fail
);

  logic        request;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;

  // Cross-domain views
  logic core_active;
  logic acknowledge_seen;
  logic cfg_active;
  logic request_seen;

  a2a_synchronizer u_core_reset_synchronizer (
    .clk (cfg_clk),
    .d   (rst_n),
    .q   (core_active)
  );

  a2a_synchronizer u_acknowledge_synchronizer (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  a2a_synchronizer u_cfg_reset_synchronizer (
    .clk (core_clk),
    .d   (cfg_rst_n),
    .q   (cfg_active)
  );

  a2a_synchronizer u_request_synchronizer (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // cfg side
  logic        pending;
  logic        pending_write;
  logic [9:0]  pending_address;
  logic [31:0] pending_wdata;
  logic        complete;

  assign complete = request && acknowledge_seen && core_active;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (reg_req && !pending) begin
        pending <= 1'b1;
      end else if (complete) begin
        pending <= 1'b0;
      end

      // A core reset takes the request back, and the access is made again
      // once the core is out of reset and its acknowledge is seen low.
      if (complete || !core_active) begin
        request <= 1'b0;
      end else if (pending && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reg_req && !pending) begin
      pending_write <= reg_write;
      pending_address <= reg_addr[11:2];
      pending_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete;
      reg_rdata <= complete ? acknowledge_rdata : 32'd0;
    end
  end

  // Core side
  logic        request_was_low;
  logic        access_copied;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        take_request;

  assign take_request = request_seen && request_was_low && cfg_active && !acknowledge && !access_copied;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_was_low <= 1'b0;
      access_copied <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_was_low <= request_was_low || !request_seen;
      access_copied <= take_request;
      if (access_copied) begin
        acknowledge <= 1'b1;
      end else if (!request_seen || !cfg_active) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_request) begin
      access_write <= pending_write;
      access_address <= pending_address;
      access_wdata <= pending_wdata;
    end
  end

  // Read data lands one core cycle after the acknowledge rises, behind the
  // register file's select stage. The cfg side samples it at the third
  // cfg_clk edge after the acknowledge rises at the earliest, so it is stable
  // by then and reg_ack keeps its cycle.
  logic read_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= access_copied;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_ready) begin
      acknowledge_rdata <= access_write ? 32'd0 : access_rdata;
    end
  end

  // Register file
  a2a_register_file u_register_file (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .access          (access_copied),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .link_released   (link_released),
    .link_dropped    (link_dropped),
    .ecc_corrected   (ecc_corrected),
    .ecc_uncorrected (ecc_uncorrected),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

endmodule
