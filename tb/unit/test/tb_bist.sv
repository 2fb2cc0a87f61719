`timescale 1ns/1ps

// Memory BIST through the TAP, one scenario per run selected by +test=NAME.
module tb_bist;

  localparam real CLK_HALF = 4.34;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_oe;
  wire         tdo_pin = tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_idle_ok = 1'b1;
  int          errors = 0;
  localparam bit CHECK_PIN = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // CORE SIDE

  logic        core_rst_n;
  logic        bist_req;
  logic        bist_ack;
  logic        bist_running;
  logic [13:0] bist_result;
  logic        bist_mode;
  logic        bist_port_b;
  logic        bist_read;
  logic        bist_write;
  logic        bist_data;
  logic [8:0]  bist_addr;
  logic [9:0]  bist_fail;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_idle_ok (bist_idle_ok),
    .bist_running (bist_running),
    .bist_result  (bist_result),
    .bist_mode    (bist_mode),
    .bist_port_b  (bist_port_b),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail)
  );

  jtag_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_oe       (tdo_oe),
    .test_mode    (test_mode),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .core_reset_n (rst_n),
    .bist_result  (bist_result)
  );

  // MEMORIES
  // Functional ports are driven by the testbench: index 0 to 3 survivor,
  // 4 to 7 extrinsic banks.

  logic        rd_en   [8];
  logic [8:0]  rd_addr [8];
  logic [31:0] rd_data [8];
  logic        wr_en   [8];
  logic [8:0]  wr_addr [8];
  logic [31:0] wr_data [8];
  logic [31:0] wr_mask [8];
  logic        ch_en   [2];
  logic        ch_we   [2];
  logic [8:0]  ch_addr [2];
  logic [63:0] ch_wdata[2];
  logic [63:0] ch_wmask[2];
  logic [63:0] ch_rdata[2];

  initial begin
    for (int i = 0; i < 8; i++) begin
      rd_en[i] = 1'b0;
      wr_en[i] = 1'b0;
      rd_addr[i] = '0;
      wr_addr[i] = '0;
      wr_data[i] = '0;
      wr_mask[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      ch_en[i] = 1'b0;
      ch_we[i] = 1'b0;
      ch_addr[i] = '0;
      ch_wdata[i] = '0;
      ch_wmask[i] = '0;
    end
  end

`define SV(N) \
  sram_2p #(.WORDS(256)) u_sv``N ( \
    .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode), .scan_en (scan_en), \
    .rd_en (rd_en[N]), .rd_addr (rd_addr[N][7:0]), .rd_data (rd_data[N]), \
    .wr_en (wr_en[N]), .wr_addr (wr_addr[N][7:0]), .wr_data (wr_data[N]), .wr_mask (wr_mask[N]), \
    .bist_mode (bist_mode), .bist_port_b (bist_port_b), .bist_read (bist_read), \
    .bist_write (bist_write), .bist_data (bist_data), .bist_addr (bist_addr), \
    .bist_fail (bist_fail[N]));

