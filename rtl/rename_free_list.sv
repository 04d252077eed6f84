module rename_free_list
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic commit,
  input  logic [3:0] alloc_count,
  input  logic [WIDTH*TAG_BITS-1:0] released_tags,
  input  logic [3:0] released_count,
  output logic [LIST_ENTRIES*TAG_BITS-1:0] list_tags,
  output logic [4:0] list_count
);

  localparam int CHOICES = WIDTH + 1;
  localparam int SPAN = LIST_ENTRIES + WIDTH;
  localparam int POSITION_BITS = $clog2(SEGMENT_TAGS);
  localparam int SEGMENT_BITS = TAG_BITS - POSITION_BITS;
  localparam int FIRST_FREE = ARCH_REGS + LIST_ENTRIES;

  function automatic logic [TAG_BITS-1:0] reset_rank(input int segment);
    int upper;
    upper = SEGMENT_TAGS * (segment + 1);
    return upper > FIRST_FREE ? TAG_BITS'(upper - FIRST_FREE) : '0;
  endfunction

  logic [NUM_PREGS-1:0] free_q;
  logic [NUM_PREGS-1:0] freed_q;
  logic [NUM_PREGS-1:0] join_q;
  logic [TAG_BITS-1:0] rank_q [NUM_SEGMENTS];
  logic [TAG_BITS-1:0] sum_q [NUM_SEGMENTS];
  logic [3:0] join_rank_q [NUM_SEGMENTS];
  logic [3:0] taken_q;
  logic [TAG_BITS-1:0] last_q;
  logic [TAG_BITS-1:0] list_q [LIST_ENTRIES];
  logic [4:0] count_q;
  logic [LIST_ENTRIES-1:0] filled_q;
  logic start_q;

  // free vector seen by the picker
  // The candidates taken at the last edge are still set in free_q. They are
  // its lowest tags, up to last_q, so they are masked here and dropped at the
  // next edge. Tags joining from join_q are kept out of the mask, because
  // they may lie below last_q.
  logic [NUM_SEGMENTS-1:0] segment_after;
  logic [NUM_SEGMENTS-1:0] segment_last;
  logic [SEGMENT_TAGS-1:0] position_after;
  logic [NUM_PREGS-1:0] view;

  always_comb begin
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      segment_after[s] = SEGMENT_BITS'(s) > last_q[TAG_BITS-1:POSITION_BITS];
      segment_last[s] = SEGMENT_BITS'(s) == last_q[TAG_BITS-1:POSITION_BITS];
    end
    for (int p = 0; p < SEGMENT_TAGS; p++) begin
      position_after[p] = POSITION_BITS'(p) > last_q[POSITION_BITS-1:0];
    end
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      for (int p = 0; p < SEGMENT_TAGS; p++) begin
        view[s*SEGMENT_TAGS + p] = free_q[s*SEGMENT_TAGS + p] & (segment_after[s] | segment_last[s] & position_after[p]) | join_q[s*SEGMENT_TAGS + p];
      end
    end
  end

  // segment ranks
  // rank_q[s] counts the free tags of segments 0..s as the picker saw them
  // in the last cycle, and sum_q[s] adds the tags joining now. The taken_q
  // candidates taken since are the lowest of them. The picker only needs
  // ranks up to 15, so its copy is found on five bits.
  logic [TAG_BITS-1:0] rank [NUM_SEGMENTS];
  logic [NUM_SEGMENTS*4-1:0] segment_rank;
  logic [TAG_BITS-1:0] total;
  logic [3:0] candidate_count;

  always_comb begin
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      logic kept;
      logic [4:0] sum_low;
      logic [4:0] rest;
      kept = rank_q[s] > TAG_BITS'(taken_q);
      sum_low = sum_q[s] > TAG_BITS'(31) ? 5'd31 : sum_q[s][4:0];
      rest = sum_low - 5'(taken_q);
      rank[s] = kept ? sum_q[s] - TAG_BITS'(taken_q) : TAG_BITS'(join_rank_q[s]);
      if (!kept) begin
        segment_rank[4*s +: 4] = join_rank_q[s];
      end
      else if (rest > 5'd15) begin
        segment_rank[4*s +: 4] = 4'd15;
      end
      else begin
        segment_rank[4*s +: 4] = rest[3:0];
      end
    end
    total = rank[NUM_SEGMENTS-1];
    candidate_count = total > TAG_BITS'(WIDTH) ? 4'(WIDTH) : total[3:0];
  end

  // joining tags
  // At most WIDTH tags are freed in a cycle, so four bits hold every rank.
  logic [3:0] join_count [NUM_SEGMENTS];
  logic [3:0] join_rank [NUM_SEGMENTS];

  always_comb begin
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      join_count[s] = 4'($countones(freed_q[s*SEGMENT_TAGS +: SEGMENT_TAGS]));
    end
  end

  // prefix over segments
  always_comb begin
    logic [3:0] prefix [$clog2(NUM_SEGMENTS)+1][NUM_SEGMENTS];
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      prefix[0][s] = join_count[s];
    end
    for (int l = 0; l < $clog2(NUM_SEGMENTS); l++) begin
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        if (((s >> l) & 1) != 0) begin
          prefix[l+1][s] = prefix[l][s] + prefix[l][((s >> l) << l) - 1];
        end
        else begin
          prefix[l+1][s] = prefix[l][s];
        end
      end
    end
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      join_rank[s] = prefix[$clog2(NUM_SEGMENTS)][s];
    end
  end

  // candidates
  logic [WIDTH*TAG_BITS-1:0] candidate_tags;
  logic [TAG_BITS-1:0] candidate [WIDTH];

  rename_picker u_picker (
    .free_bits(view),
    .segment_rank(segment_rank),
    .candidate_tags(candidate_tags)
  );

  // Candidates form a prefix, and tag 0 is never free, so the picker gives
  // tag 0 past the last one.
  always_comb begin
    for (int c = 0; c < WIDTH; c++) begin
      candidate[c] = candidate_tags[c*TAG_BITS +: TAG_BITS];
    end
  end

  // list, released tags, then candidates
  // The picker offers at most WIDTH tags, so in the first cycle after reset
  // the list is filled with constants. No group can allocate in that cycle,
  // because the list is empty, and no tag is released in it.
  logic [TAG_BITS-1:0] released [WIDTH];
  logic [TAG_BITS-1:0] span [SPAN];
  logic [LIST_ENTRIES:0] count_hot;
  logic [WIDTH:0] released_hot;
  logic [SPAN-1:0] candidate_hot;

  always_comb begin
    for (int d = 0; d < WIDTH; d++) begin
      released[d] = released_tags[d*TAG_BITS +: TAG_BITS];
    end
    for (int x = 0; x <= LIST_ENTRIES; x++) begin
      count_hot[x] = (x == 0 || filled_q[x-1]) && (x == LIST_ENTRIES || !filled_q[x]);
    end
    for (int d = 0; d <= WIDTH; d++) begin
      released_hot[d] = released_count == 4'(d);
    end
    for (int p = 0; p < SPAN; p++) begin
      candidate_hot[p] = 1'b0;
      for (int d = 0; d <= WIDTH; d++) begin
        if (p >= d && p - d <= LIST_ENTRIES) begin
          candidate_hot[p] = candidate_hot[p] | (count_hot[p-d] & released_hot[d]);
        end
      end
    end
  end

  // Released tags past the count are 0, so they need no mask here.
  always_comb begin
    for (int p = 0; p < SPAN; p++) begin
      span[p] = '0;
      if (p < LIST_ENTRIES && filled_q[p]) begin
        span[p] = list_q[p];
      end
      for (int d = 0; d < WIDTH; d++) begin
        if (p >= d && p - d <= LIST_ENTRIES && count_hot[p-d]) begin
          span[p] = span[p] | released[d];
        end
      end
      for (int c = 0; c < WIDTH; c++) begin
        if (p >= c && candidate_hot[p-c]) begin
          span[p] = span[p] | candidate[c];
        end
      end
      if (start_q && p < LIST_ENTRIES) begin
        span[p] = TAG_BITS'(ARCH_REGS + p);
      end
    end
  end

  // outcome for each commit count
  // room is the number of entries free after the shift. The released tags
  // take it first and the candidates the rest. A released tag past the room
  // goes to freed_q instead.
  logic [TAG_BITS-1:0] last_candidate;
  logic [3:0] option_taken [CHOICES];
  logic [TAG_BITS-1:0] option_last [CHOICES];
  logic [4:0] option_count [CHOICES];
  logic [LIST_ENTRIES-1:0] option_filled [CHOICES];
  logic [WIDTH-1:0] option_kept [CHOICES];

  always_comb begin
    last_candidate = '0;
    for (int c = 0; c < WIDTH; c++) begin
      if (candidate_count == 4'(c + 1)) begin
        last_candidate = candidate[c];
      end
    end
    for (int m = 0; m < CHOICES; m++) begin
      logic [5:0] room;
      logic [5:0] reach;
      logic [5:0] held;
      room = 6'(LIST_ENTRIES + m) - 6'(count_q);
      reach = room > 6'(released_count) ? room - 6'(released_count) : '0;
      held = 6'(count_q) + 6'(released_count) + 6'(candidate_count) - 6'(m);
      option_count[m] = held > 6'(LIST_ENTRIES) ? 5'(LIST_ENTRIES) : held[4:0];
      if (reach < 6'(candidate_count)) begin
        option_taken[m] = reach[3:0];
        option_last[m] = reach == '0 ? '0 : span[LIST_ENTRIES - 1 + m];
      end
      else begin
        option_taken[m] = candidate_count;
        option_last[m] = last_candidate;
      end
      for (int d = 0; d < WIDTH; d++) begin
        option_kept[m][d] = 6'(d) >= room && 4'(d) < released_count;
      end
    end
    if (start_q) begin
      option_count[0] = 5'(LIST_ENTRIES);
      option_taken[0] = '0;
      option_last[0] = '0;
    end
    for (int m = 0; m < CHOICES; m++) begin
      for (int p = 0; p < LIST_ENTRIES; p++) begin
        option_filled[m][p] = 5'(p) < option_count[m];
      end
    end
  end

  // released tags, decoded for freed_q
  logic [SEGMENT_TAGS-1:0] released_low [WIDTH];
  logic [NUM_SEGMENTS-1:0] released_segment [WIDTH];

  always_comb begin
    for (int d = 0; d < WIDTH; d++) begin
      for (int l = 0; l < SEGMENT_TAGS; l++) begin
        released_low[d][l] = released[d][POSITION_BITS-1:0] == POSITION_BITS'(l);
      end
      for (int h = 0; h < NUM_SEGMENTS; h++) begin
        released_segment[d][h] = released[d][TAG_BITS-1:POSITION_BITS] == SEGMENT_BITS'(h);
      end
    end
  end

  // late select
  // commit and alloc_count arrive late, so they only pick one of the
  // precomputed outcomes. Each list entry and each segment of freed_q decodes
  // them on its own, and the copies are kept, to avoid one select net with
  // some 340 loads.
  (* keep *) logic [CHOICES-1:0] choice [LIST_ENTRIES+1];
  (* keep *) logic [CHOICES-1:0] segment_choice [NUM_SEGMENTS];
  logic [TAG_BITS-1:0] list_next [LIST_ENTRIES];
  logic [4:0] count_next;
  logic [LIST_ENTRIES-1:0] filled_next;
  logic [3:0] taken_next;
  logic [TAG_BITS-1:0] last_next;
  logic [WIDTH-1:0] kept [NUM_SEGMENTS];
  logic [NUM_PREGS-1:0] freed_next;

  always_comb begin
    for (int j = 0; j <= LIST_ENTRIES; j++) begin
      for (int m = 0; m < CHOICES; m++) begin
        choice[j][m] = commit ? alloc_count == 4'(m) : m == 0;
      end
    end
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      for (int m = 0; m < CHOICES; m++) begin
        segment_choice[s][m] = commit ? alloc_count == 4'(m) : m == 0;
      end
    end
    for (int j = 0; j < LIST_ENTRIES; j++) begin
      list_next[j] = '0;
      filled_next[j] = 1'b0;
      for (int m = 0; m < CHOICES; m++) begin
        if (choice[j][m]) begin
          list_next[j] = list_next[j] | span[j+m];
          filled_next[j] = filled_next[j] | option_filled[m][j];
        end
      end
    end
    count_next = '0;
    taken_next = '0;
    last_next = '0;
    for (int m = 0; m < CHOICES; m++) begin
      if (choice[LIST_ENTRIES][m]) begin
        count_next = count_next | option_count[m];
        taken_next = taken_next | option_taken[m];
        last_next = last_next | option_last[m];
      end
    end
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      kept[s] = '0;
      for (int m = 0; m < CHOICES; m++) begin
        if (segment_choice[s][m]) begin
          kept[s] = kept[s] | option_kept[m];
        end
      end
      for (int p = 0; p < SEGMENT_TAGS; p++) begin
        freed_next[s*SEGMENT_TAGS + p] = 1'b0;
        for (int d = 0; d < WIDTH; d++) begin
          freed_next[s*SEGMENT_TAGS + p] = freed_next[s*SEGMENT_TAGS + p] | (kept[s][d] & released_segment[d][s] & released_low[d][p]);
        end
      end
    end
  end

  // state
  // free_q starts above the constants that fill the list after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < NUM_PREGS; t++) begin
        free_q[t] <= t >= FIRST_FREE;
      end
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        rank_q[s] <= reset_rank(s);
        sum_q[s] <= reset_rank(s);
        join_rank_q[s] <= '0;
      end
      freed_q <= '0;
      join_q <= '0;
      taken_q <= '0;
      last_q <= '0;
      count_q <= '0;
      filled_q <= '0;
      start_q <= 1'b1;
    end
    else begin
      free_q <= view;
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        rank_q[s] <= rank[s];
        sum_q[s] <= rank[s] + TAG_BITS'(join_rank[s]);
        join_rank_q[s] <= join_rank[s];
      end
      freed_q <= freed_next;
      join_q <= freed_q;
      taken_q <= taken_next;
      last_q <= last_next;
      count_q <= count_next;
      filled_q <= filled_next;
      start_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LIST_ENTRIES; j++) begin
      list_q[j] <= list_next[j];
    end
  end

  always_comb begin
    for (int j = 0; j < LIST_ENTRIES; j++) begin
      list_tags[j*TAG_BITS +: TAG_BITS] = list_q[j];
    end
    list_count = count_q;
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

  logic [NUM_PREGS-1:0] freed;
  logic [NUM_PREGS-1:0] listed;
  logic [NUM_PREGS-1:0] fitted;
  logic distinct;

  always_comb begin
    freed = '0;
    fitted = '0;
    for (int d = 0; d < WIDTH; d++) begin
      if (4'(d) < released_count) begin
        freed[released[d]] = 1'b1;
        if (!freed_next[released[d]]) begin
          fitted[released[d]] = 1'b1;
        end
      end
    end
    listed = '0;
    distinct = 1'b1;
    for (int j = 0; j < LIST_ENTRIES; j++) begin
      if (5'(j) < count_q) begin
        distinct = distinct && !listed[list_q[j]] && list_q[j] != '0 && 32'(list_q[j]) < NUM_PREGS;
        listed[list_q[j]] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) checks_on && commit |-> alloc_count <= 4'(WIDTH) && 5'(alloc_count) <= list_count);
  assert property (@(posedge clk) checks_on |-> (freed & (free_q | freed_q | join_q)) == '0 && !freed[0]);
  assert property (@(posedge clk) checks_on |-> $countones(freed) <= WIDTH);

  // the list against the rest of the free tags
  assert property (@(posedge clk) checks_on |-> released_count <= 4'(WIDTH) && $countones(freed) == 32'(released_count));
  assert property (@(posedge clk) checks_on && start_q |-> released_count == '0);
  assert property (@(posedge clk) checks_on |-> distinct && filled_q == LIST_ENTRIES'((1 << count_q) - 1));
  assert property (@(posedge clk) checks_on |-> (listed & (view | freed_q | join_q | freed)) == '0);
  assert property (@(posedge clk) checks_on |-> (freed_next & ~freed) == '0);
  assert property (@(posedge clk) checks_on && freed_next != '0 |-> count_next == 5'(LIST_ENTRIES));
  assert property (@(posedge clk) checks_on && fitted != '0 |=> (listed & $past(fitted)) == $past(fitted));

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_check
    assert property (@(posedge clk) checks_on |-> 32'(rank[s]) == $countones(view[SEGMENT_TAGS*(s+1)-1:0]));
  end
`endif

endmodule
