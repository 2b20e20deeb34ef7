// ============================================================================
// rbm_adm_lookup.sv : lookup stage, pending bit and grant match
// ============================================================================

module rbm_adm_lookup
  import rbm_pkg::*;
#(
  parameter int ROOM_W = 6
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [1:0]                             in_valid,
  input  logic [1:0][HEADER_W-1:0]               in_header,
  output logic [1:0][SOURCE_W-1:0]               pending_source,
  input  logic [1:0]                             pending_flag,
  input  logic [1:0]                             staged_enable,
  input  logic [1:0][SOURCE_W-1:0]               staged_source,
  input  logic [1:0]                             staged_value,
  input  logic [RETRY_GRANTS-1:0]                grant_valid,
  input  logic [RETRY_GRANTS-1:0][SOURCE_W-1:0]  grant_source,
  input  logic [RETRY_GRANTS-1:0][SEQ_W-1:0]     grant_sequence,
  input  logic [RETRY_GRANTS-1:0][CLASS_W-1:0]   grant_class,
  input  logic [CLASS_W-1:0]                     front_class,
  input  logic [CLASS_W-1:0]                     front_class_next,
  input  logic                                   front_valid,
  input  logic                                   front_is_tail,
  input  logic [SOURCE_W-1:0]                    head_source,
  input  logic [SEQ_W-1:0]                       head_sequence,
  input  logic [SOURCE_W-1:0]                    tail_source,
  input  logic [SEQ_W-1:0]                       tail_sequence,
  input  logic                                   pop,
  input  logic [RETRY_GRANTS-1:0]                free_entry,
  input  logic [RETRY_GRANTS-1:0]                freed,
  output logic [1:0]                             look_valid,
  output logic [1:0][HEADER_W-1:0]               look_header,
  output logic [1:0]                             look_pending,
  output logic [1:0][RETRY_GRANTS-1:0]           look_match,
  output logic [1:0][RETRY_GRANTS-1:0]           look_source_hit,
  output logic [1:0]                             look_retried,
  output logic [1:0][CLASS_W-1:0]                look_retried_class,
  output logic [1:0]                             look_front_class,
  output logic [1:0][1:0]                        look_same_previous,
  output logic                                   look_same_lane0,

  // class and pool headroom
  input  logic [CLASSES-1:0][COUNT_W-1:0]        quota,
  input  logic [CLASSES-1:0][COUNT_W-1:0]        in_use,
  input  logic [CLASSES-1:0][4:0]                class_reserved,
  input  logic [POOL_W-1:0]                      pool_free,
  input  logic [4:0]                             reserved,
  input  logic [POOL_W-1:0]                      pool_wm,
  output logic [1:0][ROOM_W-1:0]                 look_class_room,
  output logic [ROOM_W-1:0]                      look_pool_room
);

  // Clamp to the signed range of ROOM_W bits; decide adds a change of at
  // most a few slots, far inside the range.
  function automatic logic [ROOM_W-1:0] clamp(input logic [14:0] room);
    logic [ROOM_W-1:0] result;
    if (!room[14] && (room[13:ROOM_W-1] != '0)) begin
      result = {1'b0, {(ROOM_W - 1){1'b1}}};
    end else if (room[14] && (room[13:ROOM_W-1] != '1)) begin
      result = {1'b1, {(ROOM_W - 1){1'b0}}};
    end else begin
      result = room[ROOM_W-1:0];
    end
    return result;
  endfunction

  logic [1:0][SOURCE_W-1:0]     source;
  logic [1:0][SEQ_W-1:0]        sequence_number;
  logic [1:0][RETRY_GRANTS-1:0] match;
  logic [1:0][RETRY_GRANTS-1:0] source_hit;
  logic [1:0]                   front_match;
  logic [1:0]                   front_source_hit;
  logic [1:0][1:0]              same_previous;
  logic                         same_lane0;
  logic [1:0]                   pending_now;

  // --------------------------------------------------------------------------
  // Compares
  // --------------------------------------------------------------------------
  // Source compares against the requests now in decide let decide correct the
  // pending bit with its own decisions of this cycle.
  for (genvar x = 0; x < 2; x++) begin : g_lane
    logic head_source_hit;
    logic tail_source_hit;
    logic head_match;
    logic tail_match;

    assign source[x]          = in_header[x][HDR_SOURCE_LSB +: SOURCE_W];
    assign sequence_number[x] = in_header[x][HDR_SEQ_LSB +: SEQ_W];
    assign pending_source[x]  = source[x];

    for (genvar i = 0; i < RETRY_GRANTS; i++) begin : g_entry
      assign source_hit[x][i] = in_valid[x] & grant_valid[i] & (grant_source[i] == source[x]);
      assign match[x][i]      = source_hit[x][i] & (grant_sequence[i] == sequence_number[x]);
    end

    // head and tail are compared in parallel and the front's result taken
    assign head_source_hit     = head_source == source[x];
    assign tail_source_hit     = tail_source == source[x];
    assign head_match          = head_source_hit & (head_sequence == sequence_number[x]);
    assign tail_match          = tail_source_hit & (tail_sequence == sequence_number[x]);
    assign front_source_hit[x] = in_valid[x] & front_valid &
                                 (front_is_tail ? tail_source_hit : head_source_hit);
    assign front_match[x]      = in_valid[x] & front_valid & (front_is_tail ? tail_match : head_match);

    // The vector still lacks the writes staged from two decide cycles ago;
    // lane 1's write is the later one.
    always_comb begin
      pending_now[x] = pending_flag[x];
      if (staged_enable[0] && (staged_source[0] == source[x])) begin
        pending_now[x] = staged_value[0];
      end
      if (staged_enable[1] && (staged_source[1] == source[x])) begin
        pending_now[x] = staged_value[1];
      end
    end

    for (genvar y = 0; y < 2; y++) begin : g_previous
      assign same_previous[x][y] = in_valid[x] & look_valid[y] &
                                   (look_header[y][HDR_SOURCE_LSB +: SOURCE_W] == source[x]);
    end
  end

  assign same_lane0 = in_valid[0] & in_valid[1] & (source[0] == source[1]);

  // --------------------------------------------------------------------------
  // Matches as of the next cycle
  // --------------------------------------------------------------------------
  // The table changes at the end of this cycle: the front popped now fills
  // the free entry, and decide frees entries. Both are applied before the
  // match is registered, so decide starts from a match of its own cycle.
  // When both lanes match one entry, lane 0 has it.
  logic [1:0][RETRY_GRANTS-1:0] match_now;
  logic [1:0][RETRY_GRANTS-1:0] source_hit_now;
  logic [1:0]                   retried_now;
  logic [1:0]                   matched;

  for (genvar x = 0; x < 2; x++) begin : g_next
    assign match_now[x]      = (match[x] | ((pop & front_match[x]) ? free_entry : '0)) & ~freed;
    assign source_hit_now[x] = (source_hit[x] | ((pop & front_source_hit[x]) ? free_entry : '0)) & ~freed;
    assign matched[x]        = match_now[x] != '0;
  end

  assign retried_now[0] = matched[0];
  assign retried_now[1] = matched[1] & ((match_now[0] & match_now[1]) == '0);

  // Class of the entry each lane matches, the one filled now included. It
  // matters only for a request that decide takes as retried, so the entries
  // freed now need not be removed.
  logic [1:0][CLASS_W-1:0] retried_class_now;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      retried_class_now[x] = (pop & front_match[x]) ? front_class : '0;
      for (int i = 0; i < RETRY_GRANTS; i++) begin
        if (match[x][i]) begin
          retried_class_now[x] = retried_class_now[x] | grant_class[i];
        end
      end
    end
  end

  // Whether each lane's class is that of the list front in the decide cycle,
  // for the lanes' count of a retry issue there.
  logic [1:0] front_class_same;

  for (genvar x = 0; x < 2; x++) begin : g_front_class
    assign front_class_same[x] = in_header[x][HDR_CLASS_LSB +: CLASS_W] == front_class_next;
  end

  // --------------------------------------------------------------------------
  // Headroom against the counts of this cycle
  // --------------------------------------------------------------------------
  logic [1:0][ROOM_W-1:0] class_room;
  logic [ROOM_W-1:0]      pool_room;

  for (genvar x = 0; x < 2; x++) begin : g_room
    logic [CLASS_W-1:0] class_of;
    logic [14:0]        room;

    assign class_of      = in_header[x][HDR_CLASS_LSB +: CLASS_W];
    assign room          = 15'(quota[class_of]) - 15'(in_use[class_of]) - 15'(class_reserved[class_of]);
    assign class_room[x] = clamp(room);
  end

  assign pool_room = clamp(15'(pool_free) - 15'(reserved) - 15'(pool_wm));

  // --------------------------------------------------------------------------
  // Lookup registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= '0;
    end else begin
      look_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_header        <= in_header;
    look_pending       <= pending_now & in_valid;
    look_match         <= match_now;
    look_source_hit    <= source_hit_now;
    look_retried       <= retried_now;
    look_retried_class <= retried_class_now;
    look_front_class   <= front_class_same;
    look_same_previous <= same_previous;
    look_same_lane0    <= same_lane0;
    look_class_room    <= class_room;
    look_pool_room     <= pool_room;
  end

endmodule
