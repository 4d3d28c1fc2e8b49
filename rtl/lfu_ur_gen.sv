// Unsupported Request completion for a non-posted TLP dropped by an abort, held
// with the request's data credit cost until the crossbar takes it. Byte Count,
// Lower Address and Cpl or CplLk follow the request's type and byte enables, as
// the completion rules ask for reads and AtomicOps.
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
  logic        locked;
  logic [11:0] byte_count;
  logic [6:0]  lower_address;

  // request fields
  logic        long_address;
  logic [4:0]  request_type;
  logic [9:0]  request_length;
  logic [3:0]  first_enable;
  logic [3:0]  last_enable;
  logic [4:0]  request_address;
  logic        memory_read;
  logic        atomic_op;
  logic        compare_swap;

  assign long_address    = request[29];
  assign request_type    = request[28:24];
  assign request_length  = request[9:0];
  assign last_enable     = request[39:36];
  assign first_enable    = request[35:32];
  assign request_address = long_address ? request[102:98] : request[70:66];
  assign memory_read     = request_type[4:1] == 4'b0000;
  assign atomic_op       = request_type[4:2] == 3'b011 && request_type[1:0] != 2'b11;
  assign compare_swap    = request_type == 5'b01110;

  // bytes of the request
  logic [1:0]  first_skip;
  logic [1:0]  last_skip;
  logic [11:0] length_bytes;
  logic [11:0] read_count;
  logic [11:0] atomic_count;

  always_comb begin
    casez (first_enable)
      4'b???1: first_skip = 2'd0;
      4'b??10: first_skip = 2'd1;
      4'b?100: first_skip = 2'd2;
      4'b1000: first_skip = 2'd3;
      default: first_skip = 2'd0;
    endcase
    casez (last_enable)
      4'b1???: last_skip = 2'd0;
      4'b01??: last_skip = 2'd1;
      4'b001?: last_skip = 2'd2;
      default: last_skip = 2'd3;
    endcase
  end

  // A single-DW read counts from the first to the last enabled byte of First DW
  // BE, and reads one byte when none is enabled.
  logic [2:0] single_count;

  always_comb begin
    casez (first_enable)
      4'b1??1: single_count = 3'd4;
      4'b01?1: single_count = 3'd3;
      4'b1?10: single_count = 3'd3;
      4'b0011: single_count = 3'd2;
      4'b0110: single_count = 3'd2;
      4'b1100: single_count = 3'd2;
      default: single_count = 3'd1;
    endcase
  end

  // Length 0 is 1,024 DW, whose 4,096 bytes are coded 0.
  assign length_bytes = {request_length, 2'b00};
  assign read_count   = (request_length == 10'd1) ? {9'd0, single_count}
                      : length_bytes - {10'd0, first_skip} - {10'd0, last_skip};
  assign atomic_count = compare_swap ? {1'b0, request_length, 1'b0} : length_bytes;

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
      locked        <= 1'b0;
      byte_count    <= '0;
      lower_address <= '0;
      cpl_cost      <= '0;
    end else if (load) begin
      traffic_t9    <= request[23];
      traffic_t8    <= request[19];
      traffic_class <= request[22:20];
      attributes    <= request[13:12];
      completer_id  <= cfg_completer_id;
      requester_id  <= request[63:48];
      tag           <= request[47:40];
      locked        <= memory_read & request_type[0];
      byte_count    <= memory_read ? read_count : (atomic_op ? atomic_count : 12'd4);
      lower_address <= memory_read ? {request_address, first_skip} : 7'd0;
      cpl_cost      <= request_cost;
    end
  end

  // 3DW Cpl or CplLk header, status UR
  assign cpl_data = {32'd0,
                     requester_id, tag, 1'b0, lower_address,
                     completer_id, 3'b001, 1'b0, byte_count,
                     3'b000, 4'b0101, locked, traffic_t9, traffic_class, traffic_t8, 5'd0,
                     attributes, 12'd0};

  assign cpl_done = cpl_valid & cpl_ready;

endmodule
