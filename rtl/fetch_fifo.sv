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
  logic [ADDRESS_WIDTH:0]      write_pointer;
  logic [ADDRESS_WIDTH:0]      read_pointer;
  logic [ADDRESS_WIDTH:0]      count;

  assign count = write_pointer - read_pointer;
  assign empty = write_pointer == read_pointer;
  assign full = count[ADDRESS_WIDTH];
  assign head = storage[read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer[ADDRESS_WIDTH-1:0]] <= push_data;
    end
  end

endmodule
