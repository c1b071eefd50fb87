module sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   picture_width,
  input  logic [7:0]   threshold,
  output logic         count_temporal,
  output logic         count_spatial,

  input  logic         mb_valid,
  output logic         mb_ready,
  input  logic [2:0]   mb_channel,
  input  logic [3:0]   mb_slot,
  input  logic [10:0]  mb_number,
  input  logic [5:0]   mb_x,
  input  logic [5:0]   mb_y,
  input  logic [3:0]   mb_available,
  input  logic [3:0]   mb_recovered,
  input  logic         mb_adjacent,
  input  logic         mb_last,

  output logic         done_valid,
  input  logic         done_ready,
  output logic [10:0]  done_number,
  output logic [2:0]   done_channel,
  output logic         done_spatial,
  output logic         done_last,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [1:0]   rd_req_kind,
  output logic [1:0]   rd_req_side,
  output logic [2:0]   rd_req_channel,
  output logic [3:0]   rd_req_slot,
  output logic [5:0]   rd_req_x,
  output logic [5:0]   rd_req_y,
  output logic         rd_req_new_picture,
  input  logic         rd_rsp_valid,
  input  logic [1:0]   rd_rsp_kind,
  input  logic [1:0]   rd_rsp_side,
  input  logic         rd_rsp_error,
  input  logic [127:0] rd_rsp_data,
  output logic         window_release,

  output logic         area_valid,
  input  logic         area_ready,
  output logic [10:0]  area_x,
  output logic [10:0]  area_y,
  output logic [9:0]   area_chroma_x,
  output logic [9:0]   area_chroma_y,
  input  logic         area_result_valid,
  input  logic         area_resident,
  input  logic         area_failed,
  input  logic         area_resident_now,
  input  logic         window_failed,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [2:0]   wb_channel,
  output logic [3:0]   wb_slot,
  output logic [10:0]  wb_number,
  output logic [5:0]   wb_x,
  output logic [5:0]   wb_y,
  output logic [127:0] wb_record,
  input  logic         wb_done,
  input  logic         wb_buffer_free,

  output logic         job_valid,
  input  logic         job_ready,
  output logic         job_commit,
  output logic [3:0]   job_index,
  output logic [14:0]  job_mvx,
  output logic [14:0]  job_mvy,
  output logic [5:0]   job_x,
  output logic [5:0]   job_y,
  output logic [511:0] edge_samples,
  output logic [3:0]   edge_valid,
  input  logic         result_valid,
  input  logic [3:0]   result_index,
  input  logic [13:0]  result_cost,
  input  logic [511:0] result_edges,
  input  logic         commit_done,

  output logic         chroma_start,
  output logic [14:0]  chroma_mvx,
  output logic [14:0]  chroma_mvy,
  output logic [5:0]   chroma_x,
  output logic [5:0]   chroma_y,
  input  logic         chroma_done,

  output logic         spatial_start,
  output logic [511:0] chroma_edge_samples,
  output logic [3:0]   chroma_edge_valid,
  input  logic         spatial_done,
  input  logic [511:0] fill_edges
);

  // request kinds
  localparam logic [1:0] Vector = 2'd0;
  localparam logic [1:0] LumaEdge = 2'd1;
  localparam logic [1:0] ChromaEdge = 2'd2;
  localparam logic [1:0] Window = 2'd3;

  // sides: 0 left, 1 right, 2 above, 3 below
  localparam logic [3:0][1:0] EdgeSlot = {2'd1, 2'd0, 2'd3, 2'd2};

  localparam logic [3:0] NoCandidate = 4'd10;

  function automatic logic [1:0] lowest(input logic [3:0] mask);
    lowest = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (mask[k])
        lowest = 2'(k);
    end
  endfunction

  function automatic logic [3:0] next_kept(input logic [9:0] keep, input logic [3:0] after, input logic first);
    next_kept = NoCandidate;
    for (int k = 9; k >= 0; k--) begin
      if (keep[k] && (first || 4'(k) > after))
        next_kept = 4'(k);
    end
  endfunction

  function automatic logic [14:0] widen(input logic [8:0] value);
    return {{6{value[8]}}, value};
  endfunction

  function automatic logic [8:0] pick(input logic [9:0][8:0] entries, input logic [3:0] index);
    pick = '0;
    for (int k = 0; k < 10; k++) begin
      if (index == 4'(k))
        pick = entries[k];
    end
  endfunction

  // clamped vectors are kept as inter flag, y and x in 19 bits
  function automatic logic [30:0] expand(input logic [18:0] vector);
    return {vector[18], widen(vector[17:9]), widen(vector[8:0])};
  endfunction

  typedef enum logic [2:0] {
    FrontIdle,
    FrontRead,
    FrontLookup,
    FrontLookupWait,
    FrontWindow,
    FrontWait
  } front_state_t;

  typedef enum logic [3:0] {
    MiddleIdle,
    MiddleBuild,
    MiddleLoad,
    MiddleArea,
    MiddleAreaWait,
    MiddleJob,
    MiddleResults,
    MiddleDecide,
    MiddleFast,
    MiddleCommit,
    MiddleSpatial
  } middle_state_t;

  typedef enum logic [3:0] {
    TailIdle,
    TailCommit,
    TailChroma,
    TailDrain,
    TailEdgeRequest,
    TailEdgeWait,
    TailFill,
    TailFillWait,
    TailInsert,
    TailWrite,
    TailFinish
  } tail_state_t;

  front_state_t  front_state;
  middle_state_t middle_state;
  tail_state_t   tail_state;

  // stage handover
  logic front_ready;
  logic handoff;
  logic tail_edges_free;
  logic tail_load;
  logic parity;

  logic       lookup_allowed;
  logic       front_request_valid;
  logic [1:0] front_request_kind;
  logic [1:0] front_request_side;
  logic       front_grant;
  logic       tail_request_valid;
  logic [1:0] tail_request_side;
  logic       tail_grant;
  logic       window_accepted;

  // edge cache ports
  logic         cache_insert_valid;
  logic         cache_insert_ready;
  logic         cache_lookup_valid;
  logic         cache_lookup_ready;
  logic [10:0]  cache_lookup_number;
  logic         cache_lookup_done;
  logic         cache_lookup_hit;
  logic [18:0]  cache_lookup_vector;
  logic         cache_word_valid;
  logic         cache_word_high;
  logic [63:0]  cache_word_data;

  // front: neighbour data of the next block
  logic [2:0]            front_channel;
  logic [3:0]            front_slot;
  logic [10:0]           front_number;
  logic [10:0]           front_left;
  logic [10:0]           front_right;
  logic [10:0]           front_above;
  logic [10:0]           front_below;
  logic [5:0]            front_x;
  logic [5:0]            front_y;
  logic                  front_last;
  logic                  front_new_picture;
  logic                  next_new_picture;
  logic [3:0]            front_available;
  logic [3:0]            front_previous;
  logic                  front_adjacent;
  logic [1:0]            front_direction;
  logic [3:0]            front_lookup;
  logic [3:0]            front_read;
  logic                  front_edge_phase;
  logic [1:0]            front_side;
  logic [3:0]            front_outstanding;
  logic                  front_window_pending;
  logic [3:0][1:0][30:0] front_vector;
  logic [3:0][127:0]     front_edge;
  logic [3:0]            front_edge_valid;
  logic [5:0]            last_x;
  logic [5:0]            last_y;

  // tail: the block in its fill
  logic [2:0]  tail_channel;
  logic [3:0]  tail_slot;
  logic [10:0] tail_number;
  logic [5:0]  tail_x;
  logic [5:0]  tail_y;
  logic        tail_last;
  logic [3:0]  tail_available;
  logic        tail_parity;
  logic        tail_older;
  logic        tail_temporal;
  logic [8:0]  tail_mvx;
  logic [8:0]  tail_mvy;
  logic [3:0]  tail_avoid;
  logic [3:0]  tail_request;
  logic [2:0]  tail_outstanding;
  logic        tail_response;
  logic        tail_reading;
  logic [2:0]  queue_count;
  logic [2:0]  queue_done;

  // own results of the block last decided
  // Its vector and edges are known at the decision. The edges are the best
  // candidate's, held by the middle stage until the next block's first
  // result, or the spatial fill's, held until the next fill.
  logic [511:0] own_edges;
  logic [18:0]  own_vector;
  logic         own_spatial;
  logic         own_current;
  logic         own_capture;
  logic         build_spatial;
  logic         capture_temporal;
  logic [18:0]  own_captured;
  logic [3:0]   previous_side;
  logic         decide_temporal;

  assign own_edges = own_spatial ? fill_edges : best_edges;

  // The next block's side next to this one takes the vector as soon as it
  // is known, which keeps the select off the path into the candidate unit.
  // A block that goes to the spatial fill without candidates is captured as
  // it leaves the build.
  assign own_capture = middle_state == MiddleDecide || build_spatial;
  assign capture_temporal = decide_temporal && !build_spatial;
  assign own_captured = capture_temporal ? {1'b1, best_y, best_x} : 19'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      own_current <= 1'b0;
    else if (own_capture)
      own_current <= 1'b1;
    else if (handoff)
      own_current <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (own_capture) begin
      own_spatial <= !capture_temporal;
      own_vector <= own_captured;
    end
  end

  // previous block position
  logic [3:0] beside;

  always_comb begin
    beside[0] = {1'b0, last_x} + 7'd1 == {1'b0, mb_x} && last_y == mb_y;
    beside[1] = {1'b0, mb_x} + 7'd1 == {1'b0, last_x} && last_y == mb_y;
    beside[2] = {1'b0, last_y} + 7'd1 == {1'b0, mb_y} && last_x == mb_x;
    beside[3] = {1'b0, mb_y} + 7'd1 == {1'b0, last_y} && last_x == mb_x;
  end

  assign mb_ready = front_state == FrontIdle;
  assign previous_side = mb_adjacent ? beside & mb_available & mb_recovered : 4'd0;

  logic front_response;
  logic front_counted;

  assign front_response = rd_rsp_valid && rd_rsp_kind != ChromaEdge;
  assign front_counted = front_grant && front_request_kind != Window;

  // front control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FrontIdle;
      front_outstanding <= 4'd0;
      front_window_pending <= 1'b0;
      front_lookup <= 4'd0;
      front_read <= 4'd0;
      front_edge_phase <= 1'b0;
      front_previous <= 4'd0;
      front_edge_valid <= 4'd0;
      next_new_picture <= 1'b1;
    end else begin
      front_outstanding <= front_outstanding + 4'(front_counted) - 4'(front_response);
      if (window_accepted)
        front_window_pending <= 1'b0;

      case (front_state)
        FrontIdle: begin
          if (mb_valid) begin
            next_new_picture <= mb_last;
            front_previous <= previous_side;
            front_lookup <= mb_available & mb_recovered & ~(mb_adjacent ? beside : 4'd0);
            front_read <= mb_available & ~mb_recovered;
            front_edge_phase <= 1'b0;
            front_edge_valid <= 4'd0;
            front_state <= FrontRead;
          end
        end
        FrontRead: begin
          if (front_read == 4'd0) begin
            front_state <= front_lookup != 4'd0 ? FrontLookup : FrontWindow;
          end else if (front_grant) begin
            front_edge_phase <= !front_edge_phase;
            if (front_edge_phase)
              front_read[front_request_side] <= 1'b0;
          end
        end
        FrontLookup: begin
          if (cache_lookup_valid && cache_lookup_ready)
            front_state <= FrontLookupWait;
        end
        FrontLookupWait: begin
          if (cache_lookup_done) begin
            front_lookup[front_side] <= 1'b0;
            if (cache_lookup_hit) begin
              front_edge_valid[front_side] <= 1'b1;
            end else begin
              front_read[front_side] <= 1'b1;
            end
            front_state <= FrontRead;
          end
        end
        FrontWindow: begin
          if (front_grant) begin
            front_window_pending <= 1'b1;
            front_state <= FrontWait;
          end
        end
        default: begin
          if (handoff)
            front_state <= FrontIdle;
        end
      endcase

      if (front_response && rd_rsp_kind == LumaEdge)
        front_edge_valid[rd_rsp_side] <= !rd_rsp_error;
    end
  end

  assign front_ready = front_state == FrontWait && front_outstanding == 4'd0 && !front_window_pending;

  // front data
  logic [3:0] record_inter;

  assign record_inter = {rd_rsp_data[127], rd_rsp_data[95], rd_rsp_data[63], rd_rsp_data[31]} & {4{!rd_rsp_error}};

  always_ff @(posedge clk) begin
    if (mb_valid && mb_ready) begin
      front_channel <= mb_channel;
      front_slot <= mb_slot;
      front_number <= mb_number;
      front_left <= mb_number - 11'd1;
      front_right <= mb_number + 11'd1;
      front_above <= mb_number - 11'(picture_width);
      front_below <= mb_number + 11'(picture_width);
      front_x <= mb_x;
      front_y <= mb_y;
      front_last <= mb_last;
      front_new_picture <= next_new_picture;
      front_available <= mb_available;
      front_adjacent <= mb_adjacent && beside != 4'd0 && !next_new_picture;
      front_direction <= lowest(beside);
      last_x <= mb_x;
      last_y <= mb_y;
    end
    if (front_state == FrontLookup)
      front_side <= lowest(front_lookup);
    if (front_state == FrontLookupWait && cache_word_valid) begin
      if (cache_word_high)
        front_edge[front_side][127:64] <= cache_word_data;
      else
        front_edge[front_side][63:0] <= cache_word_data;
    end
    if (front_state == FrontLookupWait && cache_lookup_done && cache_lookup_hit)
      front_vector[front_side] <= {2{expand(cache_lookup_vector)}};
    if (front_response && rd_rsp_kind == Vector) begin
      case (rd_rsp_side)
        2'd0: front_vector[0] <= {{record_inter[3], rd_rsp_data[125:96]}, {record_inter[1], rd_rsp_data[61:32]}};
        2'd1: front_vector[1] <= {{record_inter[2], rd_rsp_data[93:64]}, {record_inter[0], rd_rsp_data[29:0]}};
        2'd2: front_vector[2] <= {{record_inter[3], rd_rsp_data[125:96]}, {record_inter[2], rd_rsp_data[93:64]}};
        default: front_vector[3] <= {{record_inter[1], rd_rsp_data[61:32]}, {record_inter[0], rd_rsp_data[29:0]}};
      endcase
    end
    if (front_response && rd_rsp_kind == LumaEdge)
      front_edge[rd_rsp_side] <= rd_rsp_data;

    // A side without vectors yet counts as intra. The previous block's side
    // gets its vector here, at once if it is known, else when it is.
    for (int side = 0; side < 4; side++) begin
      if (mb_valid && mb_ready) begin
        if (previous_side[side] && (own_current || own_capture)) begin
          front_vector[side] <= {2{expand(own_capture ? own_captured : own_vector)}};
        end else begin
          front_vector[side][0][30] <= 1'b0;
          front_vector[side][1][30] <= 1'b0;
        end
      end
      if (own_capture && front_state != FrontIdle && front_previous[side])
        front_vector[side] <= {2{expand(own_captured)}};
    end
  end

  // front requests
  // Fetch counts residency against the newest window only, so the next
  // window is requested once every candidate of the block in the middle
  // stage has passed its area check.
  logic middle_checked;

  assign middle_checked = middle_state == MiddleIdle || middle_state == MiddleResults
                          || middle_state == MiddleDecide || middle_state == MiddleFast
                          || middle_state == MiddleCommit || middle_state == MiddleSpatial;

  always_comb begin
    front_request_valid = 1'b0;
    front_request_kind = Window;
    front_request_side = lowest(front_read);
    if (front_state == FrontRead && front_read != 4'd0) begin
      front_request_valid = 1'b1;
      front_request_kind = front_edge_phase ? LumaEdge : Vector;
    end
    if (front_state == FrontWindow && middle_checked)
      front_request_valid = 1'b1;
  end

  // cache lookups
  // A block older than the one in the middle stage must be in the cache
  // before it is looked up, or a miss would read memory it has not written.
  logic tail_inserted;

  assign tail_inserted = tail_state == TailCommit || tail_state == TailChroma
                         || tail_state == TailWrite || tail_state == TailFinish;
  assign tail_older = tail_state != TailIdle && !tail_inserted && tail_parity != parity;
  assign lookup_allowed = !tail_older;
  assign cache_lookup_valid = front_state == FrontLookup && lookup_allowed;

  always_comb begin
    case (lowest(front_lookup))
      2'd0: cache_lookup_number = front_left;
      2'd1: cache_lookup_number = front_right;
      2'd2: cache_lookup_number = front_above;
      default: cache_lookup_number = front_below;
    endcase
  end

  // read request register
  assign tail_grant = (!rd_req_valid || rd_req_ready) && tail_request_valid;
  assign front_grant = (!rd_req_valid || rd_req_ready) && !tail_request_valid && front_request_valid;
  assign window_accepted = rd_req_valid && rd_req_ready && rd_req_kind == Window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_kind <= Vector;
    end else if (!rd_req_valid || rd_req_ready) begin
      rd_req_valid <= tail_request_valid || front_request_valid;
      rd_req_kind <= tail_request_valid ? ChromaEdge : front_request_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_grant) begin
      rd_req_new_picture <= 1'b0;
      rd_req_side <= tail_request_side;
      rd_req_channel <= tail_channel;
      rd_req_slot <= tail_slot;
      rd_req_x <= tail_x;
      rd_req_y <= tail_y;
    end else if (front_grant) begin
      rd_req_new_picture <= front_new_picture && front_request_kind == Window;
      rd_req_side <= front_request_side;
      rd_req_channel <= front_channel;
      rd_req_slot <= front_slot;
      rd_req_x <= front_x;
      rd_req_y <= front_y;
    end
  end

  // next block's vectors and edges
  // A side next to the previous block takes that block's own edge, which
  // was neither in memory nor in the cache when the reads went out.
  logic [3:0][1:0][30:0] next_vector;
  logic [3:0][127:0]     next_edge;
  logic [3:0]            next_edge_valid;
  logic [2:0]            next_edge_count;
  logic [9:0]            next_product;

  always_comb begin
    next_edge_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      next_vector[s] = front_vector[s];
      if (front_previous[s]) begin
        next_edge[s] = own_edges[128*(3-s) +: 128];
        next_edge_valid[s] = 1'b1;
      end else begin
        next_edge[s] = front_edge[s];
        next_edge_valid[s] = front_edge_valid[s];
      end
      next_edge_count = next_edge_count + 3'(next_edge_valid[s]);
    end
    case (next_edge_count)
      3'd0: next_product = 10'd0;
      3'd1: next_product = {2'b00, threshold};
      3'd2: next_product = {1'b0, threshold, 1'b0};
      3'd3: next_product = {1'b0, threshold, 1'b0} + {2'b00, threshold};
      default: next_product = {threshold, 2'b00};
    endcase
  end

  // candidate list
  logic [7:0]       next_inter;
  logic [7:0]       previous_slots;
  logic [7:0]       adjoining_inter;
  logic [7:0][14:0] adjoining_x;
  logic [7:0][14:0] adjoining_y;
  logic             list_done;
  logic             adjoining_empty;
  logic [9:0]       keep;
  logic [9:0][8:0]  entry_x;
  logic [9:0][8:0]  entry_y;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_inter[i] = next_vector[0][i][30];
      next_inter[2+i] = next_vector[2][i][30];
      next_inter[4+i] = next_vector[1][i][30];
      next_inter[6+i] = next_vector[3][i][30];
      previous_slots[i] = front_previous[0];
      previous_slots[2+i] = front_previous[2];
      previous_slots[4+i] = front_previous[1];
      previous_slots[6+i] = front_previous[3];
      adjoining_x[i] = next_vector[0][i][14:0];
      adjoining_x[2+i] = next_vector[2][i][14:0];
      adjoining_x[4+i] = next_vector[1][i][14:0];
      adjoining_x[6+i] = next_vector[3][i][14:0];
      adjoining_y[i] = next_vector[0][i][29:15];
      adjoining_y[2+i] = next_vector[2][i][29:15];
      adjoining_y[4+i] = next_vector[1][i][29:15];
      adjoining_y[6+i] = next_vector[3][i][29:15];
    end
    adjoining_inter = bounds_start ? next_inter & ~previous_slots : next_inter;
  end

  candidate u_candidate (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (handoff),
    .start_bounds    (bounds_start),
    .adjoining_inter (adjoining_inter),
    .adjoining_x     (adjoining_x),
    .adjoining_y     (adjoining_y),
    .done            (list_done),
    .adjoining_empty (adjoining_empty),
    .keep            (keep),
    .entry_x         (entry_x),
    .entry_y         (entry_y),
    .bounds_done       (bounds_done),
    .bounds_low_valid  (bounds_low_valid),
    .bounds_low_x      (bounds_low_x),
    .bounds_low_y      (bounds_low_y),
    .bounds_high_valid (bounds_high_valid),
    .bounds_high_x     (bounds_high_x),
    .bounds_high_y     (bounds_high_y)
  );

  // strips that the candidates avoid, by side of the previous block
  logic [3:0] list_avoid;

  always_comb begin
    list_avoid = 4'b1111;
    for (int k = 0; k < 10; k++) begin
      if (keep[k]) begin
        if ($signed(entry_x[k]) < -9'sd152)
          list_avoid[0] = 1'b0;
        if ($signed(entry_x[k]) > 9'sd151)
          list_avoid[1] = 1'b0;
        if ($signed(entry_y[k]) < -9'sd152)
          list_avoid[2] = 1'b0;
        if ($signed(entry_y[k]) > 9'sd151)
          list_avoid[3] = 1'b0;
      end
    end
  end

  // middle: candidate passes and decision
  logic [2:0]  middle_channel;
  logic [3:0]  middle_slot;
  logic [10:0] middle_number;
  logic [5:0]  middle_x;
  logic [5:0]  middle_y;
  logic        middle_last;
  logic [3:0]  middle_available;
  logic        middle_parity;
  logic [3:0]  middle_avoid;
  logic        middle_avoid_valid;
  logic [9:0]  middle_keep;
  logic [9:0][8:0] middle_entry_x;
  logic [9:0][8:0] middle_entry_y;
  logic        median_sent;
  logic [13:0] limit;
  logic [3:0]  walk_index;
  logic [3:0]  jobs_issued;
  logic [3:0]  results_seen;
  logic [13:0] best_cost;
  logic [3:0]  best_index;
  logic [8:0]  best_x;
  logic [8:0]  best_y;
  logic [511:0] best_edges;
  logic [8:0]  current_x;
  logic [8:0]  current_y;
  logic        buffer_free;
  logic        better;
  logic        result_seen;
  logic        final_result;
  logic [3:0]  result_seen_index;
  logic [13:0] result_seen_cost;
  logic        commit_waiting;
  logic        job_accept;
  logic        middle_issue;
  logic        fast_issue;
  logic        tail_issue;
  logic        fast_ready;
  logic        fast_handoff;
  logic        bounds_start;
  logic        bounds_busy;
  logic        bounds_valid;
  logic        bounds_done;
  logic        bounds_low_valid;
  logic [8:0]  bounds_low_x;
  logic [8:0]  bounds_low_y;
  logic        bounds_high_valid;
  logic [8:0]  bounds_high_x;
  logic [8:0]  bounds_high_y;
  logic [8:0]  fast_x;
  logic [8:0]  fast_y;

  assign tail_edges_free = tail_state == TailIdle || tail_state == TailCommit
                           || tail_state == TailChroma || tail_state == TailInsert
                           || tail_state == TailWrite || tail_state == TailFinish;
  assign fast_handoff = middle_state == MiddleFast && area_resident_now && !window_failed && tail_state == TailIdle;
  assign handoff = (front_ready && middle_state == MiddleIdle && tail_edges_free) || fast_handoff;
  assign tail_load = fast_handoff
                     || ((middle_state == MiddleCommit || middle_state == MiddleSpatial) && tail_state == TailIdle);

  // results are registered before the compare, which is on a long path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_seen <= 1'b0;
    else
      result_seen <= result_valid;
  end

  always_ff @(posedge clk) begin
    result_seen_index <= result_index;
    result_seen_cost <= result_cost;
  end

  assign better = results_seen == 4'd0 || result_seen_cost < best_cost
                  || (result_seen_cost == best_cost && result_seen_index < best_index);
  assign final_result = result_seen && results_seen + 4'd1 == jobs_issued;
  assign decide_temporal = jobs_issued != 4'd0 && best_cost <= limit;
  assign build_spatial = middle_state == MiddleBuild && list_done && adjoining_empty && middle_available != 4'd0;

  // next block's median with this block's winner entered twice
  always_comb begin
    fast_x = best_x;
    fast_y = best_y;
    if (bounds_low_valid && $signed(best_x) < $signed(bounds_low_x))
      fast_x = bounds_low_x;
    else if (bounds_high_valid && $signed(best_x) > $signed(bounds_high_x))
      fast_x = bounds_high_x;
    if (bounds_low_valid && $signed(best_y) < $signed(bounds_low_y))
      fast_y = bounds_low_y;
    else if (bounds_high_valid && $signed(best_y) > $signed(bounds_high_y))
      fast_y = bounds_high_y;
  end

  // The next block's median goes ahead of this block's commit when the
  // next block is beside this one and the tail is free to take this one.
  // Its residency is asked of fetch in the following cycle.
  assign fast_ready = decide_temporal && front_ready && front_adjacent && front_previous != 4'd0
                      && bounds_valid && tail_state == TailIdle && !job_valid;

  // bounds of the next block's list without this block's vectors
  assign bounds_start = front_ready && front_previous != 4'd0 && !bounds_valid && !bounds_busy
                        && (middle_state == MiddleLoad || middle_state == MiddleArea
                            || middle_state == MiddleAreaWait || middle_state == MiddleJob
                            || middle_state == MiddleResults);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds_busy <= 1'b0;
      bounds_valid <= 1'b0;
    end else if (handoff) begin
      bounds_busy <= 1'b0;
      bounds_valid <= 1'b0;
    end else if (bounds_start) begin
      bounds_busy <= 1'b1;
    end else if (bounds_done) begin
      bounds_busy <= 1'b0;
      bounds_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_state <= MiddleIdle;
      middle_avoid_valid <= 1'b0;
      median_sent <= 1'b0;
      parity <= 1'b0;
      walk_index <= NoCandidate;
      jobs_issued <= 4'd0;
      results_seen <= 4'd0;
      area_valid <= 1'b0;
      buffer_free <= 1'b1;
    end else begin
      if (result_seen)
        results_seen <= results_seen + 4'd1;
      if (job_accept && !job_commit)
        jobs_issued <= jobs_issued + 4'd1;
      if ((job_accept && job_commit) || spatial_start)
        buffer_free <= 1'b0;
      else if (wb_buffer_free)
        buffer_free <= 1'b1;

      if (handoff) begin
        parity <= !parity;
        middle_avoid_valid <= 1'b0;
        median_sent <= fast_handoff;
        jobs_issued <= 4'd0;
        results_seen <= 4'd0;
      end

      case (middle_state)
        MiddleIdle: begin
          if (handoff)
            middle_state <= MiddleBuild;
        end
        MiddleBuild: begin
          if (list_done) begin
            middle_avoid_valid <= 1'b1;
            walk_index <= next_kept(keep, 4'd0, !median_sent);
            if (build_spatial)
              middle_state <= MiddleSpatial;
            else
              middle_state <= MiddleLoad;
          end
        end
        MiddleLoad: begin
          // a commit still to be issued goes first
          if (walk_index == NoCandidate) begin
            middle_state <= MiddleResults;
          end else if (!commit_waiting) begin
            area_valid <= 1'b1;
            middle_state <= MiddleArea;
          end
        end
        MiddleArea: begin
          if (area_ready) begin
            area_valid <= 1'b0;
            middle_state <= MiddleAreaWait;
          end
        end
        MiddleAreaWait: begin
          if (area_result_valid) begin
            if (!area_resident) begin
              area_valid <= 1'b1;
              middle_state <= MiddleArea;
            end else if (area_failed) begin
              walk_index <= next_kept(middle_keep, walk_index, 1'b0);
              middle_state <= MiddleLoad;
            end else begin
              middle_state <= MiddleJob;
            end
          end
        end
        MiddleJob: begin
          if (job_ready) begin
            walk_index <= next_kept(middle_keep, walk_index, 1'b0);
            middle_state <= MiddleLoad;
          end
        end
        MiddleResults: begin
          if (final_result || (results_seen == jobs_issued && !result_seen))
            middle_state <= MiddleDecide;
        end
        MiddleDecide: begin
          if (!decide_temporal)
            middle_state <= MiddleSpatial;
          else if (fast_ready)
            middle_state <= MiddleFast;
          else
            middle_state <= MiddleCommit;
        end
        MiddleFast: begin
          if (fast_handoff)
            middle_state <= MiddleBuild;
          else
            middle_state <= MiddleCommit;
        end
        default: begin
          if (tail_state == TailIdle)
            middle_state <= MiddleIdle;
        end
      endcase
    end
  end

  // middle data
  logic [8:0] walk_x;
  logic [8:0] walk_y;

  assign walk_x = pick(middle_entry_x, walk_index);
  assign walk_y = pick(middle_entry_y, walk_index);

  always_ff @(posedge clk) begin
    if (handoff) begin
      middle_channel <= front_channel;
      middle_slot <= front_slot;
      middle_number <= front_number;
      middle_x <= front_x;
      middle_y <= front_y;
      middle_last <= front_last;
      middle_available <= front_available;
      middle_parity <= !parity;
      limit <= {next_product, 4'b0000};
      for (int s = 0; s < 4; s++) begin
        edge_samples[128*EdgeSlot[s] +: 128] <= next_edge[s];
        edge_valid[EdgeSlot[s]] <= next_edge_valid[s];
      end
    end
    if (middle_state == MiddleBuild && list_done) begin
      middle_avoid <= list_avoid;
      middle_keep <= keep;
      middle_entry_x <= entry_x;
      middle_entry_y <= entry_y;
    end
    if (middle_state == MiddleLoad) begin
      current_x <= walk_x;
      current_y <= walk_y;
      area_x <= {1'b0, middle_x, 4'b0000} + {{4{walk_x[8]}}, walk_x[8:2]} - 11'd2;
      area_y <= {1'b0, middle_y, 4'b0000} + {{4{walk_y[8]}}, walk_y[8:2]} - 11'd2;
      area_chroma_x <= {1'b0, middle_x, 3'b000} + {{4{walk_x[8]}}, walk_x[8:3]};
      area_chroma_y <= {1'b0, middle_y, 3'b000} + {{4{walk_y[8]}}, walk_y[8:3]};
    end else if (middle_state == MiddleDecide) begin
      area_x <= {1'b0, front_x, 4'b0000} + {{4{fast_x[8]}}, fast_x[8:2]} - 11'd2;
      area_y <= {1'b0, front_y, 4'b0000} + {{4{fast_y[8]}}, fast_y[8:2]} - 11'd2;
      area_chroma_x <= {1'b0, front_x, 3'b000} + {{4{fast_x[8]}}, fast_x[8:3]};
      area_chroma_y <= {1'b0, front_y, 3'b000} + {{4{fast_y[8]}}, fast_y[8:3]};
    end
    if (result_seen && better) begin
      best_cost <= result_seen_cost;
      best_index <= result_seen_index;
      best_x <= pick(middle_entry_x, result_seen_index);
      best_y <= pick(middle_entry_y, result_seen_index);
      best_edges <= result_edges;
    end
  end

  // job port
  // The tail's commit job takes the port first. The middle starts no area
  // check while a commit is still to be issued, so no job of the next block
  // comes between the median job and the commit.
  assign job_accept = job_valid && job_ready;
  assign middle_issue = middle_state == MiddleAreaWait && area_result_valid && area_resident && !area_failed;
  assign fast_issue = fast_handoff;
  assign tail_issue = commit_waiting && buffer_free && !(job_valid && job_commit) && (!job_valid || job_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_commit <= 1'b0;
      commit_waiting <= 1'b0;
    end else begin
      if (tail_issue) begin
        job_valid <= 1'b1;
        job_commit <= 1'b1;
      end else if (middle_issue || fast_issue) begin
        job_valid <= 1'b1;
        job_commit <= 1'b0;
      end else if (job_ready) begin
        job_valid <= 1'b0;
        job_commit <= 1'b0;
      end
      if (tail_load && middle_state != MiddleSpatial)
        commit_waiting <= 1'b1;
      else if (job_accept && job_commit)
        commit_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_issue) begin
      job_index <= 4'd0;
      job_mvx <= widen(tail_mvx);
      job_mvy <= widen(tail_mvy);
      job_x <= tail_x;
      job_y <= tail_y;
    end else if (middle_issue) begin
      job_index <= walk_index;
      job_mvx <= widen(current_x);
      job_mvy <= widen(current_y);
      job_x <= middle_x;
      job_y <= middle_y;
    end else if (middle_state == MiddleDecide && fast_ready) begin
      job_index <= 4'd0;
      job_mvx <= widen(fast_x);
      job_mvy <= widen(fast_y);
      job_x <= front_x;
      job_y <= front_y;
    end
  end

  // tail: fill, cache insert and write-back
  // A temporal block enters the cache first, while the middle stage still
  // holds its edges, which the next block's first result replaces at least
  // 55 cycles after its first job.
  logic commit_seen;

  assign tail_response = rd_rsp_valid && rd_rsp_kind == ChromaEdge;
  assign tail_request_valid = tail_state == TailEdgeRequest && tail_request != 4'd0;
  assign tail_request_side = lowest(tail_request);
  assign tail_reading = (tail_state == TailInsert && tail_temporal) || tail_state == TailCommit
                        || tail_state == TailChroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_state <= TailIdle;
      tail_request <= 4'd0;
      tail_outstanding <= 3'd0;
      chroma_start <= 1'b0;
      spatial_start <= 1'b0;
      chroma_edge_valid <= 4'd0;
      commit_seen <= 1'b0;
    end else begin
      chroma_start <= 1'b0;
      spatial_start <= 1'b0;
      tail_outstanding <= tail_outstanding + 3'(tail_grant) - 3'(tail_response);
      if (tail_response)
        chroma_edge_valid[EdgeSlot[rd_rsp_side]] <= !rd_rsp_error;
      if (tail_load)
        commit_seen <= 1'b0;
      else if (commit_done)
        commit_seen <= 1'b1;

      case (tail_state)
        TailIdle: begin
          if (tail_load)
            tail_state <= middle_state == MiddleSpatial ? TailDrain : TailInsert;
        end
        TailCommit: begin
          if (commit_done || commit_seen) begin
            chroma_start <= 1'b1;
            tail_state <= TailChroma;
          end
        end
        TailChroma: begin
          if (chroma_done)
            tail_state <= TailWrite;
        end
        TailDrain: begin
          // chroma edges of neighbours are read only once their writes are done
          chroma_edge_valid <= 4'd0;
          if (queue_count == queue_done) begin
            tail_request <= tail_available;
            tail_state <= TailEdgeRequest;
          end
        end
        TailEdgeRequest: begin
          if (tail_grant)
            tail_request[tail_request_side] <= 1'b0;
          if (tail_request == 4'd0)
            tail_state <= TailEdgeWait;
        end
        TailEdgeWait: begin
          if (tail_outstanding == 3'd0)
            tail_state <= TailFill;
        end
        TailFill: begin
          if (buffer_free) begin
            spatial_start <= 1'b1;
            tail_state <= TailFillWait;
          end
        end
        TailFillWait: begin
          if (spatial_done)
            tail_state <= TailInsert;
        end
        TailInsert: begin
          if (cache_insert_ready)
            tail_state <= tail_temporal ? TailCommit : TailWrite;
        end
        TailWrite: begin
          if (wb_valid && wb_ready)
            tail_state <= TailFinish;
        end
        default: begin
          if (cache_insert_ready)
            tail_state <= TailIdle;
        end
      endcase
    end
  end

  // tail data
  always_ff @(posedge clk) begin
    if (tail_state == TailIdle && tail_load) begin
      tail_channel <= middle_channel;
      tail_slot <= middle_slot;
      tail_number <= middle_number;
      tail_x <= middle_x;
      tail_y <= middle_y;
      tail_last <= middle_last;
      tail_available <= middle_available;
      tail_parity <= middle_parity;
      tail_temporal <= middle_state != MiddleSpatial;
      tail_mvx <= best_x;
      tail_mvy <= best_y;
      tail_avoid <= middle_avoid;
    end
    // constant offsets only: a select at a signal offset reads back shifted in one simulator
    if (tail_response) begin
      for (int side = 0; side < 4; side++) begin
        if (rd_rsp_side == 2'(side)) begin
          chroma_edge_samples[64*EdgeSlot[side] +: 64] <= rd_rsp_data[63:0];
          chroma_edge_samples[256 + 64*EdgeSlot[side] +: 64] <= rd_rsp_data[127:64];
        end
      end
    end
  end

  assign chroma_mvx = widen(tail_mvx);
  assign chroma_mvy = widen(tail_mvy);
  assign chroma_x = tail_x;
  assign chroma_y = tail_y;

  // write-back
  logic [31:0] record_word;

  assign record_word = tail_temporal ? {2'b10, widen(tail_mvy), widen(tail_mvx)} : 32'd0;
  assign wb_valid = tail_state == TailWrite && queue_count != 3'd4;
  assign wb_channel = tail_channel;
  assign wb_slot = tail_slot;
  assign wb_number = tail_number;
  assign wb_x = tail_x;
  assign wb_y = tail_y;
  assign wb_record = {4{record_word}};

  // edge cache
  // The last block of a picture empties the cache instead of entering it, so
  // a later picture in the same slot never finds stale edges.
  assign cache_insert_valid = tail_state == TailInsert;

  edge_cache u_edge_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .insert_valid  (cache_insert_valid),
    .insert_ready  (cache_insert_ready),
    .insert_flush  (tail_last),
    .insert_tag    ({tail_channel, tail_slot, tail_number}),
    .insert_vector (tail_temporal ? {1'b1, tail_mvy, tail_mvx} : 19'd0),
    .insert_edges  (tail_temporal ? best_edges : fill_edges),
    .lookup_valid  (cache_lookup_valid),
    .lookup_ready  (cache_lookup_ready),
    .lookup_tag    ({front_channel, front_slot, cache_lookup_number}),
    .lookup_edge   (2'd3 - lowest(front_lookup)),
    .lookup_done   (cache_lookup_done),
    .lookup_hit    (cache_lookup_hit),
    .lookup_vector (cache_lookup_vector),
    .word_valid    (cache_word_valid),
    .word_high     (cache_word_high),
    .word_data     (cache_word_data)
  );

  // completions in write-back order
  logic [3:0][10:0] queue_number;
  logic [3:0][2:0]  queue_channel;
  logic [3:0]       queue_spatial;
  logic [3:0]       queue_last;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic             queue_push;
  logic             queue_pop;

  assign queue_push = wb_valid && wb_ready;
  assign queue_pop = done_valid && done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      queue_done <= 3'd0;
      count_temporal <= 1'b0;
      count_spatial <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      queue_done <= queue_done + 3'(wb_done) - 3'(queue_pop);
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      count_temporal <= queue_pop && !done_spatial;
      count_spatial <= queue_pop && done_spatial;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_number[queue_tail] <= tail_number;
      queue_channel[queue_tail] <= tail_channel;
      queue_spatial[queue_tail] <= !tail_temporal;
      queue_last[queue_tail] <= tail_last;
    end
  end

  assign done_valid = queue_done != 3'd0;
  assign done_number = queue_number[queue_head];
  assign done_channel = queue_channel[queue_head];
  assign done_spatial = queue_spatial[queue_head];
  assign done_last = queue_last[queue_head];

  // window release
  // Fetch may overwrite the strips that the previous block's window loses
  // once that block has stopped reading the window, or earlier when none of
  // its candidates reaches them. The flag then holds until the next window.
  // The block before that one can still be in its chroma copy, because the
  // new window is requested while the previous block is in its passes, so
  // the release also waits for it.
  logic       guard_pending;
  logic       guard_parity;
  logic       guard_adjacent;
  logic [1:0] guard_direction;
  logic       guard_middle;
  logic       guard_tail;
  logic       guard_older;
  logic       guard_avoided;
  logic       guard_clear;

  assign guard_middle = middle_state != MiddleIdle && middle_parity == guard_parity;
  assign guard_tail = tail_state != TailIdle && tail_parity == guard_parity;
  assign guard_older = guard_middle && tail_reading && tail_parity != guard_parity;
  assign guard_avoided = guard_adjacent
                         && ((guard_middle && middle_avoid_valid && middle_avoid[guard_direction])
                             || (guard_tail && tail_avoid[guard_direction]));
  assign guard_clear = !guard_older && ((!guard_middle && !(guard_tail && tail_reading)) || guard_avoided);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_release <= 1'b1;
      guard_pending <= 1'b0;
    end else if (window_accepted) begin
      window_release <= 1'b0;
      guard_pending <= 1'b1;
    end else if (guard_pending && guard_clear) begin
      window_release <= 1'b1;
      guard_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_accepted) begin
      guard_parity <= parity;
      guard_adjacent <= front_adjacent;
      guard_direction <= front_direction;
    end
  end

endmodule
