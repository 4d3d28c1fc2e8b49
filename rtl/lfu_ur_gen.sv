// Unsupported Request completion for a non-posted TLP dropped by an abort, held
// with the request's data credit cost until the crossbar takes it
module lfu_ur_gen (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [127:0] request,
  input  logic [8:0]   request_cost,
  input  logic [15:0]  cfg_completer_id,

  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,
  output logic         cpl_done,
  output logic [8:0]   cpl_cost
);

  logic        traffic_t9;
  logic        traffic_t8;
  logic [2:0]  traffic_class;
  logic [1:0]  attributes;
  logic [15:0] completer_id;
  logic [15:0] requester_id;
  logic [7:0]  tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (load) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  // fields copied from the request header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traffic_t9    <= 1'b0;
      traffic_t8    <= 1'b0;
      traffic_class <= '0;
      attributes    <= '0;
      completer_id  <= '0;
      requester_id  <= '0;
      tag           <= '0;
      cpl_cost      <= '0;
    end else if (load) begin
      traffic_t9    <= request[23];
      traffic_t8    <= request[19];
      traffic_class <= request[22:20];
      attributes    <= request[13:12];
      completer_id  <= cfg_completer_id;
      requester_id  <= request[63:48];
      tag           <= request[47:40];
      cpl_cost      <= request_cost;
    end
  end

  // 3DW Cpl header, status UR, byte count 4
  assign cpl_data = {32'd0,
                     requester_id, tag, 8'd0,
                     completer_id, 3'b001, 1'b0, 12'd4,
                     3'b000, 5'b01010, traffic_t9, traffic_class, traffic_t8, 5'd0,
                     attributes, 12'd0};

  assign cpl_done = cpl_valid & cpl_ready;

endmodule
