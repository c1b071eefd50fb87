module spatial (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [511:0] edge_samples,
  input  logic [3:0]   edge_valid,
  input  logic [511:0] chroma_edge_samples,
  input  logic [3:0]   chroma_edge_valid,
  output logic         done,
  output logic         busy,
  output logic [511:0] fill_edges,

  output logic         write_valid,
  output logic [5:0]   write_address,
  output logic [63:0]  write_data
);

  logic       active;
  logic       luma;
  logic [3:0] row;
  logic [2:0] pair;

  logic       operand_valid;
  logic       operand_luma;
  logic [3:0] operand_row;
  logic [2:0] operand_pair;
  logic [7:0] top [2];
  logic [7:0] bottom [2];
  logic [7:0] left [2];
  logic [7:0] right [2];

  logic       blend_valid;
  logic       blend_luma;
  logic [3:0] blend_row;
  logic [2:0] blend_pair;
  logic [7:0] vertical [2];
  logic [7:0] horizontal [2];
  logic [7:0] vertical_q [2];
  logic [7:0] horizontal_q [2];
  logic [7:0] sample [2];
  logic [7:0] edge_above [2];
  logic [7:0] edge_below [2];
  logic [7:0] edge_left [2];
  logic [7:0] edge_right [2];

  logic [3:0] present;

  // step through luma rows, then chroma rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      luma   <= 1'b1;
      row    <= 4'd0;
      pair   <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      luma   <= 1'b1;
      row    <= 4'd0;
      pair   <= 3'd0;
    end else if (active) begin
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
        row <= row + 4'd1;
        if (luma && row == 4'd15) begin
          luma <= 1'b0;
          row  <= 4'd0;
        end
        if (!luma && row == 4'd7) begin
          active <= 1'b0;
        end
      end
    end
  end

  // luma column pair or cb and cr
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (luma) begin
        edge_above[lane] = edge_samples[8 * {pair, lane[0]} +: 8];
        edge_below[lane] = edge_samples[128 + 8 * {pair, lane[0]} +: 8];
        edge_left[lane]  = edge_samples[256 + 8 * row +: 8];
        edge_right[lane] = edge_samples[384 + 8 * row +: 8];
      end else begin
        edge_above[lane] = chroma_edge_samples[256 * lane + 8 * pair +: 8];
        edge_below[lane] = chroma_edge_samples[256 * lane + 64 + 8 * pair +: 8];
        edge_left[lane]  = chroma_edge_samples[256 * lane + 128 + 8 * row[2:0] +: 8];
        edge_right[lane] = chroma_edge_samples[256 * lane + 192 + 8 * row[2:0] +: 8];
      end
    end
  end

  // a missing edge takes the facing one, which blends to that edge alone
  assign present = luma ? edge_valid : chroma_edge_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      top[lane]    <= present[0] ? edge_above[lane] : edge_below[lane];
      bottom[lane] <= present[1] ? edge_below[lane] : edge_above[lane];
      left[lane]   <= present[2] ? edge_left[lane] : edge_right[lane];
      right[lane]  <= present[3] ? edge_right[lane] : edge_left[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_luma  <= 1'b0;
      operand_row   <= 4'd0;
      operand_pair  <= 3'd0;
      blend_valid   <= 1'b0;
      blend_luma    <= 1'b0;
      blend_row     <= 4'd0;
      blend_pair    <= 3'd0;
    end else begin
      operand_valid <= active;
      operand_luma  <= luma;
      operand_row   <= row;
      operand_pair  <= pair;
      blend_valid   <= operand_valid;
      blend_luma    <= operand_luma;
      blend_row     <= operand_row;
      blend_pair    <= operand_pair;
    end
  end

  // distance weights
  // chroma weights are doubled onto the luma scale of 32
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [4:0] weight_vertical;
    logic [4:0] weight_horizontal;

    assign weight_vertical   = operand_luma ? {operand_row, 1'b1} : {operand_row[2:0], 2'b10};
    assign weight_horizontal = operand_luma ? {operand_pair, 1'(lane), 1'b1} : {operand_pair, 2'b10};

    spatial_blend u_vertical (
      .near   (top[lane]),
      .far    (bottom[lane]),
      .weight (weight_vertical),
      .blend  (vertical[lane])
    );

    spatial_blend u_horizontal (
      .near   (left[lane]),
      .far    (right[lane]),
      .weight (weight_horizontal),
      .blend  (horizontal[lane])
    );
  end

  always_ff @(posedge clk) begin
    vertical_q   <= vertical;
    horizontal_q <= horizontal;
  end

  // combine the two directions
  logic [3:0] blend_present;
  logic       have_vertical;
  logic       have_horizontal;

  assign blend_present   = blend_luma ? edge_valid : chroma_edge_valid;
  assign have_vertical   = blend_present[0] | blend_present[1];
  assign have_horizontal = blend_present[2] | blend_present[3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [8:0] both;
      both = 9'(vertical_q[lane]) + 9'(horizontal_q[lane]) + 9'd1;
      if (have_vertical && have_horizontal) begin
        sample[lane] = 8'(both >> 1);
      end else if (have_vertical) begin
        sample[lane] = vertical_q[lane];
      end else if (have_horizontal) begin
        sample[lane] = horizontal_q[lane];
      end else begin
        sample[lane] = 8'd128;
      end
    end
  end

  // assemble output words
  always_ff @(posedge clk) begin
    if (blend_valid) begin
      write_data <= {sample[1], sample[0], write_data[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (blend_luma) begin
      write_address <= {1'b0, blend_row, blend_pair[2]};
    end else begin
      write_address <= {2'b10, blend_row[2:0], blend_pair[2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      write_valid <= blend_valid & (blend_pair[1:0] == 2'd3);
      done        <= write_valid & (write_address == 6'd47);
    end
  end

  // outer rows and columns of the luma block
  always_ff @(posedge clk) begin
    if (blend_valid && blend_luma && blend_row == 4'd0) begin
      fill_edges[127:0] <= {sample[1], sample[0], fill_edges[127:16]};
    end
    if (blend_valid && blend_luma && blend_row == 4'd15) begin
      fill_edges[255:128] <= {sample[1], sample[0], fill_edges[255:144]};
    end
    if (blend_valid && blend_luma && blend_pair == 3'd0) begin
      fill_edges[383:256] <= {sample[0], fill_edges[383:264]};
    end
    if (blend_valid && blend_luma && blend_pair == 3'd7) begin
      fill_edges[511:384] <= {sample[1], fill_edges[511:392]};
    end
  end

  assign busy = active | operand_valid | blend_valid | write_valid | done;

endmodule
