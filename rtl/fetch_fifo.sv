module fetch_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_WIDTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   empty,
  output logic                   full
);

  localparam int Depth = 1 << ADDRESS_WIDTH;

  logic [Depth-1:0][WIDTH-1:0] storage;
  logic [ADDRESS_WIDTH-1:0]    write_pointer;
  logic [ADDRESS_WIDTH-1:0]    read_pointer;
  logic [ADDRESS_WIDTH:0]      count;
  logic [ADDRESS_WIDTH:0]      count_next;

  // the flags come from flops, because ready and issue paths start at them
  assign count_next = count + (ADDRESS_WIDTH+1)'(push) - (ADDRESS_WIDTH+1)'(pop);
  assign head = storage[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      empty <= count_next == '0;
      full <= count_next[ADDRESS_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

endmodule
