// Pass sequencing, channel reads and frame hand-over of the decoder.
module iteration_ctrl #(
  parameter int RELIABILITY_DEPTH = 30
) (
  input  logic        clk,
  input  logic        rst_n,

  // Frame hand-over and settings
  input  logic        frame_ready,
  input  logic        output_busy,
  input  logic [2:0]  iterations,
  input  logic [19:0] timestamp,
  input  logic [19:0] frame_stamp,
  output logic        decode_start,
  output logic        decode_done,
  output logic        decoding,
  output logic [15:0] decode_cycles,
  output logic        decode_cycles_valid,
  output logic [19:0] done_stamp,

  // Channel buffer
  output logic        ch_rd_en,
  output logic [8:0]  ch_rd_addr,
  input  logic [63:0] ch_rd_data,

  // Engines
  output logic        engine_enable,
  output logic        pass_outer,
  output logic        first_inner,
  output logic        last_outer,
  output logic        step_valid,
  output logic        step_first,
  output logic        step_zero,
  output logic        step_tail,
  output logic        handover_shift,
  output logic        phase,
  output logic        sv_read,
  output logic [15:0] ch_soft,            // engine e in 4*e+3:4*e

  // Address generator
  output logic        read_start,
  output logic        read_step,
  output logic        read_acquire,
  output logic        read_even,
  output logic        reread,
  output logic        write_start,
  output logic        write_step
);

  localparam int D = RELIABILITY_DEPTH;
  localparam int ACQ = 32;
  localparam int TAIL = (D > 32) ? D : 32;
  localparam int L = 2 * D + 48;

  // Pass cycle k counts from 0 at the start of a pass. The controls of step r
  // are set from k = r + ACQ on and reach their unit one cycle later: the
  // address generator at k = r + ACQ + 1, so the bank read of step r falls in
  // k = r + ACQ + 4, and the engines' branch metrics in k = r + ACQ + 8. The
  // write of step r falls in k = r + ACQ + 4 + L. The next pass starts so that
  // its first read follows the last write by one cycle.
  localparam int READ_AT = ACQ;              // address of step r
  localparam int STEP_AT = ACQ + 7;          // engine controls of step r
  localparam int CHANNEL_AT = ACQ + 4;       // channel word of steps r to r + 3
  localparam int WRITE_AT = ACQ + L;         // write address of step r
  localparam int REREAD_AT = ACQ + L - 9;    // outer re-read of steps r and r + 1
  localparam int SURVIVOR_AT = ACQ + D + 42; // survivor read of step r

  // PASS SEQUENCE

  logic [11:0] cycle_q;
  logic        outer_q;
  logic [2:0]  iteration_q;
  logic [2:0]  iterations_q;
  logic        last_pass;
  logic [11:0] segment;
  logic [11:0] pass_end;
  logic        pass_wrap;
  logic        done;
  logic [19:0] elapsed;

  assign segment = outer_q ? 12'd1024 : 12'd2048;
  assign last_pass = outer_q && (iteration_q == iterations_q);
  assign pass_end = segment + 12'(L + ACQ - 1);             // last write address
  assign pass_wrap = decoding && !last_pass && (cycle_q == pass_end);
  assign done = decoding && last_pass && (cycle_q == pass_end + 12'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
      outer_q <= 1'b0;
      iteration_q <= 3'd1;
      iterations_q <= 3'd6;
      decode_start <= 1'b0;
      decode_done <= 1'b0;
      decoding <= 1'b0;
    end else begin
      decode_start <= 1'b0;
      decode_done <= 1'b0;
      if (!decoding) begin
        if (frame_ready && !output_busy) begin
          decoding <= 1'b1;
          decode_start <= 1'b1;
          cycle_q <= '0;
          outer_q <= 1'b0;
          iteration_q <= 3'd1;
          iterations_q <= iterations;
        end
      end else if (pass_wrap) begin
        cycle_q <= '0;
        outer_q <= !outer_q;
        if (outer_q) begin
          iteration_q <= iteration_q + 3'd1;
        end
      end else if (done) begin
        decoding <= 1'b0;
        decode_done <= 1'b1;
      end else begin
        cycle_q <= cycle_q + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_start) begin
      done_stamp <= frame_stamp;
    end
  end

  // DECODE CYCLES

  assign elapsed = timestamp - done_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_cycles_valid <= 1'b0;
    end else begin
      decode_cycles_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      decode_cycles <= (elapsed[19:16] != 4'd0) ? 16'hFFFF : elapsed[15:0];
    end
  end

  // STEP WINDOWS
  // A window [first, last] of steps r is a window of k shifted by an offset.

  function automatic logic [0:0] in_window(input logic [11:0] k, input int offset, input logic [12:0] first, input logic [12:0] last);
    logic [12:0] shifted;
    shifted = {1'b0, k} - 13'(offset);
    return ($signed(shifted) >= $signed(first)) && ($signed(shifted) <= $signed(last));
  endfunction

  logic [12:0] segment_end;
  logic [12:0] tail_end;

  assign segment_end = {1'b0, segment} - 13'd1;
  assign tail_end = {1'b0, segment} + 13'(TAIL - 1);

  // ADDRESS GENERATOR

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      read_step <= 1'b0;
      read_acquire <= 1'b0;
      read_even <= 1'b0;
      reread <= 1'b0;
      write_start <= 1'b0;
      write_step <= 1'b0;
    end else begin
      read_start <= decoding && (cycle_q == 12'd0) && !done;
      read_step <= decoding && !done && in_window(cycle_q, READ_AT, -13'(ACQ), segment_end);
      read_acquire <= cycle_q < 12'(READ_AT);
      read_even <= !cycle_q[0];
      reread <= decoding && outer_q && !last_pass && cycle_q[0] && in_window(cycle_q, REREAD_AT, 13'd0, segment_end);
      write_start <= decoding && (cycle_q == 12'(WRITE_AT));
      write_step <= decoding && in_window(cycle_q, WRITE_AT, 13'd1, segment_end);
    end
  end

  // ENGINE CONTROLS
  // Registered one cycle ahead of the branch metrics of step r.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      pass_outer <= 1'b0;
      first_inner <= 1'b0;
      last_outer <= 1'b0;
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_zero <= 1'b0;
      step_tail <= 1'b0;
      handover_shift <= 1'b0;
      phase <= 1'b0;
      sv_read <= 1'b0;
    end else begin
      engine_enable <= decoding;
      pass_outer <= outer_q;
      first_inner <= !outer_q && (iteration_q == 3'd1);
      last_outer <= last_pass;
      step_valid <= decoding && in_window(cycle_q, STEP_AT, -13'(ACQ), tail_end);
      step_first <= decoding && (cycle_q == 12'(STEP_AT - ACQ));
      step_zero <= decoding && (cycle_q == 12'(STEP_AT));
      step_tail <= in_window(cycle_q, STEP_AT, {1'b0, segment}, tail_end);
      handover_shift <= decoding && (in_window(cycle_q, STEP_AT, 13'd0, 13'(TAIL - 1))
                                      || in_window(cycle_q, STEP_AT, {1'b0, segment}, tail_end));
      phase <= cycle_q[0] ^ 1'(STEP_AT % 2);
      sv_read <= decoding && in_window(cycle_q, SURVIVOR_AT, -13'(ACQ), {1'b0, segment} + 13'(D - 2));
    end
  end

  // CHANNEL READS
  // Word w holds steps 4w to 4w + 3 of every segment. The word of steps r to
  // r + 3 is read at k = r + ACQ + 5 and loaded two cycles later into each
  // engine's shift register, from the segment before in acquisition and the
  // segment after in the tail.

  logic             channel_load;
  logic             channel_acquire;
  logic             channel_tail;
  logic [3:0][15:0] channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_rd_en <= 1'b0;
    end else begin
      ch_rd_en <= decoding && !outer_q && (cycle_q[1:0] == 2'(CHANNEL_AT % 4)) && in_window(cycle_q, CHANNEL_AT, -13'(ACQ), tail_end);
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_q == 12'd0) begin
      ch_rd_addr <= 9'(512 - ACQ / 4);
    end else if (ch_rd_en) begin
      ch_rd_addr <= ch_rd_addr + 9'd1;
    end
  end

  assign channel_load = (cycle_q[1:0] == 2'(STEP_AT % 4));

  // Segment choice for the next cycle's load, set a cycle early for timing
  always_ff @(posedge clk) begin
    channel_acquire <= (cycle_q < 12'(STEP_AT - 1));
    channel_tail <= in_window(cycle_q, STEP_AT - 1, {1'b0, segment}, tail_end);
  end

  for (genvar e = 0; e < 4; e++) begin : g_channel
    logic [15:0] segment_before;
    logic [15:0] segment_own;
    logic [15:0] segment_after;

    assign segment_before = ch_rd_data[16 * ((e + 3) % 4) +: 16];
    assign segment_own = ch_rd_data[16 * e +: 16];
    assign segment_after = (e == 3) ? 16'd0 : ch_rd_data[16 * ((e + 1) % 4) +: 16];

    always_ff @(posedge clk) begin
      if (channel_load) begin
        if (channel_acquire) begin
          channel_q[e] <= segment_before;
        end else if (channel_tail) begin
          channel_q[e] <= segment_after;
        end else begin
          channel_q[e] <= segment_own;
        end
      end else begin
        channel_q[e] <= {4'd0, channel_q[e][15:4]};
      end
    end

    assign ch_soft[4 * e +: 4] = channel_q[e][3:0];
  end

endmodule
