// Demodulator model that drives soft symbols from the frame vectors on ch_clk.
module frame_source (
  input  wire        ch_clk,
  output logic [3:0] ch_soft,
  output logic       ch_valid,
  output logic       ch_sof
);

  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Each entry holds one hex digit. The upper nibble keeps its fill value of
  // 0xF when a file is short, which the loader reports.
  logic [7:0] symbols [FRAME_FILES * FRAME_SYMBOLS];

  real drive_delay_ns = 9.0;     // inside the 2 ns to 17 ns input window
  real aligned_time = -1.0;
  bit  stop;                     // ends the frame being sent at the next symbol
  bit  busy;
  int  current_symbol = -1;      // index of the symbol on the pins
  int  taken_symbols;
  real last_taken_time;

  initial begin
    ch_soft = 4'd0;
    ch_valid = 1'b0;
    ch_sof = 1'b0;
  end

  // VECTORS
  task automatic load_vectors();
    string name;
    int    handle;

    for (int index = 0; index < FRAME_FILES * FRAME_SYMBOLS; index++) begin
      symbols[index] = 8'hFF;
    end

    for (int frame = 0; frame < FRAME_FILES; frame++) begin
      name = $sformatf("tests/cases/frame_%0d.soft.hex", frame);
      handle = $fopen(name, "r");
      if (handle == 0) begin
        fail($sformatf("missing vector file %s", name));
        continue;
      end
      $fclose(handle);
      $readmemh(name, symbols, frame * FRAME_SYMBOLS, (frame + 1) * FRAME_SYMBOLS - 1);
      for (int index = 0; index < FRAME_SYMBOLS; index++) begin
        if (symbols[frame * FRAME_SYMBOLS + index][7:4] != 4'h0) begin
          fail($sformatf("%s: line %0d missing or not one hex digit", name, index + 1));
          break;
        end
      end
    end
  endtask

  function automatic logic [3:0] soft_symbol(input int frame, input int index);
    return symbols[frame * FRAME_SYMBOLS + index][3:0];
  endfunction

  // PIN TIMING
  // Every call drives one ch_clk period. Calls made back to back fill
  // consecutive periods, and a call after a pause waits for the next edge.
  task automatic align();
    if ($realtime != aligned_time) begin
      @(posedge ch_clk);
      #(drive_delay_ns);
      aligned_time = $realtime;
    end
  endtask

  task automatic put(input logic valid, input logic sof, input logic [3:0] value, input int index);
    align();
    ch_valid = valid;
    ch_sof = sof;
    ch_soft = value;
    current_symbol = index;

    @(posedge ch_clk);
    if (valid) begin
      taken_symbols++;
      last_taken_time = $realtime;
    end

    #(drive_delay_ns);
    aligned_time = $realtime;
    ch_valid = 1'b0;
    ch_sof = 1'b0;
    current_symbol = -1;
  endtask

  // The next symbol is taken at the edge after the given number of edges.
  task automatic align_after_edges(input int edges);
    repeat (edges) begin
      @(posedge ch_clk);
    end
    #(drive_delay_ns);
    aligned_time = $realtime;
  endtask

  task automatic idle(input int periods);
    repeat (periods) begin
      put(1'b0, 1'b0, ch_soft, -1);
    end
  endtask

  // FRAMES
  // Gaps are spread at random with gap_count expected over the frame. With
  // sof_in_gaps the gap periods carry ch_sof without ch_valid, which the
  // design must ignore.
  task automatic send_part(input int frame, input int first, input int count, input bit with_sof,
                           input int gap_count, input bit sof_in_gaps);
    int gap_length;

    busy = 1'b1;
    for (int index = first; index < first + count; index++) begin
      if (stop) begin
        break;
      end

      if (gap_count > 0 && index != first && $urandom_range(FRAME_SYMBOLS - 1, 0) < gap_count) begin
        gap_length = $urandom_range(40, 1);
        repeat (gap_length) begin
          put(1'b0, sof_in_gaps && $urandom_range(1, 0) == 1, 4'($urandom), -1);
        end
      end

      put(1'b1, with_sof && index == first, soft_symbol(frame, index), index);
    end
    busy = 1'b0;
  endtask

  task automatic send_frame(input int frame, input int gap_count, input bit sof_in_gaps);
    send_part(frame, 0, FRAME_SYMBOLS, 1'b1, gap_count, sof_in_gaps);
  endtask

  // Valid symbols with random values and no ch_sof, or with ch_sof at random
  // for a start from random pin levels.
  task automatic send_noise(input int periods, input bit random_valid, input bit random_sof);
    busy = 1'b1;
    repeat (periods) begin
      if (stop) begin
        break;
      end
      put(random_valid ? 1'($urandom) : 1'b1, random_sof ? 1'($urandom) : 1'b0, 4'($urandom), -1);
    end
    busy = 1'b0;
  endtask

endmodule
