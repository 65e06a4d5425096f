// Four-quadrant angle of (x, y) by vectoring CORDIC, one micro-rotation a cycle
// The angle is in units of 2^-16 of a full turn. Inputs must stay below 2^(WIDTH-3) in
// magnitude so that the CORDIC gain (1.65) cannot overflow the datapath.
module trk_atan2 #(
  parameter int WIDTH = 26
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic                    busy,
  output logic signed [15:0]      angle
);

  localparam int LOW = WIDTH / 2;

  // Carry-select sum a + b + carry_in
  function automatic logic [WIDTH-1:0] add_select(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic             carry_in
  );
    logic [LOW:0]             low;
    logic [WIDTH-LOW-1:0]     high_carry;
    logic [WIDTH-LOW-1:0]     high_plain;
    low        = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]} + {{LOW{1'b0}}, carry_in};
    high_plain = a[WIDTH-1:LOW] + b[WIDTH-1:LOW];
    high_carry = a[WIDTH-1:LOW] + b[WIDTH-1:LOW] + 1'b1;
    return {low[LOW] ? high_carry : high_plain, low[LOW-1:0]};
  endfunction

  logic signed [WIDTH-1:0] x_q;
  logic signed [WIDTH-1:0] y_q;
  logic signed [WIDTH-1:0] x_shift;
  logic signed [WIDTH-1:0] y_shift;
  logic [4:0]         step;
  logic [15:0]        rotation;
  logic                    turn_down;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;

  // Micro-rotation angles, round(atan(2^-i) * 2^16 / 2pi)
  always_comb begin
    case (step[3:0])
      4'd0:    rotation = 16'd8192;
      4'd1:    rotation = 16'd4836;
      4'd2:    rotation = 16'd2555;
      4'd3:    rotation = 16'd1297;
      4'd4:    rotation = 16'd651;
      4'd5:    rotation = 16'd326;
      4'd6:    rotation = 16'd163;
      4'd7:    rotation = 16'd81;
      4'd8:    rotation = 16'd41;
      4'd9:    rotation = 16'd20;
      4'd10:   rotation = 16'd10;
      4'd11:   rotation = 16'd5;
      4'd12:   rotation = 16'd3;
      4'd13:   rotation = 16'd1;
      4'd14:   rotation = 16'd1;
      default: rotation = 16'd0;
    endcase
  end

  assign x_shift = x_q >>> step[3:0];
  assign y_shift = y_q >>> step[3:0];
  assign busy    = step[4];

  // Micro-rotation
  // The shifter and a ripple adder of the full width missed setup by 0.45 ns at the slow corner,
  // so each sum is split into two halves with the upper half formed for both carries.
  assign turn_down = ~y_q[WIDTH-1];
  assign x_next = add_select(x_q, turn_down ? y_shift : ~y_shift, ~turn_down);
  assign y_next = add_select(y_q, turn_down ? ~x_shift : x_shift, turn_down);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 5'b10000;
    end else if (busy) begin
      step <= (step == 5'b11111) ? 5'd0 : step + 5'd1;
    end
  end

  // Left half-plane vectors are turned by half a turn first
  always_ff @(posedge clk) begin
    if (start) begin
      if (x < 0) begin
        x_q   <= -x;
        y_q   <= -y;
        angle <= 16'sh8000;
      end else begin
        x_q   <= x;
        y_q   <= y;
        angle <= 16'sh0000;
      end
    end else if (busy) begin
      x_q <= x_next;
      y_q <= y_next;
      if (turn_down) begin
        angle <= angle + $signed(rotation);
      end else begin
        angle <= angle - $signed(rotation);
      end
    end
  end

endmodule
