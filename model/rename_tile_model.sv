package rename_tile_model_pkg;

  import rename_pkg::*;

  typedef bit [TAG_BITS-1:0] tag_t;
  typedef bit [REG_BITS-1:0] register_t;
  typedef bit [NUM_PREGS-1:0] tag_set_t;

  localparam int UNLIMITED = 1 << 20;
  localparam int LONG_AGO = -(1 << 30);
  localparam int MAX_HYPOTHESES = 48;

  typedef struct {
    int edge_index;
    tag_t tag;
    int order;
  } tag_event_t;

  class decoded_group;
    int serial;
    int transfer_edge;
    bit elim_en;
    bit zero_en;
    bit [WIDTH-1:0] op_valid;
    bit [WIDTH-1:0] move;
    bit [WIDTH-1:0] zero;
    bit [WIDTH-1:0] branch;
    register_t rs1 [WIDTH];
    register_t rs2 [WIDTH];
    register_t rd [WIDTH];

    function new();
      serial = 0;
      transfer_edge = 0;
      elim_en = 1'b1;
      zero_en = 1'b1;
      op_valid = '0;
      move = '0;
      zero = '0;
      branch = '0;
      for (int i = 0; i < WIDTH; i++) begin
        rs1[i] = '0;
        rs2[i] = '0;
        rd[i] = '0;
      end
    endfunction

    function bit has_branch();
      return |(op_valid & branch);
    endfunction

    function int valid_ops();
      int total = 0;
      for (int i = 0; i < WIDTH; i++)
        total += op_valid[i];
      return total;
    endfunction

    function string text();
      string line;
      line = $sformatf("group %0d taken at edge %0d (elim %0d zero %0d):", serial, transfer_edge, elim_en, zero_en);
      for (int i = 0; i < WIDTH; i++)
        if (op_valid[i])
          line = {line, $sformatf(" [%0d] x%0d<-x%0d,x%0d%s%s%s", i, rd[i], rs1[i], rs2[i],
                                  move[i] ? " mv" : "", zero[i] ? " zero" : "", branch[i] ? " br" : "")};
      return line;
    endfunction
  endclass

  class renamed_group;
    bit [WIDTH-1:0] op_valid;
    bit [WIDTH-1:0] eliminated;
    tag_t src1 [WIDTH];
    tag_t src2 [WIDTH];
    tag_t dst [WIDTH];
    tag_t prev [WIDTH];
    int checkpoint;
    bit squash;

    function new();
      op_valid = '0;
      eliminated = '0;
      checkpoint = 0;
      squash = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        src1[i] = '0;
        src2[i] = '0;
        dst[i] = '0;
        prev[i] = '0;
      end
    endfunction

    // every field but ren_squash, which may rise while the group waits
    function bit same_payload(renamed_group other);
      if (op_valid != other.op_valid || eliminated != other.eliminated || checkpoint != other.checkpoint)
        return 1'b0;
      for (int i = 0; i < WIDTH; i++)
        if (src1[i] != other.src1[i] || src2[i] != other.src2[i] || dst[i] != other.dst[i] || prev[i] != other.prev[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function string text();
      string line;
      line = $sformatf("checkpoint %0d squash %0d:", checkpoint, squash);
      for (int i = 0; i < WIDTH; i++)
        if (op_valid[i])
          line = {line, $sformatf(" [%0d] %0d<-%0d,%0d prev %0d%s", i, dst[i], src1[i], src2[i], prev[i],
                                  eliminated[i] ? " elim" : "")};
      return line;
    endfunction
  endclass

  // registered tag list and the picker's view, stepped once per clock edge
  // Tags released at an edge go straight onto the list behind the kept
  // entries. Those that do not fit wait in freed for one edge, then join the
  // picker's view.
  class allocator_state;
    tag_set_t view;
    tag_set_t freed;
    tag_set_t joining;
    tag_t list [$];
    tag_t candidates [$];
    bit start;
    int edge_index;

    function new();
      view = '0;
      freed = '0;
      joining = '0;
      start = 1'b0;
      edge_index = 0;
    endfunction

    function allocator_state copy();
      allocator_state other = new();
      other.view = view;
      other.freed = freed;
      other.joining = joining;
      other.list = list;
      other.start = start;
      other.edge_index = edge_index;
      return other;
    endfunction

    // The list is empty in the first cycle after reset and is loaded with
    // the tags that follow the architectural ones, so the picker starts
    // above them.
    function void reset_state(int at_edge);
      view = '0;
      for (int t = ARCH_REGS + LIST_ENTRIES; t < NUM_PREGS; t++)
        view[t] = 1'b1;
      freed = '0;
      joining = '0;
      list.delete();
      start = 1'b1;
      edge_index = at_edge;
    endfunction

    function bit same_as(allocator_state other);
      if (view != other.view || freed != other.freed || joining != other.joining || start != other.start ||
          list.size() != other.list.size())
        return 1'b0;
      foreach (list[i])
        if (list[i] != other.list[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function string text();
      string line = $sformatf("after edge %0d list {", edge_index);
      int shown = 0;
      foreach (list[i])
        line = {line, $sformatf(" %0d", list[i])};
      line = {line, " } view {"};
      for (int t = 0; t < NUM_PREGS && shown < 12; t++)
        if (view[t] || joining[t]) begin
          line = {line, $sformatf(" %0d", t)};
          shown++;
        end
      return {line, " ...}"};
    endfunction

    // lowest tags the picker sees in the coming cycle
    function void pick();
      tag_set_t seen = view | joining;
      candidates.delete();
      for (int t = 0; t < NUM_PREGS && candidates.size() < WIDTH; t++)
        if (seen[t])
          candidates.push_back(tag_t'(t));
    endfunction

    // One edge: the taken entries leave the front, then the tags released
    // at this edge and the picker's candidates fill the list up to
    // LIST_ENTRIES. A candidate that does not fit stays in view.
    function void advance(int taken, tag_t released [$]);
      tag_t next_list [$];
      tag_set_t spilled = '0;
      pick();
      view |= joining;
      if (start) begin
        for (int p = 0; p < LIST_ENTRIES; p++)
          next_list.push_back(tag_t'(ARCH_REGS + p));
        foreach (released[k])
          spilled[released[k]] = 1'b1;
      end else begin
        for (int p = taken; p < list.size(); p++)
          next_list.push_back(list[p]);
        foreach (released[k])
          if (next_list.size() < LIST_ENTRIES)
            next_list.push_back(released[k]);
          else
            spilled[released[k]] = 1'b1;
        foreach (candidates[k])
          if (next_list.size() < LIST_ENTRIES) begin
            next_list.push_back(candidates[k]);
            view[candidates[k]] = 1'b0;
          end
      end
      list = next_list;
      joining = freed;
      freed = spilled;
      start = 1'b0;
      edge_index++;
    endfunction
  endclass

  class rename_model;
    tag_t mapping [ARCH_REGS];
    int count [NUM_PREGS];
    int beyond_count [NUM_PREGS];
    int last_release_edge [NUM_PREGS];
    tag_event_t pending_releases [$];
    tag_event_t free_events [$];

    bit checkpoint_busy [NUM_CHECKPOINTS];
    int checkpoint_free_edge [NUM_CHECKPOINTS];
    int checkpoint_age [NUM_CHECKPOINTS];
    bit [WIDTH-1:0] checkpoint_mask [NUM_CHECKPOINTS];
    tag_t checkpoint_mapping [NUM_CHECKPOINTS][ARCH_REGS];
    register_t checkpoint_write_reg [NUM_CHECKPOINTS][WIDTH];
    tag_t checkpoint_write_tag [NUM_CHECKPOINTS][WIDTH];
    int next_age;

    allocator_state hypotheses [$];
    bit allocation_tracked;

    int groups_renamed;
    int forced_moves;
    int exact_allocations;
    int exact_checkpoints;
    string notes [$];

    function new();
      groups_renamed = 0;
      forced_moves = 0;
      exact_allocations = 0;
      exact_checkpoints = 0;
      release_edge = LONG_AGO;
      release_lanes = 0;
      reset(0);
    endfunction

    // rename state after a core reset at edge at_edge
    function void reset(int at_edge);
      allocator_state start = new();
      for (int r = 0; r < ARCH_REGS; r++)
        mapping[r] = tag_t'(r);
      for (int t = 0; t < NUM_PREGS; t++) begin
        count[t] = (t >= 1 && t < ARCH_REGS) ? 1 : 0;
        beyond_count[t] = 0;
        last_release_edge[t] = LONG_AGO;
      end
      pending_releases.delete();
      free_events.delete();
      for (int k = 0; k < NUM_CHECKPOINTS; k++) begin
        checkpoint_busy[k] = 1'b0;
        checkpoint_free_edge[k] = LONG_AGO;
        checkpoint_age[k] = 0;
        checkpoint_mask[k] = '0;
      end
      next_age = 0;
      start.reset_state(at_edge);
      hypotheses.delete();
      hypotheses.push_back(start);
      allocation_tracked = 1'b1;
    endfunction

    function int free_tags();
      int total = 0;
      for (int t = 1; t < NUM_PREGS; t++)
        if (count[t] == 0)
          total++;
      return total;
    endfunction

    function int mapped_tags();
      tag_set_t seen = '0;
      int total = 0;
      for (int r = 1; r < ARCH_REGS; r++)
        if (mapping[r] != 0 && !seen[mapping[r]]) begin
          seen[mapping[r]] = 1'b1;
          total++;
        end
      return total;
    endfunction

    // counts must equal the mappings once every release is in
    function string check_settled_counts();
      int holders [NUM_PREGS];
      for (int t = 0; t < NUM_PREGS; t++)
        holders[t] = 0;
      for (int r = 1; r < ARCH_REGS; r++)
        if (mapping[r] != 0)
          holders[mapping[r]]++;
      for (int t = 1; t < NUM_PREGS; t++)
        if (count[t] != holders[t])
          return $sformatf("tag %0d has count %0d but %0d mappings after the drain", t, count[t], holders[t]);
      return "";
    endfunction

    // releases

    // releases of one edge come in lane order
    int release_edge;
    int release_lanes;

    function void add_release(int at_edge, tag_t tag);
      tag_event_t item;
      if (at_edge != release_edge) begin
        release_edge = at_edge;
        release_lanes = 0;
      end
      release_lanes++;
      if (tag == 0 || tag >= NUM_PREGS)
        return;
      item.edge_index = at_edge;
      item.tag = tag;
      item.order = release_lanes;
      pending_releases.push_back(item);
      last_release_edge[tag] = at_edge;
    endfunction

    // a release the bench drives past the count on purpose, which the tile ignores
    function void allow_beyond_count(tag_t tag);
      beyond_count[tag]++;
    endfunction

    // releases taken at or before at_edge, in edge order
    // A freed tag takes the place of its lowest lane among the releases of
    // its edge.
    function string apply_releases_through(int at_edge);
      string message = "";
      int first_lane [tag_t];
      int lanes_edge = LONG_AGO;
      while (pending_releases.size() > 0 && pending_releases[0].edge_index <= at_edge) begin
        tag_event_t item = pending_releases.pop_front();
        tag_event_t freed;
        if (item.edge_index != lanes_edge) begin
          first_lane.delete();
          lanes_edge = item.edge_index;
        end
        if (!first_lane.exists(item.tag))
          first_lane[item.tag] = item.order;
        if (count[item.tag] == 0 && beyond_count[item.tag] > 0) begin
          beyond_count[item.tag]--;
        end else if (count[item.tag] == 0) begin
          message = $sformatf("release of tag %0d at edge %0d finds its count at 0", item.tag, item.edge_index);
        end else begin
          count[item.tag]--;
          if (count[item.tag] == 0) begin
            freed.edge_index = item.edge_index + 1;
            freed.tag = item.tag;
            freed.order = first_lane[item.tag];
            free_events.push_back(freed);
          end
        end
      end
      return message;
    endfunction

    // checkpoints

    // lowest checkpoint free in the state registered after at_edge
    function int lowest_free_checkpoint(int at_edge);
      for (int k = 0; k < NUM_CHECKPOINTS; k++)
        if (!checkpoint_busy[k] && checkpoint_free_edge[k] <= at_edge)
          return k;
      return -1;
    endfunction

    function int busy_checkpoints();
      int total = 0;
      for (int k = 0; k < NUM_CHECKPOINTS; k++)
        total += checkpoint_busy[k];
      return total;
    endfunction

    function string resolve_correct(int k, int slot, int at_edge);
      if (!checkpoint_busy[k] || !checkpoint_mask[k][slot])
        return $sformatf("resolution of checkpoint %0d slot %0d names no unresolved branch", k, slot);
      checkpoint_mask[k][slot] = 1'b0;
      if (checkpoint_mask[k] == '0) begin
        checkpoint_busy[k] = 1'b0;
        checkpoint_free_edge[k] = at_edge + 1;
      end
      return "";
    endfunction

    // of two mispredicts in one transfer the older acts
    function bit first_is_older(int k0, int slot0, int k1, int slot1);
      if (k0 != k1)
        return checkpoint_age[k0] < checkpoint_age[k1];
      return slot0 < slot1;
    endfunction

    function string mispredict(int k, int slot, int at_edge);
      if (!checkpoint_busy[k] || !checkpoint_mask[k][slot])
        return $sformatf("mispredict of checkpoint %0d slot %0d names no unresolved branch", k, slot);

      for (int r = 0; r < ARCH_REGS; r++)
        mapping[r] = checkpoint_mapping[k][r];
      for (int j = 0; j <= slot; j++)
        if (checkpoint_write_reg[k][j] != 0)
          mapping[checkpoint_write_reg[k][j]] = checkpoint_write_tag[k][j];

      for (int other = 0; other < NUM_CHECKPOINTS; other++)
        if (other != k && checkpoint_busy[other] && checkpoint_age[other] > checkpoint_age[k]) begin
          checkpoint_busy[other] = 1'b0;
          checkpoint_mask[other] = '0;
          checkpoint_free_edge[other] = at_edge + 1;
        end

      for (int j = slot; j < WIDTH; j++)
        checkpoint_mask[k][j] = 1'b0;
      if (checkpoint_mask[k] == '0) begin
        checkpoint_busy[k] = 1'b0;
        checkpoint_free_edge[k] = at_edge + 1;
      end
      return "";
    endfunction

    // renaming of one group

    // The group committed at an edge between lo and hi. Releases taken up to
    // hi - 1 are applied first: one taken later than the commit can only be
    // of a mapping that the group does not use.
    function string rename(decoded_group g, renamed_group o, int lo, int hi);
      string message;
      message = apply_releases_through(hi - 1);
      if (message != "")
        return message;
      message = evaluate(g, o, lo, hi, 1'b0);
      if (message != "")
        return message;
      message = evaluate(g, o, lo, hi, 1'b1);
      groups_renamed++;
      return message;
    endfunction

    // evaluation of one group, slot by slot
    bit has_dst [WIDTH];
    bit zero_idiom [WIDTH];
    bit is_move [WIDTH];
    tag_t final_tag [WIDTH];
    int root_kind [WIDTH];
    int root_index [WIDTH];
    tag_t root_tag [WIDTH];
    int gained [NUM_PREGS];
    tag_set_t taken;
    tag_t allocated [$];
    int forced;

    function string evaluate(decoded_group g, renamed_group o, int lo, int hi, bit apply);
      int needed = 0;
      string message;

      forced = 0;
      taken = '0;
      allocated.delete();
      for (int t = 0; t < NUM_PREGS; t++)
        gained[t] = 0;
      for (int i = 0; i < WIDTH; i++) begin
        has_dst[i] = g.op_valid[i] && g.rd[i] != 0;
        zero_idiom[i] = has_dst[i] && g.zero[i] && g.zero_en;
        is_move[i] = has_dst[i] && g.move[i] && !zero_idiom[i];
        final_tag[i] = '0;
        root_kind[i] = 0;
        root_index[i] = 0;
        root_tag[i] = '0;
        if (has_dst[i] && !zero_idiom[i])
          needed++;
      end

      if (o.op_valid != g.op_valid)
        return $sformatf("ren_op_valid %b, the group has %b", o.op_valid, g.op_valid);

      for (int i = 0; i < WIDTH; i++) begin
        message = evaluate_slot(g, o, i);
        if (message != "")
          return message;
      end

      // counts stay within two bits
      for (int t = 1; t < NUM_PREGS; t++)
        if (gained[t] > 0 && count[t] + gained[t] > 3)
          return $sformatf("tag %0d would reach count %0d", t, count[t] + gained[t]);

      // checkpoint
      if (g.has_branch()) begin
        bit [NUM_CHECKPOINTS-1:0] allowed = '0;
        int options = 0;
        for (int c = lo; c <= hi; c++) begin
          int k = lowest_free_checkpoint(c - 1);
          if (k >= 0 && !allowed[k]) begin
            allowed[k] = 1'b1;
            options++;
          end
        end
        if (allowed == '0)
          return $sformatf("branch group committed between edges %0d and %0d with no checkpoint free", lo, hi);
        if (o.checkpoint < 0 || o.checkpoint >= NUM_CHECKPOINTS || !allowed[o.checkpoint])
          return $sformatf("group took checkpoint %0d, the lowest free one is among %b", o.checkpoint, allowed);
        if (apply && options == 1)
          exact_checkpoints++;
      end else if (o.checkpoint != 0) begin
        return $sformatf("group without a branch has ren_checkpoint %0d", o.checkpoint);
      end

      if (!apply)
        return "";

      // commit
      forced_moves += forced;
      if (g.has_branch()) begin
        int k = o.checkpoint;
        checkpoint_busy[k] = 1'b1;
        checkpoint_age[k] = next_age;
        next_age++;
        checkpoint_mask[k] = g.op_valid & g.branch;
        for (int r = 0; r < ARCH_REGS; r++)
          checkpoint_mapping[k][r] = mapping[r];
        for (int j = 0; j < WIDTH; j++) begin
          checkpoint_write_reg[k][j] = has_dst[j] ? g.rd[j] : register_t'(0);
          checkpoint_write_tag[k][j] = final_tag[j];
        end
      end
      for (int t = 1; t < NUM_PREGS; t++)
        if (gained[t] > 0)
          count[t] += gained[t];
      for (int i = 0; i < WIDTH; i++)
        if (has_dst[i])
          mapping[g.rd[i]] = final_tag[i];

      return track_allocation(allocated, needed, lo, hi);
    endfunction

    function string evaluate_slot(decoded_group g, renamed_group o, int i);
      tag_t source1;
      tag_t source2;
      tag_t previous;
      int writer;
      int rank;
      int high;
      int low;

      if (!g.op_valid[i]) begin
        if (o.src1[i] != 0 || o.src2[i] != 0 || o.dst[i] != 0 || o.prev[i] != 0 || o.eliminated[i])
          return $sformatf("slot %0d is not valid but carries tags", i);
        return "";
      end

      // sources and previous tag
      source1 = lookup(g, g.rs1[i], i);
      source2 = lookup(g, g.rs2[i], i);
      previous = has_dst[i] ? lookup(g, g.rd[i], i) : tag_t'(0);
      if (o.src1[i] != source1)
        return $sformatf("slot %0d ren_src1 %0d, x%0d maps to %0d", i, o.src1[i], g.rs1[i], source1);
      if (o.src2[i] != source2)
        return $sformatf("slot %0d ren_src2 %0d, x%0d maps to %0d", i, o.src2[i], g.rs2[i], source2);
      if (o.prev[i] != previous)
        return $sformatf("slot %0d ren_prev %0d, x%0d maps to %0d", i, o.prev[i], g.rd[i], previous);

      // no destination and zero idioms
      if (!has_dst[i] || zero_idiom[i]) begin
        if (o.dst[i] != 0 || o.eliminated[i])
          return $sformatf("slot %0d ren_dst %0d eliminated %0d, expected tag 0 and no elimination", i, o.dst[i],
                           o.eliminated[i]);
        return "";
      end

      if (!is_move[i] && o.eliminated[i])
        return $sformatf("slot %0d ren_eliminated set on an op that is not a move", i);

      // moves
      if (is_move[i]) begin
        writer = -1;
        for (int j = i - 1; j >= 0; j--)
          if (writer < 0 && has_dst[j] && g.rd[j] == g.rs1[i])
            writer = j;
        if (g.rs1[i] == 0) begin
          root_kind[i] = 0;
          root_tag[i] = '0;
        end else if (writer >= 0 && is_move[writer]) begin
          root_kind[i] = root_kind[writer];
          root_index[i] = root_index[writer];
          root_tag[i] = root_tag[writer];
        end else if (writer >= 0) begin
          root_kind[i] = 1;
          root_index[i] = writer;
          root_tag[i] = final_tag[writer];
        end else begin
          root_kind[i] = 2;
          root_index[i] = g.rs1[i];
          root_tag[i] = mapping[g.rs1[i]];
        end

        rank = 0;
        for (int k = 0; k < i; k++)
          if (is_move[k] && root_kind[k] == root_kind[i] && (root_kind[i] == 0 || root_index[k] == root_index[i]))
            rank++;

        // allowance, low when the counts may still lag
        if (root_tag[i] == 0) begin
          high = UNLIMITED;
          low = UNLIMITED;
        end else if (root_kind[i] == 1) begin
          high = 2;
          low = 2;
        end else begin
          high = (count[root_tag[i]] <= 1) ? 2 : 0;
          low = (high == 2 && last_release_edge[root_tag[i]] <= g.transfer_edge) ? 2 : 0;
        end
        if (g.elim_en && (rank < low || rank >= high))
          forced++;

        if (o.eliminated[i]) begin
          if (!g.elim_en)
            return $sformatf("slot %0d move eliminated with elimination off", i);
          if (rank >= high)
            return $sformatf("slot %0d move eliminated onto tag %0d at rank %0d, allowance %0d (count %0d)", i,
                             root_tag[i], rank, high, count[root_tag[i]]);
          if (o.dst[i] != root_tag[i])
            return $sformatf("slot %0d eliminated move has ren_dst %0d, its root tag is %0d", i, o.dst[i],
                             root_tag[i]);
          final_tag[i] = root_tag[i];
          if (root_tag[i] != 0)
            gained[root_tag[i]]++;
          return "";
        end
        if (g.elim_en && rank < low)
          return $sformatf("slot %0d move onto tag %0d at rank %0d allocated, allowance %0d (count %0d)", i,
                           root_tag[i], rank, low, count[root_tag[i]]);
      end

      // allocation
      if (o.dst[i] == 0 || o.dst[i] >= NUM_PREGS)
        return $sformatf("slot %0d allocated tag %0d", i, o.dst[i]);
      if (taken[o.dst[i]])
        return $sformatf("slot %0d allocated tag %0d twice in one group", i, o.dst[i]);
      if (count[o.dst[i]] != 0)
        return $sformatf("slot %0d allocated tag %0d whose count is %0d", i, o.dst[i], count[o.dst[i]]);
      taken[o.dst[i]] = 1'b1;
      final_tag[i] = o.dst[i];
      gained[o.dst[i]] = 1;
      allocated.push_back(o.dst[i]);
      return "";
    endfunction

    function tag_t lookup(decoded_group g, register_t r, int slot);
      if (r == 0)
        return '0;
      for (int j = slot - 1; j >= 0; j--)
        if (has_dst[j] && g.rd[j] == r)
          return final_tag[j];
      return mapping[r];
    endfunction

    // exact tags from the registered list

    function void replay_to(allocator_state state, int target);
      while (state.edge_index < target)
        step_state(state, 0);
    endfunction

    // tags whose counts reach zero at the coming edge, in lane order
    function void step_state(allocator_state state, int taken);
      tag_event_t found [$];
      tag_t released [$];
      foreach (free_events[i])
        if (free_events[i].edge_index == state.edge_index + 1)
          found.push_back(free_events[i]);
      found.sort() with (item.order);
      foreach (found[i])
        released.push_back(found[i].tag);
      state.advance(taken, released);
    endfunction

    // Keep every start state and commit edge that gives the tags seen. The
    // commit edge is only known to lie between lo and hi, and a release that
    // lands inside that window changes which tags the picker offers.
    function string track_allocation(tag_t seen_tags [$], int needed, int lo, int hi);
      allocator_state survivors [$];
      string expected_text = "";
      int oldest;

      if (!allocation_tracked)
        return "";

      foreach (hypotheses[h]) begin
        allocator_state walker = hypotheses[h].copy();
        int first = (lo > walker.edge_index + 1) ? lo : walker.edge_index + 1;
        replay_to(walker, first - 1);
        for (int c = first; c <= hi; c++) begin
          allocator_state trial = walker.copy();
          bit match = 1'b1;
          if (trial.list.size() >= needed) begin
            for (int k = 0; k < seen_tags.size(); k++)
              if (trial.list[k] != seen_tags[k])
                match = 1'b0;
            if (expected_text == "") begin
              expected_text = "";
              for (int k = 0; k < seen_tags.size(); k++)
                expected_text = {expected_text, $sformatf(" %0d", trial.list[k])};
              expected_text = $sformatf("{%s } at edge %0d", expected_text, c);
            end
            if (match) begin
              bit known = 1'b0;
              step_state(trial, seen_tags.size());
              replay_to(trial, hi);
              foreach (survivors[s])
                if (survivors[s].same_as(trial))
                  known = 1'b1;
              if (!known)
                survivors.push_back(trial);
            end
          end
          step_state(walker, 0);
        end
      end

      if (survivors.size() == 0) begin
        string seen = "";
        foreach (hypotheses[h])
          notes.push_back({"allocator state ", hypotheses[h].text()});
        foreach (seen_tags[k])
          seen = {seen, $sformatf(" %0d", seen_tags[k])};
        if (expected_text == "")
          return $sformatf("allocated {%s } with fewer than %0d tags on the list", seen, needed);
        return $sformatf("allocated {%s }, the free list gives %s", seen, expected_text);
      end

      hypotheses = survivors;
      if (hypotheses.size() == 1)
        exact_allocations++;
      if (hypotheses.size() > MAX_HYPOTHESES) begin
        allocation_tracked = 1'b0;
        notes.push_back("allocation order no longer tracked after too many possible commit edges");
      end

      oldest = hi;
      foreach (hypotheses[h])
        if (hypotheses[h].edge_index < oldest)
          oldest = hypotheses[h].edge_index;
      while (free_events.size() > 0 && free_events[0].edge_index <= oldest)
        void'(free_events.pop_front());
      return "";
    endfunction

    // registered list length that every tracked state offers at an edge
    function int shortest_list(int at_edge);
      int shortest = LIST_ENTRIES;
      if (!allocation_tracked)
        return -1;
      foreach (hypotheses[h]) begin
        allocator_state walker = hypotheses[h].copy();
        replay_to(walker, at_edge - 1);
        if (walker.list.size() < shortest)
          shortest = walker.list.size();
      end
      return shortest;
    endfunction
  endclass

endpackage
