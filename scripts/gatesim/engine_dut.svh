// Engine ports and the engine itself, for the engine benches

logic core_clk = 1'b0;
logic cfg_clk = 1'b0;
logic tck = 1'b0;
logic core_rst_n = 1'b0;
logic cfg_rst_n = 1'b0;

logic ingress_valid [8];
logic [255:0] ingress_data [8];
logic [15:0] ingress_header [8];
wire ingress_credit [8];
wire egress_valid [8];
wire [255:0] egress_data [8];
wire [15:0] egress_header [8];
wire egress_error [8];
logic egress_ready [8];

logic reg_req = 1'b0;
logic reg_write = 1'b0;
logic [11:0] reg_addr = '0;
logic [31:0] reg_wdata = '0;
wire reg_ack;
wire [31:0] reg_rdata;

logic tms = 1'b1;
logic tdi = 1'b0;
wire tdo;
logic scan_mode = 1'b0;
logic scan_en = 1'b0;
logic [55:0] scan_in = '0;
wire [55:0] scan_out;

initial begin
  for (int link = 0; link < 8; link++) begin
    ingress_valid[link] = 1'b0;
    ingress_data[link] = '0;
    ingress_header[link] = '0;
    egress_ready[link] = 1'b0;
  end
end

a2a_engine dut (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .cfg_clk(cfg_clk),
  .cfg_rst_n(cfg_rst_n),
  .ingress0_valid(ingress_valid[0]),
  .ingress0_data(ingress_data[0]),
  .ingress0_header(ingress_header[0]),
  .ingress0_credit(ingress_credit[0]),
  .ingress1_valid(ingress_valid[1]),
  .ingress1_data(ingress_data[1]),
  .ingress1_header(ingress_header[1]),
  .ingress1_credit(ingress_credit[1]),
  .ingress2_valid(ingress_valid[2]),
  .ingress2_data(ingress_data[2]),
  .ingress2_header(ingress_header[2]),
  .ingress2_credit(ingress_credit[2]),
  .ingress3_valid(ingress_valid[3]),
  .ingress3_data(ingress_data[3]),
  .ingress3_header(ingress_header[3]),
  .ingress3_credit(ingress_credit[3]),
  .ingress4_valid(ingress_valid[4]),
  .ingress4_data(ingress_data[4]),
  .ingress4_header(ingress_header[4]),
  .ingress4_credit(ingress_credit[4]),
  .ingress5_valid(ingress_valid[5]),
  .ingress5_data(ingress_data[5]),
  .ingress5_header(ingress_header[5]),
  .ingress5_credit(ingress_credit[5]),
  .ingress6_valid(ingress_valid[6]),
  .ingress6_data(ingress_data[6]),
  .ingress6_header(ingress_header[6]),
  .ingress6_credit(ingress_credit[6]),
  .ingress7_valid(ingress_valid[7]),
  .ingress7_data(ingress_data[7]),
  .ingress7_header(ingress_header[7]),
  .ingress7_credit(ingress_credit[7]),
  .egress0_valid(egress_valid[0]),
  .egress0_data(egress_data[0]),
  .egress0_header(egress_header[0]),
  .egress0_error(egress_error[0]),
  .egress0_ready(egress_ready[0]),
  .egress1_valid(egress_valid[1]),
  .egress1_data(egress_data[1]),
  .egress1_header(egress_header[1]),
  .egress1_error(egress_error[1]),
  .egress1_ready(egress_ready[1]),
  .egress2_valid(egress_valid[2]),
  .egress2_data(egress_data[2]),
  .egress2_header(egress_header[2]),
  .egress2_error(egress_error[2]),
  .egress2_ready(egress_ready[2]),
  .egress3_valid(egress_valid[3]),
  .egress3_data(egress_data[3]),
  .egress3_header(egress_header[3]),
  .egress3_error(egress_error[3]),
  .egress3_ready(egress_ready[3]),
  .egress4_valid(egress_valid[4]),
  .egress4_data(egress_data[4]),
  .egress4_header(egress_header[4]),
  .egress4_error(egress_error[4]),
  .egress4_ready(egress_ready[4]),
  .egress5_valid(egress_valid[5]),
  .egress5_data(egress_data[5]),
  .egress5_header(egress_header[5]),
  .egress5_error(egress_error[5]),
  .egress5_ready(egress_ready[5]),
  .egress6_valid(egress_valid[6]),
  .egress6_data(egress_data[6]),
  .egress6_header(egress_header[6]),
  .egress6_error(egress_error[6]),
  .egress6_ready(egress_ready[6]),
  .egress7_valid(egress_valid[7]),
  .egress7_data(egress_data[7]),
  .egress7_header(egress_header[7]),
  .egress7_error(egress_error[7]),
  .egress7_ready(egress_ready[7]),
  .reg_req(reg_req),
  .reg_write(reg_write),
  .reg_addr(reg_addr),
  .reg_wdata(reg_wdata),
  .reg_ack(reg_ack),
  .reg_rdata(reg_rdata),
  .tck(tck),
  .tms(tms),
  .tdi(tdi),
  .tdo(tdo),
  .scan_mode(scan_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
