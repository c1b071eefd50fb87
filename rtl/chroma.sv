module chroma (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  // verilator lint_off UNUSEDSIGNAL
  // only the low bits address the 64-sample window
  input  logic [14:0]      mvx,
  input  logic [14:0]      mvy,
  input  logic [5:0]       x,
  input  logic [5:0]       y,
  // verilator lint_on UNUSEDSIGNAL
  output logic             done,
  output logic             busy,

  output logic [3:0]       chroma_read_enable,
  output logic [3:0][7:0]  chroma_read_address,
  input  logic [3:0][63:0] chroma_read_data,
  input  logic             chroma_read_granted,

  output logic             write_valid,
  output logic [5:0]       write_address,
  output logic [63:0]      write_data
);

  localparam int ROWS = 9;

  logic [2:0]  fraction_x;
  logic [2:0]  fraction_y;
  logic [3:0]  sample_offset;
  logic [1:0]  column_even;
  logic [1:0]  column_odd;
  logic [5:0]  read_row;
  logic        read_active;
  logic [3:0]  rows_to_read;
  logic        arrive_pending;
  logic        arrive_now;
  logic [3:0]  arrive_count;
  logic        read_taken;

  logic [127:0] ring_cb;
  logic [127:0] ring_cr;
  logic [3:0]  ring_position [ROWS];
  logic [7:0]  row_cb [ROWS];
  logic [7:0]  row_cr [ROWS];
  logic        process_valid;
  logic        process_half;
  logic [3:0]  process_row;

  logic [10:0] horizontal [8];
  logic [10:0] horizontal_q [8];
  logic [10:0] horizontal_previous [2][8];
  logic        horizontal_valid;
  logic        horizontal_half;
  logic [3:0]  horizontal_row;
  logic [7:0]  vertical [8];

  // block origin in the window
  logic [5:0]  start_column;
  logic [5:0]  start_row;

  assign start_column = {x[2:0], 3'b000} + mvx[8:3];
  assign start_row    = {y[2:0], 3'b000} + mvy[8:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_x    <= 3'd0;
      fraction_y    <= 3'd0;
      sample_offset <= 4'd0;
      column_even   <= 2'd0;
      column_odd    <= 2'd0;
    end else if (start) begin
      fraction_x    <= mvx[2:0];
      fraction_y    <= mvy[2:0];
      sample_offset <= start_column[3:0];
      column_even   <= start_column[5:4] + {1'b0, start_column[3]};
      column_odd    <= start_column[5:4];
    end
  end

  // row reads
  // a granted read is followed by an idle cycle, because each row takes two
  // cycles to consume and the next one must not land earlier
  assign read_taken = read_active & chroma_read_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active    <= 1'b0;
      rows_to_read   <= 4'd0;
      read_row       <= 6'd0;
      arrive_pending <= 1'b0;
      arrive_now     <= 1'b0;
    end else begin
      arrive_pending <= read_taken;
      arrive_now     <= arrive_pending;
      if (start) begin
        read_active  <= 1'b1;
        rows_to_read <= 4'(ROWS);
        read_row     <= start_row;
      end else if (read_taken) begin
        read_active  <= 1'b0;
        rows_to_read <= rows_to_read - 4'd1;
        read_row     <= read_row + 6'd1;
      end else if (rows_to_read != 4'd0) begin
        read_active  <= 1'b1;
      end
    end
  end

  assign chroma_read_enable = {4{read_active}};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      chroma_read_address[bank] = {read_row, bank[0] ? column_odd : column_even};
    end
  end

  // align nine samples from the bank ring
  assign ring_cb = {chroma_read_data[1], chroma_read_data[0]};
  assign ring_cr = {chroma_read_data[3], chroma_read_data[2]};

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      ring_position[k] = 4'(k) + sample_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_now) begin
      for (int k = 0; k < ROWS; k++) begin
        row_cb[k] <= ring_cb[8 * ring_position[k] +: 8];
        row_cr[k] <= ring_cr[8 * ring_position[k] +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_count  <= 4'd0;
      process_valid <= 1'b0;
      process_half  <= 1'b0;
      process_row   <= 4'd0;
    end else begin
      if (start) begin
        arrive_count <= 4'd0;
      end else if (arrive_now) begin
        arrive_count <= arrive_count + 4'd1;
      end
      if (arrive_now) begin
        process_valid <= 1'b1;
        process_half  <= 1'b0;
        process_row   <= arrive_count;
      end else if (process_valid && !process_half) begin
        process_half  <= 1'b1;
      end else begin
        process_valid <= 1'b0;
      end
    end
  end

  // horizontal pass
  // (8-f)A + fB is summed as A plus B or A at each bit weight of f
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] column;
      logic [7:0] left;
      logic [7:0] right;
      logic [7:0] pick0;
      logic [7:0] pick1;
      logic [7:0] pick2;
      column = {1'b0, process_half, 2'(lane >> 1)};
      left   = lane[0] ? row_cr[column] : row_cb[column];
      right  = lane[0] ? row_cr[column + 4'd1] : row_cb[column + 4'd1];
      pick0 = fraction_x[0] ? right : left;
      pick1 = fraction_x[1] ? right : left;
      pick2 = fraction_x[2] ? right : left;
      horizontal[lane] = (11'(left) + 11'(pick0)) + ({2'b00, pick1, 1'b0} + {1'b0, pick2, 2'b00});
    end
  end

  always_ff @(posedge clk) begin
    if (process_valid) begin
      horizontal_q <= horizontal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
      horizontal_half  <= 1'b0;
      horizontal_row   <= 4'd0;
    end else begin
      horizontal_valid <= process_valid;
      horizontal_half  <= process_half;
      horizontal_row   <= process_row;
    end
  end

  // vertical pass
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [10:0] upper;
      logic [10:0] lower;
      logic [10:0] pick0;
      logic [10:0] pick1;
      logic [10:0] pick2;
      logic [13:0] sum;
      upper = horizontal_previous[horizontal_half][lane];
      lower = horizontal_q[lane];
      pick0 = fraction_y[0] ? lower : upper;
      pick1 = fraction_y[1] ? lower : upper;
      pick2 = fraction_y[2] ? lower : upper;
      sum   = (14'(upper) + 14'(pick0) + 14'd32) + ({2'b00, pick1, 1'b0} + {1'b0, pick2, 2'b00});
      vertical[lane] = 8'(sum >> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (horizontal_valid) begin
      horizontal_previous[horizontal_half] <= horizontal_q;
    end
  end

  // output words
  always_ff @(posedge clk) begin
    write_address <= {2'b10, 3'(horizontal_row - 4'd1), horizontal_half};
    for (int lane = 0; lane < 8; lane++) begin
      write_data[8 * lane +: 8] <= vertical[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      write_valid <= horizontal_valid & (horizontal_row != 4'd0);
      done        <= write_valid & (write_address[3:0] == 4'hF);
    end
  end

  assign busy = read_active | (rows_to_read != 4'd0) | arrive_pending | arrive_now
              | process_valid | horizontal_valid | write_valid | done;

endmodule
