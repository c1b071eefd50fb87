module order (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            enable,
  input  logic            stop,
  input  logic [5:0]      picture_width,
  input  logic [5:0]      picture_height,
  input  logic [7:0][3:0] slot_count,

  input  logic            desc_valid,
  output logic            desc_ready,
  input  logic [31:0]     desc_data,
  output logic            cpl_valid,
  input  logic            cpl_ready,
  output logic [15:0]     cpl_data,

  output logic            mb_valid,
  input  logic            mb_ready,
  output logic [2:0]      mb_channel,
  output logic [3:0]      mb_slot,
  output logic [10:0]     mb_number,
  output logic [5:0]      mb_x,
  output logic [5:0]      mb_y,
  output logic [3:0]      mb_available,
  output logic [3:0]      mb_recovered,
  output logic            mb_adjacent,
  output logic            mb_last,

  input  logic            done_valid,
  output logic            done_ready,
  input  logic [10:0]     done_number,
  input  logic [2:0]      done_channel,
  input  logic            done_spatial,
  input  logic            done_last,

  output logic [2:0]      error_set,
  output logic            picture_open,
  output logic            concealing,
  output logic            held
);

  typedef enum logic [4:0] {
    CLEAR,
    IDLE,
    OPEN,
    DESC,
    RANGE,
    MARK,
    PASS_SETUP,
    PASS,
    DECIDE,
    CHOOSE,
    LOCATE,
    AROUND,
    NEIGHBOURS,
    OFFER,
    HANDOUT,
    WAIT_LAST,
    NONE,
    WAIT_SENT
  } state_t;

  localparam logic [1:0] LOST = 2'd1;
  localparam logic [1:0] RECOVERED_TEMPORAL = 2'd2;

  state_t                 state;
  logic                   head_valid;
  logic                   head_pop;
  logic [29:0]            head;
  logic                   intake_accept;
  logic [1:0]             pictures_closed;
  logic [1:0]             port_closes;
  logic                   port_interleave;
  logic                   port_open;
  logic [2:0]             port_channel;
  logic [3:0]             port_slot;
  logic                   port_transfer;
  logic                   port_cut;
  logic                   clear_finish;
  logic                   completion_push;
  logic                   completion_ready;
  logic [15:0]            completion;
  logic                   done_fire;
  logic                   none_fire;
  logic [2:0]             channel;
  logic [3:0]             slot;
  logic                   map_read;
  logic                   map_write;
  logic [7:0]             map_address;
  logic [15:0]            map_write_data;
  logic [15:0]            map_write_mask;
  logic [15:0]            map_read_data;
  logic [15:0]            map_captured;
  logic                   request_read;
  logic                   request_write;
  logic [7:0]             request_address;
  logic [15:0]            request_data;
  logic [15:0]            request_mask;
  logic                   request_pass;
  logic [2:0]             request_index;
  logic                   request_first;
  logic                   done_write;
  logic [10:0]            done_write_number;
  logic                   map_grant;
  logic [2:0]             tag_valid;
  logic [2:0]             tag_pass;
  logic [2:0][2:0]        tag_index;
  logic [2:0]             tag_first;
  logic [8:0]             picture_mbs_low;
  logic [8:0]             picture_mbs_high;
  logic [11:0]            picture_mbs;
  logic [7:0]             width_triple;
  logic [2:0]             group_count;
  logic                   picture_bad;
  logic [10:0]            desc_first;
  logic [11:0]            desc_end;
  logic                   desc_last;
  logic                   desc_empty;
  logic                   desc_outside;
  logic [7:0]             mark_word;
  logic [7:0]             mark_word_first;
  logic [7:0]             mark_word_last;
  logic [2:0]             mark_offset_first;
  logic [2:0]             mark_offset_last;
  logic [7:0]             mark_bytes;
  logic [10:0]            mark_end;
  logic [7:0]             clear_word;
  logic [3:0]             head_slot_count;
  logic                   head_bad;
  logic [5:0]             center;
  logic [10:0]            center_start;
  logic                   initial_scan;
  logic                   scan_start;
  logic                   scan_capture;
  logic [4:0]             row_present;
  logic [4:0][2:0]        row_offset;
  logic [4:0][7:0]        word_base;
  logic [2:0]             issue_step;
  logic [2:0]             issue_stream;
  logic                   issue_done;
  logic                   scan_finish;
  logic [2:0]             scan_valid;
  logic [2:0][2:0]        scan_count;
  logic [2:0][5:0]        scan_column;
  logic [7:0]             scan_lost;
  logic [3:0]             neighbour_lost;
  logic [3:0][2:0]        neighbour_count;
  logic [2:0]             best_count;
  logic [5:0]             best_row;
  logic [5:0]             best_column;
  logic [1:0]             decide_wait;
  logic                   use_neighbour;
  logic [10:0]            neighbour_mb;
  logic [5:0]             neighbour_x;
  logic [5:0]             neighbour_y;
  logic [8:0]             product_low;
  logic [7:0]             product_high;
  logic [3:0][10:0]       next_mb;
  logic [3:0][5:0]        next_x;
  logic [3:0][5:0]        next_y;
  logic [10:0]            chosen_mb;
  logic [10:0]            chosen_row_start;
  logic [5:0]             chosen_x;
  logic [5:0]             chosen_y;
  logic [10:0]            current_mb;
  logic [5:0]             current_x;
  logic [5:0]             current_y;
  logic                   current_valid;
  logic [10:0]            lost_remaining;
  logic [1:0]             status_side;
  logic                   status_issued;
  logic [3:0][1:0]        status;
  logic [3:0][11:0]       around_mb;
  logic [3:0]             around_present;
  logic                   adjacent;
  logic                   picture_taking;
  logic                   head_other;
  logic                   mark_done;
  logic                   closing;

  // descriptor port
  assign port_transfer = desc_valid & desc_ready;
  assign port_interleave = port_open & (desc_data[28:22] != {port_slot, port_channel});
  assign port_cut = port_transfer & (desc_data[31] | port_interleave);
  assign port_closes = {port_transfer & desc_data[31] & port_interleave, port_cut & ~(desc_data[31] & port_interleave)};
  assign clear_finish = (state == CLEAR) & map_grant & (clear_word == 8'hFF);
  assign intake_accept = enable & ~stop & ~port_cut & ((pictures_closed == 2'd0) | (clear_finish & (pictures_closed == 2'd1)));

  // The last descriptor of a picture, or one that interleaves, closes the
  // intake until the picture is concealed and the map cleared. One that
  // interleaves and is last closes two pictures, so the intake counts them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pictures_closed <= 2'd1;
      port_open <= 1'b0;
      port_channel <= '0;
      port_slot <= '0;
    end else begin
      pictures_closed <= pictures_closed + port_closes - 2'(clear_finish);
      if (port_transfer) begin
        port_open <= ~desc_data[31];
        port_channel <= desc_data[24:22];
        port_slot <= desc_data[28:25];
      end
    end
  end

  skid_buffer #(
    .WIDTH(30)
  ) u_desc_skid (
    .clk(clk),
    .rst_n(rst_n),
    .accept(intake_accept),
    .s_valid(desc_valid),
    .s_ready(desc_ready),
    .s_data({desc_data[31], desc_data[28:0]}),
    .m_valid(head_valid),
    .m_ready(head_pop),
    .m_data(head)
  );

  // completion port
  assign done_ready = concealing & (state != NONE) & (state != CLEAR) & completion_ready & ~done_write;
  assign done_fire = done_valid & done_ready;
  assign none_fire = (state == NONE) & completion_ready;
  assign completion_push = done_fire | none_fire;
  assign completion = none_fire ? {1'b1, 1'b0, channel, 11'h7FF} : {done_last, done_spatial, done_channel, done_number};

  // macroblocks handed to the sequencer whose completions have not left
  // At most seven: one in each sequencer stage and four awaiting completion.
  logic [2:0] blocks_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_held <= '0;
    end else begin
      blocks_held <= blocks_held + 3'(mb_valid & mb_ready) - 3'(done_fire);
    end
  end

  assign held = (blocks_held != 3'd0) | cpl_valid;

  skid_buffer #(
    .WIDTH(16)
  ) u_cpl_skid (
    .clk(clk),
    .rst_n(rst_n),
    .accept(1'b1),
    .s_valid(completion_push),
    .s_ready(completion_ready),
    .s_data(completion),
    .m_valid(cpl_valid),
    .m_ready(cpl_ready),
    .m_data(cpl_data)
  );

  // status map port
  sram_256x16 u_status_map (
    .clk(clk),
    .read_enable(map_read),
    .write_enable(map_write),
    .address(map_address),
    .write_data(map_write_data),
    .write_mask(map_write_mask),
    .read_data(map_read_data)
  );

  // picture size, multiplied over two cycles
  always_ff @(posedge clk) begin
    picture_mbs_low <= 9'(picture_width) * 9'(picture_height[2:0]);
    picture_mbs_high <= 9'(picture_width) * 9'(picture_height[5:3]);
    picture_mbs <= 12'(picture_mbs_low) + {picture_mbs_high, 3'd0};
    width_triple <= 8'(picture_width) + {1'b0, picture_width, 1'b0};
  end

  assign group_count = 3'((7'(picture_width) + 7'd7) >> 3);

  // open picture and descriptor in hand
  assign head_pop = state == DESC;
  assign head_slot_count = slot_count[head[24:22]];
  assign head_bad = (head_slot_count < 4'd2) | (head[28:25] >= head_slot_count);
  assign mark_end = 11'((desc_end < picture_mbs) ? desc_end : picture_mbs - 12'd1);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mark_bytes[i] = ((mark_word != mark_word_first) | (3'(i) >= mark_offset_first)) & ((mark_word != mark_word_last) | (3'(i) <= mark_offset_last));
    end
  end

  // neighbours of the chosen block: left, right, above, below
  always_ff @(posedge clk) begin
    if (state == AROUND) begin
      chosen_row_start <= chosen_mb - 11'(chosen_x);
      around_mb[0] <= 12'(chosen_mb) - 12'd1;
      around_mb[1] <= 12'(chosen_mb) + 12'd1;
      around_mb[2] <= 12'(chosen_mb) - 12'(picture_width);
      around_mb[3] <= 12'(chosen_mb) + 12'(picture_width);
    end
  end

  always_comb begin
    around_present[0] = chosen_x != 6'd0;
    around_present[1] = (chosen_x + 6'd1) < picture_width;
    around_present[2] = chosen_y != 6'd0;
    around_present[3] = (chosen_y + 6'd1) < picture_height;
  end

  assign adjacent = current_valid & (((chosen_x == current_x) & ((chosen_y == current_y + 6'd1) | (chosen_y + 6'd1 == current_y))) | ((chosen_y == current_y) & ((chosen_x == current_x + 6'd1) | (chosen_x + 6'd1 == current_x))));

  // map requests, the write of a spatial done goes first in the next cycle
  assign map_grant = ~done_write;

  always_comb begin
    request_read = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    request_mask = '1;
    request_pass = 1'b0;
    request_index = '0;
    request_first = 1'b0;
    case (state)
      CLEAR: begin
        request_write = 1'b1;
        request_address = clear_word;
      end
      MARK: begin
        request_write = 1'b1;
        request_address = mark_word;
        request_data = 16'h5555;
        for (int i = 0; i < 8; i++) begin
          request_mask[2*i +: 2] = {2{mark_bytes[i]}};
        end
      end
      // a block is marked recovered when it is handed out, so the next choice
      // counts it as available, and a spatial done later rewrites it as 3
      HANDOUT: begin
        request_write = 1'b1;
        request_address = current_mb[10:3];
        request_data = {8{RECOVERED_TEMPORAL}};
        request_mask = 16'h0003 << {current_mb[2:0], 1'b0};
      end
      PASS: begin
        request_read = ~issue_done;
        for (int s = 0; s < 5; s++) begin
          if (issue_stream == 3'(s)) begin
            request_address = word_base[s] + 8'(issue_step);
          end
        end
        request_pass = 1'b1;
        request_index = issue_stream;
        request_first = issue_step == 3'd0;
      end
      NEIGHBOURS: begin
        request_read = ~status_issued;
        request_address = around_mb[status_side][10:3];
        request_index = 3'(status_side);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_write <= 1'b0;
      map_read <= 1'b0;
      map_write <= 1'b0;
      tag_valid <= '0;
    end else begin
      done_write <= done_fire & done_spatial;
      map_read <= ~done_write & request_read;
      map_write <= done_write | request_write;
      tag_valid <= {tag_valid[1:0], ~done_write & request_read};
    end
  end

  always_ff @(posedge clk) begin
    done_write_number <= done_number;
    if (done_write) begin
      map_address <= done_write_number[10:3];
      map_write_data <= '1;
      map_write_mask <= 16'h0003 << {done_write_number[2:0], 1'b0};
    end else begin
      map_address <= request_address;
      map_write_data <= request_data;
      map_write_mask <= request_mask;
    end
    tag_pass <= {tag_pass[1:0], request_pass};
    tag_index <= {tag_index[1:0], request_index};
    tag_first <= {tag_first[1:0], request_first};
  end

  // capture register at the macro pins
  always_ff @(posedge clk) begin
    map_captured <= map_read_data;
  end

  order_scan u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .picture_width(picture_width),
    .start(scan_start),
    .row_present(row_present),
    .row_offset(row_offset),
    .capture(scan_capture),
    .target_column(current_x),
    .return_valid(tag_valid[2] & tag_pass[2]),
    .return_stream(tag_index[2]),
    .return_first(tag_first[2]),
    .return_data(map_captured),
    .finish(scan_finish),
    .best_valid(scan_valid),
    .best_count(scan_count),
    .best_column(scan_column),
    .lost_count(scan_lost),
    .neighbour_lost(neighbour_lost),
    .neighbour_count(neighbour_count)
  );

  order_rows u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .clear(closing),
    .write(scan_finish),
    .center_row(center),
    .row_valid(scan_valid),
    .row_count(scan_count),
    .row_column(scan_column),
    .best_count(best_count),
    .best_row(best_row),
    .best_column(best_column)
  );

  assign scan_start = state == PASS_SETUP;

  // pass set-up, five rows around the centre
  always_ff @(posedge clk) begin
    if (state == PASS_SETUP) begin
      for (int s = 0; s < 5; s++) begin
        logic [10:0] row_start;
        logic [7:0] row;
        row_start = 11'(center_start) + 11'(s - 2) * 11'(picture_width);
        row = 8'(center) + 8'(s) - 8'd2;
        word_base[s] <= row_start[10:3];
        row_offset[s] <= row_start[2:0];
        row_present[s] <= row < 8'(picture_height);
      end
    end
  end

  // A descriptor waiting in the intake while the unit is idle counts as an open
  // picture. A picture is then open from the cycle after its first descriptor
  // is taken, or, where that descriptor closed the picture before it, from the
  // cycle after that picture's map clear, with no cycle between in which
  // neither picture_open nor concealing is high.
  assign picture_open = picture_taking | ((state == IDLE) & head_valid);

  // a picture closes on its last descriptor or on one of another picture
  assign head_other = {head[28:25], head[24:22]} != {slot, channel};
  assign mark_done = (state == MARK) & map_grant & (mark_word == mark_word_last);
  assign closing = ((state == OPEN) & head_valid & head_other) | ((state == RANGE) & desc_last & (picture_bad | desc_empty | desc_outside)) | (mark_done & desc_last);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_word <= '0;
      picture_taking <= 1'b0;
      concealing <= 1'b0;
      error_set <= '0;
      channel <= '0;
      slot <= '0;
      picture_bad <= 1'b0;
      mb_valid <= 1'b0;
      current_valid <= 1'b0;
      initial_scan <= 1'b0;
      scan_capture <= 1'b0;
      lost_remaining <= '0;
      issue_done <= 1'b0;
      status_issued <= 1'b0;
    end else begin
      error_set <= '0;

      case (state)
        CLEAR: begin
          if (map_grant) begin
            clear_word <= clear_word + 8'd1;
            if (clear_word == 8'hFF) begin
              concealing <= 1'b0;
              state <= IDLE;
            end
          end
        end

        IDLE: begin
          if (head_valid) begin
            channel <= head[24:22];
            slot <= head[28:25];
            picture_bad <= head_bad;
            error_set[2] <= head_bad;
            picture_taking <= 1'b1;
            state <= DESC;
          end
        end

        OPEN: begin
          if (head_valid) begin
            error_set[0] <= head_other;
            state <= head_other ? PASS_SETUP : DESC;
          end
        end

        DESC: begin
          state <= RANGE;
        end

        RANGE: begin
          error_set[1] <= ~picture_bad & desc_outside;
          if (picture_bad | desc_empty | desc_outside) begin
            state <= desc_last ? PASS_SETUP : OPEN;
          end else begin
            state <= MARK;
          end
        end

        MARK: begin
          if (mark_done) begin
            state <= desc_last ? PASS_SETUP : OPEN;
          end
        end

        PASS_SETUP: begin
          state <= PASS;
        end

        PASS: begin
          if (scan_finish) begin
            if (initial_scan) begin
              lost_remaining <= lost_remaining + 11'(scan_lost);
            end
            if (initial_scan & ((center + 6'd2) < picture_height)) begin
              state <= PASS_SETUP;
            end else begin
              initial_scan <= 1'b0;
              state <= DECIDE;
            end
          end
        end

        DECIDE: begin
          if (decide_wait == 2'd2) begin
            state <= (lost_remaining == '0) ? NONE : CHOOSE;
          end
        end

        CHOOSE: begin
          state <= LOCATE;
        end

        LOCATE: begin
          state <= AROUND;
        end

        AROUND: begin
          status_issued <= 1'b0;
          state <= NEIGHBOURS;
        end

        NEIGHBOURS: begin
          if (map_grant & (status_side == 2'd3)) begin
            status_issued <= 1'b1;
          end
          if (tag_valid[2] & ~tag_pass[2] & (tag_index[2] == 3'd3)) begin
            state <= OFFER;
          end
        end

        OFFER: begin
          if (mb_valid & mb_ready) begin
            mb_valid <= 1'b0;
            current_valid <= 1'b1;
            lost_remaining <= lost_remaining - 11'd1;
            state <= HANDOUT;
          end else if (~mb_valid & ~stop) begin
            mb_valid <= 1'b1;
          end
        end

        HANDOUT: begin
          if (map_grant) begin
            scan_capture <= 1'b1;
            state <= (lost_remaining == '0) ? WAIT_LAST : PASS_SETUP;
          end
        end

        WAIT_LAST: begin
          if (done_fire & done_last) begin
            state <= WAIT_SENT;
          end
        end

        // the map is cleared once the last completion has left at cpl_ready
        WAIT_SENT: begin
          if (~cpl_valid) begin
            state <= CLEAR;
          end
        end

        default: begin
          if (none_fire) begin
            state <= WAIT_SENT;
          end
        end
      endcase

      if (closing) begin
        picture_taking <= 1'b0;
        concealing <= 1'b1;
        initial_scan <= 1'b1;
        scan_capture <= 1'b0;
        current_valid <= 1'b0;
        lost_remaining <= '0;
      end

      if (state == PASS) begin
        if (map_grant & (issue_stream == 3'd4) & (issue_step == group_count)) begin
          issue_done <= 1'b1;
        end
      end else begin
        issue_done <= 1'b0;
      end
    end
  end

  // descriptor fields
  always_ff @(posedge clk) begin
    if (state == DESC) begin
      desc_first <= head[10:0];
      desc_end <= 12'(head[10:0]) + 12'(head[21:11]) - 12'd1;
      desc_last <= head[29];
      desc_empty <= head[21:11] == '0;
      desc_outside <= 12'(head[10:0]) >= picture_mbs;
    end
    if (state == RANGE) begin
      mark_word <= desc_first[10:3];
      mark_word_first <= desc_first[10:3];
      mark_offset_first <= desc_first[2:0];
      mark_word_last <= mark_end[10:3];
      mark_offset_last <= mark_end[2:0];
    end else if ((state == MARK) & map_grant) begin
      mark_word <= mark_word + 8'd1;
    end
  end

  // centre row of the next pass
  always_ff @(posedge clk) begin
    if ((state == IDLE) & head_valid) begin
      center <= 6'd1;
      center_start <= 11'(picture_width);
    end else if ((state == PASS) & scan_finish & initial_scan) begin
      center <= center + 6'd3;
      center_start <= center_start + 11'(width_triple);
    end else if ((state == HANDOUT) & map_grant) begin
      center <= current_y;
      center_start <= chosen_row_start;
    end
  end

  // read issue
  always_ff @(posedge clk) begin
    if (state == PASS_SETUP) begin
      issue_step <= '0;
      issue_stream <= '0;
    end else if ((state == PASS) & map_grant & ~issue_done) begin
      if (issue_stream == 3'd4) begin
        issue_stream <= '0;
        issue_step <= issue_step + 3'd1;
      end else begin
        issue_stream <= issue_stream + 3'd1;
      end
    end
    if (state == AROUND) begin
      status_side <= '0;
    end else if ((state == NEIGHBOURS) & map_grant & ~status_issued & (status_side != 2'd3)) begin
      status_side <= status_side + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      decide_wait <= decide_wait + 2'd1;
    end else begin
      decide_wait <= '0;
    end
  end

  // blocks around the one handed out, in the order right, left, below, above
  always_ff @(posedge clk) begin
    if (state == HANDOUT) begin
      next_mb[0] <= current_mb + 11'd1;
      next_x[0] <= current_x + 6'd1;
      next_y[0] <= current_y;
      next_mb[1] <= current_mb - 11'd1;
      next_x[1] <= current_x - 6'd1;
      next_y[1] <= current_y;
      next_mb[2] <= current_mb + 11'(picture_width);
      next_x[2] <= current_x;
      next_y[2] <= current_y + 6'd1;
      next_mb[3] <= current_mb - 11'(picture_width);
      next_x[3] <= current_x;
      next_y[3] <= current_y - 6'd1;
    end
  end

  // choice: the block last chosen has a lost neighbour with the best count,
  // else the lowest numbered block with it
  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      use_neighbour <= 1'b0;
      for (int i = 3; i >= 0; i--) begin
        if (neighbour_lost[i] & (neighbour_count[i] == best_count)) begin
          use_neighbour <= 1'b1;
          neighbour_mb <= next_mb[i];
          neighbour_x <= next_x[i];
          neighbour_y <= next_y[i];
        end
      end
      product_low <= 9'(best_row) * 9'(picture_width[2:0]);
      product_high <= 8'(best_row) * 8'(picture_width[5:3]);
    end
    if (state == LOCATE) begin
      if (use_neighbour) begin
        chosen_mb <= neighbour_mb;
        chosen_x <= neighbour_x;
        chosen_y <= neighbour_y;
      end else begin
        chosen_mb <= 11'(product_low) + {product_high, 3'd0} + 11'(best_column);
        chosen_x <= best_column;
        chosen_y <= best_row;
      end
    end
  end

  // neighbour status
  always_ff @(posedge clk) begin
    if (tag_valid[2] & ~tag_pass[2]) begin
      status[tag_index[2][1:0]] <= 2'(map_captured >> {around_mb[tag_index[2][1:0]][2:0], 1'b0});
    end
  end

  // hand-out
  always_ff @(posedge clk) begin
    if ((state == OFFER) & ~mb_valid & ~stop) begin
      mb_channel <= channel;
      mb_slot <= slot;
      mb_number <= chosen_mb;
      mb_x <= chosen_x;
      mb_y <= chosen_y;
      mb_adjacent <= adjacent;
      mb_last <= lost_remaining == 11'd1;
      for (int i = 0; i < 4; i++) begin
        mb_available[i] <= around_present[i] & (status[i] != LOST);
        mb_recovered[i] <= around_present[i] & status[i][1];
      end
    end
    if ((state == OFFER) & mb_valid & mb_ready) begin
      current_mb <= chosen_mb;
      current_x <= chosen_x;
      current_y <= chosen_y;
    end
  end

endmodule
