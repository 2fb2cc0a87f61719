// Board-side model of the output bus that checks timing, framing and every decoded byte.
module output_monitor (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       out_clk,
  input  wire [7:0] out_data,
  input  wire       out_valid,
  input  wire       out_last,
  input  wire       out_crc_ok,
  input  wire       irq,
  input  wire [7:0] scan_out
);

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILE_LINES = FRAME_BYTES + 1;

  real clk_period_ns = 8.68;

  // EXPECTED BYTES
  // Entry (variant * FRAME_FILES + frame) * FILE_LINES + n, where line 512
  // holds out_crc_ok. 9'h1FF marks a line that the file did not provide.
  logic [8:0] expected_bytes [VARIANTS * FRAME_FILES * FILE_LINES];

  task automatic load_vectors();
    string name;
    string suffix;
    int    handle;
    int    base;

    for (int index = 0; index < VARIANTS * FRAME_FILES * FILE_LINES; index++) begin
      expected_bytes[index] = 9'h1FF;
    end

    for (int variant = 0; variant < VARIANTS; variant++) begin
      for (int frame = 0; frame < FRAME_FILES; frame++) begin
        case (variant)
          ONE_ITERATION:    suffix = ".it1.out.hex";
          THREE_ITERATIONS: suffix = ".it3.out.hex";
          default:          suffix = ".out.hex";
        endcase
        name = $sformatf("tests/cases/frame_%0d%s", frame, suffix);
        base = (variant * FRAME_FILES + frame) * FILE_LINES;
        handle = $fopen(name, "r");
        if (handle == 0) begin
          fail($sformatf("missing vector file %s", name));
          continue;
        end
        $fclose(handle);
        $readmemh(name, expected_bytes, base, base + FILE_LINES - 1);
        for (int index = 0; index < FILE_LINES; index++) begin
          if (expected_bytes[base + index][8]) begin
            fail($sformatf("%s: line %0d missing or wider than two hex digits", name, index + 1));
            break;
          end
        end
        if (expected_bytes[base + FRAME_BYTES] > 9'h001) begin
          fail($sformatf("%s: last line must be 00 or 01", name));
        end
      end
    end
  endtask

  // EXPECTATIONS
  int  expected_frames[$];       // variant * FRAME_FILES + frame
  real last_symbol_times[$];

  int  frames_received;
  int  frames_aborted;
  int  frame_code;
  int  byte_index;
  int  frame_mismatches;
  bit  frame_open;
  real frame_start_time;
  real first_byte_time;          // board edges of the last frame received
  real last_byte_time;
  real latency_cycles;
  real max_latency_cycles;
  int  latency_frames;

  task automatic expect_frame(input int frame, input int variant);
    expected_frames.push_back(variant * FRAME_FILES + frame);
  endtask

  task automatic note_last_symbol(input real taken_time);
    last_symbol_times.push_back(taken_time);
  endtask

  function automatic string frame_name(input int code);
    if (code < 0) begin
      return "unexpected frame";
    end
    if (code / FRAME_FILES == ONE_ITERATION) begin
      return $sformatf("frame %0d (one iteration)", code % FRAME_FILES);
    end
    if (code / FRAME_FILES == THREE_ITERATIONS) begin
      return $sformatf("frame %0d (three iterations)", code % FRAME_FILES);
    end
    return $sformatf("frame %0d", code);
  endfunction

  // BOARD SAMPLING
  real out_clk_rise_time = -1.0;
  real out_clk_fall_time = -1.0;
  bit  out_clk_period_valid;
  bit  released;                 // rst_n high and the outputs known
  bit  ever_released;

  always @(posedge out_clk) begin
    if (out_clk_period_valid && rst_n && released) begin
      if ($realtime - out_clk_rise_time > 4.0 * clk_period_ns + 0.01
          || $realtime - out_clk_rise_time < 4.0 * clk_period_ns - 0.01) begin
        fail($sformatf("out_clk period %0.3f ns, expected four clk periods", $realtime - out_clk_rise_time));
      end
    end
    out_clk_rise_time = $realtime;
    out_clk_period_valid = rst_n && released;

    if (rst_n && released) begin
      sample_bus();
    end
  end

  always @(negedge out_clk) begin
    if (rst_n && released && out_clk_rise_time >= 0.0) begin
      if ($realtime - out_clk_rise_time > 2.0 * clk_period_ns + 0.01
          || $realtime - out_clk_rise_time < 2.0 * clk_period_ns - 0.01) begin
        fail($sformatf("out_clk high for %0.3f ns, expected two clk periods", $realtime - out_clk_rise_time));
      end
    end
    out_clk_fall_time = $realtime;
  end

  task automatic sample_bus();
    logic [8:0] expected;
    int         base;

    if ($isunknown({out_data, out_valid, out_last, out_crc_ok, irq, scan_out})) begin
      fail($sformatf("unknown output: out_data %b out_valid %b out_last %b out_crc_ok %b irq %b scan_out %b",
                     out_data, out_valid, out_last, out_crc_ok, irq, scan_out));
    end

    if (scan_out !== 8'h00) begin
      fail($sformatf("scan_out %02h with test_mode 0", scan_out));
    end

    if (!frame_open) begin
      if (out_valid !== 1'b1) begin
        if (out_data !== 8'h00 || out_last !== 1'b0 || out_crc_ok !== 1'b0) begin
          fail($sformatf("bus not idle between frames: out_data %02h out_last %b out_crc_ok %b",
                         out_data, out_last, out_crc_ok));
        end
        return;
      end

      frame_open = 1'b1;
      byte_index = 0;
      frame_mismatches = 0;
      frame_start_time = $realtime;
      if (expected_frames.size() == 0) begin
        frame_code = -1;
        fail("out_valid rose with no frame expected");
      end else begin
        frame_code = expected_frames.pop_front();
      end
    end else if (out_valid !== 1'b1) begin
      fail($sformatf("%s: out_valid fell after %0d bytes", frame_name(frame_code), byte_index));
      frame_open = 1'b0;
      return;
    end

    base = frame_code * FILE_LINES;
    if (frame_code >= 0) begin
      expected = expected_bytes[base + byte_index];
      if (out_data !== expected[7:0]) begin
        frame_mismatches++;
        if (frame_mismatches <= 4) begin
          fail($sformatf("%s byte %0d: out_data %02h, expected %02h",
                         frame_name(frame_code), byte_index, out_data, expected[7:0]));
        end
      end
    end

    if (byte_index < FRAME_BYTES - 1) begin
      if (out_last !== 1'b0 || out_crc_ok !== 1'b0) begin
        fail($sformatf("%s byte %0d: out_last %b out_crc_ok %b before byte 511",
                       frame_name(frame_code), byte_index, out_last, out_crc_ok));
      end
      byte_index++;
      return;
    end

    if (out_last !== 1'b1) begin
      fail($sformatf("%s: out_last low at byte 511", frame_name(frame_code)));
    end
    if (frame_code >= 0 && out_crc_ok !== expected_bytes[base + FRAME_BYTES][0]) begin
      fail($sformatf("%s: out_crc_ok %b, expected %b", frame_name(frame_code), out_crc_ok,
                     expected_bytes[base + FRAME_BYTES][0]));
    end
    if (frame_mismatches > 4) begin
      fail($sformatf("%s: %0d bytes differ in all", frame_name(frame_code), frame_mismatches));
    end

    if (last_symbol_times.size() > 0) begin
      latency_cycles = ($realtime - last_symbol_times.pop_front()) / clk_period_ns;
      latency_frames++;
      if (latency_cycles > max_latency_cycles) begin
        max_latency_cycles = latency_cycles;
      end
    end

    first_byte_time = frame_start_time;
    last_byte_time = $realtime;
    frame_open = 1'b0;
    frames_received++;
    note($sformatf("%s received, %0d mismatching bytes, out_crc_ok %b", frame_name(frame_code),
                   frame_mismatches, out_crc_ok));
  endtask

  // BUS TIMING
  // The bus may change only one clk period after out_clk rises, so that the
  // board keeps a full period of hold. Reset clears it at any time.
  always @(out_data or out_valid or out_last or out_crc_ok) begin
    if (rst_n === 1'b1 && released) begin
      if (out_clk !== 1'b1
          || $realtime - out_clk_rise_time > clk_period_ns + 0.01
          || $realtime - out_clk_rise_time < clk_period_ns - 0.01) begin
        fail($sformatf("output bus changed %0.3f ns after out_clk rose (out_clk %b), expected one clk period",
                       $realtime - out_clk_rise_time, out_clk));
      end
    end
  end

  // RESET
  // At power-up the synchronized reset may start low and reach the output
  // registers only at the first clk edge, so those levels are checked when
  // rst_n rises.
  always @(negedge rst_n) begin
    released = 1'b0;
    if (frame_open) begin
      frame_open = 1'b0;
      frames_aborted++;
      note($sformatf("%s cut by rst_n after %0d bytes", frame_name(frame_code), byte_index));
    end
    expected_frames.delete();
    last_symbol_times.delete();
    out_clk_period_valid = 1'b0;

    #1;
    if (!rst_n && ever_released) begin
      check_reset_levels("1 ns after rst_n fell");
    end
  end

  // A rise at time zero is the bench setting a start state, not a release.
  always @(posedge rst_n) begin
    if ($realtime > 0.0) begin
      check_reset_levels("when rst_n rose");
      #1;
      released = 1'b1;
      ever_released = 1'b1;
    end
  end

  task automatic check_reset_levels(input string when);
    if ({out_clk, out_valid, out_last, out_crc_ok, out_data, irq} !== 13'd0) begin
      fail($sformatf("outputs not low %s: out_clk %b out_valid %b out_last %b out_crc_ok %b out_data %02h irq %b",
                     when, out_clk, out_valid, out_last, out_crc_ok, out_data, irq));
    end
  endtask

endmodule