`define EX(N, M) \
  sram_2p #(.WORDS(512)) u_ex``N ( \
    .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode), .scan_en (scan_en), \
    .rd_en (rd_en[M]), .rd_addr (rd_addr[M]), .rd_data (rd_data[M]), \
    .wr_en (wr_en[M]), .wr_addr (wr_addr[M]), .wr_data (wr_data[M]), .wr_mask (wr_mask[M]), \
    .bist_mode (bist_mode), .bist_port_b (bist_port_b), .bist_read (bist_read), \
    .bist_write (bist_write), .bist_data (bist_data), .bist_addr (bist_addr), \
    .bist_fail (bist_fail[M]));

`define CH(N, M) \
  sram_1p u_ch``N ( \
    .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode), .scan_en (scan_en), \
    .en (ch_en[N]), .we (ch_we[N]), .addr (ch_addr[N]), .wdata (ch_wdata[N]), \
    .wmask (ch_wmask[N]), .rdata (ch_rdata[N]), \
    .bist_mode (bist_mode), .bist_port_b (bist_port_b), .bist_read (bist_read), \
    .bist_write (bist_write), .bist_data (bist_data), .bist_addr (bist_addr), \
    .bist_fail (bist_fail[M]));

  `SV(0)
  `SV(1)
  `SV(2)
  `SV(3)
  `EX(0, 4)
  `EX(1, 5)
  `EX(2, 6)
  `EX(3, 7)
  `CH(0, 8)
  `CH(1, 9)

  `include "jtag_tasks.svh"

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_START  = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  localparam logic [15:0] DONE    = 16'h0400;
  localparam logic [15:0] REFUSED = 16'h0800;
  localparam logic [15:0] ABORTED = 16'h1000;
  localparam logic [15:0] RUNNING = 16'h2000;

  // MONITORS

  int running_cycles = 0;
  int last_run_cycles = 0;
  int runs_started = 0;
  int bist_en_cycles = 0;

  always @(posedge clk) begin
    if (bist_running) begin
      running_cycles++;
    end else if (running_cycles != 0) begin
      last_run_cycles = running_cycles;
      running_cycles = 0;
    end
    if (u_ex0.macro_bist_en) begin
      bist_en_cycles++;
    end
  end

  always @(posedge bist_running) begin
    runs_started++;
  end

  // COLLAR HOLD
  // Edges are counted from the one that accepts the request (edge 0), as in
  // the run's timing table. The macro samples at edge N what the collar
  // drives after edge N - 1.

  localparam int HOLD_ENTRY_FIRST = 3;
  localparam int HOLD_ENTRY_LAST  = 7;
  localparam int HOLD_EXIT_FIRST  = 10257;
  localparam int HOLD_EXIT_LAST   = 10261;
  localparam int BIST_EN_HIGH     = 6;
  localparam int BIST_EN_LOW      = 10260;
  localparam int MARCH_FIRST      = 11;
  localparam int MARCH_LAST       = 10250;
  localparam int RUN_EDGES        = 10262;

  int run_edge = 0;
  bit hold_check = 1'b0;
  int hold_requests = 0;
  int hold_samples = 0;
  int hold_errors = 0;
  int march_first = 0;
  int march_last = 0;
  int reached [$];

  always @(posedge clk) begin
    if (bist_running) begin
      run_edge <= run_edge + 1;
    end else begin
      run_edge <= 0;
    end
  end

  logic [9:0] pin_bist_en;
  logic [2:0] pin_a_func [10];  // MEN, REN, WEN
  logic [2:0] pin_a_bist [10];
  logic [2:0] pin_b_func [10];
  logic [2:0] pin_b_bist [10];
  logic [2:0] want_a [10];
  logic [2:0] want_b [10];
  string      macro_name [10] = '{"u_sv0", "u_sv1", "u_sv2", "u_sv3", "u_ex0", "u_ex1", "u_ex2", "u_ex3", "u_ch0", "u_ch1"};

`define PINS_2P(I, MACRO) \
  assign pin_bist_en[I] = MACRO.A_BIST_EN; \
  assign pin_a_func[I] = {MACRO.A_MEN, MACRO.A_REN, MACRO.A_WEN}; \
  assign pin_a_bist[I] = {MACRO.A_BIST_MEN, MACRO.A_BIST_REN, MACRO.A_BIST_WEN}; \
  assign pin_b_func[I] = {MACRO.B_MEN, MACRO.B_REN, MACRO.B_WEN}; \
  assign pin_b_bist[I] = {MACRO.B_BIST_MEN, MACRO.B_BIST_REN, MACRO.B_BIST_WEN}; \
  assign want_a[I] = {rd_en[I], rd_en[I], 1'b0}; \
  assign want_b[I] = {wr_en[I], 1'b0, wr_en[I]};

