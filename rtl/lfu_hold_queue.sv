// Hold queue
//
// Two 256x128 macros hold 512 flits, even flit addresses in u_sram_even and odd
// ones in u_sram_odd, each with its own address, chip enable and write enable.
// The pin registers take a write and a read on alternate edges: the write
// carries the flits taken on the last two edges (one per macro, since they are
// consecutive), and the read fetches flits f and f+1 for any f. Read data is
// caught in the read buffer on the second edge after the read. If the buffer
// has not drained by then we drop the data and step the read pointer back, so
// the same flits are read again on that edge.
module lfu_hold_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // writes
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [8:0]   write_addr,

  // replay reader
  input  logic         replay_mode,
  input  logic         restart,
  input  logic [9:0]   restart_addr,
  input  logic [9:0]   tail_ptr,
  input  logic         flush,
  output logic         reader_idle,

  // single read for the abort walk
  input  logic         single_request,
  input  logic [8:0]   single_addr,
  output logic         single_issued,

  // read buffer head
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [8:0]   head_addr,
  input  logic         drain
);

  // macro pins
  logic         write_phase;
  logic         chip_enable_even;
  logic         chip_enable_odd;
  logic         write_enable_even;
  logic         write_enable_odd;
  logic [7:0]   address_even;
  logic [7:0]   address_odd;
  logic [127:0] write_data_even;
  logic [127:0] write_data_odd;
  logic [127:0] read_data_even;
  logic [127:0] read_data_odd;

  lfu_sram_256x128 u_sram_even (
    .clk          (clk),
    .chip_enable  (chip_enable_even),
    .write_enable (write_enable_even),
    .address      (address_even),
    .write_data   (write_data_even),
    .read_data    (read_data_even)
  );

  lfu_sram_256x128 u_sram_odd (
    .clk          (clk),
    .chip_enable  (chip_enable_odd),
    .write_enable (write_enable_odd),
    .address      (address_odd),
    .write_data   (write_data_odd),
    .read_data    (read_data_odd)
  );

  // write data staging
  logic write_even_clk;
  logic write_odd_clk;

  lfu_clock_gate u_gate_write_even (
    .clk         (clk),
    .enable      (write_valid & !write_addr[0]),
    .test_enable (scan_en),
    .gated_clk   (write_even_clk)
  );

  lfu_clock_gate u_gate_write_odd (
    .clk         (clk),
    .enable      (write_valid & write_addr[0]),
    .test_enable (scan_en),
    .gated_clk   (write_odd_clk)
  );

  always_ff @(posedge write_even_clk) begin
    write_data_even <= write_data;
  end

  always_ff @(posedge write_odd_clk) begin
    write_data_odd <= write_data;
  end

  // write held over from a read edge
  logic       pending_valid;
  logic [8:0] pending_addr;
  logic       write_even;
  logic       write_odd;
  logic [7:0] write_address_even;
  logic [7:0] write_address_odd;

  assign write_even = (pending_valid & !pending_addr[0]) | (write_valid & !write_addr[0]);
  assign write_odd  = (pending_valid & pending_addr[0]) | (write_valid & write_addr[0]);
  assign write_address_even = (pending_valid & !pending_addr[0]) ? pending_addr[8:1] : write_addr[8:1];
  assign write_address_odd  = (pending_valid & pending_addr[0]) ? pending_addr[8:1] : write_addr[8:1];

  // read issue
  logic [9:0] read_ptr;
  logic       pin_read;
  logic       macro_read;
  logic [9:0] read_first;
  logic       read_two;
  logic       read_even;
  logic       read_odd;
  logic [1:0] buffer_count;
  logic       land_ok;
  logic       drop;
  logic [9:0] avail_from_ptr;
  logic [9:0] avail_from_first;
  logic [9:0] base;
  logic [9:0] avail;
  logic       replay_issue;
  logic       single_issue;
  logic       issue;
  logic       issue_two;
  logic [9:0] first;
  logic       issue_even;
  logic       issue_odd;
  logic [7:0] read_address_even;

  assign land_ok = macro_read & ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & drain));
  assign drop    = macro_read & !land_ok;

  assign avail_from_ptr   = tail_ptr - read_ptr;
  assign avail_from_first = tail_ptr - read_first;
  assign base  = drop ? read_first : read_ptr;
  assign avail = drop ? avail_from_first : avail_from_ptr;

  assign replay_issue = !write_phase & replay_mode & !flush & (avail != 10'd0);
  assign single_issue = !write_phase & single_request & !flush & !pin_read & !macro_read
                      & (buffer_count == 2'd0);
  assign issue        = replay_issue | single_issue;
  assign issue_two    = replay_issue & (avail > 10'd1);
  assign first        = single_issue ? {1'b0, single_addr} : base;
  assign issue_even   = issue & (!first[0] | issue_two);
  assign issue_odd    = issue & (first[0] | issue_two);
  assign read_address_even = first[0] ? first[8:1] + 8'd1 : first[8:1];

  assign single_issued = single_issue;

  // pin registers, writes and reads on alternate edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase       <= 1'b0;
      chip_enable_even  <= 1'b0;
      chip_enable_odd   <= 1'b0;
      write_enable_even <= 1'b0;
      write_enable_odd  <= 1'b0;
      address_even      <= '0;
      address_odd       <= '0;
      pending_valid     <= 1'b0;
      pending_addr      <= '0;
    end else begin
      write_phase <= !write_phase;
      if (write_phase) begin
        chip_enable_even  <= write_even;
        chip_enable_odd   <= write_odd;
        write_enable_even <= write_even;
        write_enable_odd  <= write_odd;
        address_even      <= write_address_even;
        address_odd       <= write_address_odd;
        pending_valid     <= 1'b0;
      end else begin
        chip_enable_even  <= issue_even;
        chip_enable_odd   <= issue_odd;
        write_enable_even <= 1'b0;
        write_enable_odd  <= 1'b0;
        address_even      <= read_address_even;
        address_odd       <= first[8:1];
        pending_valid     <= write_valid;
        pending_addr      <= write_addr;
      end
    end
  end

  // read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      read_first <= '0;
      read_two   <= 1'b0;
      read_even  <= 1'b0;
      read_odd   <= 1'b0;
    end else begin
      if (restart) begin
        read_ptr <= restart_addr;
      end else if (!write_phase) begin
        read_ptr <= replay_issue ? base + (issue_two ? 10'd2 : 10'd1) : base;
      end
      if (issue) begin
        read_first <= first;
        read_two   <= issue_two;
        read_even  <= issue_even;
        read_odd   <= issue_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pin_read   <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      pin_read   <= issue;
      macro_read <= pin_read;
    end
  end

  // read buffer
  logic         buffer_even_clk;
  logic         buffer_odd_clk;
  logic [127:0] buffer_even;
  logic [127:0] buffer_odd;

  lfu_clock_gate u_gate_buffer_even (
    .clk         (clk),
    .enable      (land_ok & read_even),
    .test_enable (scan_en),
    .gated_clk   (buffer_even_clk)
  );

  lfu_clock_gate u_gate_buffer_odd (
    .clk         (clk),
    .enable      (land_ok & read_odd),
    .test_enable (scan_en),
    .gated_clk   (buffer_odd_clk)
  );

  always_ff @(posedge buffer_even_clk) begin
    buffer_even <= read_data_even;
  end

  always_ff @(posedge buffer_odd_clk) begin
    buffer_odd <= read_data_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_count <= 2'd0;
      head_addr    <= '0;
    end else if (land_ok) begin
      buffer_count <= read_two ? 2'd2 : 2'd1;
      head_addr    <= read_first[8:0];
    end else if (drain) begin
      buffer_count <= buffer_count - 2'd1;
      head_addr    <= head_addr + 9'd1;
    end
  end

  assign head_valid  = (buffer_count != 2'd0);
  assign head_data   = head_addr[0] ? buffer_odd : buffer_even;
  assign reader_idle = !pin_read & !macro_read & (buffer_count == 2'd0) & (read_ptr == tail_ptr);

endmodule
