// Index of held TLPs
//
// Every TLP in the hold queue has a slot from the write of its start flit until
// the port wholly accepts it or the abort walk drops or answers it. Slots are
// kept in arrival order and flits are packed, so a slot holds the end flit
// address and the start of the oldest TLP is the queue's head pointer. The
// cursor walks the slots ahead of the head in REPLAY. In ABORT it sits on the
// head and moves on once the head is dropped or its completion is loaded.
// While its TLP is still arriving it follows each written flit.
module lfu_index #(
  parameter int INDEX_SLOTS = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  // flits written to the queue
  input  logic       write_valid,
  input  logic       write_sop,
  input  logic       write_eop,
  input  logic [1:0] write_class,
  input  logic [1:0] write_last_dw,
  input  logic       write_poison,
  input  logic [8:0] write_cost,

  // head release
  input  logic       release_head,

  // pointers and status
  output logic [9:0] head_ptr,
  output logic [9:0] tail_ptr,
  output logic [5:0] tlps_held,
  output logic [9:0] flits_held,
  output logic       queue_empty,
  output logic       queue_full,
  output logic       slot_free,
  output logic       near_full,
  output logic       open_tlp,

  // next-state values for the snapshot
  output logic [8:0] head_ptr_next,
  output logic [8:0] tail_ptr_next,
  output logic [5:0] tlps_held_next,

  // cursor
  input  logic       cursor_enable,
  input  logic       cursor_restart,
  input  logic       cursor_advance,
  output logic       cursor_valid,
  output logic       cursor_open,
  output logic [8:0] cursor_end,
  output logic [1:0] cursor_class,
  output logic [1:0] cursor_last_dw,
  output logic       cursor_poison,
  output logic [8:0] cursor_cost
);

  localparam int SLOT_BITS = $clog2(INDEX_SLOTS);

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic slot_t next_slot(input slot_t slot);
    if (slot == slot_t'(INDEX_SLOTS - 1)) begin
      return '0;
    end
    return slot_t'(slot + 1'b1);
  endfunction

  // slot storage
  logic [8:0] slot_end     [INDEX_SLOTS];
  logic [1:0] slot_class   [INDEX_SLOTS];
  logic [1:0] slot_last_dw [INDEX_SLOTS];
  logic       slot_poison  [INDEX_SLOTS];
  logic [8:0] slot_cost    [INDEX_SLOTS];

  slot_t head_slot;
  slot_t tail_slot;
  slot_t newest_slot;
  slot_t fetch_slot;
  slot_t write_slot;
  logic  alloc;

  assign alloc      = write_valid & write_sop;
  assign write_slot = write_sop ? tail_slot : newest_slot;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      slot_end[write_slot] <= tail_ptr[8:0];
      if (write_sop) begin
        slot_class[write_slot]  <= write_class;
        slot_poison[write_slot] <= write_poison;
        slot_cost[write_slot]   <= write_cost;
      end
      if (write_eop) begin
        slot_last_dw[write_slot] <= write_last_dw;
      end
    end
  end

  // Pointers after the edge, with and without a head release. The release
  // comes from the egress and completion ready pins, so it only selects. The
  // two flit counts are formed from different operands, because synthesis
  // would otherwise move the select in front of one shared subtractor.
  logic [8:0] release_length;
  logic [9:0] head_ptr_released;
  logic [9:0] tail_ptr_after;
  logic [5:0] used_kept;
  logic [5:0] used_released;
  logic [9:0] flits_kept;
  logic [9:0] flits_released;

  assign release_length    = slot_end[head_slot] - head_ptr[8:0] + 9'd1;
  assign head_ptr_released = head_ptr + {1'b0, release_length};
  assign tail_ptr_after    = tail_ptr + {9'd0, write_valid};
  assign used_kept         = alloc ? tlps_held + 6'd1 : tlps_held;
  assign used_released     = alloc ? tlps_held : tlps_held - 6'd1;
  assign flits_kept        = flits_held + {9'd0, write_valid};
  assign flits_released    = tail_ptr_after - head_ptr_released;

  assign head_ptr_next  = release_head ? head_ptr_released[8:0] : head_ptr[8:0];
  assign tail_ptr_next  = tail_ptr_after[8:0];
  assign tlps_held_next = release_head ? used_released : used_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot   <= '0;
      tail_slot   <= '0;
      newest_slot <= '0;
      head_ptr    <= '0;
      tail_ptr    <= '0;
      tlps_held   <= '0;
      flits_held  <= '0;
      queue_empty <= 1'b1;
      slot_free   <= 1'b1;
      open_tlp    <= 1'b0;
    end else begin
      if (alloc) begin
        tail_slot   <= next_slot(tail_slot);
        newest_slot <= tail_slot;
      end
      if (write_valid) begin
        open_tlp <= !write_eop;
      end
      tail_ptr <= tail_ptr_after;
      if (release_head) begin
        head_slot   <= next_slot(head_slot);
        head_ptr    <= head_ptr_released;
        tlps_held   <= used_released;
        flits_held  <= flits_released;
        queue_empty <= (used_released == 6'd0);
        slot_free   <= 1'b1;
      end else begin
        tlps_held   <= used_kept;
        flits_held  <= flits_kept;
        queue_empty <= (used_kept == 6'd0);
        slot_free   <= (used_kept != 6'(INDEX_SLOTS));
      end
    end
  end

  assign queue_full = flits_held[9];

  // xbar ready falls two cycles ahead of a full queue
  assign near_full = (flits_held > 10'd509) | (tlps_held > 6'(INDEX_SLOTS - 3));

  // cursor
  logic [5:0] ahead;
  logic       cursor_load;
  logic       load_newest;

  assign cursor_load = cursor_enable & !cursor_restart & (!cursor_valid | cursor_advance)
                     & (ahead != 6'd0);
  assign load_newest = (ahead == 6'd1) & open_tlp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_slot <= '0;
      ahead      <= '0;
    end else if (cursor_restart) begin
      fetch_slot <= head_slot;
      ahead      <= tlps_held + {5'd0, alloc};
    end else if (cursor_load) begin
      fetch_slot <= next_slot(fetch_slot);
      ahead      <= ahead + {5'd0, alloc} - 6'd1;
    end else if (cursor_enable) begin
      ahead <= ahead + {5'd0, alloc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_valid   <= 1'b0;
      cursor_open    <= 1'b0;
      cursor_end     <= '0;
      cursor_class   <= '0;
      cursor_last_dw <= '0;
      cursor_poison  <= 1'b0;
      cursor_cost    <= '0;
    end else if (cursor_restart || !cursor_enable) begin
      cursor_valid <= 1'b0;
      cursor_open  <= 1'b0;
    end else if (cursor_load) begin
      cursor_valid   <= 1'b1;
      cursor_open    <= load_newest & !(write_valid & write_eop);
      cursor_end     <= (load_newest & write_valid) ? tail_ptr[8:0] : slot_end[fetch_slot];
      cursor_last_dw <= (load_newest & write_valid & write_eop) ? write_last_dw
                                                                : slot_last_dw[fetch_slot];
      cursor_class   <= slot_class[fetch_slot];
      cursor_poison  <= slot_poison[fetch_slot];
      cursor_cost    <= slot_cost[fetch_slot];
    end else begin
      if (cursor_advance) begin
        cursor_valid <= 1'b0;
      end
      if (cursor_open && write_valid) begin
        cursor_end <= tail_ptr[8:0];
        if (write_eop) begin
          cursor_open    <= 1'b0;
          cursor_last_dw <= write_last_dw;
        end
      end
    end
  end

endmodule