`define PINS_1P(I, N, MACRO) \
  assign pin_bist_en[I] = MACRO.A_BIST_EN; \
  assign pin_a_func[I] = {MACRO.A_MEN, MACRO.A_REN, MACRO.A_WEN}; \
  assign pin_a_bist[I] = {MACRO.A_BIST_MEN, MACRO.A_BIST_REN, MACRO.A_BIST_WEN}; \
  assign pin_b_func[I] = 3'b000; \
  assign pin_b_bist[I] = 3'b000; \
  assign want_a[I] = {ch_en[N], ch_en[N] && !ch_we[N], ch_en[N] && ch_we[N]}; \
  assign want_b[I] = 3'b000;

  `PINS_2P(0, u_sv0.g_256.u_macro)
  `PINS_2P(1, u_sv1.g_256.u_macro)
  `PINS_2P(2, u_sv2.g_256.u_macro)
  `PINS_2P(3, u_sv3.g_256.u_macro)
  `PINS_2P(4, u_ex0.g_512.u_macro)
  `PINS_2P(5, u_ex1.g_512.u_macro)
  `PINS_2P(6, u_ex2.g_512.u_macro)
  `PINS_2P(7, u_ex3.g_512.u_macro)
  `PINS_1P(8, 0, u_ch0.u_macro)
  `PINS_1P(9, 1, u_ch1.u_macro)

  function automatic bit in_hold(input int sample);
    return (sample >= HOLD_ENTRY_FIRST && sample <= HOLD_ENTRY_LAST)
        || (sample >= HOLD_EXIT_FIRST && sample <= HOLD_EXIT_LAST);
  endfunction

  task automatic hold_error(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
    hold_errors++;
  endtask

  task automatic check_port(input int index, input string port, input int sample,
                            input logic [2:0] func, input logic [2:0] bist, input logic [2:0] want);
    string where;
    where = $sformatf("%s port %s at edge %0d", macro_name[index], port, sample);
    if (in_hold(sample)) begin
      if (func !== 3'b000 || bist !== 3'b000) begin
        hold_error($sformatf("%s: MEN REN WEN %b, BIST %b inside the hold", where, func, bist));
      end
    end else if (func !== want) begin
      hold_error($sformatf("%s: MEN REN WEN %b, requested %b", where, func, want));
    end
  endtask

  // Pins as the macro samples them at this edge
  always @(posedge clk) begin
    int  sample;
    bit  any_reached;
    if (hold_check && bist_running) begin
      sample = run_edge + 1;
      any_reached = 1'b0;
      hold_samples++;
      for (int i = 0; i < 10; i++) begin
        if (pin_bist_en[i] !== (sample >= BIST_EN_HIGH && sample < BIST_EN_LOW)) begin
          hold_error($sformatf("%s at edge %0d: BIST_EN %b", macro_name[i], sample, pin_bist_en[i]));
        end
        check_port(i, "A", sample, pin_a_func[i], pin_a_bist[i], want_a[i]);
        if (i < 8) begin
          check_port(i, "B", sample, pin_b_func[i], pin_b_bist[i], want_b[i]);
        end
        if ((pin_a_func[i][2] || pin_b_func[i][2]) && !pin_bist_en[i]) begin
          any_reached = 1'b1;
        end
        if (pin_a_bist[i][2] || pin_b_bist[i][2]) begin
          if (march_first == 0) march_first = sample;
          march_last = sample;
        end
      end
      if (any_reached) begin
        reached.push_back(sample);
      end
    end
  end

  // A read and a write in every cycle of entry and exit. Read and write
  // addresses differ in bit 7, because the wrapper asserts on a read and a
  // write of one word. The channel buffers swap read and write every cycle.
  task automatic present_requests();
    int sample;
    bit active;
    @(posedge bist_running);
    forever begin
      @(negedge clk);
      sample = run_edge + 1;
      active = bist_running && (sample < MARCH_FIRST || sample > MARCH_LAST);
      for (int i = 0; i < 8; i++) begin
        rd_en[i] = active;
        rd_addr[i] = 9'(sample) & 9'h07F;
        wr_en[i] = active;
        wr_addr[i] = (9'(sample) & 9'h07F) | 9'h080;
        wr_data[i] = {8'(i), 24'(sample)};
        wr_mask[i] = {32{1'b1}};
      end
      for (int i = 0; i < 2; i++) begin
        ch_en[i] = active;
        ch_we[i] = sample[0] ^ i[0];
        ch_addr[i] = 9'(sample);
        ch_wdata[i] = {32'(i), 32'(sample)};
        ch_wmask[i] = {64{1'b1}};
      end
      if (active) begin
        hold_requests++;
      end
      if (!bist_running) break;
    end
  endtask

  // HELPERS

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %0t: %s: got %h, expected %h", $time, what, got, want);
      errors++;
    end else begin
      $display("ok    %s: %h", what, got);
    end
  endtask

  task automatic tap_reset();
    logic unused;
    tms = 1'b1;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    model_state = S_RESET;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // rst_n low for its minimum length of 200 ns.
  task automatic pulse_rst();
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
  endtask

  task automatic request_bist();
    logic [3:0]  captured;
    logic [63:0] data;
    load_ir(BIST_START, captured);
    shift_dr(64'd1, 1, data);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [3:0]  captured;
    logic [63:0] data;
    load_ir(BIST_STATUS, captured);
    shift_dr(64'd0, 16, data);
    status = data[15:0];
  endtask

  // Polls BIST_STATUS until running has cleared, for at most limit polls.
  task automatic wait_done(output logic [15:0] status, input int limit);
    logic [3:0]  captured;
    logic [63:0] data;
    load_ir(BIST_STATUS, captured);
    for (int i = 0; i < limit; i++) begin
      shift_dr(64'd0, 16, data);
      status = data[15:0];
      if (!status[13]) break;
    end
  endtask

  task automatic run_and_check(input string what, input logic [15:0] expected);
    logic [15:0] status;
    int          started_before;
    started_before = runs_started;
    request_bist();
    wait_done(status, 400);
    check(what, {48'd0, status}, {48'd0, expected});
    check({what, ": one run"}, runs_started - started_before, 1);
  endtask

  task automatic handshake_idle(input string what);
    repeat (40) @(posedge clk);
    check({what, ": handshake back to idle"}, {62'd0, bist_req, bist_ack}, 64'd0);
  endtask

  // Functional write and read back on one wrapper of each kind, from the
  // first cycle after running falls. Read data must appear exactly two
  // cycles after the read.
  task automatic functional_after_run();
    @(negedge bist_running);
    @(negedge clk);
    wr_en[5] = 1'b1;
    wr_addr[5] = 9'd300;
    wr_data[5] = 32'hA5C3_0F96;
    wr_mask[5] = 32'hFFFF_00FF;
    ch_en[0] = 1'b1;
    ch_we[0] = 1'b1;
    ch_addr[0] = 9'd17;
    ch_wdata[0] = 64'h0123_4567_89AB_CDEF;
    ch_wmask[0] = {64{1'b1}};
    @(negedge clk);
    wr_en[5] = 1'b0;
    ch_en[0] = 1'b0;
    ch_we[0] = 1'b0;
    rd_en[5] = 1'b1;
    rd_addr[5] = 9'd300;
    ch_en[0] = 1'b1;
    ch_addr[0] = 9'd17;
    @(negedge clk);
    rd_en[5] = 1'b0;
    ch_en[0] = 1'b0;
    @(negedge clk);
    check("bank read after the run", {32'd0, rd_data[5]}, {32'd0, 32'hA5C3_0096});
    check("channel buffer read after the run", ch_rdata[0], 64'h0123_4567_89AB_CDEF);
  endtask

  // TESTS

  string       test;
  logic [15:0] status;
  logic [3:0]  captured;
  logic [63:0] data;
  int          stuck_index;
  logic [15:0] expect_fail = 16'h0000;
  int          offset;
  string       edges;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "pass";
    $display("test %s", test);

    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #300.0;
    rst_n = 1'b1;
    #100.0;
    tap_reset();
    shift_dr(64'd0, 32, data);
    check("IDCODE", data, 64'h35CC_C001);

    if (test == "pass") begin
      fork
        run_and_check("March C- passes", DONE);
        functional_after_run();
      join
      $display("BIST run: %0d clk cycles with running high, %0d with BIST_EN high at u_ex0",
               last_run_cycles, bist_en_cycles);
      handshake_idle("pass");
    end else if (test == "fault") begin
      void'($value$plusargs("expect_fail=%h", expect_fail));
      run_and_check("March C- with a stuck bit", DONE | expect_fail);
      handshake_idle("fault");
    end else if (test == "hold") begin
      void'($value$plusargs("expect_fail=%h", expect_fail));
      hold_check = 1'b1;
      fork
        run_and_check("March C- with functional requests in entry and exit", DONE | expect_fail);
        present_requests();
      join
      hold_check = 1'b0;
      check("clk edges checked at the macro pins", hold_samples, RUN_EDGES);
      check("first March C- access at the macros", march_first, MARCH_FIRST);
      check("last March C- access at the macros", march_last, MARCH_LAST);
      check("cycles with requests", hold_requests, (MARCH_FIRST - 1) + (RUN_EDGES - MARCH_LAST));

      // Edges 1, 2 and 10,262 lie outside the holds with BIST_EN at 0, so the
      // requests reach the macros there. Seeing them shows they were driven.
      check("edges with a functional access at the macros", reached.size(), 3);
      edges = "";
      foreach (reached[i]) edges = {edges, $sformatf(" %0d", reached[i])};
      $display("collar hold: requests in %0d cycles, %0d errors, functional access with BIST_EN at 0 at edges%s",
               hold_requests, hold_errors, edges);
      handshake_idle("hold");
    end else if (test == "start_in_reset") begin
      // The core is held in reset, so the TAP refuses on its own side.
      rst_n = 1'b0;
      #300.0;
      request_bist();
      check("no request while rst_n is low", {63'd0, bist_req}, 64'd0);
      read_status(status);
      check("refused on the TCK side", {48'd0, status}, {48'd0, REFUSED});
      rst_n = 1'b1;
      #300.0;
      check("no run started", runs_started, 0);
      run_and_check("start after reset", DONE);
    end else if (test == "refused") begin
      bist_idle_ok = 1'b0;
      request_bist();
      repeat (20) tck_cycle(1'b0, 1'b0, data[0]);
      read_status(status);
      check("refused by the clk side", {48'd0, status}, {48'd0, REFUSED});
      check("no run started", runs_started, 0);
      handshake_idle("refused");
      bist_idle_ok = 1'b1;
      run_and_check("start once idle", DONE);
    end else if (test == "abort") begin
      // rst_n falls right after Update-DR raises the request, before the clk
      // side has seen it, and the request is still high at release.
      fork
        request_bist();
        begin
          @(posedge bist_req);
          #1.0;
          pulse_rst();
        end
      join
      repeat (20) tck_cycle(1'b0, 1'b0, data[0]);
      read_status(status);
      check("request found high after reset ends aborted", {48'd0, status}, {48'd0, ABORTED});
      check("no run started", runs_started, 0);
      handshake_idle("abort");
      run_and_check("start after the abort", DONE);
    end else if (test == "reset_sweep") begin
      // A minimum-length rst_n pulse at every 5 ns over the first 600 ns of
      // a request: before the acknowledge, during it and after the run has
      // started. Each must leave a handshake that accepts the next request.
      // The TCK side needs TCK edges to finish its phases, so TCK keeps
      // running in Run-Test/Idle meanwhile. Early pulses end as aborted,
      // later ones stop the run and leave a clear result.
      for (offset = 0; offset <= 600; offset += 5) begin
        fork
          begin
            request_bist();
            repeat (16) tck_cycle(1'b0, 1'b0, data[0]);
          end
          begin
            @(posedge bist_req);
            #(offset);
            pulse_rst();
          end
        join
        repeat (40) tck_cycle(1'b0, 1'b0, data[0]);
        check($sformatf("pulse at %0d ns: handshake idle", offset), {62'd0, bist_req, bist_ack}, 64'd0);
        check($sformatf("pulse at %0d ns: collars out of BIST", offset), {63'd0, u_ex3.macro_bist_en}, 64'd0);
        read_status(status);
        $display("pulse at %0d ns: status %h", offset, status);
        if (status !== 16'h0000 && status !== ABORTED) begin
          $display("ERROR %0t: pulse at %0d ns left status %h", $time, offset, status);
          errors++;
        end
        request_bist();
        #500.0;
        read_status(status);
        check($sformatf("pulse at %0d ns: next request runs", offset), {48'd0, status}, {48'd0, RUNNING});
        pulse_rst();
        #500.0;
      end
      run_and_check("full run after the sweep", DONE);
    end else if (test == "rst_run") begin
      // TCK keeps running so that the request phase has ended when rst_n
      // arrives. A request still high at that point would end as aborted.
      request_bist();
      repeat (400) tck_cycle(1'b0, 1'b0, data[0]);
      check("running", {63'd0, bist_running}, 64'd1);
      pulse_rst();
      #100.0;
      check("run stops at rst_n", {63'd0, bist_running}, 64'd0);
      read_status(status);
      check("result cleared by rst_n", {48'd0, status}, 64'd0);
      #20us;
      check("no restart without a new request", {63'd0, bist_running}, 64'd0);
      run_and_check("new request after rst_n", DONE);
    end else if (test == "trst_run") begin
      request_bist();
      #20us;
      tap_reset();
      check("run goes on through trst_n", {63'd0, bist_running}, 64'd1);
      shift_dr(64'd0, 32, data);
      check("IDCODE after trst_n", data, 64'h35CC_C001);
      wait_done(status, 400);
      check("result readable after trst_n", {48'd0, status}, {48'd0, DONE});
      check("one run", runs_started, 1);
      handshake_idle("trst_run");
    end else if (test == "trst_request") begin
      // trst_n right after Update-DR: the TCK side drops the request and the
      // clk side finishes its handshake. Sweep the pulse across the four
      // phases.
      for (offset = 0; offset <= 300; offset += 10) begin
        fork
          request_bist();
          begin
            @(posedge bist_req);
            #(offset);
            trst_n = 1'b0;
            #50.0;
            trst_n = 1'b1;
          end
        join
        tap_reset();
        #1000.0;
        check($sformatf("trst_n at %0d ns: handshake idle", offset), {62'd0, bist_req, bist_ack}, 64'd0);
        if (bist_running) begin
          wait_done(status, 400);
        end
      end
      run_and_check("request after the sweep", DONE);
    end else begin
      $display("ERROR: unknown test %s", test);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_bist %s: 1 passed, 0 failed", test);
    end else begin
      $display("tb_bist %s: 0 passed, 1 failed (%0d errors)", test, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: watchdog");
    $display("tb_bist %s: 0 passed, 1 failed", test);
    $finish;
  end

endmodule
