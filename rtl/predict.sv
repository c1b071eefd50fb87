module predict #(
  parameter int PIXELS_PER_CYCLE = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              job_valid,
  output logic              job_ready,
  input  logic              job_commit,
  input  logic [3:0]        job_index,
  // only the bits below the window size of 128 are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]       job_mvx,
  input  logic [14:0]       job_mvy,
  input  logic [5:0]        job_x,
  input  logic [5:0]        job_y,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [511:0]      edge_samples,
  input  logic [3:0]        edge_valid,

  output logic              result_valid,
  output logic [3:0]        result_index,
  output logic [13:0]       result_cost,

  output logic              commit_done,
  output logic [511:0]      commit_edges,

  output logic [7:0]        luma_read_enable,
  output logic [7:0][7:0]   luma_read_address,
  input  logic [7:0][63:0]  luma_read_data,
  input  logic              luma_read_granted,

  output logic              write_valid,
  output logic [5:0]        write_address,
  output logic [63:0]       write_data,

  output logic              busy
);

  typedef enum logic [1:0] {
    SELECT_INTEGER,
    SELECT_HORIZONTAL,
    SELECT_VERTICAL,
    SELECT_CENTRE
  } select_t;

  typedef struct packed {
    logic       commit;
    logic [3:0] index;
    logic       phase;
    logic       integer_right;
    logic       integer_down;
    logic       half_right;
    logic       half_down;
    select_t    first_select;
    select_t    second_select;
  } pass_t;

  typedef struct packed {
    pass_t      pass;
    logic [3:0] step;
  } read_tag_t;

  typedef struct packed {
    logic       commit;
    logic [3:0] index;
    logic [2:0] pair;
    select_t    first_select;
    select_t    second_select;
  } row_tag_t;

  typedef struct packed {
    logic       commit;
    logic [3:0] index;
    logic [2:0] pair;
  } cost_tag_t;

  localparam int LastStep = 10;
  localparam int FirstOutputStep = 3;
  localparam int CommitSpacing = 3;

  function automatic logic [7:0] clip_sample(input logic signed [15:0] value);
    if (value < 0)
      return 8'd0;
    else if (value > 255)
      return 8'd255;
    else
      return value[7:0];
  endfunction

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    return a > b ? a - b : b - a;
  endfunction

  // job decode
  logic [6:0]  origin_x;
  logic [6:0]  origin_y;
  logic [1:0]  fraction_x;
  logic [1:0]  fraction_y;
  pass_t       job_pass;
  logic [3:0][1:0] job_columns;

  assign origin_x = {job_x[2:0], 4'd0} + job_mvx[8:2] - 7'd2;
  assign origin_y = {job_y[2:0], 4'd0} + job_mvy[8:2] - 7'd2;
  assign fraction_x = job_mvx[1:0];
  assign fraction_y = job_mvy[1:0];

  always_comb begin
    job_pass.commit = job_commit;
    job_pass.index = job_index;
    job_pass.phase = origin_y[0];
    job_pass.integer_right = fraction_x == 2'd3 && fraction_y == 2'd0;
    job_pass.integer_down = fraction_x == 2'd0 && fraction_y == 2'd3;
    job_pass.half_right = fraction_x == 2'd3;
    job_pass.half_down = fraction_y == 2'd3;

    if (fraction_x == 2'd0 && fraction_y == 2'd0) begin
      job_pass.first_select = SELECT_INTEGER;
      job_pass.second_select = SELECT_INTEGER;
    end else if (fraction_y == 2'd0) begin
      job_pass.first_select = fraction_x == 2'd2 ? SELECT_HORIZONTAL : SELECT_INTEGER;
      job_pass.second_select = SELECT_HORIZONTAL;
    end else if (fraction_x == 2'd0) begin
      job_pass.first_select = fraction_y == 2'd2 ? SELECT_VERTICAL : SELECT_INTEGER;
      job_pass.second_select = SELECT_VERTICAL;
    end else if (fraction_x == 2'd2) begin
      job_pass.first_select = fraction_y == 2'd2 ? SELECT_CENTRE : SELECT_HORIZONTAL;
      job_pass.second_select = SELECT_CENTRE;
    end else if (fraction_y == 2'd2) begin
      job_pass.first_select = SELECT_VERTICAL;
      job_pass.second_select = SELECT_CENTRE;
    end else begin
      job_pass.first_select = SELECT_HORIZONTAL;
      job_pass.second_select = SELECT_VERTICAL;
    end

    // word column of each bank group for a line starting at group origin_x[6:3]
    for (int group = 0; group < 4; group++) begin
      if (2'(group) >= origin_x[4:3])
        job_columns[group] = origin_x[6:5];
      else
        job_columns[group] = origin_x[6:5] + 2'd1;
    end
  end

  // job holding register
  logic            pending_valid;
  pass_t           pending_pass;
  logic [4:0]      pending_rotation;
  logic [5:0]      pending_pair;
  logic [3:0][1:0] pending_columns;

  assign job_ready = !pending_valid;

  // read issue
  logic            present;
  logic [1:0]      hold;
  logic [3:0]      step;
  pass_t           issue_pass;
  logic [4:0]      issue_rotation;
  logic [5:0]      read_pair;
  logic [3:0][1:0] read_columns;
  logic            read_made;
  logic            start_pass;

  assign read_made = present && luma_read_granted;
  assign start_pass = pending_valid && (read_made ? step == 4'(LastStep) : !present && hold == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      pending_valid <= 1'b1;
    end else if (start_pass) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      pending_pass <= job_pass;
      pending_rotation <= origin_x[4:0];
      pending_pair <= origin_y[6:1];
      pending_columns <= job_columns;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= 1'b0;
      hold <= 2'd0;
      step <= 4'd0;
    end else if (start_pass) begin
      present <= 1'b1;
      step <= 4'd0;
    end else if (read_made) begin
      if (step == 4'(LastStep)) begin
        present <= 1'b0;
      end else begin
        step <= step + 4'd1;
        if (issue_pass.commit && step >= 4'(FirstOutputStep)) begin
          present <= 1'b0;
          hold <= 2'(CommitSpacing);
        end
      end
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
      if (hold == 2'd1)
        present <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      issue_pass <= pending_pass;
      issue_rotation <= pending_rotation;
      read_pair <= pending_pair;
      read_columns <= pending_columns;
    end else if (read_made) begin
      read_pair <= read_pair + 6'd1;
    end
  end

  assign luma_read_enable = {8{present}};

  for (genvar bank = 0; bank < 8; bank++) begin : g_address
    assign luma_read_address[bank] = {read_pair, read_columns[bank % 4]};
  end

  // read latency and transport
  logic            request_valid;
  read_tag_t       request_tag;
  logic [4:0]      request_rotation;
  logic            returned_valid;
  read_tag_t       returned_tag;
  logic [4:0]      returned_rotation;
  logic            transport_valid;
  read_tag_t       transport_tag;
  logic [4:0]      transport_rotation;
  logic [7:0][63:0] transport_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      returned_valid <= 1'b0;
      transport_valid <= 1'b0;
    end else begin
      request_valid <= read_made;
      returned_valid <= request_valid;
      transport_valid <= returned_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_tag <= '{pass: issue_pass, step: step};
    request_rotation <= issue_rotation;
    returned_tag <= request_tag;
    returned_rotation <= request_rotation;
    transport_tag <= returned_tag;
    transport_rotation <= returned_rotation;
    transport_data <= luma_read_data;
  end

  // byte rotator
  logic            rotate_valid;
  read_tag_t       rotate_tag;
  logic [1:0][20:0][7:0] rotate_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rotate_valid <= 1'b0;
    else
      rotate_valid <= transport_valid;
  end

  always_ff @(posedge clk) begin
    rotate_tag <= transport_tag;
    for (int row = 0; row < 2; row++)
      rotate_row[row] <= 168'({transport_data[4*row +: 4], transport_data[4*row +: 4]} >> {transport_rotation, 3'd0});
  end

  // horizontal half samples, unrounded
  logic            filter_valid;
  read_tag_t       filter_tag;
  logic [1:0][16:0][7:0] filter_integer;
  logic            current_valid;
  read_tag_t       current_tag;
  logic [1:0][16:0][7:0] current_integer;
  logic signed [14:0] current_half [2][16];

  for (genvar row = 0; row < 2; row++) begin : g_horizontal_row
    for (genvar column = 0; column < 16; column++) begin : g_horizontal
      logic [5:0][8:0] taps;

      for (genvar tap = 0; tap < 6; tap++) begin : g_tap
        assign taps[tap] = {1'b0, rotate_row[row][column + tap]};
      end

      predict_six_tap #(
        .INPUT_WIDTH  (9),
        .OUTPUT_WIDTH (15),
        .ROUNDING     (0)
      ) u_filter (
        .clk  (clk),
        .taps (taps),
        .sum  (current_half[row][column])
      );
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      filter_valid <= rotate_valid;
      current_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_tag <= rotate_tag;
    current_tag <= filter_tag;
    for (int row = 0; row < 2; row++)
      filter_integer[row] <= rotate_row[row][18:2];
    current_integer <= filter_integer;
  end

  // row history, three pairs
  logic [5:0][16:0][7:0] history_integer;
  logic signed [14:0] history_half [6][16];

  always_ff @(posedge clk) begin
    if (current_valid) begin
      for (int row = 0; row < 4; row++) begin
        history_integer[row] <= history_integer[row + 2];
        history_half[row] <= history_half[row + 2];
      end
      for (int row = 0; row < 2; row++) begin
        history_integer[4 + row] <= current_integer[row];
        history_half[4 + row] <= current_half[row];
      end
    end
  end

  // seven rows aligned to the output pair
  logic [6:0][16:0][7:0] aligned_integer;
  logic signed [14:0] aligned_half [7][16];

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      if (row + int'(current_tag.pass.phase) < 6) begin
        aligned_integer[row] = history_integer[row + int'(current_tag.pass.phase)];
        aligned_half[row] = history_half[row + int'(current_tag.pass.phase)];
      end else begin
        aligned_integer[row] = current_integer[row + int'(current_tag.pass.phase) - 6];
        aligned_half[row] = current_half[row + int'(current_tag.pass.phase) - 6];
      end
    end
  end

  // vertical half samples and centre samples
  logic            vertical_valid;
  row_tag_t        vertical_tag;
  logic            final_valid;
  row_tag_t        final_tag;
  logic [1:0][15:0][7:0] vertical_horizontal;
  logic [1:0][15:0][7:0] vertical_integer;
  logic [1:0][15:0][7:0] final_horizontal;
  logic [1:0][15:0][7:0] final_integer;
  logic signed [14:0] final_vertical_sum [2][16];
  logic signed [19:0] final_centre_sum [2][16];
  logic            output_step;

  assign output_step = current_valid && current_tag.step >= 4'(FirstOutputStep);

  for (genvar row = 0; row < 2; row++) begin : g_vertical_row
    for (genvar column = 0; column < 16; column++) begin : g_vertical
      logic [5:0][8:0]  integer_taps;
      logic [5:0][14:0] half_taps;

      for (genvar tap = 0; tap < 6; tap++) begin : g_tap
        assign integer_taps[tap] = {1'b0, aligned_integer[row + tap][column + int'(current_tag.pass.half_right)]};
        assign half_taps[tap] = aligned_half[row + tap][column];
      end

      predict_six_tap #(
        .INPUT_WIDTH  (9),
        .OUTPUT_WIDTH (15),
        .ROUNDING     (16)
      ) u_vertical (
        .clk  (clk),
        .taps (integer_taps),
        .sum  (final_vertical_sum[row][column])
      );

      predict_six_tap #(
        .INPUT_WIDTH  (15),
        .OUTPUT_WIDTH (20),
        .ROUNDING     (512)
      ) u_centre (
        .clk  (clk),
        .taps (half_taps),
        .sum  (final_centre_sum[row][column])
      );
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      vertical_valid <= output_step;
      final_valid <= vertical_valid;
    end
  end

  always_ff @(posedge clk) begin
    vertical_tag.commit <= current_tag.pass.commit;
    vertical_tag.index <= current_tag.pass.index;
    vertical_tag.pair <= 3'(current_tag.step - 4'(FirstOutputStep));
    vertical_tag.first_select <= current_tag.pass.first_select;
    vertical_tag.second_select <= current_tag.pass.second_select;

    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 16; column++) begin
        vertical_horizontal[row][column] <= clip_sample(16'(
          (aligned_half[2 + row + int'(current_tag.pass.half_down)][column] + 15'sd16) >>> 5));
        vertical_integer[row][column] <= aligned_integer[2 + row + int'(current_tag.pass.integer_down)]
                                                        [column + int'(current_tag.pass.integer_right)];
      end
    end

    final_tag <= vertical_tag;
    final_horizontal <= vertical_horizontal;
    final_integer <= vertical_integer;
  end

  // quarter sample select and average
  logic            sample_valid;
  cost_tag_t       sample_tag;
  logic [1:0][15:0][7:0] sample;

  function automatic logic [7:0] pick(input select_t select, input logic [7:0] integer_sample,
                                      input logic [7:0] horizontal, input logic [7:0] vertical,
                                      input logic [7:0] centre);
    case (select)
      SELECT_INTEGER:    return integer_sample;
      SELECT_HORIZONTAL: return horizontal;
      SELECT_VERTICAL:   return vertical;
      default:           return centre;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= final_valid;
  end

  always_ff @(posedge clk) begin
    sample_tag <= '{commit: final_tag.commit, index: final_tag.index, pair: final_tag.pair};
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 16; column++) begin
        logic [7:0] vertical;
        logic [7:0] centre;
        logic [7:0] first;
        logic [7:0] second;

        vertical = clip_sample(16'(final_vertical_sum[row][column] >>> 5));
        centre = clip_sample(16'(final_centre_sum[row][column] >>> 10));
        first = pick(final_tag.first_select, final_integer[row][column],
                     final_horizontal[row][column], vertical, centre);
        second = pick(final_tag.second_select, final_integer[row][column],
                      final_horizontal[row][column], vertical, centre);
        sample[row][column] <= 8'(({1'b0, first} + {1'b0, second} + 9'd1) >> 1);
      end
    end
  end

  // boundary differences
  logic [7:0] edge_above [16];
  logic [7:0] edge_below [16];
  logic [7:0] edge_left [16];
  logic [7:0] edge_right [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      edge_above[i] = edge_samples[8*i +: 8];
      edge_below[i] = edge_samples[128 + 8*i +: 8];
      edge_left[i] = edge_samples[256 + 8*i +: 8];
      edge_right[i] = edge_samples[384 + 8*i +: 8];
    end
  end

  logic            difference_valid;
  cost_tag_t       difference_tag;
  logic [19:0][7:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      difference_valid <= 1'b0;
    else
      difference_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    logic top;
    logic bottom;

    top = sample_tag.pair == 3'd0;
    bottom = sample_tag.pair == 3'd7;
    difference_tag <= sample_tag;

    for (int column = 0; column < 16; column++) begin
      if ((top && edge_valid[0]) || (bottom && edge_valid[1]))
        difference[column] <= absolute_difference(top ? sample[0][column] : sample[1][column],
                                                  top ? edge_above[column] : edge_below[column]);
      else
        difference[column] <= 8'd0;
    end

    for (int row = 0; row < 2; row++) begin
      difference[16 + row] <= edge_valid[2]
          ? absolute_difference(sample[row][0], edge_left[{sample_tag.pair, 1'(row)}]) : 8'd0;
      difference[18 + row] <= edge_valid[3]
          ? absolute_difference(sample[row][15], edge_right[{sample_tag.pair, 1'(row)}]) : 8'd0;
    end
  end

  // partial sums
  logic            partial_valid;
  cost_tag_t       partial_tag;
  logic [4:0][9:0] partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= difference_valid;
  end

  always_ff @(posedge clk) begin
    partial_tag <= difference_tag;
    for (int group = 0; group < 5; group++) begin
      partial[group] <= 10'(difference[4*group]) + 10'(difference[4*group + 1])
                      + 10'(difference[4*group + 2]) + 10'(difference[4*group + 3]);
    end
  end

  // cost accumulation
  logic [13:0] cost;
  logic [13:0] cost_next;

  assign cost_next = (partial_tag.pair == 3'd0 ? 14'd0 : cost)
                   + 14'(partial[0]) + 14'(partial[1]) + 14'(partial[2])
                   + 14'(partial[3]) + 14'(partial[4]);

  always_ff @(posedge clk) begin
    if (partial_valid)
      cost <= cost_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= partial_valid && partial_tag.pair == 3'd7 && !partial_tag.commit;
  end

  always_ff @(posedge clk) begin
    if (partial_valid && partial_tag.pair == 3'd7) begin
      result_index <= partial_tag.index;
      result_cost <= cost_next;
    end
  end

  // commit writes, one word a cycle
  logic [1:0]       spill_count;
  logic [2:0][63:0] spill_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      spill_count <= 2'd0;
      commit_done <= 1'b0;
    end else begin
      commit_done <= write_valid && write_address == 6'd31;
      if (sample_valid && sample_tag.commit) begin
        write_valid <= 1'b1;
        spill_count <= 2'd3;
      end else if (spill_count != 2'd0) begin
        write_valid <= 1'b1;
        spill_count <= spill_count - 2'd1;
      end else begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && sample_tag.commit) begin
      write_address <= {1'b0, sample_tag.pair, 2'd0};
      write_data <= sample[0][7:0];
      spill_words <= {sample[1][15:8], sample[1][7:0], sample[0][15:8]};
    end else if (spill_count != 2'd0) begin
      write_address <= write_address + 6'd1;
      write_data <= spill_words[0];
      spill_words[1:0] <= spill_words[2:1];
    end
  end

  // outer rows and columns of the committed block
  always_ff @(posedge clk) begin
    if (sample_valid && sample_tag.commit) begin
      if (sample_tag.pair == 3'd0)
        commit_edges[127:0] <= sample[0];
      if (sample_tag.pair == 3'd7)
        commit_edges[255:128] <= sample[1];
      for (int row = 0; row < 2; row++) begin
        commit_edges[256 + 16*sample_tag.pair + 8*row +: 8] <= sample[row][0];
        commit_edges[384 + 16*sample_tag.pair + 8*row +: 8] <= sample[row][15];
      end
    end
  end

  assign busy = pending_valid || present || hold != 2'd0
             || request_valid || returned_valid || transport_valid || rotate_valid
             || filter_valid || current_valid || vertical_valid || final_valid
             || sample_valid || difference_valid || partial_valid || result_valid
             || write_valid || spill_count != 2'd0 || commit_done;

endmodule
