// Expects tck, tms, tdi, tdo, tdo_oe, tdo_pin, CHECK_PIN and errors in the
// including module.

localparam logic [3:0] S_RESET      = 4'd0;
localparam logic [3:0] S_IDLE       = 4'd1;
localparam logic [3:0] S_SELECT_DR  = 4'd2;
localparam logic [3:0] S_CAPTURE_DR = 4'd3;
localparam logic [3:0] S_SHIFT_DR   = 4'd4;
localparam logic [3:0] S_EXIT1_DR   = 4'd5;
localparam logic [3:0] S_PAUSE_DR   = 4'd6;
localparam logic [3:0] S_EXIT2_DR   = 4'd7;
localparam logic [3:0] S_UPDATE_DR  = 4'd8;
localparam logic [3:0] S_SELECT_IR  = 4'd9;
localparam logic [3:0] S_CAPTURE_IR = 4'd10;
localparam logic [3:0] S_SHIFT_IR   = 4'd11;
localparam logic [3:0] S_EXIT1_IR   = 4'd12;
localparam logic [3:0] S_PAUSE_IR   = 4'd13;
localparam logic [3:0] S_EXIT2_IR   = 4'd14;
localparam logic [3:0] S_UPDATE_IR  = 4'd15;

localparam real TCK_HALF = 25.0;

logic [3:0] model_state = S_RESET;
int         tck_cycles  = 0;

function automatic logic [3:0] model_next(input logic [3:0] state, input logic tms_value);
  case (state)
    S_RESET:      return tms_value ? S_RESET : S_IDLE;
    S_IDLE:       return tms_value ? S_SELECT_DR : S_IDLE;
    S_SELECT_DR:  return tms_value ? S_SELECT_IR : S_CAPTURE_DR;
    S_CAPTURE_DR: return tms_value ? S_EXIT1_DR : S_SHIFT_DR;
    S_SHIFT_DR:   return tms_value ? S_EXIT1_DR : S_SHIFT_DR;
    S_EXIT1_DR:   return tms_value ? S_UPDATE_DR : S_PAUSE_DR;
    S_PAUSE_DR:   return tms_value ? S_EXIT2_DR : S_PAUSE_DR;
    S_EXIT2_DR:   return tms_value ? S_UPDATE_DR : S_SHIFT_DR;
    S_UPDATE_DR:  return tms_value ? S_SELECT_DR : S_IDLE;
    S_SELECT_IR:  return tms_value ? S_RESET : S_CAPTURE_IR;
    S_CAPTURE_IR: return tms_value ? S_EXIT1_IR : S_SHIFT_IR;
    S_SHIFT_IR:   return tms_value ? S_EXIT1_IR : S_SHIFT_IR;
    S_EXIT1_IR:   return tms_value ? S_UPDATE_IR : S_PAUSE_IR;
    S_PAUSE_IR:   return tms_value ? S_EXIT2_IR : S_PAUSE_IR;
    S_EXIT2_IR:   return tms_value ? S_UPDATE_IR : S_SHIFT_IR;
    default:      return tms_value ? S_SELECT_DR : S_IDLE;
  endcase
endfunction

// One TCK period, starting and ending with TCK low. TDO is strobed just
// before the falling edge, so it shows the bit launched one period earlier.
// The output enable is checked against the reference state in every period.
task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  logic expect_oe;
  tms = tms_value;
  tdi = tdi_value;
  expect_oe = (model_state == S_SHIFT_DR) || (model_state == S_SHIFT_IR);
  #(TCK_HALF);
  tck = 1'b1;
  model_state = model_next(model_state, tms_value);
  tck_cycles++;
  #(TCK_HALF - 1.0);
  tdo_value = tdo;
  if (tdo_oe !== expect_oe) begin
    $display("ERROR %0t: tdo_oe %b, expected %b", $time, tdo_oe, expect_oe);
    errors++;
  end
  if (CHECK_PIN && !expect_oe && tdo_pin !== 1'bz) begin
    $display("ERROR %0t: TDO pin %b outside a shift state", $time, tdo_pin);
    errors++;
  end
  #1.0;
  tck = 1'b0;
endtask

task automatic tms_walk(input logic [31:0] bits, input int count);
  logic unused;
  for (int i = 0; i < count; i++) begin
    tck_cycle(bits[i], 1'b0, unused);
  end
endtask

task automatic go_idle();
  logic unused;
  for (int i = 0; i < 5; i++) begin
    tck_cycle(1'b1, 1'b0, unused);
  end
  tck_cycle(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle: load an instruction and return to Run-Test/Idle.
// Returns the four captured bits as shifted out.
task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
  logic bit_out;
  tms_walk(32'b0011, 4);
  for (int i = 0; i < 4; i++) begin
    tck_cycle(i == 3, code[i], bit_out);
    captured[i] = bit_out;
  end
  tms_walk(32'b01, 2);
endtask

// From Run-Test/Idle: shift length bits through the selected data register,
// LSB first, update, and return to Run-Test/Idle.
task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
  logic bit_out;
  data_out = '0;
  tms_walk(32'b001, 3);
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == length - 1, data_in[i], bit_out);
    data_out[i] = bit_out;
  end
  tms_walk(32'b01, 2);
endtask
