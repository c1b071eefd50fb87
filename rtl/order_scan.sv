module order_scan (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [5:0]           picture_width,

  input  logic                 start,
  input  logic [4:0]           row_present,
  input  logic [4:0][2:0]      row_offset,
  input  logic                 capture,
  input  logic [5:0]           target_column,

  input  logic                 return_valid,
  input  logic [2:0]           return_stream,
  input  logic                 return_first,
  input  logic [15:0]          return_data,

  output logic                 finish,
  output logic [2:0]           best_valid,
  output logic [2:0][2:0]      best_count,
  output logic [2:0][5:0]      best_column,
  output logic [7:0]           lost_count,
  output logic [3:0]           neighbour_lost,
  output logic [3:0][2:0]      neighbour_count
);

  typedef struct packed {
    logic       valid;
    logic [2:0] count;
    logic [5:0] column;
  } candidate_t;

  function automatic candidate_t better(input candidate_t first, input candidate_t second);
    if (second.valid & (~first.valid | (second.count > first.count))) begin
      return second;
    end
    return first;
  endfunction

  logic [4:0][15:0]     window;
  logic [7:0]           word_lost;
  logic                 group_ready;
  logic [2:0]           group_index;
  logic signed [6:0]    columns_left;
  logic [4:0]           carry;
  logic [4:0][8:0]      extract;
  logic [8:0]           in_row;

  logic                 stage_valid;
  logic [2:0]           stage_group;
  logic                 stage_last;
  logic [2:0][7:0]      stage_lost;
  logic [2:0][7:0][2:0] stage_count;

  candidate_t [2:0][1:0] group_half;
  logic [4:0]           group_lost;
  logic                 merge_valid;
  logic                 merge_last;
  candidate_t [2:0][1:0] merge_half;
  logic [4:0]           merge_lost;
  candidate_t [2:0]     accumulator;

  // status words to lost bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_lost[i] = return_data[2*i+1 -: 2] == 2'b01;
    end
  end

  // two-word window a stream
  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      if (return_valid & (return_stream == 3'(s))) begin
        window[s] <= {word_lost, window[s][15:8]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ready <= 1'b0;
    end else begin
      group_ready <= return_valid & (return_stream == 3'd4) & ~return_first;
    end
  end

  // columns of the group, from the start of each row
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      extract[s] = 9'(window[s] >> row_offset[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_index <= '0;
      columns_left <= 7'(picture_width);
      for (int b = 0; b < 9; b++) begin
        in_row[b] <= 7'(picture_width) > 7'(b);
      end
    end else if (group_ready) begin
      group_index <= group_index + 3'd1;
      columns_left <= columns_left - 7'sd8;
      for (int b = 0; b < 9; b++) begin
        in_row[b] <= columns_left > 7'(b + 8);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_ready) begin
      for (int s = 0; s < 5; s++) begin
        carry[s] <= extract[s][7];
      end
    end
  end

  // available neighbours of each lost macroblock
  always_ff @(posedge clk) begin
    if (group_ready) begin
      stage_group <= group_index;
      stage_last <= columns_left <= 7'sd8;
      for (int t = 0; t < 3; t++) begin
        for (int b = 0; b < 8; b++) begin
          logic [9:0] row_and_carry;
          logic left_lost;
          logic left_available;
          logic right_available;
          logic above_available;
          logic below_available;
          // the carry stands left of column 0, so no read reaches index -1
          row_and_carry = {extract[t+1], carry[t+1]};
          left_lost = row_and_carry[b];
          left_available = ((group_index != 3'd0) | (b != 0)) & ~left_lost;
          right_available = in_row[b+1] & ~extract[t+1][b+1];
          above_available = row_present[t] & ~extract[t][b];
          below_available = row_present[t+2] & ~extract[t+2][b];
          stage_lost[t][b] <= row_present[t+1] & in_row[b] & extract[t+1][b];
          stage_count[t][b] <= 3'(left_available) + 3'(right_available) + 3'(above_available) + 3'(below_available);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      merge_valid <= 1'b0;
      finish <= 1'b0;
    end else begin
      stage_valid <= group_ready;
      merge_valid <= stage_valid;
      finish <= merge_valid & merge_last;
    end
  end

  // first macroblock with the most available neighbours, in two stages
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      candidate_t [7:0] leaf;
      for (int b = 0; b < 8; b++) begin
        leaf[b] = '{valid: stage_lost[t][b], count: stage_count[t][b], column: {stage_group, 3'(b)}};
      end
      for (int h = 0; h < 2; h++) begin
        group_half[t][h] = better(better(leaf[4*h], leaf[4*h+1]), better(leaf[4*h+2], leaf[4*h+3]));
      end
    end
    group_lost = 5'($countones(stage_lost));
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      merge_half <= group_half;
      merge_lost <= group_lost;
      merge_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      accumulator <= '0;
      lost_count <= '0;
    end else if (merge_valid) begin
      for (int t = 0; t < 3; t++) begin
        accumulator[t] <= better(accumulator[t], better(merge_half[t][0], merge_half[t][1]));
      end
      lost_count <= lost_count + 8'(merge_lost);
    end
  end

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      best_valid[t] = accumulator[t].valid;
      best_count[t] = accumulator[t].count;
      best_column[t] = accumulator[t].column;
    end
  end

  // neighbours of the block just handed out, in the order right, left, below, above
  always_ff @(posedge clk) begin
    if (start) begin
      neighbour_lost <= '0;
    end else if (stage_valid & capture) begin
      logic [5:0] right_column;
      logic [5:0] left_column;
      right_column = target_column + 6'd1;
      left_column = target_column - 6'd1;
      if (right_column[5:3] == stage_group) begin
        neighbour_lost[0] <= stage_lost[1][right_column[2:0]];
        neighbour_count[0] <= stage_count[1][right_column[2:0]];
      end
      if (left_column[5:3] == stage_group) begin
        neighbour_lost[1] <= stage_lost[1][left_column[2:0]];
        neighbour_count[1] <= stage_count[1][left_column[2:0]];
      end
      if (target_column[5:3] == stage_group) begin
        neighbour_lost[2] <= stage_lost[2][target_column[2:0]];
        neighbour_count[2] <= stage_count[2][target_column[2:0]];
        neighbour_lost[3] <= stage_lost[0][target_column[2:0]];
        neighbour_count[3] <= stage_count[0][target_column[2:0]];
      end
    end
  end

endmodule
