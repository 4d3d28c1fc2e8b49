// Equivalence miter: the index as written against the index that writes the
// slot cost on every flit, both fed by one crossbar ingress
// Equivalence miter: the index as written against the index that writes the
// slot cost on every flit. The write side is free, except that a data flit
// comes after its start flit and carries its cost, as the ingress proof shows.
module index_cost_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_valid,
  input  logic       write_sop,
  input  logic       write_eop,
  input  logic [1:0] write_class,
  input  logic [1:0] write_last_dw,
  input  logic       write_poison,
  input  logic [8:0] write_cost,
  input  logic       release_head,
  input  logic       cursor_enable,
  input  logic       cursor_restart,
  input  logic       cursor_advance
);

  logic       armed;
  logic [8:0] last_cost;

  cost_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_sop   (write_sop),
    .write_cost  (write_cost),
    .armed       (armed),
    .last_cost   (last_cost)
  );

`ifndef NO_INGRESS_RULE
  always_comb begin
    if (write_valid && !write_sop) begin
      assume (armed);
      assume (write_cost == last_cost);
    end
  end
`endif

  // outputs of the index as written (a) and of the mutant (b)
  logic [9:0] head_ptr_a,       head_ptr_b;
  logic [9:0] tail_ptr_a,       tail_ptr_b;
  logic [5:0] tlps_held_a,      tlps_held_b;
  logic [9:0] flits_held_a,     flits_held_b;
  logic       queue_empty_a,    queue_empty_b;
  logic       queue_full_a,     queue_full_b;
  logic       slot_free_a,      slot_free_b;
  logic       near_full_a,      near_full_b;
  logic       open_tlp_a,       open_tlp_b;
  logic [8:0] head_ptr_next_a,  head_ptr_next_b;
  logic [8:0] tail_ptr_next_a,  tail_ptr_next_b;
  logic [5:0] tlps_held_next_a, tlps_held_next_b;
  logic       cursor_valid_a,   cursor_valid_b;
  logic       cursor_open_a,    cursor_open_b;
  logic [8:0] cursor_end_a,     cursor_end_b;
  logic [1:0] cursor_class_a,   cursor_class_b;
  logic [1:0] cursor_last_dw_a, cursor_last_dw_b;
  logic       cursor_poison_a,  cursor_poison_b;
  logic [8:0] cursor_cost_a,    cursor_cost_b;

  lfu_index u_index (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_sop      (write_sop),
    .write_eop      (write_eop),
    .write_class    (write_class),
    .write_last_dw  (write_last_dw),
    .write_poison   (write_poison),
    .write_cost     (write_cost),
    .release_head   (release_head),
    .head_ptr       (head_ptr_a),
    .tail_ptr       (tail_ptr_a),
    .tlps_held      (tlps_held_a),
    .flits_held     (flits_held_a),
    .queue_empty    (queue_empty_a),
    .queue_full     (queue_full_a),
    .slot_free      (slot_free_a),
    .near_full      (near_full_a),
    .open_tlp       (open_tlp_a),
    .head_ptr_next  (head_ptr_next_a),
    .tail_ptr_next  (tail_ptr_next_a),
    .tlps_held_next (tlps_held_next_a),
    .cursor_enable  (cursor_enable),
    .cursor_restart (cursor_restart),
    .cursor_advance (cursor_advance),
    .cursor_valid   (cursor_valid_a),
    .cursor_open    (cursor_open_a),
    .cursor_end     (cursor_end_a),
    .cursor_class   (cursor_class_a),
    .cursor_last_dw (cursor_last_dw_a),
    .cursor_poison  (cursor_poison_a),
    .cursor_cost    (cursor_cost_a)
  );

  lfu_index_cost_every_flit u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_sop      (write_sop),
    .write_eop      (write_eop),
    .write_class    (write_class),
    .write_last_dw  (write_last_dw),
    .write_poison   (write_poison),
    .write_cost     (write_cost),
    .release_head   (release_head),
    .head_ptr       (head_ptr_b),
    .tail_ptr       (tail_ptr_b),
    .tlps_held      (tlps_held_b),
    .flits_held     (flits_held_b),
    .queue_empty    (queue_empty_b),
    .queue_full     (queue_full_b),
    .slot_free      (slot_free_b),
    .near_full      (near_full_b),
    .open_tlp       (open_tlp_b),
    .head_ptr_next  (head_ptr_next_b),
    .tail_ptr_next  (tail_ptr_next_b),
    .tlps_held_next (tlps_held_next_b),
    .cursor_enable  (cursor_enable),
    .cursor_restart (cursor_restart),
    .cursor_advance (cursor_advance),
    .cursor_valid   (cursor_valid_b),
    .cursor_open    (cursor_open_b),
    .cursor_end     (cursor_end_b),
    .cursor_class   (cursor_class_b),
    .cursor_last_dw (cursor_last_dw_b),
    .cursor_poison  (cursor_poison_b),
    .cursor_cost    (cursor_cost_b)
  );

  always_comb begin
    assert (head_ptr_a == head_ptr_b);
    assert (tail_ptr_a == tail_ptr_b);
    assert (tlps_held_a == tlps_held_b);
    assert (flits_held_a == flits_held_b);
    assert (queue_empty_a == queue_empty_b);
    assert (queue_full_a == queue_full_b);
    assert (slot_free_a == slot_free_b);
    assert (near_full_a == near_full_b);
    assert (open_tlp_a == open_tlp_b);
    assert (head_ptr_next_a == head_ptr_next_b);
    assert (tail_ptr_next_a == tail_ptr_next_b);
    assert (tlps_held_next_a == tlps_held_next_b);
    assert (cursor_valid_a == cursor_valid_b);
    assert (cursor_open_a == cursor_open_b);
    assert (cursor_end_a == cursor_end_b);
    assert (cursor_class_a == cursor_class_b);
    assert (cursor_last_dw_a == cursor_last_dw_b);
    assert (cursor_poison_a == cursor_poison_b);
    assert (cursor_cost_a == cursor_cost_b);
  end

endmodule
