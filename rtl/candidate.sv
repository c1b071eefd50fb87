module candidate (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             start_bounds,
  input  logic [7:0]       adjoining_inter,
  input  logic [7:0][14:0] adjoining_x,
  input  logic [7:0][14:0] adjoining_y,

  output logic             done,
  output logic             adjoining_empty,
  output logic [9:0]       keep,
  output logic [9:0][8:0]  entry_x,
  output logic [9:0][8:0]  entry_y,

  output logic             bounds_done,
  output logic             bounds_low_valid,
  output logic [8:0]       bounds_low_x,
  output logic [8:0]       bounds_low_y,
  output logic             bounds_high_valid,
  output logic [8:0]       bounds_high_x,
  output logic [8:0]       bounds_high_y
);

  localparam logic signed [14:0] Limit = 15'sd192;

  function automatic logic [8:0] clamp(input logic [14:0] value);
    if ($signed(value) > Limit)
      return 9'sd192;
    else if ($signed(value) < -Limit)
      return -9'sd192;
    else
      return value[8:0];
  endfunction

  logic [3:0]      step;
  logic [3:0]      bounds_step;
  logic [7:0]      filled;
  logic [2:0]      target;
  logic [7:0][8:0] list_x;
  logic [7:0][8:0] list_y;
  logic [27:0]     before_x;
  logic [27:0]     before_y;
  logic [8:0]      median_x;
  logic [8:0]      median_y;

  // stage valids
  // A bounds run shares the pipeline and only loads the bound registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      bounds_step <= 4'd0;
    end else begin
      step <= {step[2:0], start || start_bounds};
      bounds_step <= {bounds_step[2:0], start_bounds};
    end
  end

  assign done = step[3] && !bounds_step[3];
  assign bounds_done = bounds_step[2];

  // clamp and pack the inter vectors
  logic [7:0][3:0] position;
  logic [3:0]      total;
  logic [7:0][8:0] clamped_x;
  logic [7:0][8:0] clamped_y;
  logic [7:0][8:0] packed_x;
  logic [7:0][8:0] packed_y;

  always_comb begin
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      position[i] = total;
      total = total + 4'(adjoining_inter[i]);
      clamped_x[i] = clamp(adjoining_x[i]);
      clamped_y[i] = clamp(adjoining_y[i]);
    end
    packed_x = '0;
    packed_y = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int i = slot; i < 8; i++) begin
        if (adjoining_inter[i] && position[i] == 4'(slot)) begin
          packed_x[slot] = packed_x[slot] | clamped_x[i];
          packed_y[slot] = packed_y[slot] | clamped_y[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || start_bounds) begin
      list_x <= packed_x;
      list_y <= packed_y;
      for (int i = 0; i < 8; i++)
        filled[i] <= 4'(i) < total;
      target <= 3'((total - 4'd1) >> 1);
    end
  end

  assign adjoining_empty = !filled[0];

  // pairwise order, ties broken by list position
  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  always_ff @(posedge clk) begin
    if (step[0]) begin
      for (int i = 1; i < 8; i++) begin
        for (int j = 0; j < i; j++) begin
          before_x[pair(i, j)] <= $signed(list_x[j]) <= $signed(list_x[i]);
          before_y[pair(i, j)] <= $signed(list_y[j]) <= $signed(list_y[i]);
        end
      end
    end
  end

  // lower median by rank, and the ranks either side of it
  logic [7:0][3:0] rank_x;
  logic [7:0][3:0] rank_y;
  logic [8:0]      select_x;
  logic [8:0]      select_y;
  logic [8:0]      select_low_x;
  logic [8:0]      select_low_y;
  logic [8:0]      select_high_x;
  logic [8:0]      select_high_y;

  always_comb begin
    select_x = '0;
    select_y = '0;
    select_low_x = '0;
    select_low_y = '0;
    select_high_x = '0;
    select_high_y = '0;
    for (int i = 0; i < 8; i++) begin
      rank_x[i] = 4'd0;
      rank_y[i] = 4'd0;
      for (int j = 0; j < 8; j++) begin
        if (j < i && filled[j]) begin
          rank_x[i] = rank_x[i] + 4'(before_x[pair(i, j)]);
          rank_y[i] = rank_y[i] + 4'(before_y[pair(i, j)]);
        end
        if (j > i && filled[j]) begin
          rank_x[i] = rank_x[i] + 4'(!before_x[pair(j, i)]);
          rank_y[i] = rank_y[i] + 4'(!before_y[pair(j, i)]);
        end
      end
      if (filled[i] && rank_x[i] == 4'(target))
        select_x = select_x | list_x[i];
      if (filled[i] && rank_y[i] == 4'(target))
        select_y = select_y | list_y[i];
      if (filled[i] && rank_x[i] + 4'd1 == 4'(target))
        select_low_x = select_low_x | list_x[i];
      if (filled[i] && rank_y[i] + 4'd1 == 4'(target))
        select_low_y = select_low_y | list_y[i];
      if (filled[i] && rank_x[i] == 4'(target) + 4'd1)
        select_high_x = select_high_x | list_x[i];
      if (filled[i] && rank_y[i] == 4'(target) + 4'd1)
        select_high_y = select_high_y | list_y[i];
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      median_x <= select_x;
      median_y <= select_y;
    end
  end

  // With two equal entries added, the lower median of the whole list is the
  // new entry held between these bounds. The one below the median exists from
  // three entries on, the one above it from two.
  always_ff @(posedge clk) begin
    if (bounds_step[1]) begin
      bounds_low_valid <= filled[2];
      bounds_low_x <= select_low_x;
      bounds_low_y <= select_low_y;
      bounds_high_valid <= filled[1];
      bounds_high_x <= select_high_x;
      bounds_high_y <= select_high_y;
    end
  end

  // list order: median, adjoining, zero
  logic [9:0] present;

  always_comb begin
    entry_x[0] = median_x;
    entry_y[0] = median_y;
    present[0] = filled[0];
    for (int i = 0; i < 8; i++) begin
      entry_x[i+1] = list_x[i];
      entry_y[i+1] = list_y[i];
      present[i+1] = filled[i];
    end
    entry_x[9] = '0;
    entry_y[9] = '0;
    present[9] = 1'b1;
  end

  // duplicate removal
  logic [9:0] unique_entry;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      unique_entry[k] = present[k];
      for (int m = 0; m < k; m++) begin
        if (present[m] && entry_x[m] == entry_x[k] && entry_y[m] == entry_y[k])
          unique_entry[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep <= '0;
    end else if (step[2]) begin
      keep <= unique_entry;
    end
  end

endmodule
