module rename_share_count
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic commit,
  input  logic [WIDTH-1:0] op_alloc,
  input  logic [WIDTH-1:0] op_elim,
  input  logic [WIDTH*TAG_BITS-1:0] op_tag,
  input  logic [WIDTH-1:0] rel_valid,
  input  logic [WIDTH*TAG_BITS-1:0] rel_tag,
  output logic rel_ready,
  output logic [NUM_PREGS*COUNT_BITS-1:0] counts,
  output logic [WIDTH*TAG_BITS-1:0] released_tags,
  output logic [3:0] released_count
);

  logic commit_q;
  logic [WIDTH-1:0] alloc_q;
  logic [WIDTH-1:0] elim_q;
  logic [WIDTH*TAG_BITS-1:0] op_tag_q;
  logic ready_q;
  logic [WIDTH-1:0] release_q;
  logic [WIDTH*TAG_BITS-1:0] release_tag_q;
  logic [COUNT_BITS-1:0] count_q [NUM_PREGS];

  typedef logic [COUNT_BITS-1:0] lane_array [WIDTH];

  function automatic lane_array lane_counts(input logic [WIDTH-1:0] valid, input logic [WIDTH*TAG_BITS-1:0] tags);
    logic same;
    logic earlier;
    logic [COUNT_BITS-1:0] lanes;
    for (int i = 0; i < WIDTH; i++) begin
      earlier = 1'b0;
      lanes = COUNT_BITS'(1);
      for (int j = 0; j < WIDTH; j++) begin
        same = valid[j] && tags[i*TAG_BITS +: TAG_BITS] == tags[j*TAG_BITS +: TAG_BITS];
        if (same && j < i) begin
          earlier = 1'b1;
        end
        if (same && j > i && lanes != '1) begin
          lanes = lanes + 1'b1;
        end
      end
      lane_counts[i] = valid[i] && !earlier ? lanes : '0;
    end
  endfunction

  logic [WIDTH-1:0] op_valid;
  logic [COUNT_BITS-1:0] op_lanes [WIDTH];
  logic [COUNT_BITS-1:0] release_lanes [WIDTH];
  logic [SEGMENT_TAGS-1:0] op_low [WIDTH];
  logic [SEGMENT_TAGS-1:0] release_low [WIDTH];
  logic [NUM_SEGMENTS-1:0] op_high [COUNT_BITS][WIDTH];
  logic [NUM_SEGMENTS-1:0] release_high [COUNT_BITS][WIDTH];
  logic [COUNT_BITS-1:0] added [NUM_PREGS];
  logic [COUNT_BITS-1:0] released [NUM_PREGS];
  logic [COUNT_BITS:0] held [NUM_PREGS];
  logic [COUNT_BITS-1:0] count_next [NUM_PREGS];
  logic [NUM_SEGMENTS-1:0] release_segment [WIDTH];
  logic [WIDTH-1:0] lane_frees;

  assign rel_ready = ready_q & rst_n;

  // group and release ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end
    else begin
      commit_q <= commit;
    end
  end

  always_ff @(posedge clk) begin
    alloc_q <= op_alloc;
    elim_q <= op_elim;
    op_tag_q <= op_tag;
    ready_q <= 1'b1;
    release_q <= rel_valid & {WIDTH{rel_ready}};
    release_tag_q <= rel_tag;
  end

  assign op_valid = (alloc_q | elim_q) & {WIDTH{commit_q}};

  // lanes per tag
  // Lanes that carry the same tag are merged first: the lowest such lane
  // carries the number of lanes (at most 3) and the others carry nothing, so
  // each counter selects one lane instead of adding ten.
  always_comb begin
    op_lanes = lane_counts(op_valid, op_tag_q);
    release_lanes = lane_counts(release_q, release_tag_q);
  end

  // lane decoders, split at the segment boundary
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int l = 0; l < SEGMENT_TAGS; l++) begin
        op_low[i][l] = op_tag_q[i*TAG_BITS +: 4] == 4'(l);
        release_low[i][l] = release_tag_q[i*TAG_BITS +: 4] == 4'(l);
      end
      for (int h = 0; h < NUM_SEGMENTS; h++) begin
        release_segment[i][h] = release_tag_q[i*TAG_BITS+4 +: TAG_BITS-4] == (TAG_BITS-4)'(h);
        for (int b = 0; b < COUNT_BITS; b++) begin
          op_high[b][i][h] = op_lanes[i][b] && op_tag_q[i*TAG_BITS+4 +: TAG_BITS-4] == (TAG_BITS-4)'(h);
          release_high[b][i][h] = release_lanes[i][b] && release_tag_q[i*TAG_BITS+4 +: TAG_BITS-4] == (TAG_BITS-4)'(h);
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      for (int b = 0; b < COUNT_BITS; b++) begin
        added[t][b] = 1'b0;
        released[t][b] = 1'b0;
        for (int i = 0; i < WIDTH; i++) begin
          added[t][b] = added[t][b] | (op_high[b][i][t/SEGMENT_TAGS] & op_low[i][t%SEGMENT_TAGS]);
          released[t][b] = released[t][b] | (release_high[b][i][t/SEGMENT_TAGS] & release_low[i][t%SEGMENT_TAGS]);
        end
      end
    end
  end

  // count update
  // An allocated tag has count 0 (checked below), so allocation adds 1 like an
  // elimination. Tag 0 is never counted. A release past zero is a protocol
  // error: the count stops at zero.
  always_comb begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      held[t] = 3'(count_q[t]) + 3'(added[t]);
      count_next[t] = held[t] > 3'(released[t]) ? COUNT_BITS'(held[t] - 3'(released[t])) : '0;
    end
    count_next[0] = '0;
  end

  // release lanes that free their tag
  // Each lane that carries the lowest copy of its tag reads that tag's count
  // and the group's additions to it directly, so the released tags do not
  // wait for the per-tag update above. Only the release that reaches zero
  // frees the tag.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [TAG_BITS-1:0] tag;
      logic [COUNT_BITS-1:0] count;
      logic [COUNT_BITS-1:0] lane_added;
      logic [COUNT_BITS:0] lane_held;
      tag = release_tag_q[i*TAG_BITS +: TAG_BITS];
      count = '0;
      for (int t = 1; t < NUM_PREGS; t++) begin
        if (release_segment[i][t/SEGMENT_TAGS] && release_low[i][t%SEGMENT_TAGS]) begin
          count = count | count_q[t];
        end
      end
      lane_added = '0;
      for (int j = 0; j < WIDTH; j++) begin
        if (op_tag_q[j*TAG_BITS +: TAG_BITS] == tag) begin
          lane_added = lane_added | op_lanes[j];
        end
      end
      lane_held = 3'(count) + 3'(lane_added);
      lane_frees[i] = release_lanes[i] != '0 && tag != '0 && lane_held != '0 && 3'(release_lanes[i]) >= lane_held;
    end
  end

  // released tags in lane order
  always_comb begin
    released_tags = '0;
    for (int i = 0; i < WIDTH; i++) begin
      logic [3:0] rank;
      rank = 4'($countones(lane_frees & WIDTH'((1 << i) - 1)));
      for (int d = 0; d <= i; d++) begin
        if (lane_frees[i] && rank == 4'(d)) begin
          released_tags[d*TAG_BITS +: TAG_BITS] = released_tags[d*TAG_BITS +: TAG_BITS] | release_tag_q[i*TAG_BITS +: TAG_BITS];
        end
      end
    end
    released_count = 4'($countones(lane_frees));
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      if (!rst_n) begin
        count_q[t] <= t > 0 && t < ARCH_REGS ? COUNT_BITS'(1) : '0;
      end
      else begin
        count_q[t] <= count_next[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      counts[t*COUNT_BITS +: COUNT_BITS] = count_q[t];
    end
  end

  // checks
`ifndef SYNTHESIS
  // the checks wait for a first reset, because from a random start the
  // stripe's reset synchronizer can hold rst_n high for the first edges.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst_n == 1'b0) reset_seen <= 1'b1;

  // The checks read the values sampled before each edge, as the properties
  // do: a disable condition would read rst_n and the registers after the
  // edge has updated them.
  logic checks_on;
  assign checks_on = rst_n === 1'b1 && reset_seen;

  logic [NUM_PREGS-1:0] allocated;
  logic [3:0] group_lanes [NUM_PREGS];
  logic [NUM_PREGS-1:0] freed;
  logic [NUM_PREGS-1:0] listed;
  logic [WIDTH-1:0] lane_check;
  logic ordered;

  function automatic int first_lane(input logic [TAG_BITS-1:0] tag);
    for (int i = 0; i < WIDTH; i++) begin
      if (release_q[i] && release_tag_q[i*TAG_BITS +: TAG_BITS] == tag) return i;
    end
    return WIDTH;
  endfunction

  // the released tags against a per-tag reference
  always_comb begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      freed[t] = t != 0 && held[t] != '0 && 3'(released[t]) >= held[t];
    end
    listed = '0;
    for (int d = 0; d < WIDTH; d++) begin
      if (d < int'(released_count)) begin
        listed[released_tags[d*TAG_BITS +: TAG_BITS]] = 1'b1;
      end
    end
    ordered = 1'b1;
    for (int d = 1; d < WIDTH; d++) begin
      if (d < int'(released_count)) begin
        ordered = ordered && first_lane(released_tags[(d-1)*TAG_BITS +: TAG_BITS]) < first_lane(released_tags[d*TAG_BITS +: TAG_BITS]);
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      lane_check[i] = release_lanes[i] != '0 && int'(release_tag_q[i*TAG_BITS +: TAG_BITS]) < NUM_PREGS && freed[int'(release_tag_q[i*TAG_BITS +: TAG_BITS]) % NUM_PREGS];
    end
  end

  assert property (@(posedge clk) checks_on |-> lane_frees == lane_check);
  assert property (@(posedge clk) checks_on |-> listed == freed && 32'(released_count) == $countones(freed));
  assert property (@(posedge clk) checks_on |-> ordered);

  always_comb begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      allocated[t] = 1'b0;
      group_lanes[t] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        allocated[t] = allocated[t] | (commit_q && alloc_q[i] && op_tag_q[i*TAG_BITS +: TAG_BITS] == TAG_BITS'(t));
        group_lanes[t] = group_lanes[t] + 4'(op_valid[i] && op_tag_q[i*TAG_BITS +: TAG_BITS] == TAG_BITS'(t));
      end
    end
  end

  for (genvar t = 1; t < NUM_PREGS; t++) begin : g_check
    assert property (@(posedge clk) checks_on |-> 4'(count_q[t]) + group_lanes[t] <= 4'd3);
    assert property (@(posedge clk) checks_on && allocated[t] |-> count_q[t] == '0);
  end
`endif

endmodule
