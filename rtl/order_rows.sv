module order_rows (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            write,
  input  logic [5:0]      center_row,
  input  logic [2:0]      row_valid,
  input  logic [2:0][2:0] row_count,
  input  logic [2:0][5:0] row_column,
  output logic [2:0]      best_count,
  output logic [5:0]      best_row,
  output logic [5:0]      best_column
);

  localparam int ROWS = 36;

  typedef struct packed {
    logic       valid;
    logic [2:0] count;
    logic [5:0] row;
    logic [5:0] column;
  } entry_t;

  function automatic entry_t better(input entry_t first, input entry_t second);
    if (second.valid & (~first.valid | (second.count > first.count))) begin
      return second;
    end
    return first;
  endfunction

  logic [ROWS-1:0]      valid;
  logic [ROWS-1:0][2:0] count;
  logic [ROWS-1:0][5:0] column;
  logic [ROWS+1:0]      center_hit;
  logic [ROWS-1:0][2:0] select;

  entry_t [8:0]         level_one;
  entry_t [2:0]         level_two;

  // row maxima, written three at a time around the centre row, which is set
  // long before the write, so its decode is registered
  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS + 2; i++) begin
      center_hit[i] <= center_row == 6'(i);
    end
  end

  always_comb begin
    select[0] = {1'b0, center_hit[0], center_hit[1]};
    for (int i = 1; i < ROWS; i++) begin
      select[i] = {center_hit[i-1], center_hit[i], center_hit[i+1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (write) begin
      for (int i = 0; i < ROWS; i++) begin
        for (int t = 0; t < 3; t++) begin
          if (select[i][t]) begin
            valid[i] <= row_valid[t];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      for (int i = 0; i < ROWS; i++) begin
        for (int t = 0; t < 3; t++) begin
          if (select[i][t]) begin
            count[i] <= row_count[t];
            column[i] <= row_column[t];
          end
        end
      end
    end
  end

  // lowest row wins a tie, the row keeps its own first column
  always_ff @(posedge clk) begin
    for (int g = 0; g < 9; g++) begin
      entry_t [3:0] leaf;
      for (int k = 0; k < 4; k++) begin
        leaf[k] = '{valid: valid[4*g+k], count: count[4*g+k], row: 6'(4*g+k), column: column[4*g+k]};
      end
      level_one[g] <= better(better(leaf[0], leaf[1]), better(leaf[2], leaf[3]));
    end
    for (int g = 0; g < 3; g++) begin
      level_two[g] <= better(better(level_one[3*g], level_one[3*g+1]), level_one[3*g+2]);
    end
    {best_count, best_row, best_column} <= 15'(better(better(level_two[0], level_two[1]), level_two[2]));
  end

endmodule
