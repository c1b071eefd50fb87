module fetch_refill (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [5:0]         picture_width,
  input  logic [5:0]         picture_height,
  input  logic [7:0][31:4]   luma_base,
  input  logic [7:0][31:4]   chroma_base,
  input  logic [7:0][15:4]   pair_stride,

  input  logic               window_start,
  input  logic [5:0]         window_x,
  input  logic [5:0]         window_y,
  input  logic [2:0]         window_channel,
  input  logic [3:0]         window_reference,
  input  logic [31:4]        window_offset,
  input  logic               window_new_picture,
  output logic               window_ready,
  output logic               window_waiting,
  output logic               refill_active,
  input  logic               window_release,

  output logic               issue_valid,
  input  logic               issue_ready,
  output logic [31:4]        issue_address,
  output logic [3:0]         issue_length,

  input  logic               beat_take,
  output logic               beat_chroma,
  output logic [3:0]         beat_column,
  output logic [4:0]         beat_row,
  output logic               beat_odd,
  output logic               beat_left,
  output logic               beat_right,
  output logic               beat_top,
  output logic               beat_bottom,
  output logic               beat_first,
  output logic               beat_unit_end,
  input  logic               unit_done,

  output logic signed [7:0]  resident_column_low,
  output logic signed [7:0]  resident_column_high,
  output logic signed [8:0]  resident_row_low,
  output logic signed [8:0]  resident_row_high
);

  // Columns are luma tile columns, which are also chroma tile columns.
  // Rows are chroma tile rows; chroma tile row r covers luma row pairs 2r
  // and 2r+1, so one row unit refills two luma pairs and one chroma row.

  typedef enum logic [2:0] {
    StateIdle,
    StateBase,
    StateMultiply,
    StateStart,
    StateRun
  } state_t;

  state_t state;

  // window request waiting for the refill
  // A request is taken at once, so that vector and edge requests behind it
  // never wait. It starts once the reads of the strip before it have all
  // been issued, the strip before that has been written and no whole reload
  // is still arriving.
  logic        pending_valid;
  logic [5:0]  pending_x;
  logic [5:0]  pending_y;
  logic [2:0]  pending_channel;
  logic [3:0]  pending_reference;
  logic [31:4] pending_offset;
  logic        pending_new_picture;
  logic        pending_released;
  logic        pending_settled;
  logic        take;
  logic [5:0]  current_left;
  logic [5:0]  older_left;
  logic        strip_progressive;

  assign window_ready = !pending_valid;
  assign window_waiting = pending_valid;
  assign take = pending_settled && state == StateIdle && older_left == 6'd0
             && (current_left == 6'd0 || !strip_progressive);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_released <= 1'b0;
      pending_settled <= 1'b0;
    end else begin
      if (window_start) begin
        pending_valid <= 1'b1;
      end else if (take) begin
        pending_valid <= 1'b0;
      end
      if (window_start) begin
        pending_released <= 1'b0;
      end else if (window_release) begin
        pending_released <= 1'b1;
      end
      pending_settled <= pending_valid && !window_start && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      pending_x <= window_x;
      pending_y <= window_y;
      pending_channel <= window_channel;
      pending_reference <= window_reference;
      pending_offset <= window_offset;
      pending_new_picture <= window_new_picture;
    end
  end

  // window held
  logic       held_valid;
  logic [5:0] held_x;
  logic [5:0] held_y;
  logic [2:0] held_channel;
  logic [3:0] held_reference;

  // move decision
  // It is registered from the waiting request and the window held, so a
  // request starts no earlier than its second cycle in the slot.
  logic signed [6:0] delta_x;
  logic signed [6:0] delta_y;
  logic              same_picture;
  logic              move_same;
  logic              move_right;
  logic              move_left;
  logic              move_down;
  logic              move_up;
  logic              step_right;
  logic              step_left;
  logic              step_down;
  logic              step_up;
  logic signed [7:1] full_column_low;
  logic signed [7:1] full_column_high;
  logic signed [8:2] full_row_low;
  logic signed [8:0] full_row_high;
  logic signed [7:1] held_column_low;
  logic signed [7:1] held_column_high;
  logic signed [8:2] held_row_low;
  logic signed [8:0] held_row_high;

  assign delta_x = signed'({1'b0, pending_x}) - signed'({1'b0, held_x});
  assign delta_y = signed'({1'b0, pending_y}) - signed'({1'b0, held_y});
  assign same_picture = held_valid && !pending_new_picture
                     && pending_channel == held_channel && pending_reference == held_reference;
  assign step_right = same_picture && delta_x == 7'sd1 && delta_y == 7'sd0;
  assign step_left = same_picture && delta_x == -7'sd1 && delta_y == 7'sd0;
  assign step_down = same_picture && delta_y == 7'sd1 && delta_x == 7'sd0;
  assign step_up = same_picture && delta_y == -7'sd1 && delta_x == 7'sd0;

  always_ff @(posedge clk) begin
    move_same <= same_picture && delta_x == 7'sd0 && delta_y == 7'sd0;
    move_right <= step_right;
    move_left <= step_left;
    move_down <= step_down;
    move_up <= step_up;
  end

  // window bounds without their fixed low bits: columns 2x-7 to 2x+8, rows
  // 4y-14 to 4y+17
  assign full_column_low = signed'({1'b0, pending_x}) - 7'sd4;
  assign full_column_high = signed'({1'b0, pending_x}) + 7'sd4;
  assign full_row_low = signed'({1'b0, pending_y}) - 7'sd4;
  assign full_row_high = signed'({1'b0, pending_y, 2'b0}) + 9'sd17;
  assign held_column_low = signed'({1'b0, held_x}) - 7'sd4;
  assign held_column_high = signed'({1'b0, held_x}) + 7'sd4;
  assign held_row_low = signed'({1'b0, held_y}) - 7'sd4;
  assign held_row_high = signed'({1'b0, held_y, 2'b0}) + 9'sd17;

  // strip to load
  logic signed [7:1] start_column;
  logic signed [8:2] start_row_high;
  logic signed [8:0] start_row;
  logic              start_wide;
  logic [5:0]        start_units;
  logic [8:0]        last_row_next;
  logic [7:0]        clamped_row;

  always_comb begin
    start_column = full_column_low;
    start_row_high = full_row_low;
    start_wide = 1'b1;
    start_units = 6'd32;
    if (move_right) begin
      start_column = full_column_high - 7'sd1;
      start_wide = 1'b0;
    end else if (move_left) begin
      start_wide = 1'b0;
    end else if (move_down) begin
      start_row_high = full_row_low + 7'sd7;
      start_units = 6'd4;
    end else if (move_up) begin
      start_units = 6'd4;
    end
  end

  assign start_row = {start_row_high, 2'b10};
  assign last_row_next = {1'b0, picture_height, 2'b0} - 9'd1;

  always_comb begin
    if (start_row < 9'sd0) begin
      clamped_row = '0;
    end else if (start_row > signed'(last_row_next)) begin
      clamped_row = last_row_next[7:0];
    end else begin
      clamped_row = start_row[7:0];
    end
  end

  // strip registers
  // Strip columns are always odd and strip rows two above a multiple of
  // four, so those bits are not stored. Likewise the last column and row.
  logic signed [7:1] strip_column_high;
  logic signed [8:2] strip_row_high;
  logic signed [7:0] strip_column;
  logic signed [8:0] strip_row;
  logic              strip_wide;
  logic              strip_short;
  logic              strip_right;
  logic              strip_left;
  logic              strip_down;
  logic              strip_up;
  logic [5:0]        strip_units;
  logic [5:0]        width_less;
  logic [5:0]        height_less;
  logic [7:0]        last_column;
  logic [8:0]        last_row;
  logic [15:4]       stride;
  logic [31:4]       luma_slot;
  logic [31:4]       chroma_slot;
  logic [14:0]       luma_slot_low;
  logic [14:0]       chroma_slot_low;
  logic [1:0]        slot_carry;
  logic              beyond_bottom;
  logic              start_move;

  assign start_move = take && !move_same;
  assign strip_column = {strip_column_high, 1'b1};
  assign strip_row = {strip_row_high, 2'b10};
  assign strip_units = strip_short ? 6'd4 : 6'd32;
  assign last_column = {1'b0, width_less, 1'b1};
  assign last_row = {1'b0, height_less, 2'b11};

  // The slot bases are added in two halves, the high one in the cycle after
  // the start, while the request is still in the pending registers.
  assign luma_slot_low = {1'b0, luma_base[pending_channel][17:4]} + {1'b0, pending_offset[17:4]};
  assign chroma_slot_low = {1'b0, chroma_base[pending_channel][17:4]} + {1'b0, pending_offset[17:4]};

  always_ff @(posedge clk) begin
    if (state == StateBase) begin
      luma_slot[31:18] <= luma_base[pending_channel][31:18] + pending_offset[31:18] + 14'(slot_carry[0]);
      chroma_slot[31:18] <= chroma_base[pending_channel][31:18] + pending_offset[31:18] + 14'(slot_carry[1]);
    end
  end

  // PICTURE_SIZE holds while any read is outstanding, so a strip still
  // arriving shares the picture bounds of the one being issued.
  always_ff @(posedge clk) begin
    if (start_move) begin
      strip_column_high <= start_column;
      strip_wide <= start_wide;
      strip_progressive <= start_units == 6'd32 && start_wide;
      strip_short <= start_units == 6'd4;
      strip_right <= move_right;
      strip_left <= move_left;
      strip_down <= move_down;
      strip_up <= move_up;
      strip_row_high <= start_row_high;
      width_less <= picture_width - 6'd1;
      height_less <= picture_height - 6'd1;
      stride <= pair_stride[pending_channel];
      luma_slot[17:4] <= luma_slot_low[13:0];
      chroma_slot[17:4] <= chroma_slot_low[13:0];
      slot_carry <= {chroma_slot_low[14], luma_slot_low[14]};
      beyond_bottom <= start_row > signed'(last_row_next);
    end
  end

  // first row offset
  logic        multiply_busy;
  logic [20:0] first_offset;

  fetch_multiply #(
    .MULTIPLICAND_WIDTH (12),
    .MULTIPLIER_WIDTH   (8),
    .PRODUCT_WIDTH      (21)
  ) u_first_offset (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start_move),
    .multiplicand (pair_stride[pending_channel]),
    .multiplier   (clamped_row),
    .busy         (multiply_busy),
    .product      (first_offset)
  );

  // segment bounds
  // Each row unit is issued as: luma pair 2r, first half of chroma row r,
  // luma pair 2r+1, second half of chroma row r. Splitting the chroma row
  // keeps the chroma writes, two a beat, from falling behind the beats.
  logic signed [7:0] half_start;
  logic signed [7:0] half_end;
  logic signed [7:0] full_end;
  logic signed [7:0] segment_half_start;
  logic signed [7:0] segment_half_end;
  logic signed [7:0] segment_full_end;
  logic signed [7:0] picture_half_end;
  logic signed [7:0] picture_full_end;
  logic signed [7:0] picture_half_next;
  logic signed [7:0] picture_full_next;
  logic              half_whole;
  logic              full_whole;

  assign half_start = strip_column + (strip_wide ? 8'sd8 : 8'sd1);
  assign half_end = half_start - 8'sd1;
  assign full_end = strip_column + (strip_wide ? 8'sd15 : 8'sd1);

  always_ff @(posedge clk) begin
    if (state == StateStart) begin
      segment_half_start <= half_start;
      segment_half_end <= half_end;
      segment_full_end <= full_end;
      picture_half_end <= (half_end > signed'(last_column)) ? signed'(last_column) : half_end;
      picture_full_end <= (full_end > signed'(last_column)) ? signed'(last_column) : full_end;
      picture_half_next <= (half_end > signed'(last_column)) ? signed'(last_column) + 8'sd1 : half_start;
      picture_full_next <= (full_end > signed'(last_column)) ? signed'(last_column) + 8'sd1 : full_end + 8'sd1;
      half_whole <= half_end <= signed'(last_column);
      full_whole <= full_end <= signed'(last_column);
    end
  end

  // issue walk
  // Reads of a strip go out once the sequencer has released the window,
  // at any time after the request. A later release also covers this strip,
  // because the block it waits for is older.
  logic [1:0]        issue_phase;
  logic signed [7:0] issue_column;
  logic signed [8:0] issue_row;
  logic [5:0]        issue_units;
  logic              strip_released;
  logic [31:4]       luma_row;
  logic [31:4]       chroma_row;
  logic [8:0]        luma_boundary;
  logic [8:0]        chroma_boundary;

  // first row addresses
  // They are added in two halves, the low one in the last cycle of the
  // multiply and the high one after it. A carry-save adder takes in the
  // extra luma row of a strip that starts below the picture.
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [55:0] luma_terms;
  logic [14:0] luma_low;
  logic [14:0] chroma_low;
  logic        luma_carry;
  logic        chroma_carry;

  assign luma_terms = compress(luma_slot, 28'({first_offset[19:0], 1'b0}), beyond_bottom ? 28'(stride) : 28'd0);
  assign luma_low = {1'b0, luma_terms[13:0]} + {1'b0, luma_terms[41:28]};
  assign chroma_low = {1'b0, chroma_slot[17:4]} + {1'b0, first_offset[13:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_released <= 1'b0;
    end else if (take) begin
      strip_released <= pending_released || window_release;
    end else if (window_release) begin
      strip_released <= 1'b1;
    end
  end

  logic signed [7:0] segment_end;
  logic signed [7:0] picture_end;
  logic signed [7:0] picture_next;
  logic              picture_whole;
  logic [8:0]        boundary;
  logic [31:4]       row_address;
  logic              outside_left;
  logic              outside_right;
  logic [6:0]        clamped_column;
  logic              cut;
  logic signed [7:0] run_end;
  logic signed [7:0] issue_next;
  logic              segment_done;
  logic              walk_valid;
  logic              walk_fire;
  logic              issue_fire;
  logic              issue_last;
  logic              row_inside;
  logic              row_before_last;
  logic [12:0]       luma_step;
  logic [12:0]       chroma_step;
  logic              luma_settle;
  logic              chroma_settle;

  assign segment_end = (issue_phase == 2'd1) ? segment_half_end : segment_full_end;
  assign picture_end = (issue_phase == 2'd1) ? picture_half_end : picture_full_end;
  assign picture_next = (issue_phase == 2'd1) ? picture_half_next : picture_full_next;
  assign picture_whole = (issue_phase == 2'd1) ? half_whole : full_whole;
  assign boundary = issue_phase[0] ? chroma_boundary : luma_boundary;
  assign row_address = issue_phase[0] ? chroma_row : luma_row;
  assign outside_left = issue_column < 8'sd0;
  assign outside_right = issue_column > signed'(last_column);
  assign clamped_column = outside_left ? 7'd0 : (outside_right ? last_column[6:0] : issue_column[6:0]);

  // A burst of the run stops short of a 4 KB boundary, and the rest of the
  // run follows as a second burst. A run ends the segment unless it is cut
  // there or the segment reaches past the picture, whose columns beyond the
  // edge go out one beat each.
  assign cut = {1'b0, issue_column} < boundary && boundary <= {1'b0, picture_end};
  assign run_end = cut ? signed'(boundary[7:0] - 8'd1) : picture_end;
  assign issue_next = (outside_left || outside_right) ? issue_column + 8'sd1
                    : (cut ? signed'(boundary[7:0]) : picture_next);
  assign segment_done = (outside_left || outside_right) ? issue_column >= segment_end : !cut && picture_whole;

  // The walk fills an output register, which keeps the address add off the
  // read channel's path.
  assign walk_valid = state == StateRun && strip_released;
  assign walk_fire = walk_valid && (!issue_valid || issue_ready);
  assign issue_fire = issue_valid && issue_ready;
  assign issue_last = walk_fire && segment_done && issue_phase == 2'd3 && issue_units == 6'd1;
  assign row_inside = issue_row >= 9'sd0 && issue_row <= signed'(last_row);
  assign row_before_last = issue_row >= 9'sd0 && issue_row < signed'(last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (walk_fire) begin
      issue_valid <= 1'b1;
    end else if (issue_fire) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_fire) begin
      issue_address <= row_address + 28'(clamped_column);
      issue_length <= (outside_left || outside_right) ? 4'd0 : 4'(run_end - issue_column);
    end
  end

  // A row address adds the stride to its low twelve bits first and carries
  // into the rest in the next cycle. The other plane's phase lies between,
  // so the carry is in before the address is used again.
  assign luma_step = {1'b0, luma_row[15:4]} + {1'b0, stride};
  assign chroma_step = {1'b0, chroma_row[15:4]} + {1'b0, stride};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_settle <= 1'b0;
      chroma_settle <= 1'b0;
    end else begin
      luma_settle <= walk_fire && segment_done
                  && ((issue_phase == 2'd0 && row_inside) || (issue_phase == 2'd2 && row_before_last));
      chroma_settle <= walk_fire && segment_done && issue_phase == 2'd3 && row_before_last;
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateMultiply) begin
      issue_phase <= 2'd0;
      issue_column <= strip_column;
      issue_row <= strip_row;
      issue_units <= strip_units;
      luma_row[17:4] <= luma_low[13:0];
      chroma_row[17:4] <= chroma_low[13:0];
      luma_carry <= luma_low[14];
      chroma_carry <= chroma_low[14];
      luma_boundary <= 9'd256 - {1'b0, luma_low[7:0]};
      chroma_boundary <= 9'd256 - {1'b0, chroma_low[7:0]};
    end else if (state == StateStart) begin
      luma_row[31:18] <= luma_terms[27:14] + luma_terms[55:42] + 14'(luma_carry);
      chroma_row[31:18] <= chroma_slot[31:18] + 14'(first_offset[20:14]) + 14'(chroma_carry);
    end else begin
      if (luma_settle) begin
        luma_row[31:16] <= luma_row[31:16] + 16'(luma_carry);
      end
      if (chroma_settle) begin
        chroma_row[31:16] <= chroma_row[31:16] + 16'(chroma_carry);
      end
      if (walk_fire) begin
        issue_column <= issue_next;
        if (segment_done) begin
          issue_phase <= issue_phase + 2'd1;
          issue_column <= (issue_phase == 2'd2) ? segment_half_start : strip_column;
          // row addresses move on as soon as the phase using them is over
          if ((issue_phase == 2'd0 && row_inside) || (issue_phase == 2'd2 && row_before_last)) begin
            luma_row[15:4] <= luma_step[11:0];
            luma_carry <= luma_step[12];
            luma_boundary <= 9'd256 - {1'b0, luma_step[7:0]};
          end
          if (issue_phase == 2'd3) begin
            issue_row <= issue_row + 9'sd1;
            issue_units <= issue_units - 6'd1;
            if (row_before_last) begin
              chroma_row[15:4] <= chroma_step[11:0];
              chroma_carry <= chroma_step[12];
              chroma_boundary <= 9'd256 - {1'b0, chroma_step[7:0]};
            end
          end
        end
      end
    end
  end

  // a window still to be read keeps fetch busy, even with nothing in flight
  assign refill_active = pending_valid || state != StateIdle || issue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
    end else begin
      case (state)
        StateIdle: begin
          if (start_move) begin
            state <= StateBase;
          end
        end
        StateBase: begin
          state <= StateMultiply;
        end
        StateMultiply: begin
          if (!multiply_busy) begin
            state <= StateStart;
          end
        end
        StateStart: begin
          state <= StateRun;
        end
        default: begin
          if (issue_last) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  // receive walk, one beat at a time in issue order
  // It keeps its own copy of the strip, because the next strip can be
  // issued while this one's beats still arrive.
  logic              receive_waiting;
  logic              receive_load;
  logic              receive_last;
  logic [5:0]        receive_left;
  logic [1:0]        receive_phase;
  logic signed [7:0] receive_column;
  logic signed [8:0] receive_row;
  logic signed [7:0] receive_end;
  logic signed [7:0] receive_start;
  logic signed [7:0] receive_half_start;
  logic signed [7:0] receive_half_end;
  logic signed [7:0] receive_full_end;

  assign receive_end = (receive_phase == 2'd1) ? receive_half_end : receive_full_end;
  assign receive_last = beat_unit_end && beat_take && receive_left == 6'd1;
  assign receive_load = receive_waiting && (receive_left == 6'd0 || receive_last);
  assign beat_chroma = receive_phase[0];
  assign beat_column = receive_column[3:0];
  assign beat_row = receive_row[4:0];
  assign beat_odd = receive_phase == 2'd2;
  assign beat_left = receive_column < 8'sd0;
  assign beat_right = receive_column > signed'(last_column);
  assign beat_top = receive_row < 9'sd0;
  assign beat_bottom = receive_row > signed'(last_row);
  assign beat_first = receive_column[0];
  assign beat_unit_end = receive_phase == 2'd3 && receive_column == receive_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_waiting <= 1'b0;
      receive_left <= '0;
    end else begin
      if (start_move) begin
        receive_waiting <= 1'b1;
      end else if (receive_load) begin
        receive_waiting <= 1'b0;
      end
      if (receive_load) begin
        receive_left <= strip_units;
      end else if (beat_take && beat_unit_end) begin
        receive_left <= receive_left - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (receive_load) begin
      receive_phase <= 2'd0;
      receive_column <= strip_column;
      receive_row <= strip_row;
      receive_start <= strip_column;
      receive_half_start <= half_start;
      receive_half_end <= half_end;
      receive_full_end <= full_end;
    end else if (beat_take) begin
      receive_column <= receive_column + 8'sd1;
      if (receive_column == receive_end) begin
        receive_phase <= receive_phase + 2'd1;
        receive_column <= (receive_phase == 2'd2) ? receive_half_start : receive_start;
        if (receive_phase == 2'd3) begin
          receive_row <= receive_row + 9'sd1;
        end
      end
    end
  end

  // completion
  // Units complete in issue order, so those of the older strip come first.
  logic older_unit;
  logic current_unit;
  logic current_open;

  assign older_unit = unit_done && older_left != 6'd0;
  assign current_unit = unit_done && older_left == 6'd0;
  assign current_open = current_left != {5'd0, current_unit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      current_left <= '0;
      older_left <= '0;
    end else begin
      if (take) begin
        held_valid <= 1'b1;
      end
      if (start_move) begin
        older_left <= current_left - 6'(current_unit);
        current_left <= start_units;
      end else begin
        if (older_unit) begin
          older_left <= older_left - 6'd1;
        end
        if (current_unit) begin
          current_left <= current_left - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_x <= pending_x;
      held_y <= pending_y;
      held_channel <= pending_channel;
      held_reference <= pending_reference;
    end
  end

  // residency
  // A strip counts only when complete. A whole reload is the exception: it
  // becomes resident row unit by row unit from the top. The low column is
  // always odd, the high column even and the low row two above a multiple
  // of four, so only the other bits are stored.
  logic signed [7:1] move_column_low;
  logic signed [7:1] move_column_high;
  logic signed [8:2] move_row_low;
  logic signed [8:0] move_row_high;
  logic signed [7:1] both_column_low;
  logic signed [7:1] both_column_high;
  logic signed [8:2] both_row_low;
  logic signed [8:0] both_row_high;
  logic signed [7:1] base_column_low;
  logic signed [7:1] base_column_high;
  logic signed [8:2] base_row_low;
  logic signed [8:0] base_row_high;
  logic signed [7:1] resident_column_low_high;
  logic signed [7:1] resident_column_high_high;
  logic signed [8:2] resident_row_low_high;
  logic signed [8:0] older_row_high;
  logic              older_open;

  // new window less its strip, registered with the move decision
  always_ff @(posedge clk) begin
    move_column_low <= full_column_low;
    move_column_high <= full_column_high;
    move_row_low <= full_row_low;
    move_row_high <= full_row_high;
    if (step_right) begin
      move_column_high <= full_column_high - 7'sd1;
    end else if (step_left) begin
      move_column_low <= full_column_low + 7'sd1;
    end else if (step_down) begin
      move_row_high <= full_row_high - 9'sd4;
    end else if (step_up) begin
      move_row_low <= full_row_low + 7'sd1;
    end else begin
      move_row_high <= {full_row_low, 2'b01};
    end
  end

  // The strip still arriving is cut from the new window as well. It lies
  // on the edge of the new window or outside it, so one bound covers it.
  assign older_open = current_open && (move_right || move_left || move_down || move_up);
  assign older_row_high = {strip_row_high, 2'b01};

  always_comb begin
    both_column_low = move_column_low;
    both_column_high = move_column_high;
    both_row_low = move_row_low;
    both_row_high = move_row_high;
    if (older_open && strip_right && strip_column_high < move_column_high) begin
      both_column_high = strip_column_high;
    end
    if (older_open && strip_left && strip_column_high + 7'sd1 > move_column_low) begin
      both_column_low = strip_column_high + 7'sd1;
    end
    if (older_open && strip_down && older_row_high < move_row_high) begin
      both_row_high = older_row_high;
    end
    if (older_open && strip_up && strip_row_high + 7'sd1 > move_row_low) begin
      both_row_low = strip_row_high + 7'sd1;
    end
  end

  assign resident_column_low = {resident_column_low_high, 1'b1};
  assign resident_column_high = {resident_column_high_high, 1'b0};
  assign resident_row_low = {resident_row_low_high, 2'b10};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resident_column_low_high <= '0;
      resident_column_high_high <= '0;
      resident_row_low_high <= '0;
      resident_row_high <= '1;
    end else if (start_move) begin
      resident_column_low_high <= both_column_low;
      resident_column_high_high <= both_column_high;
      resident_row_low_high <= both_row_low;
      resident_row_high <= both_row_high;
    end else if (older_unit && older_left == 6'd1) begin
      resident_column_low_high <= base_column_low;
      resident_column_high_high <= base_column_high;
      resident_row_low_high <= base_row_low;
      resident_row_high <= base_row_high;
    end else if (current_unit && current_left == 6'd1) begin
      resident_column_low_high <= held_column_low;
      resident_column_high_high <= held_column_high;
      resident_row_low_high <= held_row_low;
      resident_row_high <= held_row_high;
    end else if (current_unit && strip_progressive) begin
      resident_row_high <= resident_row_high + 9'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_move) begin
      base_column_low <= move_column_low;
      base_column_high <= move_column_high;
      base_row_low <= move_row_low;
      base_row_high <= move_row_high;
    end
  end

endmodule
