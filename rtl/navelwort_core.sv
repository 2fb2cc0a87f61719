// Logic top of the SCCC decoder: engines, banks, capture, output, control and test.
module navelwort_core #(
  parameter int RELIABILITY_DEPTH = 30
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ch_clk,
  input  logic [3:0] ch_soft,
  input  logic       ch_valid,
  input  logic       ch_sof,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_last,
  output logic       out_crc_ok,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_oe,
  output logic       irq,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_oe,
  input  logic       trst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // RESET

  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // SCAN PORTS
  // The chains are stitched after placement; until then the outputs are tied
  // low and the inputs are unread.
  assign scan_out = 8'd0;

  // CONTROL AND STATUS

  logic        enable;
  logic [2:0]  iterations;
  logic [6:0]  reg_addr;
  logic        reg_wr;
  logic [15:0] reg_wdata;
  logic        reg_rd;
  logic [15:0] reg_rdata;
  logic        capture_busy;
  logic        frame_waiting;
  logic        capture_idle;
  logic        decoding;
  logic        output_busy;
  logic        frame_lost;
  logic        short_frame;
  logic        frame_sent;
  logic        crc_error;
  logic [15:0] decode_cycles;
  logic        decode_cycles_valid;
  logic [15:0] latency_cycles;
  logic        latency_valid;
  logic        bist_running;
  logic [13:0] bist_result;

  spi_target u_spi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .reg_addr    (reg_addr),
    .reg_wr      (reg_wr),
    .reg_wdata   (reg_wdata),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata)
  );

  csr u_csr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_addr            (reg_addr),
    .reg_wr              (reg_wr),
    .reg_wdata           (reg_wdata),
    .reg_rd              (reg_rd),
    .reg_rdata           (reg_rdata),
    .enable              (enable),
    .iterations          (iterations),
    .irq                 (irq),
    .capture_busy        (capture_busy),
    .frame_waiting       (frame_waiting),
    .decoding            (decoding),
    .output_busy         (output_busy),
    .bist_running        (bist_running),
    .frame_lost          (frame_lost),
    .short_frame         (short_frame),
    .frame_sent          (frame_sent),
    .crc_error           (crc_error),
    .decode_cycles       (decode_cycles),
    .decode_cycles_valid (decode_cycles_valid),
    .latency_cycles      (latency_cycles),
    .latency_valid       (latency_valid),
    .bist_result         (bist_result)
  );

  // CHANNEL CAPTURE AND BUFFERS

  logic        ch_rd_en;
  logic [8:0]  ch_rd_addr;
  logic [63:0] ch_rd_data;
  logic        frame_ready;
  logic        decode_start;
  logic        decode_done;
  logic [19:0] timestamp;
  logic [19:0] frame_stamp;
  logic [19:0] done_stamp;
  logic        ch0_en;
  logic        ch0_we;
  logic [8:0]  ch0_addr;
  logic [63:0] ch0_wdata;
  logic [63:0] ch0_wmask;
  logic [63:0] ch0_rdata;
  logic        ch1_en;
  logic        ch1_we;
  logic [8:0]  ch1_addr;
  logic [63:0] ch1_wdata;
  logic [63:0] ch1_wmask;
  logic [63:0] ch1_rdata;

  channel_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_raw_n     (rst_n),
    .test_mode     (test_mode),
    .ch_clk        (ch_clk),
    .ch_soft       (ch_soft),
    .ch_valid      (ch_valid),
    .ch_sof        (ch_sof),
    .enable        (enable),
    .bist_running  (bist_running),
    .ch0_en        (ch0_en),
    .ch0_we        (ch0_we),
    .ch0_addr      (ch0_addr),
    .ch0_wdata     (ch0_wdata),
    .ch0_wmask     (ch0_wmask),
    .ch0_rdata     (ch0_rdata),
    .ch1_en        (ch1_en),
    .ch1_we        (ch1_we),
    .ch1_addr      (ch1_addr),
    .ch1_wdata     (ch1_wdata),
    .ch1_wmask     (ch1_wmask),
    .ch1_rdata     (ch1_rdata),
    .ch_rd_en      (ch_rd_en),
    .ch_rd_addr    (ch_rd_addr),
    .ch_rd_data    (ch_rd_data),
    .frame_ready   (frame_ready),
    .decode_start  (decode_start),
    .decode_done   (decode_done),
    .timestamp     (timestamp),
    .frame_stamp   (frame_stamp),
    .frame_lost    (frame_lost),
    .short_frame   (short_frame),
    .capture_busy  (capture_busy),
    .frame_waiting (frame_waiting),
    .idle          (capture_idle)
  );

  // BIST BROADCAST

  logic       bist_mode;
  logic       bist_port_b;
  logic       bist_read;
  logic       bist_write;
  logic       bist_data;
  logic [8:0] bist_addr;
  logic [9:0] bist_fail;
  logic       bist_req;
  logic       bist_ack;
  logic       bist_idle_ok;

  sram_1p u_ch0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .en          (ch0_en),
    .we          (ch0_we),
    .addr        (ch0_addr),
    .wdata       (ch0_wdata),
    .wmask       (ch0_wmask),
    .rdata       (ch0_rdata),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[8])
  );

  sram_1p u_ch1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .en          (ch1_en),
    .we          (ch1_we),
    .addr        (ch1_addr),
    .wdata       (ch1_wdata),
    .wmask       (ch1_wmask),
    .rdata       (ch1_rdata),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[9])
  );

  // DECODER CONTROL

  logic        engine_enable;
  logic        pass_outer;
  logic        first_inner;
  logic        last_outer;
  logic        step_valid;
  logic        step_first;
  logic        step_zero;
  logic        step_tail;
  logic        handover_shift;
  logic        phase;
  logic        sv_read;
  logic [15:0] engine_soft;
  logic        read_start;
  logic        read_step;
  logic        read_acquire;
  logic        read_even;
  logic        reread;
  logic        write_start;
  logic        write_step;

  iteration_ctrl #(
    .RELIABILITY_DEPTH (RELIABILITY_DEPTH)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .frame_ready         (frame_ready),
    .output_busy         (output_busy),
    .iterations          (iterations),
    .timestamp           (timestamp),
    .frame_stamp         (frame_stamp),
    .decode_start        (decode_start),
    .decode_done         (decode_done),
    .decoding            (decoding),
    .decode_cycles       (decode_cycles),
    .decode_cycles_valid (decode_cycles_valid),
    .done_stamp          (done_stamp),
    .ch_rd_en            (ch_rd_en),
    .ch_rd_addr          (ch_rd_addr),
    .ch_rd_data          (ch_rd_data),
    .engine_enable       (engine_enable),
    .pass_outer          (pass_outer),
    .first_inner         (first_inner),
    .last_outer          (last_outer),
    .step_valid          (step_valid),
    .step_first          (step_first),
    .step_zero           (step_zero),
    .step_tail           (step_tail),
    .handover_shift      (handover_shift),
    .phase               (phase),
    .sv_read             (sv_read),
    .ch_soft             (engine_soft),
    .read_start          (read_start),
    .read_step           (read_step),
    .read_acquire        (read_acquire),
    .read_even           (read_even),
    .reread              (reread),
    .write_start         (write_start),
    .write_step          (write_step)
  );

  // INTERLEAVER ADDRESSES

  logic       agu_rd_en;
  logic [8:0] agu_rd_word;
  logic [7:0] agu_rd_bank;
  logic [1:0] agu_rd_lane;
  logic       agu_wr_en;
  logic [8:0] agu_wr_word;
  logic [7:0] agu_wr_bank;
  logic [3:0] agu_wr_lanes;
  logic [1:0] agu_wr_hard;

  interleaver_agu u_agu (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pass_outer   (pass_outer),
    .last_outer   (last_outer),
    .read_start   (read_start),
    .read_step    (read_step),
    .read_acquire (read_acquire),
    .read_even    (read_even),
    .reread       (reread),
    .rd_en        (agu_rd_en),
    .rd_word      (agu_rd_word),
    .rd_bank      (agu_rd_bank),
    .rd_lane      (agu_rd_lane),
    .write_start  (write_start),
    .write_step   (write_step),
    .wr_en        (agu_wr_en),
    .wr_word      (agu_wr_word),
    .wr_bank      (agu_wr_bank),
    .wr_lanes     (agu_wr_lanes),
    .wr_hard      (agu_wr_hard)
  );

  // EXTRINSIC SWITCH AND BANKS

  logic [95:0]  la_word;
  logic [1:0]   la_lane;
  logic [47:0]  extrinsic;
  logic [3:0]   hard_bit;
  logic         fmt_rd_en;
  logic [1:0]   fmt_rd_bank;
  logic [8:0]   fmt_rd_addr;
  logic [31:0]  fmt_rd_data;
  logic [3:0]   ex_rd_en;
  logic [35:0]  ex_rd_addr;
  logic [127:0] ex_rd_data;
  logic [3:0]   ex_wr_en;
  logic [35:0]  ex_wr_addr;
  logic [127:0] ex_wr_data;
  logic [127:0] ex_wr_mask;

  extrinsic_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rd_en       (agu_rd_en),
    .rd_word     (agu_rd_word),
    .rd_bank     (agu_rd_bank),
    .rd_lane     (agu_rd_lane),
    .la_word     (la_word),
    .la_lane     (la_lane),
    .wr_en       (agu_wr_en),
    .wr_word     (agu_wr_word),
    .wr_bank     (agu_wr_bank),
    .wr_lanes    (agu_wr_lanes),
    .wr_hard     (agu_wr_hard),
    .extrinsic   (extrinsic),
    .hard_bit    (hard_bit),
    .fmt_rd_en   (fmt_rd_en),
    .fmt_rd_bank (fmt_rd_bank),
    .fmt_rd_addr (fmt_rd_addr),
    .fmt_rd_data (fmt_rd_data),
    .ex_rd_en    (ex_rd_en),
    .ex_rd_addr  (ex_rd_addr),
    .ex_rd_data  (ex_rd_data),
    .ex_wr_en    (ex_wr_en),
    .ex_wr_addr  (ex_wr_addr),
    .ex_wr_data  (ex_wr_data),
    .ex_wr_mask  (ex_wr_mask)
  );

  sram_2p #(.WORDS(512)) u_ex0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (ex_rd_en[0]),
    .rd_addr     (ex_rd_addr[8:0]),
    .rd_data     (ex_rd_data[31:0]),
    .wr_en       (ex_wr_en[0]),
    .wr_addr     (ex_wr_addr[8:0]),
    .wr_data     (ex_wr_data[31:0]),
    .wr_mask     (ex_wr_mask[31:0]),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[4])
  );

  sram_2p #(.WORDS(512)) u_ex1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (ex_rd_en[1]),
    .rd_addr     (ex_rd_addr[17:9]),
    .rd_data     (ex_rd_data[63:32]),
    .wr_en       (ex_wr_en[1]),
    .wr_addr     (ex_wr_addr[17:9]),
    .wr_data     (ex_wr_data[63:32]),
    .wr_mask     (ex_wr_mask[63:32]),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[5])
  );

  sram_2p #(.WORDS(512)) u_ex2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (ex_rd_en[2]),
    .rd_addr     (ex_rd_addr[26:18]),
    .rd_data     (ex_rd_data[95:64]),
    .wr_en       (ex_wr_en[2]),
    .wr_addr     (ex_wr_addr[26:18]),
    .wr_data     (ex_wr_data[95:64]),
    .wr_mask     (ex_wr_mask[95:64]),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[6])
  );

  sram_2p #(.WORDS(512)) u_ex3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (ex_rd_en[3]),
    .rd_addr     (ex_rd_addr[35:27]),
    .rd_data     (ex_rd_data[127:96]),
    .wr_en       (ex_wr_en[3]),
    .wr_addr     (ex_wr_addr[35:27]),
    .wr_data     (ex_wr_data[127:96]),
    .wr_mask     (ex_wr_mask[127:96]),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[7])
  );

  // ENGINES
  // Engine e hands its first tail-length a priori values to engine e-1 for
  // that engine's tail; engine 3's tail runs past the frame on neutral inputs.

  logic [3:0][11:0] handover;

  // ENGINE 0

  logic        sv0_rd_en;
  logic [7:0]  sv0_rd_addr;
  logic [31:0] sv0_rd_data;
  logic        sv0_wr_en;
  logic [7:0]  sv0_wr_addr;
  logic [31:0] sv0_wr_data;
  logic [31:0] sv0_wr_mask;

  siso_engine #(
    .ENGINE            (0),
    .RELIABILITY_DEPTH (RELIABILITY_DEPTH)
  ) u_engine0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clock_enable   (engine_enable),
    .pass_outer     (pass_outer),
    .first_inner    (first_inner),
    .last_outer     (last_outer),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_zero      (step_zero),
    .step_tail      (step_tail),
    .handover_shift (handover_shift),
    .phase          (phase),
    .la_word        (la_word[23:0]),
    .la_lane        (la_lane),
    .ch_soft        (engine_soft[3:0]),
    .handover_in    (handover[1]),
    .handover_out   (handover[0]),
    .sv_read        (sv_read),
    .sv_rd_en       (sv0_rd_en),
    .sv_rd_addr     (sv0_rd_addr),
    .sv_rd_data     (sv0_rd_data),
    .sv_wr_en       (sv0_wr_en),
    .sv_wr_addr     (sv0_wr_addr),
    .sv_wr_data     (sv0_wr_data),
    .sv_wr_mask     (sv0_wr_mask),
    .extrinsic      (extrinsic[11:0]),
    .hard_bit       (hard_bit[0])
  );

  sram_2p #(.WORDS(256)) u_sv0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (sv0_rd_en),
    .rd_addr     (sv0_rd_addr),
    .rd_data     (sv0_rd_data),
    .wr_en       (sv0_wr_en),
    .wr_addr     (sv0_wr_addr),
    .wr_data     (sv0_wr_data),
    .wr_mask     (sv0_wr_mask),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[0])
  );

  // ENGINE 1

  logic        sv1_rd_en;
  logic [7:0]  sv1_rd_addr;
  logic [31:0] sv1_rd_data;
  logic        sv1_wr_en;
  logic [7:0]  sv1_wr_addr;
  logic [31:0] sv1_wr_data;
  logic [31:0] sv1_wr_mask;

  siso_engine #(
    .ENGINE            (1),
    .RELIABILITY_DEPTH (RELIABILITY_DEPTH)
  ) u_engine1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clock_enable   (engine_enable),
    .pass_outer     (pass_outer),
    .first_inner    (first_inner),
    .last_outer     (last_outer),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_zero      (step_zero),
    .step_tail      (step_tail),
    .handover_shift (handover_shift),
    .phase          (phase),
    .la_word        (la_word[47:24]),
    .la_lane        (la_lane),
    .ch_soft        (engine_soft[7:4]),
    .handover_in    (handover[2]),
    .handover_out   (handover[1]),
    .sv_read        (sv_read),
    .sv_rd_en       (sv1_rd_en),
    .sv_rd_addr     (sv1_rd_addr),
    .sv_rd_data     (sv1_rd_data),
    .sv_wr_en       (sv1_wr_en),
    .sv_wr_addr     (sv1_wr_addr),
    .sv_wr_data     (sv1_wr_data),
    .sv_wr_mask     (sv1_wr_mask),
    .extrinsic      (extrinsic[23:12]),
    .hard_bit       (hard_bit[1])
  );

  sram_2p #(.WORDS(256)) u_sv1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (sv1_rd_en),
    .rd_addr     (sv1_rd_addr),
    .rd_data     (sv1_rd_data),
    .wr_en       (sv1_wr_en),
    .wr_addr     (sv1_wr_addr),
    .wr_data     (sv1_wr_data),
    .wr_mask     (sv1_wr_mask),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[1])
  );

  // ENGINE 2

  logic        sv2_rd_en;
  logic [7:0]  sv2_rd_addr;
  logic [31:0] sv2_rd_data;
  logic        sv2_wr_en;
  logic [7:0]  sv2_wr_addr;
  logic [31:0] sv2_wr_data;
  logic [31:0] sv2_wr_mask;

  siso_engine #(
    .ENGINE            (2),
    .RELIABILITY_DEPTH (RELIABILITY_DEPTH)
  ) u_engine2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clock_enable   (engine_enable),
    .pass_outer     (pass_outer),
    .first_inner    (first_inner),
    .last_outer     (last_outer),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_zero      (step_zero),
    .step_tail      (step_tail),
    .handover_shift (handover_shift),
    .phase          (phase),
    .la_word        (la_word[71:48]),
    .la_lane        (la_lane),
    .ch_soft        (engine_soft[11:8]),
    .handover_in    (handover[3]),
    .handover_out   (handover[2]),
    .sv_read        (sv_read),
    .sv_rd_en       (sv2_rd_en),
    .sv_rd_addr     (sv2_rd_addr),
    .sv_rd_data     (sv2_rd_data),
    .sv_wr_en       (sv2_wr_en),
    .sv_wr_addr     (sv2_wr_addr),
    .sv_wr_data     (sv2_wr_data),
    .sv_wr_mask     (sv2_wr_mask),
    .extrinsic      (extrinsic[35:24]),
    .hard_bit       (hard_bit[2])
  );

  sram_2p #(.WORDS(256)) u_sv2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (sv2_rd_en),
    .rd_addr     (sv2_rd_addr),
    .rd_data     (sv2_rd_data),
    .wr_en       (sv2_wr_en),
    .wr_addr     (sv2_wr_addr),
    .wr_data     (sv2_wr_data),
    .wr_mask     (sv2_wr_mask),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[2])
  );

  // ENGINE 3

  logic        sv3_rd_en;
  logic [7:0]  sv3_rd_addr;
  logic [31:0] sv3_rd_data;
  logic        sv3_wr_en;
  logic [7:0]  sv3_wr_addr;
  logic [31:0] sv3_wr_data;
  logic [31:0] sv3_wr_mask;

  siso_engine #(
    .ENGINE            (3),
    .RELIABILITY_DEPTH (RELIABILITY_DEPTH)
  ) u_engine3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clock_enable   (engine_enable),
    .pass_outer     (pass_outer),
    .first_inner    (first_inner),
    .last_outer     (last_outer),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_zero      (step_zero),
    .step_tail      (step_tail),
    .handover_shift (handover_shift),
    .phase          (phase),
    .la_word        (la_word[95:72]),
    .la_lane        (la_lane),
    .ch_soft        (engine_soft[15:12]),
    .handover_in    (12'd0),
    .handover_out   (handover[3]),
    .sv_read        (sv_read),
    .sv_rd_en       (sv3_rd_en),
    .sv_rd_addr     (sv3_rd_addr),
    .sv_rd_data     (sv3_rd_data),
    .sv_wr_en       (sv3_wr_en),
    .sv_wr_addr     (sv3_wr_addr),
    .sv_wr_data     (sv3_wr_data),
    .sv_wr_mask     (sv3_wr_mask),
    .extrinsic      (extrinsic[47:36]),
    .hard_bit       (hard_bit[3])
  );

  sram_2p #(.WORDS(256)) u_sv3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_en       (sv3_rd_en),
    .rd_addr     (sv3_rd_addr),
    .rd_data     (sv3_rd_data),
    .wr_en       (sv3_wr_en),
    .wr_addr     (sv3_wr_addr),
    .wr_data     (sv3_wr_data),
    .wr_mask     (sv3_wr_mask),
    .bist_mode   (bist_mode),
    .bist_port_b (bist_port_b),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[3])
  );


  // OUTPUT

  output_formatter u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .decode_done    (decode_done),
    .done_stamp     (done_stamp),
    .timestamp      (timestamp),
    .output_busy    (output_busy),
    .fmt_rd_en      (fmt_rd_en),
    .fmt_rd_bank    (fmt_rd_bank),
    .fmt_rd_addr    (fmt_rd_addr),
    .fmt_rd_data    (fmt_rd_data),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_crc_ok     (out_crc_ok),
    .frame_sent     (frame_sent),
    .crc_error      (crc_error),
    .latency_cycles (latency_cycles),
    .latency_valid  (latency_valid)
  );

  // MEMORY BIST

  assign bist_idle_ok = !enable && capture_idle && !decoding && !output_busy;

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

  // TEST ACCESS PORT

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

endmodule
