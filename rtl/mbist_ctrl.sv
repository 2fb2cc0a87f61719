// March C- sequencer for the ten memory collars, with the clk side of the TAP request.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // TAP handshake
  input  logic        bist_req,      // from tck, unsynchronized
  output logic        bist_ack,
  input  logic        bist_idle_ok,
  output logic        bist_running,  // also bit 13 of bist_result
  output logic [13:0] bist_result,

  // Broadcast to the collars
  output logic        bist_mode,
  output logic        bist_port_b,
  output logic        bist_read,
  output logic        bist_write,
  output logic        bist_data,
  output logic [8:0]  bist_addr,
  input  logic [9:0]  bist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] SETTLE_WAIT  = 4'd8;   // collar BIST_EN window plus margin
  localparam logic [3:0] DRAIN_WAIT   = 4'd6;   // last op to its fail flag back here

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] MARCH = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;

  // REQUEST SYNCHRONIZER
  // The synchronizer shows its reset value for two cycles, so the request is
  // only looked at once startup has filled.

  logic       request;
  logic [1:0] startup;
  logic       observing;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_req),
    .data_out (request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 2'b00;
    end else begin
      startup <= {startup[0], 1'b1};
    end
  end

  assign observing = startup[1];

  // HANDSHAKE
  // The request is honoured only once it has been seen low after reset. A
  // request still high from before the reset is acknowledged as aborted. A
  // request during a run is acknowledged as refused and the run goes on.

  logic [2:0] state;
  logic       armed;
  logic       take;
  logic       accept;

  assign take   = observing && !bist_ack && request;
  assign accept = take && armed && bist_idle_ok && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      bist_ack <= 1'b0;
    end else if (bist_ack) begin
      if (!request) begin
        bist_ack <= 1'b0;
      end
    end else if (take) begin
      bist_ack <= 1'b1;
    end else if (observing) begin
      armed <= 1'b1;
    end
  end

  // MARCH SEQUENCER
  // Elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
  // Port A of every macro first, then port B of the two-port macros.

  logic [3:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic       port_b;
  logic       two_ops;
  logic       down;
  logic       next_down;
  logic       last_address;
  logic       op_read;
  logic       op_write;
  logic       op_data;

  assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign next_down    = (element == 3'd2) || (element == 3'd3);
  assign last_address = down ? (address == 9'd0) : (address == 9'd511);

  assign op_read  = two_ops ? !second_op : (element == LAST_ELEMENT);
  assign op_write = two_ops ? second_op : (element == 3'd0);
  assign op_data  = op_read ? ((element == 3'd2) || (element == 3'd4)) : ((element == 3'd1) || (element == 3'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 4'd0;
      element    <= 3'd0;
      second_op  <= 1'b0;
      address    <= 9'd0;
      port_b     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state      <= ENTER;
            wait_count <= SETTLE_WAIT;
            element    <= 3'd0;
            second_op  <= 1'b0;
            address    <= 9'd0;
            port_b     <= 1'b0;
          end
        end

        ENTER: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= next_down ? 9'd511 : 9'd0;
            end else if (!port_b) begin
              port_b  <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state      <= DRAIN;
              wait_count <= DRAIN_WAIT;
              port_b     <= 1'b0;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state      <= LEAVE;
            wait_count <= SETTLE_WAIT;
          end
        end

        LEAVE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BROADCAST REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode   <= 1'b0;
      bist_port_b <= 1'b0;
      bist_read   <= 1'b0;
      bist_write  <= 1'b0;
    end else begin
      bist_mode   <= (state == ENTER) || (state == MARCH) || (state == DRAIN);
      bist_port_b <= port_b;
      bist_read   <= (state == MARCH) && op_read;
      bist_write  <= (state == MARCH) && op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_data <= op_data;
    bist_addr <= address;
  end

  // RESULT
  // Fail flags come back through a register of their own and are taken when
  // the collars have left BIST mode. They are written one cycle before done
  // so that the word is complete when running falls. The TAP side takes the
  // word only while it sees running low, so nothing here may change while
  // running is low, except in answer to a request.

  logic [9:0]  fail_q;
  logic        collect;
  logic        finish;
  logic [12:0] result;

  assign collect = (state == LEAVE) && (wait_count == 4'd2);
  assign finish  = (state == LEAVE) && (wait_count == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 10'd0;
    end else begin
      fail_q <= bist_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 13'd0;
    end else begin
      if (accept) begin
        result[9:0] <= 10'd0;
      end else if (collect) begin
        result[9:0] <= fail_q;
      end

      if (accept) begin
        result[10] <= 1'b0;
      end else if (finish) begin
        result[10] <= 1'b1;
      end

      if (accept) begin
        result[11] <= 1'b0;
      end else if (take && armed) begin
        result[11] <= 1'b1;
      end

      if (accept) begin
        result[12] <= 1'b0;
      end else if (take && !armed) begin
        result[12] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
    end else if (accept) begin
      bist_running <= 1'b1;
    end else if (finish) begin
      bist_running <= 1'b0;
    end
  end

  assign bist_result = {bist_running, result};

endmodule
