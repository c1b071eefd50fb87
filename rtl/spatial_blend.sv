module spatial_blend (
  input  logic [7:0] near,
  input  logic [7:0] far,
  input  logic [4:0] weight,
  output logic [7:0] blend
);

  logic [7:0]  pick0;
  logic [7:0]  pick1;
  logic [7:0]  pick2;
  logic [7:0]  pick3;
  logic [7:0]  pick4;
  logic [8:0]  low;
  logic [9:0]  middle;
  logic [9:0]  high;
  logic [10:0] lower_sum;
  logic [9:0]  upper_sum;
  logic [12:0] total;

  // (32-w) near + w far is near plus far or near at each bit weight of w
  assign pick0 = weight[0] ? far : near;
  assign pick1 = weight[1] ? far : near;
  assign pick2 = weight[2] ? far : near;
  assign pick3 = weight[3] ? far : near;
  assign pick4 = weight[4] ? far : near;

  // adder tree with the rounding term
  assign low       = 9'(near) + 9'(pick0);
  assign middle    = 10'(pick1) + {1'b0, pick2, 1'b0};
  assign high      = 10'(pick3) + {1'b0, pick4, 1'b0};
  assign lower_sum = 11'(low) + {middle, 1'b0};
  assign upper_sum = high + 10'd2;
  assign total     = 13'(lower_sum) + {upper_sum, 3'b000};
  assign blend     = 8'(total >> 5);

endmodule
