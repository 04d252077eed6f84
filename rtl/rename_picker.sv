module rename_picker
  import rename_pkg::*;
(
  input  logic [NUM_PREGS-1:0] free_bits,
  input  logic [NUM_SEGMENTS*4-1:0] segment_rank,
  output logic [WIDTH*TAG_BITS-1:0] candidate_tags
);

  localparam int POSITION_BITS = $clog2(SEGMENT_TAGS);
  localparam int SEGMENT_BITS = TAG_BITS - POSITION_BITS;

  // free tags below and through each segment
  // segment_rank[s] counts the free tags of segments 0..s, saturated at 15.
  // Only ranks below WIDTH are looked for, so saturation loses nothing.
  logic [3:0] below [NUM_SEGMENTS];
  logic [3:0] through [NUM_SEGMENTS];

  always_comb begin
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      through[s] = segment_rank[4*s +: 4];
      below[s] = s == 0 ? '0 : segment_rank[4*(s-1) +: 4];
    end
  end

  for (genvar k = 0; k < WIDTH; k++) begin : g_candidate
    logic [NUM_SEGMENTS-1:0] here;
    logic [SEGMENT_TAGS-1:0] bits;
    logic [4:0] wanted;
    logic [SEGMENT_BITS-1:0] segment;
    logic [4:0] count [POSITION_BITS+1][SEGMENT_TAGS];
    logic [SEGMENT_TAGS-1:0] hit;
    logic [POSITION_BITS-1:0] position;

    // segment holding rank k
    always_comb begin
      bits = '0;
      wanted = '0;
      segment = '0;
      for (int s = 0; s < NUM_SEGMENTS; s++) begin
        here[s] = below[s] <= 4'(k) && through[s] > 4'(k);
        if (here[s]) begin
          bits = bits | free_bits[s*SEGMENT_TAGS +: SEGMENT_TAGS];
          wanted = wanted | (5'(k + 1) - 5'(below[s]));
          segment = segment | SEGMENT_BITS'(s);
        end
      end
    end

    // running count within the segment
    always_comb begin
      for (int p = 0; p < SEGMENT_TAGS; p++) begin
        count[0][p] = 5'(bits[p]);
      end
      for (int l = 0; l < POSITION_BITS; l++) begin
        for (int p = 0; p < SEGMENT_TAGS; p++) begin
          if (((p >> l) & 1) != 0) begin
            count[l+1][p] = count[l][p] + count[l][((p >> l) << l) - 1];
          end
          else begin
            count[l+1][p] = count[l][p];
          end
        end
      end
    end

    // free tag with that running count
    always_comb begin
      position = '0;
      for (int p = 0; p < SEGMENT_TAGS; p++) begin
        hit[p] = bits[p] && count[POSITION_BITS][p] == wanted;
        if (hit[p]) begin
          position = position | POSITION_BITS'(p);
        end
      end
    end

    assign candidate_tags[k*TAG_BITS +: TAG_BITS] = {segment, position};
  end

endmodule
