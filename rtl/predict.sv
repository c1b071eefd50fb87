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
  output logic [511:0]      result_edges,

  output logic              commit_done,

  output logic [7:0]        luma_read_enable,
  output logic [7:0][7:0]   luma_read_address,
  input  logic [7:0][63:0]  luma_read_data,
  input  logic              luma_read_granted,

  output logic              write_valid,
  output logic [5:0]        write_address,
  output logic [63:0]       write_data,

  output logic              busy
);

  // output rows and columns of a step
  localparam int Rows = PIXELS_PER_CYCLE >= 32 ? 2 : 1;
  localparam int Columns = PIXELS_PER_CYCLE >= 16 ? 16 : 8;
  localparam int Sweeps = 16 / Columns;
  localparam int Steps = Rows == 2 ? 11 : 21;
  localparam int StepWidth = Rows == 2 ? 4 : 5;
  localparam int FirstOutputStep = Rows == 2 ? 3 : 5;
  localparam int Groups = 16 / Rows;
  localparam int GroupWidth = Rows == 2 ? 3 : 4;
  localparam int Words = Rows * Columns / 8;
  localparam int Span = Columns + 5;
  localparam int HistoryRows = 4 + Rows;
  localparam int Differences = Columns + 2 * Rows;
  localparam int Partials = (Differences + 3) / 4;

  typedef enum logic [1:0] {
    SELECT_INTEGER,
    SELECT_HORIZONTAL,
    SELECT_VERTICAL,
    SELECT_CENTRE
  } select_t;

  typedef struct packed {
    logic       commit;
    logic [3:0] index;
    logic       shift;
    logic       down;
    select_t    first_select;
    select_t    second_select;
  } pass_t;

  // the sweep is the top bit of count and place at 8 pixels a cycle
  typedef struct packed {
    pass_t                                 pass;
    logic [StepWidth + Sweeps - 2:0]       count;
  } read_tag_t;

  typedef struct packed {
    logic                                  commit;
    logic [3:0]                            index;
    logic [GroupWidth + Sweeps - 2:0]      place;
    select_t                               first_select;
    select_t                               second_select;
  } row_tag_t;

  typedef struct packed {
    logic                                  commit;
    logic [3:0]                            index;
    logic [GroupWidth + Sweeps - 2:0]      place;
  } cost_tag_t;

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

  // a quarter sample is the rounded mean of two picks, or one pick twice
  always_comb begin
    job_pass.commit = job_commit;
    job_pass.index = job_index;
    job_pass.shift = fraction_x == 2'd3;
    job_pass.down = fraction_y == 2'd3;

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
  logic [6:0]      pending_origin;
  logic [3:0][1:0] pending_columns;

  assign job_ready = !pending_valid;

  // read issue
  logic                 present;
  logic [StepWidth-1:0] step;
  logic                 sweep;
  logic                 final_sweep;
  logic                 spacing;
  logic                 waiting;
  logic                 resume;
  pass_t                issue_pass;
  logic [4:0]           issue_rotation;
  logic                 parity;
  logic [3:0][1:0]      read_columns;
  logic                 read_made;
  logic                 last_step;
  logic                 start_pass;
  logic                 start_sweep;

  assign read_made = present && luma_read_granted;
  assign last_step = step == StepWidth'(Steps - 1);
  assign final_sweep = Sweeps == 1 || sweep;
  assign start_pass = pending_valid && (read_made ? last_step && final_sweep : !present && !waiting);
  assign start_sweep = read_made && last_step && !final_sweep;

  // commit steps are spaced so that the writes of one drain before the next
  assign spacing = Words > 1 && issue_pass.commit && step >= StepWidth'(FirstOutputStep);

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
      pending_origin <= origin_y;
      pending_columns <= job_columns;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= 1'b0;
      step <= '0;
    end else if (start_pass || start_sweep) begin
      present <= 1'b1;
      step <= '0;
    end else if (read_made) begin
      if (last_step) begin
        present <= 1'b0;
      end else begin
        step <= step + 1'b1;
        if (spacing)
          present <= 1'b0;
      end
    end else if (resume) begin
      present <= 1'b1;
    end
  end

  if (Words > 1) begin : g_spacing
    logic [Words / 4:0] hold;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        hold <= '0;
      else if (read_made && !last_step && spacing)
        hold <= (Words / 4 + 1)'(Words - 1);
      else if (waiting)
        hold <= hold - 1'b1;
    end

    assign waiting = hold != '0;
    assign resume = hold == (Words / 4 + 1)'(1);
  end else begin : g_no_spacing
    assign waiting = 1'b0;
    assign resume = 1'b0;
  end

  // second sweep over the right eight columns
  if (Sweeps == 2) begin : g_sweep
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        sweep <= 1'b0;
      else if (start_pass)
        sweep <= 1'b0;
      else if (start_sweep)
        sweep <= 1'b1;
    end
  end else begin : g_one_sweep
    assign sweep = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      issue_pass <= pending_pass;
      issue_rotation <= pending_rotation;
      read_columns <= pending_columns;
    end else if (start_sweep) begin
      issue_rotation <= issue_rotation + 5'd8;
    end
  end

  // bank addresses
  if (Rows == 2) begin : g_pair_address
    logic [5:0] even_pair;
    logic [5:0] odd_pair;

    // an odd first row comes from the odd banks while the even banks address the
    // next pair, so a step always holds its two rows in picture order
    always_ff @(posedge clk) begin
      if (start_pass) begin
        parity <= pending_origin[0];
        odd_pair <= pending_origin[6:1];
        even_pair <= pending_origin[6:1] + 6'(pending_origin[0]);
      end else if (read_made) begin
        odd_pair <= odd_pair + 6'd1;
        even_pair <= even_pair + 6'd1;
      end
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign luma_read_enable[bank] = present;
      assign luma_read_address[bank] = {bank < 4 ? even_pair : odd_pair, read_columns[bank % 4]};
    end
  end else begin : g_row_address
    logic [5:0] pair;
    logic [6:0] sweep_origin;

    if (Sweeps == 2) begin : g_origin
      always_ff @(posedge clk) begin
        if (start_pass)
          sweep_origin <= pending_origin;
      end
    end else begin : g_no_origin
      assign sweep_origin = pending_origin;
    end

    always_ff @(posedge clk) begin
      if (start_pass) begin
        parity <= pending_origin[0];
        pair <= pending_origin[6:1];
      end else if (start_sweep) begin
        parity <= sweep_origin[0];
        pair <= sweep_origin[6:1];
      end else if (read_made) begin
        if (parity)
          pair <= pair + 6'd1;
        parity <= !parity;
      end
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign luma_read_enable[bank] = present && parity == 1'(bank / 4);
      assign luma_read_address[bank] = {pair, read_columns[bank % 4]};
    end
  end

  // read latency and transport
  logic            request_valid;
  read_tag_t       request_tag;
  logic [4:0]      request_rotation;
  logic            request_parity;
  logic            returned_valid;
  read_tag_t       returned_tag;
  logic [4:0]      returned_rotation;
  logic            returned_parity;
  logic            transport_valid;
  read_tag_t       transport_tag;
  logic [4:0]      transport_rotation;
  logic            transport_parity;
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
    request_tag <= '{pass: issue_pass, count: (StepWidth + Sweeps - 1)'({sweep, step})};
    request_rotation <= issue_rotation;
    request_parity <= parity;
    returned_tag <= request_tag;
    returned_rotation <= request_rotation;
    returned_parity <= request_parity;
    transport_tag <= returned_tag;
    transport_rotation <= returned_rotation;
    transport_parity <= returned_parity;
    transport_data <= luma_read_data;
  end

  // byte rotator, first row of the step from the banks of its parity
  logic            rotate_valid;
  read_tag_t       rotate_tag;
  logic [Rows-1:0][Span-1:0][7:0] rotate_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rotate_valid <= 1'b0;
    else
      rotate_valid <= transport_valid;
  end

  always_ff @(posedge clk) begin
    rotate_tag <= transport_tag;
    for (int row = 0; row < Rows; row++) begin
      logic [3:0][63:0] line;

      line = transport_data[4 * (row ^ int'(transport_parity)) +: 4];
      rotate_row[row] <= (8 * Span)'({line, line} >> {transport_rotation, 3'd0});
    end
  end

  // horizontal half samples, unrounded
  logic            filter_valid;
  read_tag_t       filter_tag;
  logic [Rows-1:0][Columns-1:0][7:0] filter_integer;
  logic            current_valid;
  read_tag_t       current_tag;
  logic [Rows-1:0][Columns-1:0][7:0] current_integer;
  logic signed [14:0] current_half [Rows][Columns];

  for (genvar row = 0; row < Rows; row++) begin : g_horizontal_row
    for (genvar column = 0; column < Columns; column++) begin : g_horizontal
      predict_six_tap #(
        .TAP_WIDTH   (8),
        .SIGNED_TAPS (1'b0),
        .SUM_WIDTH   (15),
        .ROUNDING    (0)
      ) u_filter (
        .clk  (clk),
        .taps (rotate_row[row][column +: 6]),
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

  // integer samples one column to the right serve the three-quarter positions
  always_ff @(posedge clk) begin
    filter_tag <= rotate_tag;
    current_tag <= filter_tag;
    for (int row = 0; row < Rows; row++) begin
      if (rotate_tag.pass.shift)
        filter_integer[row] <= rotate_row[row][Columns + 2:3];
      else
        filter_integer[row] <= rotate_row[row][Columns + 1:2];
    end
    current_integer <= filter_integer;
  end

  // row history
  logic [HistoryRows-1:0][Columns-1:0][7:0] history_integer;
  logic signed [14:0] history_half [HistoryRows][Columns];

  always_ff @(posedge clk) begin
    if (current_valid) begin
      for (int row = 0; row < HistoryRows - Rows; row++) begin
        history_integer[row] <= history_integer[row + Rows];
        history_half[row] <= history_half[row + Rows];
      end
      for (int row = 0; row < Rows; row++) begin
        history_integer[HistoryRows - Rows + row] <= current_integer[row];
        history_half[HistoryRows - Rows + row] <= current_half[row];
      end
    end
  end

  // rows of the filter window, oldest first
  logic [HistoryRows:0][Columns-1:0][7:0] window_integer;
  logic signed [14:0] window_half [HistoryRows + 1][Columns];

  always_comb begin
    for (int row = 0; row < HistoryRows; row++) begin
      window_integer[row] = history_integer[row];
      window_half[row] = history_half[row];
    end
    window_integer[HistoryRows] = current_integer[0];
    window_half[HistoryRows] = current_half[0];
  end

  // vertical half samples and centre samples
  logic            vertical_valid;
  row_tag_t        vertical_tag;
  logic            final_valid;
  row_tag_t        final_tag;
  logic [Rows-1:0][Columns-1:0][7:0] vertical_horizontal;
  logic [Rows-1:0][Columns-1:0][7:0] vertical_integer;
  logic [Rows-1:0][Columns-1:0][7:0] final_horizontal;
  logic [Rows-1:0][Columns-1:0][7:0] final_integer;
  logic signed [14:0] final_vertical_sum [Rows][Columns];
  logic signed [19:0] final_centre_sum [Rows][Columns];
  logic [StepWidth-1:0] current_step;
  logic                 current_sweep;
  logic                 output_step;

  assign current_step = current_tag.count[StepWidth-1:0];
  assign current_sweep = Sweeps == 2 && current_tag.count[StepWidth + Sweeps - 2];
  assign output_step = current_valid && current_step >= StepWidth'(FirstOutputStep);

  for (genvar row = 0; row < Rows; row++) begin : g_vertical_row
    for (genvar column = 0; column < Columns; column++) begin : g_vertical
      logic [5:0][7:0]  integer_taps;
      logic [5:0][14:0] half_taps;

      for (genvar tap = 0; tap < 6; tap++) begin : g_tap
        assign integer_taps[tap] = window_integer[row + tap][column];
        assign half_taps[tap] = window_half[row + tap][column];
      end

      predict_six_tap #(
        .TAP_WIDTH   (8),
        .SIGNED_TAPS (1'b0),
        .SUM_WIDTH   (15),
        .ROUNDING    (16)
      ) u_vertical (
        .clk  (clk),
        .taps (integer_taps),
        .sum  (final_vertical_sum[row][column])
      );

      predict_six_tap #(
        .TAP_WIDTH   (15),
        .SIGNED_TAPS (1'b1),
        .SUM_WIDTH   (20),
        .ROUNDING    (512)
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
    vertical_tag.place <= (GroupWidth + Sweeps - 1)'({current_sweep, GroupWidth'(current_step - StepWidth'(FirstOutputStep))});
    vertical_tag.first_select <= current_tag.pass.first_select;
    vertical_tag.second_select <= current_tag.pass.second_select;

    for (int row = 0; row < Rows; row++) begin
      for (int column = 0; column < Columns; column++) begin
        vertical_horizontal[row][column] <= clip_sample(16'(
          (window_half[2 + row + int'(current_tag.pass.down)][column] + 15'sd16) >>> 5));
        vertical_integer[row][column] <= window_integer[2 + row + int'(current_tag.pass.down)][column];
      end
    end

    final_tag <= vertical_tag;
    final_horizontal <= vertical_horizontal;
    final_integer <= vertical_integer;
  end

  // quarter sample select and average
  logic            sample_valid;
  cost_tag_t       sample_tag;
  logic [Rows-1:0][Columns-1:0][7:0] sample;
  logic [GroupWidth-1:0] sample_group;
  logic            sample_sweep;

  assign sample_group = sample_tag.place[GroupWidth-1:0];
  assign sample_sweep = Sweeps == 2 && sample_tag.place[GroupWidth + Sweeps - 2];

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
    sample_tag <= '{commit: final_tag.commit, index: final_tag.index,
                    place: final_tag.place};
    for (int row = 0; row < Rows; row++) begin
      for (int column = 0; column < Columns; column++) begin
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
  logic [Differences-1:0][7:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      difference_valid <= 1'b0;
    else
      difference_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    logic top;
    logic bottom;
    logic left;
    logic right;

    top = sample_group == '0;
    bottom = sample_group == GroupWidth'(Groups - 1);
    left = !sample_sweep;
    right = Sweeps == 1 || sample_sweep;
    difference_tag <= sample_tag;

    for (int column = 0; column < Columns; column++) begin
      logic [3:0] position;

      position = 4'(Columns * int'(sample_sweep) + column);
      if ((top && edge_valid[0]) || (bottom && edge_valid[1]))
        difference[column] <= absolute_difference(top ? sample[0][column] : sample[Rows - 1][column],
                                                  top ? edge_above[position] : edge_below[position]);
      else
        difference[column] <= 8'd0;
    end

    for (int row = 0; row < Rows; row++) begin
      logic [3:0] position;

      position = 4'(Rows * int'(sample_group) + row);
      difference[Columns + row] <= left && edge_valid[2]
          ? absolute_difference(sample[row][0], edge_left[position]) : 8'd0;
      difference[Columns + Rows + row] <= right && edge_valid[3]
          ? absolute_difference(sample[row][Columns - 1], edge_right[position]) : 8'd0;
    end
  end

  // partial sums of three or four
  logic            partial_valid;
  cost_tag_t       partial_tag;
  logic [Partials-1:0][9:0] partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= difference_valid;
  end

  always_ff @(posedge clk) begin
    partial_tag <= difference_tag;
    for (int group = 0; group < Partials; group++) begin
      logic [9:0] total;

      total = 10'd0;
      for (int i = group; i < Differences; i += Partials)
        total = total + 10'(difference[i]);
      partial[group] <= total;
    end
  end

  // cost accumulation
  logic [13:0] cost;
  logic [13:0] cost_next;
  logic        pass_first;
  logic        pass_last;

  assign pass_first = partial_tag.place == '0;
  assign pass_last = partial_tag.place == '1;

  always_comb begin
    cost_next = pass_first ? 14'd0 : cost;
    for (int group = 0; group < Partials; group++)
      cost_next = cost_next + 14'(partial[group]);
  end

  always_ff @(posedge clk) begin
    if (partial_valid)
      cost <= cost_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= partial_valid && pass_last && !partial_tag.commit;
  end

  always_ff @(posedge clk) begin
    if (partial_valid && pass_last) begin
      result_index <= partial_tag.index;
      result_cost <= cost_next;
    end
  end

  // commit writes, one word a cycle
  logic                   busy_spill;
  logic [Words-1:0][63:0] commit_words;
  logic [4:0]             commit_address;
  logic [4:0]             write_word;

  assign write_address = {1'b0, write_word};

  assign commit_words = sample;
  assign commit_address = 5'(2 * Rows * int'(sample_group) + int'(sample_sweep));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_done <= 1'b0;
    else
      commit_done <= write_valid && write_word == 5'd31;
  end

  if (Words > 1) begin : g_spill
    logic [Words / 4:0]     spill_count;
    logic [Words-2:0][63:0] spill_words;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
        spill_count <= '0;
      end else if (sample_valid && sample_tag.commit) begin
        write_valid <= 1'b1;
        spill_count <= (Words / 4 + 1)'(Words - 1);
      end else if (spill_count != '0) begin
        write_valid <= 1'b1;
        spill_count <= spill_count - 1'b1;
      end else begin
        write_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (sample_valid && sample_tag.commit) begin
        write_word <= commit_address;
        write_data <= commit_words[0];
        spill_words <= commit_words[Words-1:1];
      end else if (spill_count != '0) begin
        write_word <= write_word + 5'd1;
        write_data <= spill_words[0];
        for (int word = 0; word < Words - 2; word++)
          spill_words[word] <= spill_words[word + 1];
      end
    end

    assign busy_spill = spill_count != '0;
  end else begin : g_direct
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        write_valid <= 1'b0;
      else
        write_valid <= sample_valid && sample_tag.commit;
    end

    always_ff @(posedge clk) begin
      if (sample_valid && sample_tag.commit) begin
        write_word <= commit_address;
        write_data <= commit_words[0];
      end
    end

    assign busy_spill = 1'b0;
  end

  // outer rows and columns of each pass
  // They hold from the last row of a pass until the first output row of the
  // next, which comes at least three cycles after result_valid.
  logic [3:0][15:0][7:0] pass_sides;

  assign result_edges = pass_sides;

  // written by element index, because Yosys turns a part select written at a variable
  // offset into a select at a negative offset, which Verilator reads as zero offset
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int row = 0; row < Rows; row++) begin
        logic [3:0] position;

        position = 4'(Rows * int'(sample_group) + row);
        for (int column = 0; column < Columns; column++) begin
          if (position == 4'd0)
            pass_sides[0][Columns * int'(sample_sweep) + column] <= sample[row][column];
          if (position == 4'd15)
            pass_sides[1][Columns * int'(sample_sweep) + column] <= sample[row][column];
        end
        if (!sample_sweep)
          pass_sides[2][position] <= sample[row][0];
        if (Sweeps == 1 || sample_sweep)
          pass_sides[3][position] <= sample[row][Columns - 1];
      end
    end
  end

  assign busy = pending_valid || present || waiting
             || request_valid || returned_valid || transport_valid || rotate_valid
             || filter_valid || current_valid || vertical_valid || final_valid
             || sample_valid || difference_valid || partial_valid || result_valid
             || write_valid || busy_spill || commit_done;

endmodule
