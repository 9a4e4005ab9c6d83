// Expand of a coarse band onto the finer grid, and the magnitude of the band difference
//
// A y_load step brings one coarse column (two stored rows and the live row) and we expand it
// vertically into a window of three columns. An x_load step expands that window horizontally
// for one fine column and subtracts the result from x_fine. Both paths take two steps, and the
// magnitude is left combinational for the caller to register.
module pme_expand (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic       y_load,
  input  logic [9:0] y_older,
  input  logic [9:0] y_newer,
  input  logic [9:0] y_live,
  input  logic       y_row_odd,
  input  logic       y_top,
  input  logic       y_bottom,
  input  logic       x_load,
  input  logic       x_odd,
  input  logic       x_left,
  input  logic       x_right,
  input  logic [9:0] x_fine,
  output logic [7:0] mag
);
  logic [9:0]  y_first_tap;
  logic [9:0]  y_second_tap;
  logic [10:0] y_outer;
  logic [9:0]  y_center;
  logic        y_odd;
  logic        y_pending;
  logic [12:0] y_value;
  logic [12:0] y_previous;
  logic [12:0] y_oldest;

  logic [12:0] x_first_tap;
  logic [12:0] x_second_tap;
  logic [13:0] x_outer;
  logic [12:0] x_center;
  logic        x_odd_held;
  logic        x_pending;
  logic [15:0] x_sum;
  logic [9:0]  x_value;
  logic [9:0]  fine_first;
  logic [9:0]  fine_second;
  logic [10:0] difference;
  logic [10:0] negated;
  logic [10:0] magnitude;

  // vertical taps: 1 6 1 for even rows, 4 4 for odd rows
  always_comb begin
    if (y_row_odd) begin
      y_first_tap = y_older;
      y_second_tap = y_bottom ? y_older : y_newer;
    end else begin
      y_first_tap = y_top ? y_newer : y_older;
      y_second_tap = y_bottom ? y_newer : y_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_pending <= 1'b0;
      x_pending <= 1'b0;
    end else if (step) begin
      y_pending <= y_load;
      x_pending <= x_load;
    end
  end

  always_ff @(posedge clk) begin
    if (step && y_load) begin
      y_outer <= 11'(y_first_tap) + 11'(y_second_tap);
      y_center <= y_row_odd ? 10'd0 : y_newer;
      y_odd <= y_row_odd;
    end
  end

  // vertical sum and the column window
  always_ff @(posedge clk) begin
    if (step && y_pending) begin
      y_value <= (y_odd ? {y_outer, 2'b00} : 13'(y_outer)) + {1'b0, y_center, 2'b00} + {2'b00, y_center, 1'b0};
      y_previous <= y_value;
      y_oldest <= y_previous;
    end
  end

  // horizontal taps: 1 6 1 for even columns, 4 4 for odd columns
  always_comb begin
    x_second_tap = x_right ? y_previous : y_value;
    if (x_odd)
      x_first_tap = y_previous;
    else
      x_first_tap = x_left ? y_previous : y_oldest;
  end

  always_ff @(posedge clk) begin
    if (step && x_load) begin
      x_outer <= 14'(x_first_tap) + 14'(x_second_tap);
      x_center <= x_odd ? 13'd0 : y_previous;
      x_odd_held <= x_odd;
      fine_first <= x_fine;
    end
  end

  assign x_sum = (x_odd_held ? {x_outer, 2'b00} : 16'(x_outer)) + {1'b0, x_center, 2'b00} + {2'b00, x_center, 1'b0} + 16'd32;

  always_ff @(posedge clk) begin
    if (step && x_pending) begin
      x_value <= x_sum[15:6];
      fine_second <= fine_first;
    end
  end

  // magnitude of the band sample, clamped to 255
  assign difference = {1'b0, fine_second} - {1'b0, x_value};
  assign negated = {1'b0, x_value} - {1'b0, fine_second};
  assign magnitude = difference[10] ? negated : difference;
  assign mag = magnitude[10:8] != 3'd0 ? 8'd255 : magnitude[7:0];
endmodule
