// AHB-Lite master: one transfer per request, pipelined, follows the bus ready
`timescale 1ns/1ps
module lfu_ahb_master
  import lfu_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  ahb_request_t address_request;
  ahb_request_t data_request;
  bit           address_open;
  bit           data_open;

  initial begin
    address_open = 0;
    data_open    = 0;
    hsel   = 0;
    haddr  = 0;
    htrans = 0;
    hwrite = 0;
    hsize  = 3'b010;
    hburst = 0;
    hprot  = 0;
    hwdata = 0;
  end

  always @(posedge hclk) begin
    if (hready) begin
      if (data_open) begin
        ahb_result_t result;
        result.data  = hrdata;
        result.error = hresp;
        ahb_results.push_back(result);
        data_open = 0;
      end
      if (address_open) begin
        data_request = address_request;
        data_open    = 1;
        address_open = 0;
      end
    end

    if (!address_open && ahb_requests.size() > 0) begin
      address_request = ahb_requests.pop_front();
      address_open = 1;
    end

    // address phase, or an idle cycle with random control
    if (address_open) begin
      hsel   <= 1;
      haddr  <= address_request.addr;
      htrans <= address_request.trans;
      hwrite <= address_request.write;
      hsize  <= address_request.size;
    end else begin
      hsel   <= ahb_idle_select ? 1'(random_word(STREAM_AHB)) : 1'b0;
      haddr  <= random_word(STREAM_AHB);
      htrans <= ahb_idle_select ? 2'(random_range(STREAM_AHB, 0, 1)) : 2'b00;
      hwrite <= 1'(random_word(STREAM_AHB));
      hsize  <= 3'(random_word(STREAM_AHB));
    end
    hburst <= 3'(random_word(STREAM_AHB));
    hprot  <= 4'(random_word(STREAM_AHB));

    // write data in the data phase only
    if (data_open && data_request.write)
      hwdata <= data_request.data;
    else if (!data_open)
      hwdata <= random_word(STREAM_AHB);
  end

endmodule
