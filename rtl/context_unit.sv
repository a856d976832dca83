// Context class from a five-column window

module context_unit
  import tailorbird_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [7:0]              threshold,
  input  logic                    pixel_valid,
  input  logic [COLUMN_WIDTH-1:0] pixel_column,
  input  logic                    pixel_first_line,
  input  logic [23:0]             pixel_rgb,
  output logic                    context_valid,
  output logic [COLUMN_WIDTH-1:0] context_column,
  output logic                    context_first_line,
  output logic                    context_last,
  output logic                    context_class,
  output logic [23:0]             context_rgb
);

  localparam int DEPTH = 4;
  localparam logic [COLUMN_WIDTH-1:0] LAST_COLUMN = COLUMN_WIDTH'(COLUMNS - 1);

  // Pixel and control delay line
  logic [23:0]             rgb_delay [1:DEPTH];
  logic                    valid_delay [1:DEPTH];
  logic [COLUMN_WIDTH-1:0] column_delay [1:DEPTH];
  logic                    first_delay [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        rgb_delay[stage] <= '0;
        valid_delay[stage] <= 1'b0;
        column_delay[stage] <= '0;
        first_delay[stage] <= 1'b0;
      end
    end else begin
      rgb_delay[1] <= pixel_rgb;
      valid_delay[1] <= pixel_valid;
      column_delay[1] <= pixel_column;
      first_delay[1] <= pixel_first_line;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        rgb_delay[stage] <= rgb_delay[stage-1];
        valid_delay[stage] <= valid_delay[stage-1];
        column_delay[stage] <= column_delay[stage-1];
        first_delay[stage] <= first_delay[stage-1];
      end
    end
  end

  // Neighbour pairs beyond the threshold
  // A pair's test is symmetric, so only the newest column is tested against the two before it.
  // Delayed copies of these results then serve the centre column for both of its sides. Testing
  // the signed difference against +THRESHOLD and -THRESHOLD avoids forming its absolute value.
  logic signed [9:0] upper_limit;
  logic signed [9:0] lower_limit;
  logic signed [9:0] near_difference [3];
  logic signed [9:0] far_difference [3];
  logic [2:0]        near_edge;
  logic [2:0]        far_edge;

  assign upper_limit = signed'({2'b00, threshold});
  assign lower_limit = -upper_limit;

  always_comb begin
    for (int colour = 0; colour < 3; colour++) begin
      near_difference[colour] = signed'({2'b00, pixel_rgb[8*colour +: 8]}) - signed'({2'b00, rgb_delay[1][8*colour +: 8]});
      far_difference[colour] = signed'({2'b00, pixel_rgb[8*colour +: 8]}) - signed'({2'b00, rgb_delay[2][8*colour +: 8]});
      near_edge[colour] = (near_difference[colour] > upper_limit) || (near_difference[colour] < lower_limit);
      far_edge[colour] = (far_difference[colour] > upper_limit) || (far_difference[colour] < lower_limit);
    end
  end

  // Pair results by age
  logic [2:0] near_delay [1:3];
  logic [2:0] far_delay [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        near_delay[stage] <= '0;
        far_delay[stage] <= '0;
      end
    end else begin
      near_delay[1] <= near_edge;
      far_delay[1] <= far_edge;
      for (int stage = 2; stage <= 3; stage++) begin
        near_delay[stage] <= near_delay[stage-1];
        far_delay[stage] <= far_delay[stage-1];
      end
    end
  end

  // Drop neighbours beyond the line ends
  // The centre is column_delay[3] here. A replicated end pixel gives either a zero difference or
  // one already in the window, so leaving such neighbours out keeps the largest difference unchanged.
  logic [COLUMN_WIDTH-1:0] centre_column;
  logic                    left_far_inside;
  logic                    left_near_inside;
  logic                    right_near_inside;
  logic                    right_far_inside;

  assign centre_column = column_delay[3];
  assign left_far_inside = centre_column >= COLUMN_WIDTH'(2);
  assign left_near_inside = centre_column != '0;
  assign right_near_inside = centre_column != LAST_COLUMN;
  assign right_far_inside = centre_column < LAST_COLUMN - COLUMN_WIDTH'(1);

  // Edge decision
  // The largest difference exceeds the threshold exactly when any one does.
  logic edge_found;

  assign edge_found = (left_far_inside && (|far_delay[3]))
                   || (left_near_inside && (|near_delay[3]))
                   || (right_near_inside && (|near_delay[2]))
                   || (right_far_inside && (|far_delay[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_class <= 1'b0;
      context_last <= 1'b0;
    end else begin
      context_class <= edge_found;
      context_last <= centre_column == LAST_COLUMN;
    end
  end

  // Outputs aligned with the class
  assign context_valid = valid_delay[4];
  assign context_column = column_delay[4];
  assign context_first_line = first_delay[4];
  assign context_rgb = rgb_delay[4];

endmodule
