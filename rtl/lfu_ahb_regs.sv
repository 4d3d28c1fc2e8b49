// AHB-Lite register slave on hclk.
// Writes complete with no wait state. A read spends one wait state while the
// slices return the selected word on core_clk, and the read-back mux is
// registered at the edge that ends the wait state. Bad size, alignment or
// address, and core-side accesses during a core reset, get the two-cycle ERROR.
module lfu_ahb_regs (
  input  logic                hclk,
  input  logic                hrst_n,
  input  logic                core_rst_n,

  // AHB-Lite
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,

  // configuration to the slices
  output logic [3:0]          cfg_freeze_enable,
  output logic [3:0][15:0]    cfg_timeout,
  output logic [3:0]          cfg_scale,
  output logic [3:0][15:0]    cfg_completer_id,
  output logic [3:0][5:0]     counter_clear,

  // read-back from the slices
  output logic [4:0]          rb_word,
  input  logic [3:0][31:0]    rb_data,
  input  logic [3:0]          link_up_sync
);

  localparam logic [31:0] ID_VALUE        = 32'h4C465501;
  localparam logic [15:0] TIMEOUT_RESET   = 16'h0400;
  localparam logic [2:0]  SIZE_WORD       = 3'b010;

  // word offsets inside a block
  localparam logic [4:0]  WORD_ID            = 5'd0;
  localparam logic [4:0]  WORD_FREEZE_ENABLE = 5'd1;
  localparam logic [4:0]  WORD_LINK_STATUS   = 5'd2;
  localparam logic [4:0]  WORD_TIMEOUT       = 5'd0;
  localparam logic [4:0]  WORD_COMPLETER_ID  = 5'd1;
  localparam logic [4:0]  WORD_COUNTER_CLEAR = 5'd3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_READ_WAIT,
    PHASE_READ_DATA,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        response_ready;
  logic        response_error;
  logic        transfer_pending;
  logic        transfer_pending_next;
  logic [9:0]  data_word;
  logic        data_core;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic        read_done;

  logic        accept;
  logic [4:0]  address_block;
  logic [4:0]  address_offset;
  logic        address_global;
  logic        address_port;
  logic        address_hclk;
  logic        address_core;
  logic        address_bad;

  logic [4:0]  data_block;
  logic [4:0]  data_offset;
  logic        data_global;
  logic [3:0]  data_port;

  logic [3:0]  freeze_enable;
  logic [3:0][15:0] timeout;
  logic [3:0]       scale;
  logic [3:0][15:0] completer_id;

  // address phase decode
  assign accept         = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_block  = ahb_haddr[11:7];
  assign address_offset = ahb_haddr[6:2];
  assign address_global = (address_block == 5'd0);
  assign address_port   = (address_block >= 5'd2) && (address_block <= 5'd5);

  assign address_hclk = (address_global && (address_offset <= WORD_FREEZE_ENABLE))
                     || (address_port && (address_offset <= WORD_COMPLETER_ID));

  assign address_core = (address_global && (address_offset == WORD_LINK_STATUS))
                     || (address_port && (address_offset >= 5'd2) && (address_offset <= 5'd9))
                     || (address_port && (address_offset >= 5'd16) && (address_offset <= 5'd23));

  // core_rst_n is sampled here by the hclk response registers, at the edge that ends the address phase.
  assign address_bad = (ahb_hsize != SIZE_WORD)
                    || (ahb_haddr[1:0] != 2'b00)
                    || !(address_hclk || address_core)
                    || (address_core && !core_rst_n);

  // response sequence
  always_comb begin
    case (phase)
      PHASE_READ_WAIT: begin
        if (data_core && !core_rst_n) begin
          phase_next = PHASE_ERROR_FIRST;
        end else begin
          phase_next = PHASE_READ_DATA;
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_LAST;
      end
      default: begin
        if (!accept) begin
          phase_next = PHASE_IDLE;
        end else if (address_bad) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (ahb_hwrite) begin
          phase_next = PHASE_WRITE;
        end else begin
          phase_next = PHASE_READ_WAIT;
        end
      end
    endcase
  end

  // Not cleared by hrst_n: a data phase still owed when the reset ends is answered with ERROR.
  assign transfer_pending_next = ahb_hready ? (ahb_hsel && ahb_htrans[1]) : transfer_pending;

  always_ff @(posedge hclk) begin
    transfer_pending <= transfer_pending_next;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      if (transfer_pending_next) begin
        phase          <= PHASE_ERROR_FIRST;
        response_ready <= 1'b0;
        response_error <= 1'b1;
      end else begin
        phase          <= PHASE_IDLE;
        response_ready <= 1'b1;
        response_error <= 1'b0;
      end
    end else begin
      phase          <= phase_next;
      response_ready <= (phase_next != PHASE_READ_WAIT) && (phase_next != PHASE_ERROR_FIRST);
      response_error <= (phase_next == PHASE_ERROR_FIRST) || (phase_next == PHASE_ERROR_LAST);
    end
  end

  // data phase address
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_word <= '0;
      data_core <= 1'b0;
    end else if (accept && response_ready) begin
      data_word <= ahb_haddr[11:2];
      data_core <= address_core;
    end
  end

  assign data_block  = data_word[9:5];
  assign data_offset = data_word[4:0];
  assign data_global = (data_block == 5'd0);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      data_port[p] = (data_block == 5'(p + 2));
    end
  end

  assign rb_word = data_offset;

  // hclk registers
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      freeze_enable <= 4'hF;
    end else if (phase == PHASE_WRITE && data_global && data_offset == WORD_FREEZE_ENABLE) begin
      freeze_enable <= ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge hclk) begin
    for (int p = 0; p < 4; p++) begin
      if (!hrst_n) begin
        timeout[p]      <= TIMEOUT_RESET;
        scale[p]        <= 1'b0;
        completer_id[p] <= '0;
        counter_clear[p] <= '0;
      end else begin
        if (phase == PHASE_WRITE && data_port[p] && data_offset == WORD_TIMEOUT) begin
          timeout[p] <= ahb_hwdata[15:0];
          scale[p]   <= ahb_hwdata[16];
        end
        if (phase == PHASE_WRITE && data_port[p] && data_offset == WORD_COMPLETER_ID) begin
          completer_id[p] <= ahb_hwdata[15:0];
        end
        if (phase == PHASE_WRITE && data_port[p] && data_offset == WORD_COUNTER_CLEAR) begin
          counter_clear[p] <= ahb_hwdata[5:0];
        end else begin
          counter_clear[p] <= '0;
        end
      end
    end
  end

  assign cfg_freeze_enable = freeze_enable;
  assign cfg_timeout       = timeout;
  assign cfg_scale         = scale;
  assign cfg_completer_id  = completer_id;

  // read-back mux
  always_comb begin
    read_value = '0;
    if (data_global && data_offset == WORD_ID) begin
      read_value = read_value | ID_VALUE;
    end
    if (data_global && data_offset == WORD_FREEZE_ENABLE) begin
      read_value = read_value | {28'd0, freeze_enable};
    end
    if (data_global && data_offset == WORD_LINK_STATUS) begin
      read_value = read_value | {28'd0, link_up_sync};
    end
    for (int p = 0; p < 4; p++) begin
      if (data_port[p] && data_offset == WORD_TIMEOUT) begin
        read_value = read_value | {15'd0, scale[p], timeout[p]};
      end
      if (data_port[p] && data_offset == WORD_COMPLETER_ID) begin
        read_value = read_value | {16'd0, completer_id[p]};
      end
      if (data_port[p] && data_offset > WORD_COMPLETER_ID) begin
        read_value = read_value | rb_data[p];
      end
    end
  end

  // The slices' words are core_clk flops, so this capture is a 1 ns path.
  assign read_done = (phase == PHASE_READ_WAIT) && !(data_core && !core_rst_n);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      read_data <= '0;
    end else if (read_done) begin
      read_data <= read_value;
    end else begin
      read_data <= '0;
    end
  end

  // Ready and read data are gated by hrst_n, so a reset in the last cycle of a data phase ends nothing.
  assign ahb_hreadyout = response_ready && hrst_n;
  assign ahb_hresp     = response_error;
  assign ahb_hrdata    = read_data & {32{hrst_n}};

endmodule
