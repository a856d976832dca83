// Memory BIST controller

module mbist_controller #(
  parameter int COLLARS = 5 + 3 * tailorbird_pkg::LATTICES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  output logic               collar_clk,
  output logic               bist_enable,
  output logic               bist_port,
  output logic               bist_write,
  output logic               bist_read,
  output logic [9:0]         bist_address,
  output logic [1:0]         bist_data,
  input  logic [COLLARS-1:0] collar_fail,
  output logic               done,
  output logic               fail
);

  // Sequencer states
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN,
    FINISHED
  } state_type;

  state_type state;

  // Run register on the free clock
  logic started;
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      running <= 1'b0;
    end else begin
      started <= 1'b1;
      if (!started) begin
        running <= test_mode && !scan_en;
      end else if (state == FINISHED) begin
        running <= 1'b0;
      end
    end
  end

  // Gate the sequencer and the collars
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // March position
  logic       pass;
  logic       background;
  logic [2:0] element;
  logic       phase;
  logic [9:0] address;
  logic [2:0] drain_count;

  // Decode the current operation
  logic single_operation;
  logic operation_write;
  logic operation_value;
  logic address_last;
  logic descending;
  logic step_address;
  logic element_last;

  assign single_operation = (element == 3'd0) || (element == 3'd5);
  assign operation_write = (element == 3'd0) || (phase && (element != 3'd5));
  assign descending = (element >= 3'd3);
  assign address_last = descending ? (address == 10'd0) : (address == 10'd1023);
  assign step_address = single_operation || phase;
  assign element_last = step_address && address_last;

  // Value of the current operation, before the background
  always_comb begin
    if (phase) begin
      operation_value = (element == 3'd1) || (element == 3'd3);
    end else begin
      operation_value = (element == 3'd2) || (element == 3'd4);
    end
  end

  // Sequencer
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 10'd0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          state <= SETUP;
        end
        SETUP: begin
          state <= MARCH;
        end
        MARCH: begin
          // Advance the phase within an address
          if (!single_operation) begin
            phase <= !phase;
          end

          // Advance the address or the element
          if (element_last) begin
            if (element == 3'd5) begin
              element <= 3'd0;
              address <= 10'd0;
              background <= !background;
              if (background) begin
                pass <= !pass;
                if (pass) begin
                  state <= DRAIN;
                end
              end
            end else begin
              element <= element + 3'd1;
              if (element >= 3'd2) begin
                address <= 10'd1023;
              end else begin
                address <= 10'd0;
              end
            end
          end else if (step_address) begin
            if (descending) begin
              address <= address - 10'd1;
            end else begin
              address <= address + 10'd1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd6) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // Operation registers to the collars
  // The enable rises one cycle ahead of the first access and falls two cycles after the last,
  // because it switches the macro clock and no access may meet that switch.
  logic enable_next;

  assign enable_next = (state == SETUP) || (state == MARCH) || ((state == DRAIN) && (drain_count < 3'd2));

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_port <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= 10'd0;
      bist_data <= 2'b00;
    end else begin
      bist_enable <= enable_next;
      bist_port <= pass;
      bist_write <= (state == MARCH) && operation_write;
      bist_read <= (state == MARCH) && !operation_write;
      bist_address <= address;
      bist_data[0] <= operation_value ^ (background && address[0]);
      bist_data[1] <= operation_value ^ (background && !address[0]);
    end
  end

  // Result
  // The drain covers the collar pipeline, so every fail flag is final before done rises.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= (state == FINISHED);
      fail <= |collar_fail;
    end
  end

endmodule
