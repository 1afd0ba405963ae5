// ============================================================================
// bbrx_cordic.sv   Angle of a complex value by iterative CORDIC
// ============================================================================

module bbrx_cordic #(
  parameter int WIDTH = 40
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic                    done,
  output logic [15:0]             angle
);

  localparam int SHIFT_WIDTH = $clog2(WIDTH - 13);
  localparam int ROTATE_WIDTH = 18;
  localparam int ITERATIONS = 14;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    SCALE,
    FOLD,
    ROTATE,
    FINISH
  } phase_t;

  phase_t phase;
  logic [3:0] iteration;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      iteration <= '0;
    end else if (start) begin
      phase <= MAGNITUDE;
      iteration <= '0;
    end else begin
      case (phase)
        MAGNITUDE: phase <= SCALE;
        SCALE:     phase <= FOLD;
        FOLD:      phase <= ROTATE;
        ROTATE: begin
          if (iteration == 4'(ITERATIONS - 1)) begin
            phase <= FINISH;
          end
          iteration <= iteration + 4'd1;
        end
        default:   phase <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Magnitudes and zero test
  // ==========================================================================

  logic [WIDTH-1:0] magnitude_x;
  logic [WIDTH-1:0] magnitude_y;
  logic             input_zero;

  always_ff @(posedge clk) begin
    if (start) begin
      magnitude_x <= x[WIDTH-1] ? WIDTH'(-x) : WIDTH'(x);
      magnitude_y <= y[WIDTH-1] ? WIDTH'(-y) : WIDTH'(y);
      input_zero <= (x == '0) && (y == '0);
    end
  end

  // ==========================================================================
  // Scale to 14 bits
  // ==========================================================================

  logic [WIDTH-1:0]       magnitude_any;
  logic [SHIFT_WIDTH-1:0] shift_next;
  logic [SHIFT_WIDTH-1:0] shift;

  assign magnitude_any = magnitude_x | magnitude_y;

  always_comb begin
    shift_next = '0;
    for (int i = 14; i < WIDTH; i++) begin
      if (magnitude_any[i]) begin
        shift_next = SHIFT_WIDTH'(i - 13);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == MAGNITUDE) begin
      shift <= shift_next;
    end
  end

  logic signed [15:0] shifted_x;
  logic signed [15:0] shifted_y;
  logic signed [15:0] scaled_x;
  logic signed [15:0] scaled_y;

  assign shifted_x = 16'(x >>> shift);
  assign shifted_y = 16'(y >>> shift);

  always_ff @(posedge clk) begin
    if (phase == SCALE) begin
      scaled_x <= shifted_x;
      scaled_y <= shifted_y;
    end
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic signed [ROTATE_WIDTH-1:0] rotate_x;
  logic signed [ROTATE_WIDTH-1:0] rotate_y;
  logic signed [ROTATE_WIDTH-1:0] step_x;
  logic signed [ROTATE_WIDTH-1:0] step_y;
  logic [15:0]                    angle_sum;
  logic [15:0]                    arctangent;

  always_comb begin
    case (iteration)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  assign step_x = rotate_x >>> iteration;
  assign step_y = rotate_y >>> iteration;

  always_ff @(posedge clk) begin
    if (phase == FOLD) begin
      if (scaled_x < 0) begin
        rotate_x <= -ROTATE_WIDTH'(scaled_x);
        rotate_y <= -ROTATE_WIDTH'(scaled_y);
        angle_sum <= 16'h8000;
      end else begin
        rotate_x <= ROTATE_WIDTH'(scaled_x);
        rotate_y <= ROTATE_WIDTH'(scaled_y);
        angle_sum <= 16'h0000;
      end
    end else if (phase == ROTATE) begin
      if (rotate_y >= 0) begin
        rotate_x <= rotate_x + step_y;
        rotate_y <= rotate_y - step_x;
        angle_sum <= angle_sum + arctangent;
      end else begin
        rotate_x <= rotate_x - step_y;
        rotate_y <= rotate_y + step_x;
        angle_sum <= angle_sum - arctangent;
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      angle <= '0;
    end else begin
      done <= (phase == FINISH) && !start;
      if ((phase == FINISH) && !start) begin
        angle <= input_zero ? 16'h0000 : angle_sum;
      end
    end
  end

endmodule
