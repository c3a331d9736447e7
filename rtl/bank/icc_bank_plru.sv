// Pseudo-LRU and victim choice

module icc_bank_plru (
  input  logic       clk,
  input  logic       clear,
  input  logic [5:0] clear_set,
  input  logic [5:0] lookup_set,
  input  logic [3:0] way_valid,
  input  logic [3:0] eligible,
  input  logic       touch,
  input  logic [1:0] touch_way,
  output logic       victim_found,
  output logic [1:0] victim_way
);

  // bit 0 points at the half to replace, bits 1 and 2 at the way inside each half
  logic [2:0] tree [64];
  logic [2:0] current;
  logic [2:0] touched;
  logic [3:0] empty_ways;
  logic       left_ok;
  logic       right_ok;
  logic       go_right;

  assign current = tree[lookup_set];

  // prefer an empty way, then follow the tree around ineligible ways
  always_comb begin
    empty_ways   = eligible & ~way_valid;
    left_ok      = eligible[0] | eligible[1];
    right_ok     = eligible[2] | eligible[3];
    go_right     = current[0] ? right_ok : ~left_ok;
    victim_found = |eligible;
    if (empty_ways[0]) begin
      victim_way = 2'd0;
    end else if (empty_ways[1]) begin
      victim_way = 2'd1;
    end else if (empty_ways[2]) begin
      victim_way = 2'd2;
    end else if (empty_ways[3]) begin
      victim_way = 2'd3;
    end else if (go_right) begin
      victim_way = (current[2] ? eligible[3] : ~eligible[2]) ? 2'd3 : 2'd2;
    end else begin
      victim_way = (current[1] ? eligible[1] : ~eligible[0]) ? 2'd1 : 2'd0;
    end
  end

  // point the tree away from the way just used
  always_comb begin
    touched    = current;
    touched[0] = ~touch_way[1];
    if (touch_way[1]) begin
      touched[2] = ~touch_way[0];
    end else begin
      touched[1] = ~touch_way[0];
    end
  end

  // the tag clear after reset also clears the tree
  always_ff @(posedge clk) begin
    if (clear) begin
      tree[clear_set] <= 3'b000;
    end else if (touch) begin
      tree[lookup_set] <= touched;
    end
  end

endmodule
